# Twinspot-PLB sign-off configuration, 1.2 GHz grade with SRAM clock gating

include = "signoff/plb_1200_lp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/plb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/plb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plb_shift.sdc"]

# Macros with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Faults of the testbench
[[fault]]
patch = "tests/faults/credit_unregistered.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/parked_unsampled.patch"
fails = "bench"

# Faults of the split L3 match
# The RTL assertions that compare L3 with a full compare catch both in the testbench's migrate and marker runs.
[[fault]]
patch = "tests/faults/hit_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hit_not_refreshed.patch"
fails = "bench"

# Faults of the minimum load gap
# The mutant draw falls on none of its lines, so these four stand for it.
[[fault]]
patch = "tests/faults/min_gap_strict.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/min_gap_unread.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/min_gap_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/min_gap_ignored.patch"
fails = "bench"

# Fault of the SRAM clock gates
# The wrapper assertion and the scoreboard catch it in every run that releases parked requests.
[[fault]]
patch = "tests/faults/park_gate_last_read.patch"
fails = "bench"

# Installs that land while a lane waits in L3 behind a full L4
[[extra_bench]]
top = "plb_install_tb"
files = ["tb/plb_tb_pkg.sv", "tests/bench/plb_install_tb.sv"]
plusargs = ["+lane=0", "+lane=3 +seed=2", "+lane=1 +seed=3"]
timescale = "1ns/1ps"

# Full pool FIFOs, the minimum load gap at its extremes, and a request that waits in L4 across a pass
[[extra_bench]]
top = "plb_pools_tb"
files = ["tb/plb_tb_pkg.sv", "tests/bench/plb_pools_tb.sv"]
plusargs = ["+test=fill", "+test=fill +seed=2",
            "+test=gap +min_gap=1 +split=0", "+test=gap +min_gap=2 +seed=2",
            "+test=gap +min_gap=65535 +seed=3", "+test=gap +min_gap=65535 +split=0 +seed=4",
            "+test=gap +min_gap=1 +split=0 +hot=2", "+test=gap +min_gap=1 +split=0 +hot=1",
            "+test=l4_wait", "+test=l4_wait +seed=2"]
timescale = "1ns/1ps"

# Marker returns taken only after the marker has left, and every dropped return counted
[[extra_bench]]
top = "plb_marker_tb"
files = ["tb/plb_tb_pkg.sv", "tests/bench/plb_marker_tb.sv"]
plusargs = ["+test=burst", "+test=burst +seed=2",
            "+test=early_return", "+test=early_return +seed=2", "+test=early_return +seed=3"]
timescale = "1ns/1ps"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req"]
reason = "ring request of the four-phase handshake, two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "core acknowledge of the four-phase handshake, two flops in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_write", "u_ring.cmd_addr", "u_ring.cmd_wdata"]
reason = "command held stable by the ring node while its request is high, captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_in_reset"]
reason = "reply held stable by the core while its acknowledge is high, captured after the synchronized acknowledge"

# Reset inputs
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port feeds only its domain's two-flop synchronizer, which synchronizes assertion and release"

# Port budgets in the other mode
# The functional ports keep their functional budgets while shifting, and the scan ports get a third of
# the core cycle in functional mode, where scan_en holds them off the chains.
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "rsp*"
modes = ["shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
