# Twinspot-PLB synthesis

set output [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $output
set_thread_count 8

# Read the source list
if {![llength $sources]} {
    set channel [open design.json]
    set design [read $channel]
    close $channel
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} { error "design.json names no files" }
    set sources [regexp -all -inline {[^\s",]+} $listed]
}
puts "synthesis: [llength $sources] source files"

# Read the slow libraries
# Flops and clock cells come from the first Vt read, so the LVT files lead and the macros come last.
set channel [open build/grade/liberty_ss.txt]
set libraries [split [string trim [read $channel]] \n]
close $channel
read_liberty {*}$libraries

# Bar cells without a scan twin
# DFFHQx4 has Q where SDFH has QN only, so every rising-edge flop must map to DFFHQN to be swapped later.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top plb -ignore_assertions {*}$sources
read_sdc -read_dir [pwd] -read_dir /opt/signoff -read_dir build/grade constraints/plb_func.sdc

# Stop on constraints that lost the core clock
# A command that fails in read_sdc is only a warning, and the period comes from the design list.
if {![llength [get_clocks core_clk]]} { error "synthesis: the constraints define no core_clk" }
puts "synthesis: core_clk period [get_property [get_clocks core_clk] period]"

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

synthesize
report_results
report_cell_usage > $output/cells.rpt
report_design_area > $output/area.rpt
report_checks -path_count 5 > $output/timing.rpt
write_netlist $output/plb.v
