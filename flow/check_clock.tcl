# Clock skew and insertion delay

set stage_name check_clock
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "8_finish"}]
set stage_corners {ss ff}
set clock_tree_built 1
source flow/open_design.tcl

set skew_limit 60.0
set insertion_limit 380.0
set failures 0

# Check each clock has a tree
set block [ord::get_db_block]
foreach clock {core_clk ring_clk} {
    set direct 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk wclk rclk}} { incr direct }
    }
    if {$direct > 0} {
        puts "check: FAIL  $clock drives $direct clock pins straight from its port, with no tree"
        incr failures
    }
}

# Read the parasitics
set spef_files [lmap corner $stage_corners { expr {[file exists $flow_dir/${stage_input}_$corner.spef] ? "$flow_dir/${stage_input}_$corner.spef" : [continue]} }]
if {[llength $spef_files] == [llength $stage_corners]} {
    foreach corner $stage_corners { read_spef -corner $corner $flow_dir/${stage_input}_$corner.spef }
    set source "extracted"
} else {
    estimate_parasitics -placement
    set source "placement"
}
puts "check: $stage_input with $source parasitics"

# Read the latency range of one clock
# Every register and SRAM takes the rising edge, so the range is read from the rise table alone.
proc latency_range {clock corner} {
    with_output_to_variable text { report_clock_latency -clock $clock -scenes $corner -digits 2 }
    set rise [lindex [split [string map {"fall -> fall" \x01} $text] \x01] 0]
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $rise all low high]} {
        error "no rise latency for $clock at $corner"
    }
    return [list $low $high]
}

# Measure skew without derates and insertion with them
foreach corner $stage_corners {
    foreach kind {-early -late} {
        set_timing_derate $kind -cell_delay 1.0
        set_timing_derate $kind -net_delay 1.0
    }
    foreach clock {core_clk ring_clk} {
        lassign [latency_range $clock $corner] low high
        dict set skew $clock $corner [expr {$high - $low}]
    }
    source $grade_dir/derate_$corner.tcl
    foreach clock {core_clk ring_clk} {
        lassign [latency_range $clock $corner] low high
        set insertion $high
        set clock_skew [dict get $skew $clock $corner]
        set verdict [expr {$clock_skew <= $skew_limit && $insertion <= $insertion_limit ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        puts [format "check: %-5s %s %s skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
            $verdict $clock $corner $clock_skew $skew_limit $insertion $insertion_limit]
    }
}

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all clocks pass"
