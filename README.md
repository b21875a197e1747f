# Twinspot-PLB

Twinspot-PLB is the DC target pool balancer of a 4x400GbE RDMA SmartNIC. It
takes request descriptors from four receive lanes, hashes each initiator key
onto one of 4,096 buckets, looks up the responder pool that owns the bucket,
and queues the request for one of eight responder pipelines. A rebalance
engine moves hot buckets to cold pools one at a time, and a redirect table
with park buffers keeps each initiator's requests in order while a bucket
moves. The block `plb` is built flat on ASAP7 at 1.1 GHz at the SS corner
under a long-life grade, with 40 pools and 20 SRAM macros. Release 1.1 adds a
register that sets the smallest load gap at which the engine moves a bucket,
as an ECO on the routed layout of release 1.0.

![Routed layout of plb](doc/plb_layout.png)

The picture is `doc/plb_layout.png`, written by `make picture` from the
routed layout of run `signoff-5` (runs/README.rst), which is the layout of
release 1.0, with the supply grid left out. The ECO of release 1.1 adds 103
cells among 88,000, removes none and keeps every other cell in its place, so
its layout looks the same at this scale.

## Release 1.1

Release 1.1 is commit `774fefd`, tagged `v1.1`. It adds the core register
`MIN_GAP` at address 0x09 (doc/interface.rst, section Minimum load gap): the
engine's own pass moves a bucket only when load(H) - load(C) is at least
`MIN_GAP`. Its reset value 0 keeps the behaviour of 1.0, and commanded moves
ignore it. Under the sustained workload the engine of 1.0 moves a bucket in
nearly every pass (2 migrations in the 20,000 cycles of `test=workload`).

The RTL and scripts of 1.0 are unchanged. The RTL and testbench change is
`eco/min_gap.patch`, which make applies to a copy in `build/eco/src`. The ECO
stage (`flow/eco_patch.tcl`) makes the same change at gate level in the
routed database of 1.0 (`flow/eco_min_gap.tcl`): 103 cells, none of 1.0
removed, resized or moved, drivers sized for their loads, and the 16 new
flops in groups on clock leaves of 1.0 that they join the scan chain behind.
Only the 76 nets of 1.0 whose pins change are rerouted, with the new ones and
14 that the router rewired beside them, 196 in all by the flow's count
(runs/eco-min-gap.rst, section Rerouted nets). The first ECO stage of 1.1
took a resynthesis of the patched RTL into the layout and rerouted 308 nets
against the goal of 270. The patched RTL is still synthesized, as the
reference of the equivalence checks. The ECO has its own sign-off
configuration, `signoff/plb_eco.toml`, with the same locked limits, a frozen
table that holds the ports, pins, pin order, outline and placement of 1.0,
and its own goals on the size of the change.

`make signoff SIGNOFF_ARGS=--release` from a clean checkout of `2cc46fa` (run
`signoff-9`, with `build/` linked to an empty folder and an empty home
folder) rebuilt release 1.0 unchanged: its synthesized netlist and routed DEF
equal those of the 1.0 release run (`runs/release-1.0.sha256`). Its first
sign-off run, the release bar of 1.0, passed:

    SIGNOFF PASS plb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bar of the ECO failed there on parasitics, because cells and nets
of the ECO shared names, and it was stopped. `774fefd` renames the cells.
There was no time left for a whole `make signoff` of it, so a clean checkout
of `774fefd` (run `signoff-10`) ran the flow, the own checks of both layouts,
the check of 1.0's netlist and DEF, and the ECO's release bar:

    SIGNOFF PASS plb_eco: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed on both layouts in both runs: scan shift through every
chain, the four-state reset check, clock skew and insertion, clock layers,
SLVT, floorplan, layout gate, pin order, views, and equivalence of each final
netlist with its RTL (runs/signoff-full.rst, sections Release 1.1: signoff-9
and signoff-10). The ECO's goals pass (103 cells added, 0 removed, 196 nets rerouted against
at most 270) and its record check passes on all 17 figures of
`runs/signoff.csv` within its tolerance, but the ECO's setup, hold and wire length
moved within it, and the record was not renewed from the release layout for
lack of time. Release 1.1 is signed off on these two runs.

Since the ECO patch of `signoff-8`, the interface states to which pool the
samples of a bucket count in the window in which it moves (doc/interface.rst,
section Sampled loads), the reference model follows it, and `test=migrate`
checks it on 1.0 with two windows that hold a move. No mutant of the
command's draw touches that logic, so the planted fault
`tests/faults/parked_unsampled.patch`, which the old testbench passed, is a
sign-off fault of `signoff/plb.toml`. The MIN_GAP test now checks the pass
after a commanded move instead of skipping it.

What stays open, with its reason:

