# Hand-off view checks and manifest

# OpenROAD passes no arguments, so a folder other than build/views comes from the environment.
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
source flow/settings.tcl
set failures 0
file delete $views_dir/README

# Report a failed check
proc fail {message} {
    puts "views: FAIL  $message"
    incr ::failures
}

# List the names of the reference that a list lacks
proc missing_names {names reference} {
    set present [dict create]
    foreach name $names { dict set present $name 1 }
    lmap name $reference { expr {[dict exists $present $name] ? [continue] : $name} }
}

# Check every view is there
set models {
    plb_ss.lib       plb_ss       func  ss
    plb_ff.lib       plb_ff       func  ff
    plb_shift_ss.lib plb_shift_ss shift ss
    plb_shift_ff.lib plb_shift_ff shift ff
}
set constraints {plb_func_ss.sdc plb_func_ff.sdc plb_shift_ss.sdc plb_shift_ff.sdc}
set views [list plb.lef plb.v plb.def plb.gds plb_ss.spef plb_ff.spef {*}$constraints]
foreach view [concat $views [lmap {model library mode corner} $models { set model }]] {
    if {![file exists $views_dir/$view] || [file size $views_dir/$view] == 0} { fail "$view is missing or empty" }
}
if {$failures} {
    puts "views: $failures failed"
    exit 1
}
puts "views: all views are in $views_dir"

# Read the ports and the die of the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $views_dir/plb.def
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
set signal_ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}
puts [format "views: plb.def has %d ports, %d of them signals, on a die of %.3f by %.3f um" [llength $ports] \
    [llength $signal_ports] [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# Check the abstract against the die and the ports
if {[catch {read_lef $views_dir/plb.lef} message]} {
    fail "plb.lef does not read: $message"
} elseif {[set master [[ord::get_db] findMaster plb]] eq "NULL"} {
    fail "plb.lef has no MACRO plb"
} else {
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail [format "plb.lef has SIZE %.3f BY %.3f, not the die" $width $height]
    }
    set pins [lmap mterm [$master getMTerms] { $mterm getName }]
    set missing [missing_names $pins $ports]
    set extra [missing_names $ports $pins]
    if {[llength $missing]} {
        fail "plb.lef lacks [llength $missing] of the [llength $ports] ports: [lrange $missing 0 9]"
    }
    if {[llength $extra]} { fail "plb.lef has pins that the layout lacks: [lrange $extra 0 9]" }
    puts [format "views: plb.lef has MACRO plb of %.3f by %.3f um with %d pins" $width $height [llength $pins]]

    # Check the keep-out is open below M5
    # The abstract keeps 1 um of detail at the die edge, so M1 to M4 must be closed from there inward everywhere but
    # exactly over the keep-out. A hole that is larger, smaller or shifted leaves an opening or an overlap.
    set keepout ""
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
    }

    # Cut a box out of a rectangle, leaving up to four pieces
    proc cut_box {rect box} {
        lassign $rect x0 y0 x1 y1
        lassign $box cut_x0 cut_y0 cut_x1 cut_y1
        if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} { return [list $rect] }
        set pieces {}
        if {$y0 < $cut_y0} { lappend pieces [list $x0 $y0 $x1 $cut_y0] }
        if {$y1 > $cut_y1} { lappend pieces [list $x0 $cut_y1 $x1 $y1] }
        set low [expr {max($y0, $cut_y0)}]
        set high [expr {min($y1, $cut_y1)}]
        if {$x0 < $cut_x0} { lappend pieces [list $x0 $low $cut_x0 $high] }
        if {$x1 > $cut_x1} { lappend pieces [list $cut_x1 $low $x1 $high] }
        return $pieces
    }

    # Compare the openings of M1 to M4 with the keep-out
    if {$keepout eq ""} {
        fail "plb.def has no keep-out"
    } else {
        set hole [list [expr {[$keepout xMin] - [$die xMin]}] [expr {[$keepout yMin] - [$die yMin]}] \
            [expr {[$keepout xMax] - [$die xMin]}] [expr {[$keepout yMax] - [$die yMin]}]]
        set hole_um [join [lmap value $hole { format %.3f [ord::dbu_to_microns $value] }]]
        set detail [ord::microns_to_dbu 1.0]
        set inside [list $detail $detail [expr {[$die dx] - $detail}] [expr {[$die dy] - $detail}]]
        set exact 0
        foreach layer {M1 M2 M3 M4} {
            # Cut every obstruction of the layer out of the area around the hole
            set uncovered [cut_box $inside $hole]
            set over 0
            foreach box [$master getObstructions] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[cut_box $hole $rect] ne [list $hole]} { incr over }
                set uncovered [concat {*}[lmap piece $uncovered { cut_box $piece $rect }]]
            }

            # Report an overlap or an opening beside the hole
            if {$over} { fail "plb.lef has $over obstructions on $layer over the keep-out at $hole_um um" }
            if {[llength $uncovered]} {
                set area 0.0
                foreach piece $uncovered {
                    lassign [lmap value $piece { ord::dbu_to_microns $value }] x0 y0 x1 y1
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                }
                set first [join [lmap value [lindex $uncovered 0] { format %.3f [ord::dbu_to_microns $value] }]]
                fail [format "plb.lef leaves %.3f um2 of %s open outside the keep-out at %s um, first at %s um" \
                    $area $layer $hole_um $first]
            }
            if {!$over && ![llength $uncovered]} { incr exact }
        }
        if {$exact == 4} { puts "views: plb.lef opens exactly the keep-out at $hole_um um on M1 to M4" }
    }
}

