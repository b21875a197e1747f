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
routed layout of run `signoff-4` (runs/README.rst), with the supply grid left
out.

**Status: signed off.** `make signoff` from a clean checkout of commit
`e2df686` ended in `SIGNOFF PASS plb: 28 passed` (run `signoff-4`,
runs/signoff-full.rst, excerpts in `runs/signoff-4/`), and every own check
passed on the same layout. The list of open items, `signoff/pending`, is
empty. The RTL is frozen at commit `fb36b5b` (doc/plan.rst, section RTL
freeze), and the outline is fixed at a die of 255.312 x 205.200 um
(52,390 um2) with a core of 250.992 x 200.880 um.

## Targets and results

Figures come from run `signoff-4` unless the last column names another run
or target. The own checks ran on the same layout as part of `make signoff`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput, even traffic | at least 3.64 requests/cycle (3.6 at 32 pools, restated at 40) | 3.85 | testbench `test=workload` |
| Accept to responder output | at most 12 cycles | 6 | testbench `test=latency` |
| Cells | about 85,000 (ceiling 170,000) | 74,120 synthesized at 40 pools, 97,068 placed | runs/size.rst |
| Setup at SS, grade derates, OCV | at least 0 | +39.1 ps | sign-off `slack` |
| Hold at SS and FF | at least 0 | +24.1 ps SS, +7.6 ps FF | sign-off `slack` |
| Router and DRC violations | 0 | 0 and 0 | sign-off `routing`, `drc` |
| Coverage, lines and branches | 90% each | 99.4%, 98.5% | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 19 of 20 | sign-off `mutants` |
| Transition, capacitance, fanout | 150 ps, Liberty, 24 | no pin over | sign-off `electrical` |
| Clock transition | 75 ps | no pin over (39 ps worst at a register) | `make gate`, sign-off `clocks` |
| Static IR drop per rail | at most 3% | 2.11% VDD, 1.56% VSS | sign-off `ir` |
| Power on the workload | reported | 156.3 mW, 129.5 mW of it the SRAMs (estimate) | sign-off `power` |
| Die area, outline fixed at RTL freeze | 52,389 to 52,391 um2 | 52,390 um2 (255.312 x 205.200 um) | sign-off `project` |
| Utilization (core less keep-out) | 62% | 61.9% routed | flow report |
| SLVT share of cells | at most 28% | 2.1% | `make slvt` |
| Clock skew, own measure | 60 ps | 32.8 ps at SS, 28.7 ps at FF | `make check-clock` |
| Clock insertion delay | at most 380 ps | 299 ps at SS, 183 ps at FF | `make check-clock` |
| Non-leaf clock wire on M5 to M7 | at least 90% | 96.9% | `make clock-layers` |
| Scan shift through every chain | all 8 chains | pass | `make scan-sim` |
| No control output unknown after reset | none | pass | `make xcheck` |
| Final netlist equal to the RTL | proved | proved, 3,303 points | `make equivalence` |
| Layout gate | no failed item | 23 of 23 | `make gate` |
| Protocol models | no error, under 5 minutes | pass (47 s, 135 s, 85 s) | `make model`, not run again since `signoff-2` |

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
sign-off command's lock, design, testbench and mutants checks, the flow at
full size to the GDS with the routed repair stage and its timing reports, the
floorplan, scan, clock, clock-layer and SLVT checks, the layout gate, the
hand-off views, each own check once more on a damaged input to see it fail,
the equivalence proof of the final netlist, and the early sign-off of the
constraints and taps on the placed layout. It took 12 minutes in a fresh
clone of commit `a8f52d9` with an empty home folder.

`make signoff` rebuilds everything from a clean checkout, runs the own checks
and then the whole sign-off command with `--record`, and writes a summary to
`build/signoff/summary.txt`. It runs outside CI and takes about an hour.
`make views` writes the hand-off views into `build/views` (doc/integration.rst,
section Hand-off views).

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

Build output goes to `build/`, which starts empty.
