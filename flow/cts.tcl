# Clock tree and timing repair

set stage_name 5_cts
set stage_input 4_place
set stage_corners {ss ff}
source flow/open_design.tcl

set block [ord::get_db_block]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the trees
# A pool FIFO's gated tree once had one root buffer for leaves up to 70 um away on either side, and the farthest
# leaf input broke the 75 ps clock transition after routing, so no tree wire may run longer than
# cts_buffer_distance.
build_clock_trees BUFx24_ASAP7_75t_L {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    $cts_max_skew $cts_buffer_distance

# Walk a clock net down through buffers, and clock gates if asked
proc tree_nets {root {through_gates 0}} {
    set pattern [expr {$through_gates ? {^(BUF|INV|CKINV|HB|ICG)} : {^(BUF|INV|CKINV|HB)}}]
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp $pattern [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

# Tell register leaves from upper nets
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { return 1 }
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]} { return 1 }
    }
    return 0
}

# Check every clock has a tree
foreach clock {core_clk ring_clk} {
    set root [[$block findBTerm $clock] getNet]
    set nets [tree_nets $root]
    if {[llength $nets] < 2} {
        puts "flow: $clock has no tree, buffering its root"
        insert_buffer -net [$root getName] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name ${clock}_root -net_name ${clock}_root
        set nets [tree_nets $root]
    }
    set leaves [llength [lmap net $nets { expr {[drives_registers $net] ? $net : [continue]} }]]
    puts "flow: $clock tree has [llength $nets] nets, $leaves of them leaves"
}

# Give upper clock nets the wide rule
create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}
set upper_count 0
foreach clock {core_clk ring_clk} {
    foreach net [tree_nets [[$block findBTerm $clock] getNet] 1] {
        if {[drives_registers $net]} continue
        assign_ndr -ndr clock_double -net [$net getName]
        incr upper_count
    }
}
puts "flow: $upper_count upper clock nets on the double rule"

# Move tree cells out of macros and the keep-out
# A tree cell that the builder left over a macro, a tap or the keep-out goes to the nearest free spot beside it.
# Legalizing can push a moved cell back, so the move and the legalization run up to three times, and a cell
# moved in the last pass is held where it was put. Halos are placeable sites and may hold tree cells.
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_cell} { lappend blocked [$inst getBBox] }
}
set core [$block getCoreArea]
proc blocked_by {x y width height} {
    if {$x < [$::core xMin] || $y < [$::core yMin] || $x + $width > [$::core xMax] || $y + $height > [$::core yMax]} { return $::core }
    foreach box $::blocked {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} { return $box }
    }
    return ""
}
proc clear_spot {inst} {
    set cell [$inst getBBox]
    set width [$cell dx]
    set height [$cell dy]
    set x [$cell xMin]
    set y [$cell yMin]
    if {[blocked_by $x $y $width $height] eq ""} { return 0 }
    set best ""
    for {set step 1} {$step < 400 && $best eq ""} {incr step} {
        set reach [expr {$step * 270}]
        foreach {dx dy} [list -$reach 0 $reach 0 0 -$reach 0 $reach] {
            if {[blocked_by [expr {$x + $dx}] [expr {$y + $dy}] $width $height] eq ""} {
                set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
                break
            }
        }
    }
    $inst setLocation {*}$best
    if {$::pass == 3} { $inst setPlacementStatus FIRM }
    return 1
}
proc clear_tree {} {
    set moved 0
    foreach clock {core_clk ring_clk} {
        foreach net [tree_nets [[[ord::get_db_block] findBTerm $clock] getNet] 1] {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                if {[clear_spot [$iterm getInst]]} {
                    incr moved
                    puts "flow: tree cell [[$iterm getInst] getName] moved out of a blocked area"
                }
            }
        }
    }
    return $moved
}

# Legalize the tree
for {set pass 1} {$pass <= 3} {incr pass} {
    set moved [clear_tree]
    puts "flow: pass $pass moved $moved tree cells out of blocked areas"
    if {$pass > 1 && $moved == 0} break
    detailed_placement
}

# Find the flop whose scan input a net reaches
# Repair may have buffered the net, with buffers or pairs of inverters, so the walk goes on through both.
proc scan_successor {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return ""
}

# Reorder each chain by clock leaf
# Two flops on one leaf see almost no skew, while a link between leaves sees the branch skew and takes hold
# buffers, thousands of them over the chains. The chain keeps its flops and both ends, and visits the leaves in
# the order in which the placed walk first reached them.
set relinked 0
for {set index 0} {$index < $core_chains + 1} {incr index} {
    set members {}
    set input [scan_successor [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {$input ne ""} {
        set inst [$input getInst]
        lappend members $inst
        set input [scan_successor [[$inst findITerm QN] getNet]]
    }
    set crossings_before 0
    set leaf_rank [dict create]
    set keyed {}
    set position 0
    foreach inst $members {
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $leaf_rank $leaf]} { dict set leaf_rank $leaf [dict size $leaf_rank] }
        if {$position > 0 && $leaf ne $previous_leaf} { incr crossings_before }
        set previous_leaf $leaf
        lappend keyed [list $inst [dict get $leaf_rank $leaf] $position]
        incr position
    }
    set last_leaf [[[lindex $members end] findITerm CLK] getNet]
    dict set leaf_rank $last_leaf [dict size $leaf_rank]
    set keyed [lmap entry $keyed { lreplace $entry 1 1 [dict get $leaf_rank [[[lindex $entry 0] findITerm CLK] getNet]] }]
    set middle [lsort -integer -index 1 [lrange $keyed 1 end-1]]
    set order [concat [list [lindex $members 0]] [lmap entry $middle { lindex $entry 0 }] [list [lindex $members end]]]

    # Relink the scan inputs in the new order
    set crossings_after 0
    for {set position 1} {$position < [llength $order]} {incr position} {
        set inst [lindex $order $position]
        set previous [lindex $order [expr {$position - 1}]]
        set net [[$previous findITerm QN] getNet]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $net} {
            $scan_input disconnect
            $scan_input connect $net
            incr relinked
        }
        if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr crossings_after }
    }
    puts "flow: chain $index has [llength $order] flops, leaf crossings $crossings_before before and $crossings_after after"
}
puts "flow: $relinked scan inputs relinked"

# Remove buffers and inverters left without loads
# The old links kept their repair buffers, which now drive nothing.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set found 1
    }
}
puts "flow: $removed buffers and inverters without loads removed"

# Time ports against the built tree
set clock_tree_built 1
read_sdc constraints/plb_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corner_slack built

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# Legalize
detailed_placement
check_placement -verbose

# Count tree cells left in blocked areas
set left 0
foreach clock {core_clk ring_clk} {
    foreach net [tree_nets [[$block findBTerm $clock] getNet] 1] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cell [[$iterm getInst] getBBox]
            if {[blocked_by [$cell xMin] [$cell yMin] [$cell dx] [$cell dy]] ne ""} {
                incr left
                puts "flow: tree cell [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) stands in a blocked area"
            }
        }
    }
}
puts "flow: $left tree cells in blocked areas after legalizing"

# Report the tree and slack
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corner_slack repaired

source flow/save_stage.tcl
