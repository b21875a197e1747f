# Twinspot-PLB

Twinspot-PLB is the DC target pool balancer of a 4x400GbE RDMA SmartNIC. It
takes request descriptors from four receive lanes, hashes each initiator key
onto one of 4,096 buckets, looks up the responder pool that owns the bucket,
and queues the request for one of eight responder pipelines. A rebalance
engine moves hot buckets to cold pools one at a time, and a redirect table
with park buffers keeps each initiator's requests in order while a bucket
moves. The block `plb` is built flat on ASAP7 at the SS corner under a
long-life grade, with 40 pools and 20 SRAM macros, at 1.2 GHz. Release 2.1
is release 2.0 with a clock gate in front of every SRAM clock pin, for less
power. Releases 1.0 and 1.1 ran at 1.1 GHz.

![Routed layout of plb](doc/plb_layout.png)

The picture is `doc/plb_layout.png`, written by `make picture` from the
routed layout of run `r21-trial-2` (runs/trial-1200-lp.rst), which is the
layout of release 2.1, with the supply grid left out.

## Release 2.1

Release 2.1 keeps the function, the cycle behaviour, the clocks, the modes,
the ports, the outline, the pins and the pin order of release 2.0, and the
testbench stays fixed. It is a new implementation from synthesis to GDS,
signed off with `signoff/plb_1200_lp.toml`, whose limits are those of 2.0
with a goal added: at most 120 mW on the workload (2.0: 170.6 mW). What
changed:

* Each of the 28 SRAM clock pins has its own clock gate inside the macro's
  wrapper: 8 ownership gates enabled as the macro is, 4 park gates that run
  while the lane's L4 holds a park request or its release is open, and a read
  and a write gate on each of the 8 counter regfiles. The gates are open in
  scan shift, and an assertion in each wrapper checks in every simulation
  that no macro is enabled while its gate is closed (doc/plan.rst, section
  Release 2.1; doc/design_review.rst, P1 to P3).
* The macro gates are `ICGx8DC` cells, placed in the halo beside their pins,
  and the tree builder balances them with the registers. Register clock gates
  now stand among the registers that they clock, which removed five clock
  transition misses behind a pool FIFO gate (runs/trial-1200-lp.rst).
* Power on the workload fell from 170.6 to 94.9 mW, almost all of it on
  the macros' clock pins (table below).
* A third bench, `tests/bench/plb_pools_tb.sv`, fills every pool FIFO under
  traffic, runs `MIN_GAP` at 1, 2 and 0xFFFF with a `WINDOW` of 65,535 and
  holds a request in L4 through a pass. It kills mutant 97, which survived in
  2.0 (tb/README.rst, section Pools bench).
* The interface now states that a bucket's sampled load stops at 1,023, which
  the RTL already did in 2.0, and the reference model follows it.
* CI runs the simulation checks beside the layout, and `make signoff` runs
  the own checks beside the sign-off command.

Release 2.1 is signed off on the layout of run `r21-trial-2`.
`signoff run signoff/plb_1200_lp.toml --record -j 8` on the build of commit
`6e578c8` (run `r21-record`, 112.6 minutes, at most 27.3 GiB) gave

    SIGNOFF PASS plb_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

in both modes at every corner, with the power goal met (94.9 mW against
120), and wrote its 15 figures to `runs/signoff.csv` beside those of the
earlier releases. Every own check passed on the same layout (scan shift
through every chain, the four-state reset check, skew and insertion with the
SRAM pins, clock layers, SLVT, floorplan, the layout gate, pin order and its
equality with 1.0, the views, the install and pools benches, equivalence of
the final netlist with the RTL), each also shown failing on its damaged
input.

`make signoff SIGNOFF_ARGS=--release` from a clean checkout of the release
commit `c2012dd`, beside the fixed set of limits and testbench, with `build/`
linked to an empty folder and an empty home folder (run `r21-release`),
rebuilt the same synthesized netlist and routed DEF, passed every own check
and every planted fault of the own checks, and gave

    SIGNOFF PASS plb_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the lock check passing on 3 of 3 files, the record on 17 of 17 figures
