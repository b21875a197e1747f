# Floorplan and scan check

source flow/settings.tcl
source $grade_dir/layers.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/4_place.def"}]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "check: pass  $name ($detail)"
    } else {
        puts "check: FAIL  $name ($detail)"
        incr failures
    }
}

# Read the layout
if {![file exists $layout]} {
    puts "check: FAIL  no layout at $layout"
    exit 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $layout
puts "check: reading $layout"
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the outline
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict "outline aspect" [expr {abs($aspect - $aspect_ratio) < 0.01}] [format "%.3f against %.2f" $aspect $aspect_ratio]

# Check utilization without the keep-out
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
verdict "keep-out blockage" [expr {$keepout ne ""}] "hard placement blockage present"
if {$keepout eq ""} {
    puts "check: $failures failed"
    exit 1
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free [expr {[um [$core dx]] * [um [$core dy]] - [um [$keepout getDX]] * [um [$keepout getDY]]}]
set utilization_pct [expr {100 * $used / $free}]
verdict "utilization" [expr {abs($utilization_pct - 100 * $utilization) <= 3}] [format "%.1f %% against %.0f %% within 3 points" $utilization_pct [expr {100 * $utilization}]]

# Check the keep-out
set keepout_x [expr {([um [$keepout xMin]] + [um [$keepout xMax]]) / 2 - ([um [$core xMin]] + [um [$core xMax]]) / 2}]
verdict "keep-out size" [expr {abs([um [$keepout getDX]] - $keepout_side) < 0.3 && abs([um [$keepout getDY]] - $keepout_side) < 0.3}] \
    [format "%.2f x %.2f um" [um [$keepout getDX]] [um [$keepout getDY]]]
verdict "keep-out offset" [expr {abs($keepout_x - $keepout_east_offset) < 1}] [format "%.1f um east of the core centre" $keepout_x]
set intruders 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        incr intruders
    }
}
verdict "keep-out free of cells" [expr {$intruders == 0}] "$intruders instances inside"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin]} { lappend blocked [[$box getTechLayer] getName] }
}
verdict "keep-out routing blockage" [expr {[lsort $blocked] eq [lsort $keepout_route_layers]}] "layers [lsort $blocked]"

# Check macro rows and facing pairs
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}
proc check_row {label macros edge} {
    global core
    set flush 0
    set facing 0
    foreach {west east} $macros {
        foreach inst [list $west $east] {
            set box [$inst getBBox]
            if {($edge eq "south" && [$box yMin] == [$core yMin]) || ($edge eq "north" && [$box yMax] == [$core yMax])} { incr flush }
        }
        if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && [[$west getBBox] xMax] < [[$east getBBox] xMin]} { incr facing }
    }
    verdict "$label flush with the $edge edge" [expr {$flush == [llength $macros]}] "$flush of [llength $macros]"
    verdict "$label facing pairs" [expr {$facing == [llength $macros] / 2}] "$facing of [expr {[llength $macros] / 2}] pairs MY then R0"
}
set owner_macros [macros_of fakeram_256x128]
set park_macros [macros_of fakeram_256x64]
set counter_macros [macros_of fakeregfile_128x64]
verdict "macro count" [expr {[llength $owner_macros] == 8 && [llength $park_macros] == 4 && [llength $counter_macros] == 8}] \
    "[llength $owner_macros] ownership, [llength $park_macros] park, [llength $counter_macros] counter"
check_row ownership $owner_macros south
check_row park $park_macros north
check_row counter $counter_macros north
set lane_order 1
for {set index 1} {$index < [llength $owner_macros]} {incr index} {
    if {[[[lindex $owner_macros $index] getBBox] xMin] <= [[[lindex $owner_macros $index-1] getBBox] xMin]} { set lane_order 0 }
}
verdict "ownership lane order" $lane_order "lane 0 at the west end"

