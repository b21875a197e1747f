# Layout gate

set stage_name gate
set stage_input [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "8_finish"}]
set stage_corners {ss ff}
set clock_tree_built 1
source flow/open_design.tcl

set func_sdc [expr {[info exists ::env(GATE_FUNC_SDC)] ? $::env(GATE_FUNC_SDC) : "constraints/plb_func.sdc"}]
set shift_sdc [expr {[info exists ::env(GATE_SHIFT_SDC)] ? $::env(GATE_SHIFT_SDC) : "constraints/plb_shift.sdc"}]
set pending_file signoff/pending
set reports $flow_dir/reports
file mkdir $reports
set passed 0
set failures 0

# Print one verdict
proc verdict {name ok detail} {
    global passed failures
    if {$ok} {
        puts "gate: pass  $name ($detail)"
        incr passed
    } else {
        puts "gate: FAIL  $name ($detail)"
        incr failures
    }
}

# Name the first few of a list after a colon
proc first_of {names} {
    if {![llength $names]} { return "" }
    if {[llength $names] > 3} { return ": [join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more" }
    return ": [join $names {, }]"
}

# Read the constraints of one mode and list the objects that they miss
proc read_mode {mode sdc} {
    if {![file exists $sdc]} {
        verdict "constraints $mode" 0 "no file $sdc"
        return
    }
    set arguments [expr {$mode eq "func" ? [list $sdc] : [list -mode $mode $sdc]}]
    if {[catch { with_output_to_variable messages { read_sdc {*}$arguments } } problem]} {
        verdict "constraints $mode" 0 "$sdc stops: $problem"
        return
    }
    set missing {}
    foreach line [regexp -all -inline -line {^.*\mnot found\M.*$} $messages] {
        lappend missing [expr {[regexp {(\w+) '([^']*)' not found} $line -> kind object] ? "$kind $object" : $line}]
    }
    set missing [lsort -unique $missing]
    verdict "constraints $mode" [expr {![llength $missing]}] \
        "$sdc, [llength $missing] without a match[first_of $missing]"
}

# Read the open items
# Negative slack passes only under a row keyed setup_ss, hold_ss, setup_ff or hold_ff.
set pending_keys {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    set unparsed {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^(\S+)\s+\S} $line -> key]} { lappend pending_keys $key } else { lappend unparsed $line }
    }
    close $channel
    verdict "pending list" [expr {![llength $unparsed]}] \
        "[llength $pending_keys] rows, [llength $unparsed] unparsed[first_of $unparsed]"
} else {
    verdict "pending list" 0 "no file $pending_file"
}

# Read the parasitics of each corner
set extracted 1
foreach corner $stage_corners {
    set spef $flow_dir/${stage_input}_$corner.spef
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
    } else {
        verdict "parasitics $corner" 0 "no file $spef"
        set extracted 0
    }
}

# Read the func constraints afresh
# Naming the loaded mode func drops what the stage loaded, so that only the file under test constrains the timing.
set_mode func
read_mode func $func_sdc
set_propagated_clock [all_clocks]

# Check slack at each corner with its own derates
# Keep SS first: the FF derates add a clock-cell derate that the SS file does not take back.
foreach corner $stage_corners {
    source $grade_dir/derate_$corner.tcl
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        set key ${check}_$corner
        set slack [sta::worst_slack_scene $scene $side]
        if {!$extracted} {
            verdict "$check $corner" 0 "not timed without parasitics"
        } elseif {$slack > 1.0} {
            verdict "$check $corner" 0 "no timed path"
        } elseif {$slack >= 0} {
            verdict "$check $corner" 1 [format "%.1f ps" [expr {1e12 * $slack}]]
        } elseif {$key in $pending_keys} {
            verdict "$check $corner" 1 [format "%.1f ps, open in %s as %s" [expr {1e12 * $slack}] $pending_file $key]
        } else {
            verdict "$check $corner" 0 [format "%.1f ps, not in %s as %s" [expr {1e12 * $slack}] $pending_file $key]
        }
    }
}

# Check for unconstrained endpoints
# check_setup also lists ends whose only check is a set_max_delay from an input without an input delay (the
# reset synchronizers), so an end with a setup slack counts as timed. Nothing else is spared: in func mode the
# scan inputs of the flops are timed along the chains and scan_out has output delays, while the scan enable pins,
# held constant by the case analysis on scan_en, are left out by check_setup itself.
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
set lines [lmap line [split [string trim $listing] \n] { string trim $line }]
set listed [lrange $lines 1 end]
set header [lindex $lines 0]
set parsed [expr {$listing eq "" || ([regexp {There (?:is|are) (\d+) unconstrained endpoint} $header -> count] && $count == [llength $listed])}]
set bounded {}
set open_ends {}
if {!$parsed} {
    verdict "unconstrained endpoints func" 0 "unparsed listing: $header"
} else {
    # Untimed pins give a slack of INF, which Tcl also reads as a number, so the bound is checked too.
    foreach name $listed {
        set pin [sta::find_pin $name]
        set slack [expr {$pin eq "NULL" ? "INF" : [get_property $pin slack_max]}]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            lappend bounded $name
        } else {
            lappend open_ends $name
        }
    }
    verdict "unconstrained endpoints func" [expr {![llength $open_ends]}] \
        "[llength $bounded] bounded by set_max_delay alone[first_of $bounded]; [llength $open_ends] untimed[first_of $open_ends]"
}

# Check slew, load and fanout with the test inputs switching
# The limits are the grade's: 150 ps on data, 75 ps on clock paths, the cells' load limits and a fanout of 24.
free_test_inputs
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
set fanout_misses [sta::max_fanout_violation_count]
hold_test_inputs
verdict "design rules" [expr {$slew_misses + $load_misses + $fanout_misses == 0}] \
    "$slew_misses slew, $load_misses load and $fanout_misses fanout misses"

