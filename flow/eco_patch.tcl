# Functional ECO on the routed layout

set stage_name 7_eco
set stage_input 0_start
set stage_corners {ss ff}
set clock_tree_built 1
source flow/open_design.tcl

set reports $flow_dir/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]

# Note the cells and nets of the released layout
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
        [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
puts "flow: [dict size $start_cells] cells in the released layout, fill included"

# Gate-level edits
# Every pin that the change connects or disconnects goes through eco_connect, which notes the released nets whose
# pins change, so that only their wires are rerouted.
set changed_nets [dict create]
set seed_near [dict create]
proc eco_note {net} {
    if {[dict exists $::start_nets [$net getName]]} { dict set ::changed_nets [$net getName] $net }
}
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_note $old
        $iterm disconnect
    }
    eco_note $net
    $iterm connect $net
}
# A cell and a net of one name break the netlist that the finishing stage writes, so each name is checked.
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {[$::block findInst $name] ne "NULL"} { error "net $name would share its name with a cell" }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}
proc eco_cell {name master connections} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    if {[$::block findNet $name] ne "NULL"} { error "cell $name would share its name with a net" }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $connections {
        if {![string match *_p_odb__dbNet $net]} { set net [eco_net $net] }
        eco_connect $inst $pin $net
    }
    return $inst
}

# Look up released pins and nets
proc released_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no released cell $name" }
    return $inst
}
proc pin_net {name pin} {
    set net [[[released_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin is not connected" }
    return $net
}
# A net of the released netlist that no register pin names, checked by its driver
proc released_net {name driver_master} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no released net $name" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $driver_master} {
        error "released net $name is not driven by $driver_master"
    }
    return $net
}
proc flop {register {bit ""}} {
    return [expr {$bit eq "" ? "$register\$_DFF_P_" : "$register\\\[$bit\\\]\$_DFFE_PP_"}]
}

# Take out the fill
# The fill goes back in the finishing stage, so only the rows under new cells lose fill.
remove_fillers
global_route -start_incremental

source flow/eco_min_gap.tcl

# Sort the cells into added, removed and resized
set added {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed {}
dict for {name cell} $start_cells {
    if {![dict exists $present $name] && ![string match FILLER* [lindex $cell 0]]} { lappend removed $name }
}
puts "flow: eco [llength $added] cells added, [llength $removed] removed, [llength $resized] resized"
set channel [open $reports/eco_cells.txt w]
foreach inst $added { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
foreach name [lsort $removed] { puts $channel "removed $name [lindex [dict get $start_cells $name] 0]" }
foreach inst $resized { puts $channel "resized [$inst getName] [[$inst getMaster] getName]" }
close $channel

# Seed each new cell at the middle of the cells that it connects
# New cells are seeded in the order that they were made. A released net counts with its driver only, so that a
# tap on a long net stays by its source, and a new net with every cell on it that is already placed. A cell that
# the change puts beside a released one (seed_near) starts there. The legalizer then finds the nearest free sites.
set seeded [dict create]
foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} continue
        set others [$net getITerms]
        if {[dict exists $start_nets [$net getName]] && [$net getFirstOutput] ne "NULL"} {
            set others [list [$net getFirstOutput]]
        }
        foreach other $others {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {![dict exists $start_cells $name] && ![dict exists $seeded $name]} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {[dict exists $seed_near [$inst getName]]} {
        lassign [[released_inst [dict get $seed_near [$inst getName]]] getLocation] sum_x sum_y
        set count 1
    }
    if {$count == 0} { error "new cell [$inst getName] connects no placed cell" }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set seeded [$inst getName] 1
}

# Place the new cells only
# Every released cell is locked for the legalizer and keeps its status afterwards.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 1] }
}
check_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
if {$moved > 0} { error "$moved released cells moved" }
puts "flow: no released cell moved"

# Clock the new flops and stitch them into the chains, a group at a time behind a released flop
# A group goes on the clock leaf of a released scan flop whose output feeds the next scan input directly, and
# joins the chain right behind it. The links inside a group then share their whole clock path but the last net, so
# the early and late derates cancel on them, and the link out of the group times like the released one. Leaves
# stay within the specification's fanout of 24, and a group holds an even number of flops, so that the chain
# keeps its polarity.
set leaf_fanout 24
set new_flops {}
foreach inst $added {
    if {[$inst findITerm CLK] ne "NULL"} { lappend new_flops $inst }
}
if {[llength $new_flops] % 2} { error "an odd number of new flops would invert a chain" }
set anchors {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_[0-9]+_core_clk$} [$leaf getName]]} continue
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend anchors [list $inst $leaf $iterm] }
    }
}
set remaining $new_flops
set groups 0
while {[llength $remaining] > 0} {
    set sum_x 0
    set sum_y 0
    foreach inst $remaining {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $remaining]}]
    set y [expr {$sum_y / [llength $remaining]}]
    set best ""
    set best_distance 1e18
    foreach anchor $anchors {
        lassign $anchor inst leaf next
        if {$leaf_fanout - ([llength [$leaf getITerms]] - 1) < 2} continue
        lassign [$inst getLocation] anchor_x anchor_y
        set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
        if {$distance < $best_distance} {
            set best $anchor
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf with a direct scan link has room for the new flops" }
    lassign $best anchor leaf next
    set anchors [lsearch -all -inline -not -exact $anchors $best]
    set room [expr {$leaf_fanout - ([llength [$leaf getITerms]] - 1)}]
    set size [expr {min($room, [llength $remaining]) / 2 * 2}]

    # Chain the group from nearest to nearest
    set previous $anchor
    for {set member 0} {$member < $size} {incr member} {
        lassign [$previous getLocation] x y
        set best_index 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $remaining]} {incr index} {
            lassign [[lindex $remaining $index] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best_index $index
                set best_distance $distance
            }
        }
        set inst [lindex $remaining $best_index]
        set remaining [lreplace $remaining $best_index $best_index]
        eco_connect $inst CLK $leaf
        eco_connect $inst SI [[$previous findITerm QN] getNet]
        set previous $inst
    }
    eco_connect [$next getInst] SI [[$previous findITerm QN] getNet]
    incr groups
    puts "flow: $size new flops on [$leaf getName] behind [$anchor getName]"
}

