# Twinspot-PLB

Twinspot-PLB is the DC target pool balancer of a 4x400GbE RDMA SmartNIC. It
takes request descriptors from four receive lanes, hashes each initiator key
onto one of 4,096 buckets, looks up the responder pool that owns the bucket,
and queues the request for one of eight responder pipelines. A rebalance
engine moves hot buckets to cold pools one at a time, and a redirect table
with park buffers keeps each initiator's requests in order while a bucket
moves. The block `plb` is built flat on ASAP7 at the SS corner under a
long-life grade, with 40 pools and 20 SRAM macros. Release 2.0 runs it at
1.2 GHz. Releases 1.0 and 1.1 ran at 1.1 GHz.

![Routed layout of plb](doc/plb_layout.png)

The picture is `doc/plb_layout.png`, written by `make picture` from the
routed layout of run `r2-final` (runs/trial-1200.rst), which is the layout
of release 2.0, with the supply grid left out.

## Release 2.0

Release 2.0 is the function of release 1.1 closed at 1.2 GHz (833 ps) at SS
(0.63 V, 100 C) under the same long-life grade, as a new implementation
from synthesis to GDS in the outline of release 1.0. What changed:

* The `MIN_GAP` register of 1.1 is part of the mainline RTL, and the
  testbench of 1.1 is fixed for 2.0, so the cycle behaviour is that of 1.1:
  six cycles from accept to `rspN_valid`, a transfer exactly three cycles
  after a returned credit, and 3.85 requests per cycle at 40 pools.
* The core period is set once, at 0.833 ns in `design.json`. The constraints
  read it there and bound the crossings and resets at 800 ps.
* The redirect match of L3 is split around the L2 register: the compare
  against all 32 entries runs beside the SRAM read and registers a one-hot
  hit, which a request that waits in L3 refreshes at every edge, and a bypass
  covers the entry installed at the last edge (doc/plan.rst, section Lane
  pipeline). RTL assertions compare the result with a full compare in every
  simulation, and a bench of its own (`tests/bench/plb_install_tb.sv`) lands
  installs on every cycle of a stalled lane (doc/design_review.rst, H1 to H5).
* The flow repairs hold after the clock tree and on the routed, extracted
  layout only, and no longer on global routes, which had put 1,662 hold
  buffers on port paths that did not need them (runs/trial-1200.rst).
* The outline, every pin and the pin order equal those of release 1.0, which
  `make views-equal-1.0` checks, so the chip's floorplan takes 2.0 unchanged
  (doc/integration.rst, section Release 2.0).

Release 2.0 is signed off on the layout of run `r2-final`.
`signoff run signoff/plb_1200.toml --record` on the build of commit
`8cb57e2` (run `r2-record`, 133.5 minutes, at most 20.7 GiB) gave

    SIGNOFF PASS plb_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

in both modes at every corner, and wrote its 17 figures to
`runs/signoff.csv` beside those of 1.0 and the ECO. Every own check passed on
the same layout: scan shift through every chain, the four-state reset
check, skew and insertion, clock layers, SLVT, floorplan, pin order and its
equality with 1.0, equivalence of the final netlist with the RTL, the install
bench and the views, each also shown failing on its damaged input.

`make signoff` from a clean checkout of commit `9b96dc8`, with `build/`
linked to an empty folder and an empty home folder, rebuilt the same
synthesized netlist and clock tree, and its own checks all passed again.
Its sign-off step asked for the release bar and a new record in one run,
which the command refuses, so the record was committed from run `r2-record`
(commit `d3e9c64`) and the release bar ran on that clean build (run
`r2-release`, `signoff run signoff/plb_1200.toml --release`, 95.7 minutes,
at most 27.6 GiB with `-j 8`):

    SIGNOFF PASS plb_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the record passing on all 17 figures and the 8 planted faults caught.
Release 2.0 is commit `d3e9c64` of that run; later commits change only the
README, runs/, doc/ and the testbench notes (tb/README.rst).

What stays open, with its reason:

* Mutant 97 (`fifo_ready[22]` stuck at 1 in the crossbar) survives: no run
  of either bench fills pool 22's FIFO under traffic (tb/README.rst, section
  Surviving mutants). Mutants 18 and 110 survive as in 1.0, argued there to
  change no port or register.
* The fixed testbench's scoreboard alone passes the planted fault of a hit
  held while L3 waits. The RTL assertions catch it in the testbench, and the
  install bench fails on it, but it was not run with the assertions off, so
  whether its port checks alone catch the fault on the 2.0 RTL was not seen.
* The open items of 1.1 that touch `MIN_GAP` stay: no status register shows
  a pass stopped by the gap (doc/design_review.rst, G1); values 1 and 2, and
  0xFFFF at a `WINDOW` of 65,535, are tested on the reference model only; the
  saturation of a bucket's sampled load at 1,023 is not stated in the
  interface; and a request that waits in its L4 stage across a pass is stated
  but not tested.
