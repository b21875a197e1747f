# Global and detailed routing

set stage_name 6_route
set stage_input 5_cts
set stage_corners {ss ff}
set clock_tree_built 1
source flow/open_design.tcl

set reports $flow_dir/reports
file mkdir $reports

# Keep vias off the macro pin edges
# A via dropped from M5 onto a macro pin reaches with its M4 end into the macro's own supply pins, which the
# router cannot mend, so M5 is blocked over a thin strip along each pin edge and pins are entered on M4.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [ord::dbu_to_microns [$box xMax]] : [ord::dbu_to_microns [$box xMin]]}]
    create_obstruction -layer M5 -region [list [expr {$edge - $pin_edge_strip}] [ord::dbu_to_microns [$box yMin]] \
        [expr {$edge + $pin_edge_strip}] [ord::dbu_to_microns [$box yMax]]]
}

# Route globally
# Without -allow_congestion the router stops on overflow, so a crowded layout ends the stage here.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global

# Repair setup on the global routes
# Hold waits for the extracted wires of the routed repair stage: global routes put the leaves of the east edge
# later at FF than the routed tree does, and hold buffers added here stood on port paths with 50 ps of hold to
# spare at sign-off and little setup.
global_route -start_incremental
free_test_inputs
repair_design_rules $repair_slew_margin $repair_cap_margin
hold_test_inputs
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack repaired

# Check antennas
# The kit's LEF has no antenna rules, so this is expected to find nothing.
check_antennas

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "flow: [check_routing $reports/route_drc.rpt] router violations"

# Time the routed wires
extract_routed $platform_dir/rcx_patterns.rules
report_corner_slack routed

source flow/save_stage.tcl
