# Router-specific layout steps

# Build the clock trees with a skew bound and a longest wire between tree cells
# The tree builder trades skew for timing unless the bound is given.
proc build_clock_trees {root_buffer buffers max_skew buffer_distance} {
    set_cts_config -apply_ndr none
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew \
        -distance_between_buffers $buffer_distance -apply_ndr none
}

# Mend the router's markers and open rings of wire on a routed layout
# Returns the count of markers that remain.
proc mend_routing {} {
    finish_route
}

# Extract routed wires for timing
proc extract_routed {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Extract the final layout
# Shorts that the router left are kept as faults, so that the report still shows timing.
proc extract_final {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Repair slew and load, nets of constant ports included
# Ports under case analysis (test_mode, scan_en) keep all their loads unless asked.
proc repair_design_rules {slew_margin cap_margin} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}

# Repair slew and load on the routed layout
proc repair_routed_rules {rules slew_margin cap_margin rounds} {
    repair_routed_timing -rounds $rounds -skip_hold -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin -case_ports]
}

# Repair the routed layout
# Each round repairs on extracted wires, routes the changes and extracts again, and a round that loses is undone.
proc repair_routed {rules slew_margin cap_margin setup_margin hold_margin rounds} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin -case_ports]
}

# Count the router's violations on a routed layout
# The report is written even when it is empty.
proc check_routing {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} { error "the router wrote no violation report" }
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $violations
}

# Count the faults of the wiring
# Opens, dead ends, rings and joints are found by metal alone, and the first 20 are listed.
proc count_wiring_faults {} {
    check_wiring
}

# Write the block abstract with the inside of its busy layers closed
# The detail kept near the boundary leaves the pins reachable, and sparse layers such as the upper straps stay
# as drawn.
proc write_closed_abstract {file edge_detail} {
    write_abstract_lef -edge_detail $edge_detail $file
}
