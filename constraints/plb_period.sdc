# Twinspot-PLB clock period

# Read the core clock period from the design list
set channel [open design.json]
set design_list [read $channel]
close $channel
if {![regexp {"port"\s*:\s*"core_clk"\s*,\s*"period_ns"\s*:\s*([0-9.]+)} $design_list -> period_ns]} {
    error "design.json gives no period for core_clk"
}
set core_period [expr {round($period_ns * 1000)}]

# Bound the crossings and resets
# The bound is the core period rounded down to 100 ps, so that no crossing takes longer than one core cycle.
set crossing_bound [expr {$core_period / 100 * 100}]