# Collect the macros and the keep-out
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
verdict "macros found" [expr {[llength $macros] > 0 && $keepout ne ""}] \
    "[llength $macros] macros, keep-out [expr {$keepout eq "" ? "missing" : "present"}]"

# Tell whether two boxes {x0 y0 x1 y1} overlap
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Check each macro's status, grid, orientation and room
# Floorplan puts x on the site grid and y on the M4 track pitch, where the macro pins are entered, not on rows.
# The halo is the strip of macro_halo along the pin edge: west of an R0 macro, east of an MY one.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_x [lindex [$row getOrigin] 0]
set track_step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
set halo [ord::microns_to_dbu $macro_halo]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set keepout_box [expr {$keepout eq "" ? {} : [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]}]
set boxes {}
set halos {}
foreach inst $macros {
    set box [$inst getBBox]
    dict set boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        dict set halos $inst [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    } else {
        dict set halos $inst [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
    }
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
foreach rule {status core grid orientation overlap halo} { set faults($rule) {} }
foreach inst $macros {
    set name [$inst getName]
    lassign [dict get $boxes $inst] x0 y0 x1 y1
    if {![$inst isPlaced]} { lappend faults(status) "$name [$inst getPlacementStatus]" }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { lappend faults(core) $name }
    if {($x0 - $row_x) % $site_width || $y0 % $track_step} { lappend faults(grid) $name }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults(orientation) "$name [$inst getOrient]" }
    lassign [dict get $halos $inst] halo_x0 halo_y0 halo_x1 halo_y1
    if {$halo_x0 < $core_x0 || $halo_x1 > $core_x1} { lappend faults(halo) "$name halo outside the core" }
    if {$keepout_box ne "" && [overlaps [dict get $boxes $inst] $keepout_box]} { lappend faults(overlap) "$name on the keep-out" }
    if {$keepout_box ne "" && [overlaps [dict get $halos $inst] $keepout_box]} { lappend faults(halo) "$name halo on the keep-out" }
    foreach other $macros {
        if {$other eq $inst} continue
        if {[overlaps [dict get $boxes $inst] [dict get $boxes $other]]} { lappend faults(overlap) "$name on [$other getName]" }
        if {[overlaps [dict get $halos $inst] [dict get $boxes $other]]} { lappend faults(halo) "$name halo on [$other getName]" }
    }
}
set macro_count [llength $macros]
verdict "macro status" [expr {$macro_count && ![llength $faults(status)]}] \
    "[expr {$macro_count - [llength $faults(status)]}] of $macro_count placed[first_of $faults(status)]"
verdict "macros in the core" [expr {$macro_count && ![llength $faults(core)]}] "[llength $faults(core)] outside[first_of $faults(core)]"
verdict "macro grid" [expr {$macro_count && ![llength $faults(grid)]}] \
    "[llength $faults(grid)] off the $site_width dbu site grid or the $track_step dbu M4 track pitch[first_of $faults(grid)]"
verdict "macro orientation" [expr {$macro_count && ![llength $faults(orientation)]}] "[llength $faults(orientation)] other than R0 or MY[first_of $faults(orientation)]"
verdict "macro overlap" [expr {$macro_count && ![llength $faults(overlap)]}] "[llength $faults(overlap)] on a macro or the keep-out[first_of $faults(overlap)]"
verdict "macro halos" [expr {$macro_count && ![llength $faults(halo)]}] "[llength $faults(halo)] blocked[first_of $faults(halo)]"

# Check the placement
set placement_report $reports/${stage_input}_placement.rpt
file delete $placement_report
set placement_ok [expr {![catch { check_placement -report_file_name $placement_report } problem]}]
verdict "placement" $placement_ok [expr {$placement_ok ? "legal" : "$problem, see $placement_report"}]

# Check every supply pin is on its net
set supply_pins 0
set astray {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { lappend astray "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
verdict "supply pins" [expr {$supply_pins && ![llength $astray]}] \
    "$supply_pins pins, [llength $astray] off VDD or VSS[first_of $astray]"

# Check each supply grid is whole
foreach net {VDD VSS} {
    set grid_report $reports/${stage_input}_grid_$net.rpt
    file delete $grid_report
    set whole [expr {![catch { check_power_grid -net $net -error_file $grid_report } result] && $result ne "0"}]
    verdict "power grid $net" $whole [expr {$whole ? "all shapes connected" : "$result, see $grid_report"}]
}

# Check every signal net of two pins or more has wires
set routed 0
set bare {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend bare [$net getName] } else { incr routed }
}
verdict "routed nets" [expr {$routed && ![llength $bare]}] "$routed with wires, [llength $bare] without[first_of $bare]"

# Check the wires reach every pin
if {[catch { count_wiring_faults } wiring_faults]} {
    verdict "wiring" 0 "the check stops: $wiring_faults"
} else {
    verdict "wiring" [expr {$wiring_faults == 0}] "$wiring_faults opens, dead ends, rings or joints"
}

# Count router violations on the final wires
set drc_report $reports/${stage_input}_drc.rpt
if {[catch { check_routing $drc_report } violations]} {
    verdict "router violations" 0 "the check stops: [string range $violations 0 120]"
} else {
    verdict "router violations" [expr {$violations == 0}] "$violations, see $drc_report"
}

# Check the shift constraints
# Read last, so that the timing above is measured with the func mode alone.
read_mode shift $shift_sdc

puts "gate: $passed passed, $failures failed"
exit [expr {$failures > 0}]
