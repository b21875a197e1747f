# Functional ECO on the routed layout

set stage_name 7_eco
set stage_input 0_start
set stage_corners {ss ff}
set clock_tree_built 1
source flow/open_design.tcl
source tools/eco_hooks.tcl

set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Note the cells of the released layout
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
        [$inst getLocation] [$inst getOrient]]
}
puts "flow: [dict size $start_cells] cells in the released layout"

# Take out the fill
# The fill goes back in the finishing stage, so only the rows under new cells lose fill.
remove_fillers

# Take on the patched netlist
global_route -start_incremental
set nets_changed [take_new_netlist $synth_dir/plb_scan.v]
puts "flow: $nets_changed nets change pins"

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

# Check that new flops hang on leaves of the tree
set new_flops 0
foreach inst $added {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    incr new_flops
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $start_cells [[$driver getInst] getName]]
        || ![string match clkbuf* [[$driver getInst] getName]]} {
        error "new flop [$inst getName] is not clocked by a leaf of the tree"
    }
}
puts "flow: $new_flops new flops on leaves of the clock tree"

# Repair slew, load and fanout of the changed nets
# The released cells are marked untouchable, so the repair buffers or sizes only what the patch brought.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
free_test_inputs
repair_design_rules $repair_slew_margin $repair_cap_margin
hold_test_inputs
# Put back released cells that the repair moved
# The repair moves a driver towards its loads even when it may not size it, and the released placement must stay.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    $inst setDoNotTouch 0
    lassign [dict get $start_cells $name] master status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
    }
}
puts "flow: $restored released cells put back in place after the repair"
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend added $inst }
}
puts "flow: [llength $added] cells added after repair"
set channel [open $reports/eco_cells.txt w]
foreach inst $added { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
foreach name [lsort $removed] { puts $channel "removed $name [lindex [dict get $start_cells $name] 0]" }
foreach inst $resized { puts $channel "resized [$inst getName] [[$inst getMaster] getName]" }
close $channel

# Place the new and resized cells only
# Every other cell is locked for the legalizer and keeps its status afterwards.
set moving [dict create]
foreach inst [concat $added $resized] { dict set moving [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 1] }
}
check_placement

# Hang each new flop on the nearest leaf of its clock that has room
# The tree builder left the leaves at up to the specification's fanout of 24, and the netlist update hangs new
# flops on one leaf near them, which can go over it.
set leaf_fanout 24
set leaves [dict create]
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> clock]} { dict lappend leaves $clock $net }
}
set rehung 0
foreach inst $added {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> clock]} { error "[$inst getName] is on no leaf" }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $leaves $clock] {
        set loads [expr {[llength [$leaf getITerms]] - 1}]
        if {$leaf ne $net && $loads >= $leaf_fanout} continue
        if {$leaf eq $net && $loads > $leaf_fanout} continue
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of $clock has room for [$inst getName]" }
    if {$best ne $net} {
        $clock_pin disconnect
        $clock_pin connect $best
        foreach changed [list $net $best] {
            if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
        }
        incr rehung
    }
}
puts "flow: $rehung new flops moved to another leaf"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
puts "flow: [check_routing $reports/eco_route_drc.rpt] router violations"

# Time the routed ECO
extract_routed $platform_dir/rcx_patterns.rules
report_corner_slack eco

source flow/save_stage.tcl