and the planted faults on 9 of 9: 121 minutes in all, the sign-off command
116.5 minutes at `-j 8` with 27.9 GiB at most. Release 2.1 is commit
`c2012dd`; later commits change the README, runs/, doc/ and the Makefile, and
fix two review findings of 2.1 (doc/design_review.rst, P4 and P5) with the
synthesized netlist unchanged, byte for byte.

What stays open, with its reason:

* Mutants 18 and 110 survive, argued in tb/README.rst (section Surviving
  mutants) to change no port or register. The release count uses the design's
  own bench alone, which still leaves mutant 97 as well (29 of 30, 18 of 20).
* The redirect table's registers, about 2.4 mW on the workload, were not
  gated: the goal is met by a wide margin, and they feed the one-cycle
  redirect match of L3 (runs/trial-1200-lp.rst).
* The open items of 1.1 on `MIN_GAP` that remain: no status register shows a
  pass stopped by the gap (doc/design_review.rst, G1).
* SRAM timing and power rest on typical-only views of the macros, so paths
  through them and the power and IR figures are estimates.
* The protocol models were not run again, since the migration protocol is
  unchanged since release 1.0.

## Targets and results

Figures of release 2.1 come from run `r21-record` on the layout of
`r21-trial-2`, with the own checks on the same layout, and those of release
2.0 from run `r2-record`, unless the last column names another run.

