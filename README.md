# Twinspot-PLB

Twinspot-PLB is the DC target pool balancer of a 4x400GbE RDMA SmartNIC. It
takes request descriptors from four receive lanes, hashes each initiator key
onto one of 4,096 buckets, looks up the responder pool that owns the bucket,
and queues the request for one of eight responder pipelines. A rebalance
engine moves hot buckets to cold pools one at a time, and a redirect table
with park buffers keeps each initiator's requests in order while a bucket
moves. The block `plb` is built flat on ASAP7 at 1.1 GHz at the SS corner
under a long-life grade, with 40 pools and 20 SRAM macros.

![Routed layout of plb](doc/plb_layout.png)

The picture is `doc/plb_layout.png`, written by `make picture` from the
routed layout of run `signoff-5` (runs/README.rst), which is the layout of
release 1.0, with the supply grid left out.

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

Figures come from run `signoff-5` unless the last column names another run.
The own checks ran on the same layout as part of `make signoff-record`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput, even traffic | at least 3.64 requests/cycle (3.6 at 32 pools, restated at 40) | 3.85 | testbench `test=workload` |
| Accept to responder output | at most 12 cycles | 6 | testbench `test=latency` |
| Cells | about 85,000 (ceiling 170,000) | 74,627 synthesized at 40 pools, 88,068 placed | runs/size.rst |
| Setup at SS, grade derates, OCV | at least 0 | +59.5 ps | sign-off `slack` |
| Hold at SS and FF | at least 0 | +19.1 ps SS, +8.0 ps FF | sign-off `slack` |
| Router and DRC violations | 0 | 0 and 0 | sign-off `routing`, `drc` |
| Coverage, lines and branches | 90% each | 99.4%, 98.5% | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 19 of 20 | sign-off `mutants` |
| Transition, capacitance, fanout | 150 ps, Liberty, 24 | no pin over | sign-off `electrical` |
| Clock transition | 75 ps | no pin over (34 ps at the register pins at TT, the command's figure) | `make gate`, sign-off `clocks` |
| Static IR drop per rail | at most 3% | 1.92% VDD, 1.34% VSS | sign-off `ir` |
| Power on the workload | reported | 155.7 mW, 129.5 mW of it the SRAMs (estimate) | sign-off `power` |
| Die area, outline fixed at RTL freeze | 52,389 to 52,391 um2 | 52,390 um2 (255.312 x 205.200 um) | sign-off `goals` |
| Utilization (core less keep-out) | 62% at the freeze | 60.4% routed (the command's own measure 58.9%) | flow report |
| SLVT share of cells | at most 28% | 1.9% | `make slvt` |
| Clock skew, own measure | 60 ps | 35.0 ps at SS, 26.6 ps at FF | `make check-clock` |
| Clock insertion delay | at most 380 ps | 300 ps at SS, 184 ps at FF | `make check-clock` |
| Non-leaf clock wire on M5 to M7 | at least 90% | 97.5% | `make clock-layers` |
| Scan shift through every chain | all 8 chains | pass | `make scan-sim` |
| No control output unknown after reset | none | pass | `make xcheck` |
| Final netlist equal to the RTL | proved | proved | `make equivalence` |
| Layout gate | no failed item | 23 of 23 | `make gate` |
| Pin order against the floorplan | every port in order | 952 of 952 | `make pins` |
| Hand-off views | every check | pass, model arcs of the ring outputs open | `make views` |
| Protocol models | no error, under 5 minutes | pass (46 s, 140 s, 78 s) | `make model` and `make model-faults`, run on commit `44d829c` |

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
and the early sign-off of the constraints and taps on the placed layout. It
took 12 minutes in a fresh clone of the release commit `31c97b8`, with no
`build/` and an empty home folder.

`make signoff` rebuilds everything from a clean checkout, runs the own checks
and then the whole sign-off command, and writes a summary to
`build/signoff/summary.txt`. The command compares the main figures with
`runs/signoff.csv`. After a change that moves them, `make signoff-record`
renews that file, and the commit that lands it names the change. Both run
outside CI and take about an hour. `make views` writes the hand-off views
into `build/views` (doc/integration.rst, section Hand-off views).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `plb` |
| `macros/`, `sim/` | Behavioural models of the SRAM macros and of the kit clock gate |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model (Python) and the Murphi protocol models (`model/protocol`) |
| `doc/` | The plan, the interface specification, the integration notes and the design review |
| `grade/` | The long-life grade set-up, built from the installed kit |
| `constraints/` | SDC by mode (`func`, `shift`), clock and interface |
| `flow/` | Layout stages in OpenROAD commands, the routed repair, the floorplan check, the layout gate and the hand-off views |
| `tools/` | Synthesis script and tool commands |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `tests/` | Own checks: four-state reset check, scan shift simulation, and the damaged inputs of the layout gate and the view checks |
| `scripts/` | Content-keyed build stages, clock-layer and SLVT checks, the abstract's keep-out opening and the report excerpts |
| `runs/` | Run table, run records and sign-off excerpts |

Build output goes to `build/`, which starts empty. Make it a link to an empty
folder outside the checkout before the first build (`ln -s "$(mktemp -d)"
build`), because the equivalence checker reads its inputs only from a real
folder outside the repository. `make ci` and `make signoff` stop at once
otherwise, and `.ci/run` sets the link up itself when `build/` is missing.
