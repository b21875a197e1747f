# Twinspot-PLB limits of the 1.2 GHz grade with SRAM clock gating (release 2.1)
#
# Every limit of the 1.2 GHz grade (release 2.0) holds unchanged. One goal is
# added: power on the workload.

kind = "block"
kit = "asap7"

# ceiling at twice the 85,000-cell estimate
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power of the 1.1 GHz grade scaled by the clock, 1.2 / 1.1
[power]
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeram_256x64 = 2.2
macro_mw.fakeregfile_128x64 = 1.65

[timing]
max_slew_ns = 0.150
max_fanout = 24
# crossings bounded within one period of the faster core clock
max_delay_ns = 0.8

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port delays outside the block stay as at 1.1 GHz: they are mostly wire to
# the neighbours, and the responder pipelines sit across the die.

# request lanes, west edge
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# responder outputs, credit and marker returns, east edge
[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan data, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# clocks, resets and static test inputs
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# workload run, evenly spread traffic, as at 1.1 GHz: 3.6 at 32 pools,
# restated at 40 pools by the reference model's ratio (3.85 / 3.81)
[[goal]]
figure = "bench_requests_per_cycle"
min = 3.64

# run without contention, accept to responder output
[[goal]]
figure = "bench_latency_cycles"
max = 12

# the outline of release 1.0: 1.25:1, die 255.312 x 205.200 um
[[goal]]
figure = "die_area_um2"
min = 52389
max = 52391

# power on the workload at the grade's period, with the stated SRAM power
# above; 2.0 gave 170.6 mW, of which 90.4 mW on the macros' clock pins
[[goal]]
figure = "power_mw"
max = 120