# Give each new flop the scan enable of the nearest released flop whose enable net has room
set enables [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { dict set enables [$net getName] $net }
}
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    dict for {name net} $enables {
        if {[llength [$net getITerms]] - 1 >= $leaf_fanout} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "no scan enable has room for [$inst getName]" }
    eco_connect $inst SE $best
}
puts "flow: [llength $new_flops] new flops in $groups groups, each on its own leaf and scan enable nearby"

# Record the chain lengths as the stitching does
# Each chain is traced from its scan output back to its scan input through buffers and inverters.
proc scan_source {net} {
    for {set step 0} {$step < 200} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[string match scan_in* [$bterm getName]]} { return "" }
            }
            error "scan net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![string match {BUF*} $master] && ![string match {INV*} $master] && ![string match {HB*} $master]} {
            error "scan net [$net getName] is driven by $master"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan net [$net getName] does not end"
}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set inst [scan_source $net]
    while {$inst ne ""} {
        incr length
        if {$length > 20000} { error "chain $chain does not end" }
        set inst [scan_source [[$inst findITerm SI] getNet]]
    }
    puts "flow: chain $chain has $length flops"
}

# Check the design rules of the new and changed nets
estimate_parasitics -placement
free_test_inputs
report_check_types -max_slew -max_capacitance -max_fanout -violators
hold_test_inputs

# Route the changed nets
# Released nets whose pins changed lose their wires, and every other released net keeps its own.
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "flow: [llength $added] new cells, [dict size $changed_nets] released nets change pins"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
puts "flow: [check_routing $reports/eco_route_drc.rpt] router violations"

# Time the routed ECO
extract_routed $platform_dir/rcx_patterns.rules
report_corner_slack eco
free_test_inputs
report_corner_slack "eco with the test inputs free"
hold_test_inputs

source flow/save_stage.tcl
