# Routed timing repair

set stage_name 7_eco
set stage_input 6_route
set stage_corners {ss ff}
set clock_tree_built 1
source flow/open_design.tcl

set reports $flow_dir/reports
file mkdir $reports

# Count slew and load misses
proc report_design_rules {label} {
    free_test_inputs
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    hold_test_inputs
    puts "flow: $label $slew slew and $load load misses"
}

# Time the routed layout
extract_routed $platform_dir/rcx_patterns.rules
report_corner_slack routed
report_design_rules routed

# Repair slew and load on extracted wires
free_test_inputs
repair_routed_rules $platform_dir/rcx_patterns.rules $repair_slew_margin $repair_cap_margin $eco_rounds
hold_test_inputs

# Repair timing on extracted wires
repair_routed $platform_dir/rcx_patterns.rules $repair_slew_margin $repair_cap_margin $repair_setup_margin \
    $eco_hold_margin $eco_rounds
extract_routed $platform_dir/rcx_patterns.rules
report_corner_slack repaired
report_design_rules repaired

# Open rings of wire
# The router can leave a wire that closes on itself, such as an M1 ring at an SRAM clock gate, which the wiring
# check counts as a fault.
puts "flow: [mend_routing] router markers left after mending"

# Check the routing again
puts "flow: [check_routing $reports/eco_drc.rpt] router violations after repair"

source flow/save_stage.tcl