* SRAM timing and power rest on typical-only views of the macros, so paths
  through them and the power and IR figures are estimates.
* The protocol models were not run again for 2.0, since the migration
  protocol is unchanged. The rebuild of release 1.0 alone
  (`make release-rebuild RELEASE=1.0`) was not run, because the rebuild of
  1.1 rebuilt 1.0 on the way.
* No single `make signoff` of the release commit gave the verdict: the
  clean-checkout run built the layout and passed every own check, and the
  release bar then ran on its build as a run of its own (above).

## Targets and results

Figures of release 2.0 come from run `r2-record`, and those of release 1.1
from run `signoff-10` (the layout of 1.0 with the ECO), unless the last
column names another run. The own checks of 2.0 ran on the same layout.

| Target | Limit of 2.0 | Release 2.0 | Release 1.1 | Source |
| --- | --- | --- | --- | --- |
| Core period at SS | 0.833 ns | 0.833 ns | 0.909 ns | design list, sign-off `sdc` |
| Throughput, even traffic | at least 3.64 requests/cycle (3.6 at 32 pools, restated at 40) | 3.85 | 3.85 | testbench `test=workload` |
| Accept to responder output | at most 12 cycles | 6 | 6 | testbench `test=latency` |
| Credit to transfer, no credits left | exactly 3 cycles | 3 | 3 | testbench `test=stalls` |
| Cells | about 85,000 (ceiling 170,000) | 73,022 synthesized, 87,914 placed | 74,718 synthesized, 88,171 placed | sign-off `size` |
| Setup at SS, grade derates, OCV | at least 0 | +61.8 ps | +35.7 ps | sign-off `slack` |
| Hold at SS and FF | at least 0 | +25.4 ps SS, +9.1 ps FF | +16.0 ps SS, +5.6 ps FF | sign-off `slack` |
| Crossings and resets, longest bound | at most 0.8 ns (0.9 ns at 1.1 GHz) | 0.8 ns | 0.9 ns | sign-off `sdc` |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `drc` |
| Coverage, lines and branches | 90% each | 99.4%, 98.5% | 99.4%, 98.5% | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 18 of 20 | 29 of 30, 19 of 20, and 4 of 4 planted in the patch | sign-off `mutants` |
| Planted faults | each fails its check | 8 of 8 (run `r2-release`) | 4 of 4 | sign-off `faults` |
| Transition, capacitance, fanout | 150 ps, Liberty, 24 | no pin over | no pin over | sign-off `electrical` |
| Clock transition | 75 ps | no pin over (39 ps at the register pins at TT, the command's figure) | no pin over (36 ps) | `make gate`, sign-off `clocks` |
| Static IR drop per rail | at most 3%, with 3.3, 2.2 and 1.65 mW per SRAM | 2.05% VDD, 1.52% VSS | 1.92% VDD, 1.34% VSS (3, 2 and 1.5 mW) | sign-off `ir` |
| Power on the workload | reported | 170.6 mW, 141.5 mW of it the SRAMs (estimate) | 155.7 mW (estimate) | sign-off `power` |
| Die area, outline of 1.0 | 52,389 to 52,391 um2 | 52,390 um2 (255.312 x 205.200 um) | 52,390 um2 | sign-off `goals` |
| Utilization (core less keep-out) | 62% at the freeze of 1.0 | 60.7% routed (the command's measure 59.2%) | 60.4% routed (the command's 59.0%) | flow report |
| SLVT share of cells | at most 28% | 11.0% | 1.9% | `make slvt` |
| Clock skew, own measure | 60 ps | 39.0 ps at SS, 26.2 ps at FF | 35.0 ps at SS, 26.6 ps at FF | `make check-clock` |
| Clock insertion delay | at most 380 ps | 326 ps at SS, 197 ps at FF | 300 ps at SS, 184 ps at FF | `make check-clock` |
| Non-leaf clock wire on M5 to M7 | at least 90% | 98.2% | 97.5% | `make clock-layers` |
| Scan shift through every chain | all 8 chains | pass | pass | `make scan-sim` |
| No control output unknown after reset | none | pass | pass | `make xcheck` |
| Installs while a lane waits in L3 (review H1) | every run passes, the planted fault fails | 3 of 3, fault caught | not run (no split L3) | `make install-bench`, `make install-bench-fault` |
| Final netlist equal to the RTL | proved | proved | proved, against the patched RTL | `make equivalence` |
| Layout gate | no failed item | 23 of 23 | 23 of 23 | `make gate` |
| Pin order against the floorplan | every port in order | 952 of 952 | 952 of 952 | `make pins` |
| Outline, pins and pin order of 1.0 | equal | equal (954 pins, 952 ports) | equal | `make views-equal-1.0` (1.1: `make eco-views-equal`) |
| Hand-off views | every check | pass, every model arc within 1% | pass, model arcs of the ring outputs open | `make views` |
| Protocol models | no error, under 5 minutes | not rerun (the protocol is unchanged) | pass (46 s, 140 s, 78 s) | `make model` and `make model-faults`, run on commit `44d829c` |

SRAM timing and power rest on typical-only views of the macros, so paths
through them and the power figures are estimates.

## Earlier releases

Releases 1.0 and 1.1 stay buildable from their release commits. `make
release-rebuild RELEASE=1.0` or `RELEASE=1.1` extracts the commit into
`build/release-NAME/source`, links its `build/` to `build/release-NAME/build`,
and runs that commit's own `make signoff` there with an empty home folder,
under the limits and scripts that it was released with. The folder lies
beside no fixed set of limits, so that run's `lock` check has nothing to
compare and reads as not applicable.

| Release | Commit | Held to |
| --- | --- | --- |
| 1.0 | `31c97b8` (tag `v1.0`) | SIGNOFF PASS of `signoff/plb.toml` (run `signoff-7`), and the synthesized netlist and routed DEF of `runs/release-1.0.sha256` |
| 1.1 | `774fefd` (tag `v1.1`) | SIGNOFF PASS of `signoff/plb.toml` and `signoff/plb_eco.toml` (runs `signoff-9` and `signoff-10`), and the 1.0 hashes above, which its `make signoff` checks on the way |

Run `release-1.1` (runs/release-1.1-rebuild.rst) made `make release-rebuild
RELEASE=1.1` once: the netlist and DEF of 1.0 were rebuilt equal to the
hashes, every own check of both layouts passed, and the sign-off command gave
`SIGNOFF PASS plb: 29 passed` and `SIGNOFF PASS plb_eco: 30 passed`, with
both records passing on 17 of 17 figures. A rebuild of 1.1 took about four
hours on a shared machine and needs up to 22.4 GiB in one sign-off run.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs the block off. Synthesis, place and
route, the simulator and the equivalence checker are named, with their
versions and the steps that they run, in [tools/README.rst](tools/README.rst),
and their command lines are in `tools/tools.mk`. The open tools used are
Verilator, OpenROAD, ImageMagick (the picture) and rumur (the protocol
models, outside CI).

## Test command

    make ci

This is what `.ci/run` calls. It runs the reference model's tests, the
sign-off command's lock, design, testbench, coverage and mutants checks, the
install bench and its planted fault, the flow at full size to the GDS with
the routed repair stage and its timing reports, the floorplan, scan, clock,
clock-layer and SLVT checks, the layout gate, the hand-off views, the pin
order and its equality with release 1.0, each own check once more on a
damaged input to see it fail, the equivalence proof of the final netlist,
and the early sign-off of the constraints and taps on the placed layout.
`.ci/run` passed in a fresh clone of commit `d3e9c64`, with no `build/` and
an empty home folder, in 36 minutes, while the release bar of 2.0 ran beside
it on the same machine. It was not timed on an idle machine for 2.0; the CI of
releases 1.0 and 1.1 took 12 to 16 minutes.

`make signoff` rebuilds everything from a clean checkout, runs the own
checks, and then runs the whole sign-off command on `signoff/plb_1200.toml`,
with a summary and the run's peak memory and time in
`build/signoff/summary.txt`. `SIGNOFF_ARGS=--release` makes that run the
release bar. The command compares the main figures with `runs/signoff.csv`;
after a change that moves them, `make signoff-record` renews the file, and
the commit that lands it names the change. `make views` writes the hand-off
views into `build/views` (doc/integration.rst, section Hand-off views).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `plb` |
| `macros/`, `sim/` | Behavioural models of the SRAM macros and of the kit clock gate |
| `tb/` | Self-checking top-level testbench, fixed since release 2.0 |
| `model/` | Reference model (Python) and the Murphi protocol models (`model/protocol`) |
| `doc/` | The plan, the interface specification, the integration notes and the design review |
| `grade/` | The long-life grade set-up, built from the installed kit |
| `constraints/` | SDC by mode (`func`, `shift`), clock and interface, and the period read from the design list |
| `flow/` | Layout stages in OpenROAD commands, the routed repair, the floorplan check, the layout gate and the hand-off views |
| `tools/` | Synthesis script and tool commands |
| `signoff/` | Sign-off configuration, the limits of both grades and open items |
| `tests/` | Own checks: install bench, four-state reset check, scan shift simulation, planted faults, the references of release 1.0's pins, and the damaged inputs of the layout gate and the view checks |
| `scripts/` | Content-keyed build stages, clock-layer, SLVT, pin order and abstract checks, and the report excerpts |
| `runs/` | Run table, run records and sign-off excerpts |

Build output goes to `build/`, which starts empty. Make it a link to an empty
folder outside the checkout before the first build (`ln -s "$(mktemp -d)"
build`), because the equivalence checker reads its inputs only from a real
folder outside the repository. `make ci` and `make signoff` stop at once
otherwise, and `.ci/run` sets the link up itself when `build/` is missing.