# Check each timing model
# Both modes hold scan_en and test_mode by case analysis, so they are the only ports without arcs. Scan chains 0 to 6
# shift on core_clk and chain 7 on ring_clk.
set clocks {core_clk ring_clk}
set constant_ports {scan_en test_mode}
set scan_clocks {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    dict set scan_clocks $chain [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
}
foreach {model library mode corner} $models {
    if {[catch {read_liberty $views_dir/$model} message]} {
        fail "$model does not read: $message"
        continue
    }
    set cell [get_lib_cells -quiet $library/plb]
    if {$cell eq ""} {
        fail "$model has no cell plb in library $library"
        continue
    }

    # Compare the pins with the ports
    set pins {}
    foreach port [get_lib_pins $library/plb/*] {
        if {![$port is_bus] && ![$port is_pwr_gnd]} { lappend pins [$port name] }
    }
    set missing [missing_names $pins $signal_ports]
    set extra [missing_names $signal_ports $pins]
    if {[llength $missing]} {
        fail "$model lacks [llength $missing] of the [llength $signal_ports] signal ports: [lrange $missing 0 9]"
    }
    if {[llength $extra]} { fail "$model has pins that the layout lacks: [lrange $extra 0 9]" }

    # Sort the arcs by clock and by timed pin
    # A clock tree path arc has no related pin, so it is filed under the clock that it ends at.
    set clock_roles [dict create]
    set timed [dict create]
    set arc_count 0
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set to [[$arc_set to] name]
        if {$from eq "NULL"} {
            dict lappend clock_roles $to [$arc_set role]
        } elseif {[$from name] in $clocks} {
            dict lappend clock_roles [$from name] [$arc_set role]
            dict lappend timed $to [list [$from name] [$arc_set role]]
        }
        incr arc_count
    }

    # Check the arcs of the clocks and of the other ports
    foreach clock $clocks {
        set roles [expr {[dict exists $clock_roles $clock] ? [dict get $clock_roles $clock] : {}}]
        foreach role {"min clock tree path" "max clock tree path" setup hold "Reg Clk to Q"} {
            if {$role ni $roles} { fail "$model has no $role arc at $clock" }
        }
    }
    set untimed [lmap pin $pins {
        expr {$pin in $clocks || $pin in $constant_ports || [dict exists $timed $pin] ? [continue] : $pin}
    }]
    if {[llength $untimed]} {
        fail "$model has no arc to a clock at [llength $untimed] of its [llength $pins] pins: [lrange $untimed 0 9]"
    }

    # Check each scan port against its chain's clock
    dict for {chain clock} $scan_clocks {
        foreach {pin roles} [list "scan_in\[$chain\]" {setup hold} "scan_out\[$chain\]" {"Reg Clk to Q"}] {
            set arcs [expr {[dict exists $timed $pin] ? [dict get $timed $pin] : {}}]
            foreach role $roles {
                if {[list $clock $role] ni $arcs} { fail "$model has no $role arc from $clock at $pin" }
            }
        }
    }
    puts "views: $model ($mode, [string toupper $corner]) has cell plb with [llength $pins] pins and $arc_count\
        arc sets"
}

if {$failures} {
    puts "views: $failures failed"
    exit 1
}

# Read the grade derates of each corner
set grade_lines {}
foreach corner {ss ff} {
    set path $grade_dir/derate_$corner.tcl
    if {![file exists $path]} {
        puts "views: FAIL  $path is missing"
        exit 1
    }
    set channel [open $path]
    set derates [dict create]
    foreach line [split [read $channel] \n] {
        set pattern {^set_timing_derate -(late|early) (-clock )?-(cell|net)_delay ([0-9.]+)$}
        if {[regexp $pattern $line -> side clock kind value]} {
            dict set derates $side [expr {$clock ne "" ? "clock" : $kind}] $value
        }
    }
    close $channel
    foreach key {{late cell} {late net} {early cell} {early net}} {
        if {![dict exists $derates {*}$key]} {
            puts "views: FAIL  $path has no [join $key] derate"
            exit 1
        }
    }
    if {![dict exists $derates late clock]} { dict set derates late clock [dict get $derates late cell] }
    lappend grade_lines [format "%s: late %s on cells, %s on clock cells, %s on nets, early %s on cells, %s on nets" \
        [string toupper $corner] [dict get $derates late cell] [dict get $derates late clock] \
        [dict get $derates late net] [dict get $derates early cell] [dict get $derates early net]]
}
set corner_names {ss "SS, 0.63 V, 100 C" ff "FF, 0.77 V, 0 C"}

# Expect the pin order, which make pins writes and checks before the views
if {![file exists $views_dir/plb_pins.csv]} {
    puts "views: FAIL  $views_dir/plb_pins.csv is missing"
    exit 1
}

# Write the manifest
# It is written only once every check has passed, so a folder with a manifest holds checked views.
if {[catch {exec git describe --always --dirty} commit]} { set commit unknown }
set manifest [open $views_dir/README w]
puts $manifest "Hand-off views of plb from commit $commit, checked by make views\n"
set row "%-16s  %-42s  %-10s  %-17s  %-32s  %s"
puts $manifest [format $row File View Mode Corner Derates Source]
set rows {
    plb.lef  "abstract, pins, supply pins, obstructions" any any none 8_finish.odb
    plb.v    "netlist without taps and fill"             any any none 8_finish.odb
    plb.def  "layout"                                    any any none "final.def of 8_finish"
    plb.gds  "layout merged with the cells"              any any none "final.gds of 8_finish"
    plb_pins.csv "pin order, checked by make pins"       any any none "final.def of 8_finish"
}
foreach corner {ss ff} {
    set tag [string toupper $corner]
    lappend rows plb_$corner.lib "timing model" functional $corner "$tag grade in checks, none in arcs" \
        "8_finish.odb, 8_finish_$corner.spef"
    lappend rows plb_shift_$corner.lib "timing model" "scan shift" $corner "$tag grade in checks, none in arcs" \
        "8_finish.odb, 8_finish_$corner.spef"
    lappend rows plb_func_$corner.sdc "standalone constraints" functional $corner "$tag grade" \
        "constraints/plb_func.sdc, plb.v, plb_$corner.spef"
    lappend rows plb_shift_$corner.sdc "standalone constraints" "scan shift" $corner "$tag grade" \
        "constraints/plb_shift.sdc, plb.v, plb_$corner.spef"
    lappend rows plb_$corner.spef "extracted parasitics" any $corner none 8_finish_$corner.spef
}
foreach {view content mode corner derates source} $rows {
    if {[dict exists $corner_names $corner]} { set corner [dict get $corner_names $corner] }
    puts $manifest [format $row $view $content $mode $corner $derates $source]
}
puts $manifest "\nGrade derates, in the checks of the timing models and in the standalone constraints. The"
puts $manifest "clock-to-output arcs of the models carry none and take the same derates at the top."
foreach line $grade_lines { puts $manifest "  $line" }
close $manifest
puts "views: all checks pass, manifest in $views_dir/README"
