# Pin order of the final layout

# OpenROAD passes no arguments, so another layout or output comes from the environment.
source flow/settings.tcl
set layout [expr {[info exists ::env(PINS_DEF)] ? $::env(PINS_DEF) : "$flow_dir/final.def"}]
set output [expr {[info exists ::env(PINS_CSV)] ? $::env(PINS_CSV) : "build/views/plb_pins.csv"}]

# Read the layout
if {![file exists $layout]} {
    puts "pins: no layout at $layout"
    exit 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
puts "pins: reading $layout"
read_def $layout
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu_per_um [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {$value / double($::dbu_per_um)}] }

# Find the edge, layer and centre of each signal port
# The supply ports are straps over the whole block rather than edge pins, so they are left out.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} {
        puts "pins: port $name has shapes on [llength $layers] layers ($layers)"
        exit 1
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set distance $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set distance $y
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set distance $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set distance $x
    } else {
        puts "pins: port $name is not on the die edge"
        exit 1
    }
    lappend rows [list $edge $distance $name $layers $x $y [$box dx] [$box dy]]
}

# Number the pins of each edge from its start
# West and east are counted from the south corner, north and south from the west corner.
set channel [open $output w]
puts $channel "port,edge,index,distance_um,layer,x_um,y_um,width_um,height_um"
set count 0
foreach edge {west north east south} {
    set index 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -exact -index 0 $rows $edge]] {
        lassign $row edge distance name layer x y width height
        puts $channel [join [list $name $edge $index [um $distance] $layer [um $x] [um $y] [um $width] [um $height]] ,]
        incr index
    }
    puts "pins: $index ports on the $edge edge"
    incr count $index
}
close $channel
puts "pins: $count ports written to $output"