# Find the edge of a pin
proc pin_side {name} {
    global die
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return missing }
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
proc pin_y {name} { [[[ord::get_db_block] findBTerm $name] getBBox] yMin }
proc pin_x {name} { [[[ord::get_db_block] findBTerm $name] getBBox] xMin }

# Check pin sides
foreach {pattern side} {rx* west rsp* east ring_* north core_clk north core_rst_n north scan_* south test_mode south} {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
        incr count
        if {[pin_side [$bterm getName]] ne $side} { lappend wrong [$bterm getName] }
    }
    verdict "pins $pattern on the $side edge" [expr {$count > 0 && ![llength $wrong]}] "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

# Check pin order by lane and responder
set lane_order 1
for {set lane 0} {$lane < 3} {incr lane} {
    set next [expr {$lane + 1}]
    if {[pin_y rx${lane}_ready] >= [pin_y rx${next}_valid] || [pin_y rx${lane}_valid] >= [pin_y "rx${lane}_desc\[0\]"]} { set lane_order 0 }
}
verdict "lane pin order" $lane_order "valid, desc, ready, lane 0 at the south"
set responder_order 1
for {set responder 0} {$responder < 7} {incr responder} {
    if {[pin_y "rsp${responder}_mret_tag\[4\]"] >= [pin_y rsp[expr {$responder + 1}]_valid]} { set responder_order 0 }
}
verdict "responder pin order" $responder_order "grouped, responder 0 at the south"
set park_east [tcl::mathfunc::max {*}[lmap inst $park_macros { [$inst getBBox] xMax }]]
set counter_west [tcl::mathfunc::min {*}[lmap inst $counter_macros { [$inst getBBox] xMin }]]
verdict "core_clk in the clock gap" [expr {[pin_x core_clk] > $park_east && [pin_x core_clk] < $counter_west}] \
    [format "x %.2f um between %.2f and %.2f" [um [pin_x core_clk]] [um $park_east] [um $counter_west]]
set owner_east [tcl::mathfunc::max {*}[lmap inst $owner_macros { [$inst getBBox] xMax }]]
set test_west [tcl::mathfunc::min {*}[lmap name {scan_in[0] scan_en test_mode} { pin_x $name }]]
verdict "test pins east of the ownership row" [expr {$test_west > $owner_east}] [format "from x %.2f um" [um $test_west]]

# Check routing layer settings
proc layer_span {span} { lmap layer [split $span -] { string range $layer 1 end } }
lassign [layer_span $grade_signal_layers] signal_low signal_high
lassign [layer_span $grade_clock_layers] clock_low clock_high
verdict "signal layers" [expr {$signal_low >= 1 && $signal_high <= 7}] "$grade_signal_layers within M1-M7"
verdict "clock layers" [expr {$clock_low == 5 && $clock_high == 7}] "$grade_clock_layers"
# Read signal wires from the DEF's NETS section, since a routed layout's wires are not open to Tcl shape by shape
set high_wires 0
set channel [open $layout]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets} { incr high_wires [regexp -all {(?:ROUTED|NEW) M(?:8|9) } $line] }
}
close $channel
verdict "no signal wire above M7" [expr {$high_wires == 0}] "$high_wires shapes"

# Check the scan swap
set plain {}
set scan 0
set open_inputs 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
        if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} { incr open_inputs }
    } elseif {[string match DFFHQN* $master]} {
        set allowed 0
        foreach pattern $scan_skip_patterns {
            if {[string match $pattern [$inst getName]]} { set allowed 1 }
        }
        if {!$allowed} { lappend plain [$inst getName] }
    }
}
verdict "scan flops swapped" [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, [llength $plain] plain flops outside the synchronizers [lrange $plain 0 2]"
verdict "scan inputs connected" [expr {$open_inputs == 0}] "$open_inputs scan flops with SI or SE open"
set chains 0
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            incr chains
            break
        }
        if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} break
        set net [[$driver findITerm A] getNet]
    }
}
verdict "scan outputs driven by chains" [expr {$chains == 8}] "$chains of 8"

puts "check: $failures failed"
exit [expr {$failures > 0}]