* No single `make signoff` of the release commit `774fefd` ran to its end.
  The release bar of 1.0 comes from `signoff-9` on `2cc46fa`, and that of the
  ECO from `signoff-10` on `774fefd`, which ran the ECO's part of `make
  signoff` alone.
* The timing models of the ring outputs miss the 1% of the integration notes
  in both releases, as below.
* `MIN_GAP` has no status register that shows a pass stopped by the gap
  (doc/design_review.rst, G1). Values 1 and 2 and the case of 0xFFFF at a
  `WINDOW` of 65,535 are tested on the reference model only. The saturation
  of a bucket's sampled load at 1,023 is not stated in the interface, and the
  case of a request that waits in its L4 stage across a pass is stated but not
  tested.
* 14 nets of 1.0 that the change does not touch are rewired by the router
  beside the new cells.

Chip integration changes only the register description and the views that
carry the netlist and its timing. The abstract and the pin order of 1.1 are
byte for byte those of 1.0, which `make eco-views-equal` checks
(doc/integration.rst, section Release 1.1).

## Release 1.0

Release 1.0 is signed off. It is commit `31c97b8`, tagged `v1.0`. `make
signoff` from a clean checkout of it (run `signoff-7`) gave `SIGNOFF PASS
plb: 29 passed` under the long-life grade, in both modes and at every corner,
with the record check passing on all 17 figures of `runs/signoff.csv`, and
every own check passed on the same layout. `signoff run signoff/plb.toml
--release` on that build gave the same verdict. The figures below come from
run `signoff-5`, which `make signoff-record` made from a clean checkout of
commit `b30d097`. That commit builds the same layout, and the release run
gave the same figures (runs/signoff-full.rst, section Release 1.0).

What is delivered: the RTL, frozen at commit `fb36b5b` with one later change
that registers the credit inputs (doc/plan.rst, section RTL freeze), the
testbench, the constraints by mode, the flow from synthesis to the routed
repair, and the hand-off views that `make views` builds and checks: GDS, LEF
abstract, netlist, DEF, SPEF and timing models at SS and FF in both modes,
a standalone SDC for each mode and corner, and the pin order
(doc/integration.rst). The outline is fixed at a die of 255.312 x 205.200 um
(52,390 um2) with a core of 250.992 x 200.880 um.

What stays open, with its reason:

* The timing models of the ring outputs miss the 1% that the integration
  notes hold them to: +1.34% at SS and +1.47% at FF. At FF the arc from the
  clock pin agrees within 0.1%, and the difference is the driving cell at the
  `ring_clk` port. At SS the derate of the wires inside the arcs adds to it
  (`signoff/pending`, row `model_arcs`, and doc/integration.rst, section
  Timing models).
* Two mutants survive. Neither can change a port or a readable register, and
  tb/README.rst, section Surviving mutants, gives the argument.
* SRAM timing and power rest on typical-only views of the macros, so paths
  through them and the power figures are estimates.
* Routed utilization is 60.4%, below the 62% at which the outline was fixed,
  because ordering the scan chains by clock leaf removed 8,700 hold buffers
  after the freeze (runs/hold-classes.rst).

## Targets and results

Figures of release 1.0 come from run `signoff-5` and those of release 1.1
from run `signoff-10`, unless the last column names another run. The own
checks ran on the same layouts as part of those runs. ECO goals of release
1.1: 103 cells added (at most 150), 0 removed (at most 30), 196 nets
rerouted (at most 270).

| Target | Limit | Release 1.0 | Release 1.1 (ECO) | Source |
| --- | --- | --- | --- | --- |
| Throughput, even traffic | at least 3.64 requests/cycle (3.6 at 32 pools, restated at 40) | 3.85 | 3.85 | testbench `test=workload` |
| Accept to responder output | at most 12 cycles | 6 | 6 | testbench `test=latency` |
| Cells | about 85,000 (ceiling 170,000) | 74,627 synthesized at 40 pools, 88,068 placed | 74,718 synthesized, 88,171 placed | runs/size.rst |
| Setup at SS, grade derates, OCV | at least 0 | +59.5 ps | +35.7 ps | sign-off `slack` |
| Hold at SS and FF | at least 0 | +19.1 ps SS, +8.0 ps FF | +16.0 ps SS, +5.6 ps FF | sign-off `slack` |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `drc` |
| Coverage, lines and branches | 90% each | 99.4%, 98.5% | 99.4%, 98.5% | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20, and 4 of 4 planted in the patch | sign-off `mutants` |
| Transition, capacitance, fanout | 150 ps, Liberty, 24 | no pin over | no pin over | sign-off `electrical` |
| Clock transition | 75 ps | no pin over (34 ps at the register pins at TT, the command's figure) | no pin over (36 ps) | `make gate`, sign-off `clocks` |
| Static IR drop per rail | at most 3% | 1.92% VDD, 1.34% VSS | 1.92% VDD, 1.34% VSS | sign-off `ir` |
| Power on the workload | reported | 155.7 mW, 129.5 mW of it the SRAMs (estimate) | 155.7 mW (estimate) | sign-off `power` |
| Die area, outline fixed at RTL freeze | 52,389 to 52,391 um2 | 52,390 um2 (255.312 x 205.200 um) | 52,390 um2, outline of 1.0 kept | sign-off `goals` |
| Utilization (core less keep-out) | 62% at the freeze | 60.4% routed (the command's own measure 58.9%) | 60.4% routed (the command's 59.0%) | flow report |
| SLVT share of cells | at most 28% | 1.9% | 1.9% | `make slvt` |
| Clock skew, own measure | 60 ps | 35.0 ps at SS, 26.6 ps at FF | 35.0 ps at SS, 26.6 ps at FF | `make check-clock` |
| Clock insertion delay | at most 380 ps | 300 ps at SS, 184 ps at FF | 300 ps at SS, 184 ps at FF | `make check-clock` |
| Non-leaf clock wire on M5 to M7 | at least 90% | 97.5% | 97.5% | `make clock-layers` |
| Scan shift through every chain | all 8 chains | pass | pass (chain 2 has the 16 new flops) | `make scan-sim` |
| No control output unknown after reset | none | pass | pass | `make xcheck` |
| Final netlist equal to the RTL | proved | proved | proved, against the patched RTL | `make equivalence` |
| Layout gate | no failed item | 23 of 23 | 23 of 23 | `make gate` |
| Pin order against the floorplan | every port in order | 952 of 952 | 952 of 952, equal to 1.0 | `make pins` |
| Hand-off views | every check | pass, model arcs of the ring outputs open | pass, model arcs of the ring outputs open; abstract and pin order equal to 1.0 | `make views` |
| Protocol models | no error, under 5 minutes | pass (46 s, 140 s, 78 s) | not rerun (the protocol is unchanged) | `make model` and `make model-faults`, run on commit `44d829c` |

SRAM timing and power rest on typical-only views of the macros, so paths
through them and the power figures are estimates.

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
flow at full size to the GDS with the routed repair stage and its timing
reports, the floorplan, scan, clock, clock-layer and SLVT checks, the layout
gate, the hand-off views and the pin order, each own check once more on a
damaged input to see it fail, the equivalence proof of the final netlist,
and the early sign-off of the constraints and taps on the placed layout. For
release 1.1 it then applies the ECO patch, runs the patched testbench with
its coverage, and runs the ECO stage through detailed routing and the
finishing stage, the layout gate (which fails on negative slack or a router
violation) and the equivalence proof of the ECO's netlist against the patched
RTL. It took 14 minutes in a fresh clone of commit `ed9cf96`, with no
`build/` and an empty home folder. Release 1.1's gate-level ECO stage and the
longer `test=migrate` came later and were not timed in a fresh clone before
the release run.

`make signoff` rebuilds everything from a clean checkout, release 1.0 and the
ECO of release 1.1, runs the own checks on both layouts, checks that the
synthesized netlist and the routed DEF of 1.0 equal those of its release run
(`runs/release-1.0.sha256`), and then runs the whole sign-off command on
`signoff/plb.toml` and `signoff/plb_eco.toml` one after the other, because
their peak memory side by side would leave the 47 GB machine almost no
margin (runs/signoff-full.rst, section memory-1). It writes a summary with
each run's peak memory and time to `build/signoff/summary.txt`, and
`SIGNOFF_ARGS=--release` makes the two runs the release bars. The command compares the main figures with
`runs/signoff.csv`. After a change that moves them, `make signoff-record`
renews that file, and the commit that lands it names the change. Both run
outside CI and take about two hours. `make views` writes the hand-off views
into `build/views` (doc/integration.rst, section Hand-off views).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `plb` (release 1.0) |
| `eco/` | The RTL and testbench patch of release 1.1 |
| `macros/`, `sim/` | Behavioural models of the SRAM macros and of the kit clock gate |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model (Python) and the Murphi protocol models (`model/protocol`) |
| `doc/` | The plan, the interface specification, the integration notes and the design review |
| `grade/` | The long-life grade set-up, built from the installed kit |
| `constraints/` | SDC by mode (`func`, `shift`), clock and interface |
| `flow/` | Layout stages in OpenROAD commands, the routed repair, the ECO stage, the floorplan check, the layout gate and the hand-off views |
| `tools/` | Synthesis script and tool commands |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `tests/` | Own checks: four-state reset check, scan shift simulation, and the damaged inputs of the layout gate and the view checks |
| `scripts/` | Content-keyed build stages, clock-layer and SLVT checks, the abstract's keep-out opening, the report excerpts, and the ECO's scan netlist and design list |
| `runs/` | Run table, run records and sign-off excerpts |

Build output goes to `build/`, which starts empty. Make it a link to an empty
folder outside the checkout before the first build (`ln -s "$(mktemp -d)"
build`), because the equivalence checker reads its inputs only from a real
folder outside the repository. `make ci` and `make signoff` stop at once
otherwise, and `.ci/run` sets the link up itself when `build/` is missing.