| Target | Limit of 2.1 | Release 2.1 | Release 2.0 | Source |
| --- | --- | --- | --- | --- |
| Power on the workload | at most 120 mW (2.1 only) | 94.9 mW (estimate) | 170.6 mW (estimate) | sign-off `power`, `goals` |
| Core period at SS | 0.833 ns | 0.833 ns | 0.833 ns | design list, sign-off `sdc` |
| Throughput, even traffic | at least 3.64 requests/cycle (3.6 at 32 pools, restated at 40) | 3.85 | 3.85 | testbench `test=workload` |
| Accept to responder output | at most 12 cycles | 6 | 6 | testbench `test=latency` |
| Credit to transfer, no credits left | exactly 3 cycles | 3 | 3 | testbench `test=stalls` |
| Cells | about 85,000 (ceiling 170,000) | 73,174 synthesized, 88,586 placed | 73,022 synthesized, 87,914 placed | sign-off `size` |
| Setup at SS, grade derates, OCV | at least 0 | +47.4 ps | +61.8 ps | sign-off `slack` |
| Hold at SS and FF | at least 0 | +24.0 ps SS, +7.7 ps FF | +25.4 ps SS, +9.1 ps FF | sign-off `slack` |
| Crossings and resets, longest bound | at most 0.8 ns | 0.8 ns | 0.8 ns | sign-off `sdc` |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `drc` |
| Coverage, lines and branches | 90% each | 99.4%, 98.5% | 99.4%, 98.5% | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 19 of 20 (own bench alone 18 of 20) | 29 of 30, 18 of 20 | sign-off `mutants` |
| Planted faults | each fails its check | 9 of 9 | 8 of 8 (run `r2-release`) | sign-off `faults` |
| Transition, capacitance, fanout | 150 ps, Liberty, 24 | no pin over | no pin over | sign-off `electrical`, `make gate` |
| Clock transition, SRAM clock pins included | 75 ps | no pin over | no pin over | `make gate`, sign-off `clocks` |
| Static IR drop per rail | at most 3%, with 3.3, 2.2 and 1.65 mW per SRAM | 1.03% at most | 2.05% VDD, 1.52% VSS | sign-off `ir` |
| Die area, outline of 1.0 | 52,389 to 52,391 um2 | 52,390 um2 (255.312 x 205.200 um) | 52,390 um2 | sign-off `goals` |
| Utilization (core less keep-out) | 62% at the freeze of 1.0 | 61.0% routed (the command's measure 59.5%) | 60.7% routed (59.2%) | flow report |
| SLVT share of cells | at most 28% | 6.3% | 11.0% | `make slvt` |
| Clock skew, own measure, SRAM pins included | 60 ps | 43.6 ps at SS, 33.4 ps at FF | 39.0 ps at SS, 26.2 ps at FF | `make check-clock` |
| Clock insertion delay | at most 380 ps | 304 ps at SS, 188 ps at FF | 326 ps at SS, 197 ps at FF | `make check-clock` |
| Non-leaf clock wire on M5 to M7 | at least 90% | 97.2% | 98.2% | `make clock-layers` |
| Scan shift through every chain | all 8 chains | pass | pass | `make scan-sim` |
| No control output unknown after reset | none | pass | pass | `make xcheck` |
| Installs while a lane waits in L3 (review H1) | every run passes, the planted fault fails | 3 of 3, fault caught | 3 of 3, fault caught | `make install-bench`, `make install-bench-fault` |
| Full pool FIFOs, `MIN_GAP` extremes, L4 across a pass | every run passes, mutant 97 fails | 10 of 10, both fill runs fail on it | not run (no bench) | `make pools-bench`, `make pools-bench-fault` |
| Final netlist equal to the RTL | proved | proved | proved | `make equivalence` |
| Layout gate | no failed item | 23 of 23 | 23 of 23 | `make gate` |
| Pin order against the floorplan | every port in order | 952 of 952 | 952 of 952 | `make pins` |
| Outline, pins and pin order of 1.0 | equal | equal (954 pins, 952 ports) | equal | `make views-equal-1.0` |
| Hand-off views | every check | pass, every model arc within 1% | pass, every model arc within 1% | `make views` |

Power by part, from `power/instances.tsv` of run `r21-power` on the same
layout and of run `r2-record`, summed by `scripts/power_parts.py` with each
SRAM's stated power:

| Part | Release 2.1 (mW) | Release 2.0 (mW) |
| --- | --- | --- |
| Ownership SRAMs, 8 | 13.57 | 26.96 |
| Park SRAMs, 4 | 0.52 | 13.43 |
| Counter regfiles, 8 | 3.62 | 52.72 |
| Stated SRAM power of the limits | 48.40 | 48.40 |
| SRAM and register clock gates | 0.10 | 0.04 |
| Clock tree buffers | 4.61 | 5.05 |
| Registers | 11.21 | 11.34 |
| Other logic | 12.86 | 12.64 |
| Whole block | 94.87 | 170.58 |

## Release 2.0

Release 2.0 is the function of release 1.1 closed at 1.2 GHz (833 ps), as a
new implementation in the outline of release 1.0: `MIN_GAP` merged into the
mainline, the period set once in `design.json`, the redirect match of L3
split around the L2 register with a bypass for the last install (doc/plan.rst,
section Lane pipeline; doc/design_review.rst, H1 to H5), and hold repaired
only after the tree and on the routed layout. It is signed off on the layout
of run `r2-final`: `signoff run signoff/plb_1200.toml --record` (run
`r2-record`) gave `SIGNOFF PASS plb_1200: 29 passed`, and the release bar on
a clean build of commit `d3e9c64` (run `r2-release`) `SIGNOFF PASS plb_1200:
30 passed`. Its rebuild from that commit passes again (below).

## Earlier releases

Releases 1.0, 1.1 and 2.0 stay buildable from their release commits. `make
release-rebuild RELEASE=NAME` extracts the commit into
`build/release-NAME/source`, links its `build/` to `build/release-NAME/build`,
and runs that commit's own `make signoff` there with an empty home folder,
under the limits and scripts that it was released with (for 2.0 with
`SIGNOFF_ARGS=--release`, since its commit carries its record). The folder
lies beside no fixed set of limits, so that run's `lock` check has nothing to
compare and reads as not applicable.

| Release | Commit | Held to |
| --- | --- | --- |
| 1.0 | `31c97b8` (tag `v1.0`) | SIGNOFF PASS of `signoff/plb.toml` (run `signoff-7`), and the synthesized netlist and routed DEF of `runs/release-1.0.sha256` |
| 1.1 | `774fefd` (tag `v1.1`) | SIGNOFF PASS of `signoff/plb.toml` and `signoff/plb_eco.toml` (runs `signoff-9` and `signoff-10`), and the 1.0 hashes above, which its `make signoff` checks on the way |
| 2.0 | `d3e9c64` | SIGNOFF PASS of the release bar of `signoff/plb_1200.toml` with its record of 17 figures (run `r2-record`: setup +61.8 ps, hold +9.1 ps, 170.58 mW, 73,022 synthesized cells) |

Run `release-1.1` (runs/release-1.1-rebuild.rst) rebuilt 1.1, and 1.0 on the
way, with `SIGNOFF PASS plb: 29 passed` and `SIGNOFF PASS plb_eco: 30
passed`. Run `release-2.0` (runs/release-2.0-rebuild.rst) rebuilt 2.0: one
`make signoff SIGNOFF_ARGS=--release` of its commit gave `SIGNOFF PASS
plb_1200: 29 passed`, with the record passing on 17 of 17 figures and every
own check passing, in 163 minutes with 19.0 GiB at most, on a machine shared
with other runs.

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

This is what `.ci/run` calls. It runs two sides at once, each output line
marked by its side. The simulation side runs the reference model's tests, the
sign-off command's lock, design, testbench and coverage checks, the
elaboration of the clock gate with `DRIVE` 1 and 8 and its stop on 2, the
install and pools benches with their planted faults, and the mutant check.
The layout side runs the flow at full size to the GDS with the routed repair
stage and its timing reports, and then, three at a time, the floorplan, clock,
clock-layer and SLVT checks, the layout gate, the hand-off views, the pin
order and its equality with release 1.0, each own check once more on a
damaged input to see it fail, the equivalence proof of the final netlist, and
the early sign-off of the constraints and taps on the placed layout.
`.ci/run` passed in a fresh clone of commit `9dcccd8`, with no `build/` and an
empty home folder, in 23 minutes 43 seconds, while the rebuild of release 2.0
ran beside it on the same machine (2.0's CI took 36 minutes).

`make signoff` rebuilds everything from a clean checkout, and runs the own
checks (the CI's, the scan shift simulation and the four-state reset check)
beside the whole sign-off command on `signoff/plb_1200_lp.toml`, with a
summary and the run's peak memory and time in `build/signoff/summary.txt`.
`SIGNOFF_ARGS=--release` makes that run the release bar. The command compares
the main figures with `runs/signoff.csv`; after a change that moves them,
`make signoff-record` renews the file, and the commit that lands it names the
change. `make views` writes the hand-off views into `build/views`
(doc/integration.rst, section Hand-off views).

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
| `signoff/` | Sign-off configuration, the limits of every grade and open items |
| `tests/` | Own checks: install and pools benches, four-state reset check, scan shift simulation, planted faults, the references of release 1.0's pins, and the damaged inputs of the layout gate and the view checks |
| `scripts/` | Content-keyed build stages, clock-layer, SLVT, pin order and abstract checks, power by part, and the report excerpts |
| `runs/` | Run table, run records and sign-off excerpts |

Build output goes to `build/`, which starts empty. Make it a link to an empty
folder outside the checkout before the first build (`ln -s "$(mktemp -d)"
build`), because the equivalence checker reads its inputs only from a real
folder outside the repository. `make ci` and `make signoff` stop at once
otherwise, and `.ci/run` sets the link up itself when `build/` is missing.
