# Twinspot-PLB

Twinspot-PLB is the DC target pool balancer of a 4x400GbE RDMA SmartNIC. It
takes request descriptors from four receive lanes, hashes each initiator key
onto one of 4,096 buckets, looks up the responder pool that owns the bucket,
and queues the request for one of eight responder pipelines. A rebalance
engine moves hot buckets to cold pools one at a time, and a redirect table
with park buffers keeps each initiator's requests in order while a bucket
moves. The block `plb` is built flat on ASAP7 at the SS corner under a
long-life grade, with 40 pools and 20 SRAM macros, at 1.2 GHz. Release 2.3
mends two faults of the redirect table in the marker returns. Release 2.2
placed spare cells in the base layers for later metal-only changes, release
2.1 gated the clock of every SRAM for less power, and releases 1.0 and 1.1
ran at 1.1 GHz.

![Routed layout of plb](doc/plb_layout.png)

The picture is `doc/plb_layout.png`, written by `make picture` from the
routed layout of run `r23-trial-7` (runs/release-2.3.rst), which is the
layout of release 2.3, with the supply grid left out. `doc/plb_spares.png`,
written by `make picture-spares` from the placed layout, shows the spare
clusters over the macros, the halos, the keep-out and the regions.

## Release 2.3

Release 2.3 keeps the clocks, the modes, the ports, the outline, the pins,
the pin order, the macros and the spare clusters of release 2.2, and the
testbench stays fixed. The RTL changes, so synthesis and the layout are new,
signed off with `signoff/plb_1200_lp.toml` under the limits of 2.2, the
120 mW goal included (doc/plan.rst, section Release 2.3). What changed:

* `MARKER_DROPS` counts every dropped marker return, up to eight in a cycle.
  In 2.2 the drops of a cycle went into a backlog that passed on one drop a
  cycle and stopped at 63, so 204 returns on three responders in 68 cycles
  read as 130.
* A marker return is taken only in a cycle after the marker's transfer on
  responder (old pool mod 8). In 2.2 a return was taken once the crossbar had
  put the marker into the old pool's FIFO, where it waits while the
  responder has no credits, and the parked requests of the bucket then left
  on the new pool ahead of the marker.
* A fourth bench, `plb_marker_tb` (tb/README.rst, section Marker bench),
  written from the interface specification, covers both faults. Its five runs
  fail on the RTL of 2.2 and pass on 2.3, `make marker-bench-fault` shows them
  failing on three planted faults, and both targets run in `make ci` and
  `make signoff`. The fixed bench passes unchanged.
* The reason text of the reset exception, which the hand-off SDC files copy,
  named a test-mode release that does not exist. Each reset goes only into
  its two-flop synchronizer, which releases it on the clock in every mode.
* The tree builder bounds wires between tree cells at 55 um (2.2: 50), and
  the second clock gate of a counter regfile stands a whole gate away from
  the first. On the new netlist the flow of 2.2 gave 380.5 ps of insertion
  against 380, and a 60 um bound let the router close M1 rings between the
  stacked gates (runs/release-2.3.rst).
* The interface specification and the plan now state the release time of a
  migration, the table write-back stalls, what `CONTROL` bit 0 does to a
  pass, marker returns in reset and in the table fill, the first cycle of
  `rxN_ready` after a core reset, and the register field rules.
* `make release-rebuild RELEASE=2.2` rebuilds release 2.2 from its commit.

The changes were made as a new layout, not as a metal-only change on the
spares of 2.2. The count needs about 20 XOR functions with their carries and
a full spare cluster holds one `XOR2`, so such a change would have drawn on
clusters across much of the band. It was not tried.

Release 2.3 is signed off on the layout of run `r23-trial-7`.
`make signoff-record` on the build of commit `aa1a203`, from which the release
commit differs only in documents, run records and one comment of the marker
bench (run `r23-record`, the command 61.5 minutes at `-j 8` with 26.5 GiB at
most, alone on the machine), gave

    SIGNOFF PASS plb_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

in both modes at every corner, with the power goal met (96.3 mW against 120),
and wrote its figures to `runs/signoff.csv`. Every own check beside it passed,
each also shown failing on its damaged input, and `.ci/run` passed in a fresh
clone of the tree of `aa1a203` with no `build/` and an empty home folder in 11
minutes 35 seconds (run `ci-aa1a203`).

`make signoff SIGNOFF_ARGS=--release` from a clean checkout of the release
commit `8f913a5`, beside the fixed set of limits and testbench, with `build/`
linked to an empty folder and an empty home folder (run `r23-release`),
rebuilt the synthesized netlist and the routed DEF of `r23-record` (both
hashes in runs/release-2.3.sha256), passed every own check and every planted
fault of the own checks, and gave

    SIGNOFF PASS plb_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the lock check passing on 3 of 3 files, the record on 17 of 17 figures
and the planted faults on 9 of 9: 49.8 minutes in all, the sign-off command
47.8 minutes at `-j 8` with 28.0 GiB at most. Nothing else ran on the machine
beside it. Release 2.3 is commit `8f913a5`. Later commits change the
README, runs/, doc/ and model/README.rst, and let make build into a `build/`
folder inside the checkout. `make signoff` from a clean checkout of commit
`2f85cdb`, with no `build/` and an empty home folder (run `r23-clean`),
rebuilt the same two hashes and gave the same verdict with every own check
passing. The routed database of 2.3 is the start of a metal-only change
(doc/plan.rst, section Release 2.3).

What stays open, with its reason:

* Clock skew at SS is 52.3 ps against the 60 ps limit (2.2: 44.2 ps), with
  insertion at 355.0 ps. The longer tree wires that win back insertion
  spread the routed arrivals: 46.5 to 56.3 ps over the trials at 55 and
  60 um.
* Mutants 18 and 109 survive, argued in tb/README.rst (section Surviving
  mutants) to change no port or register. The release count uses the
  design's own bench alone, which leaves mutant 97 as well.
* The marker bench runs at `POOLS` 40 only, with one redirect entry live at a
  time, so a return with the tag of another entry in `PARK` is not covered,
  and its bursts run without traffic or a live migration. The interface gives
  no latency for `MARKER_DROPS`, and the bench reads it 600 cycles after a
  burst.
* The pipeline model of the protocol takes a table write-back slot only when
  L3 is empty or advances, while the RTL also takes one while a request waits
  in L3, whose captured entry keeps its pool. The model was not run with the
  RTL's rule. The RTL assertion that a stalled L3 pool never changes runs in
  every simulation.
* The first cycle of `rxN_ready` after a core reset, 260, was measured in
  simulation and by the four-state reset check. The 261 given for a
  synchronizer that takes a third cycle is derived, since a simulation
  without delays never takes it.
* The floorplan check has no list of spares in use, so the first metal-only
  change must add one for the spares that it connects (doc/plan.rst,
  section Metal-only changes on 2.2).
* The redirect table's registers (about 2.3 mW) are not gated, and no status
  register shows a pass stopped by `MIN_GAP` (doc/design_review.rst, G1).
* SRAM timing and power rest on typical-only views of the macros, so paths
  through them and the power and IR figures are estimates.
* The protocol models were not run again. The migration protocol is
  unchanged, and the message model already treats a marker return taken
  before the marker left as an error. The RTL now follows it.

## Release 2.2

Release 2.2 keeps the RTL, the function, the cycle behaviour, the clocks,
the modes, the ports, the outline, the pins and the pin order of release
2.1, and the testbench stays fixed. The synthesized netlist is that of 2.1,
byte for byte (runs/release-2.2.sha256). The layout is new from placement to
GDS, signed off with `signoff/plb_1200_lp.toml` under the limits of 2.1, the
120 mW goal included. What changed:

* A flow stage between global placement and scan stitching places 90
  clusters of spare cells, 2,184 cells, fixed on legal sites: 78 full
  clusters in the band, the west, east and north strips, the clock gap, the
  strip under the counter row and the four ownership channels, and 12 small
  ones in the 10 um park and counter channels, clear of the SRAM clock gates
  and the pin edges. Every placement site is within 20 um of a spare
  (farthest 19.44 um). The count is derived region by region in
  doc/plan.rst (section Release 2.2) and reviewed in doc/design_review.rst
  (release 2.2, S1 to S3).
* Spare gates have every input on a tie cell of their own cluster, at most
  18 loads a tie, and open outputs; they are dont_touch. Spare flops have D
  on a low tie, SE on `scan_en`, SI and QN in chains 0 to 6 and CLK on the
  ungated `core_clk` tree. The floorplan check holds all of this on the
  placed and the routed layout, and `make spares-fault` shows it failing on a
  layout with one cluster removed and on one with 51 loads on a tie.
* The tree builder keeps every wire between tree cells under 50 um, and the
  routed repair stage lets the router open rings of wire, after a pool
  FIFO's gated tree broke the 75 ps clock transition by 0.13 ps and an M1
  ring failed the wiring item on a trial layout (runs/spares-2.2.rst).
* `plb_clock_gate` stops elaboration on a `DRIVE` other than 1 or 8, and the
  four-state reset check runs its clocks at the periods of `design.json`
  (doc/design_review.rst, P4 and P5). The synthesized netlist did not change.
* `make release-rebuild RELEASE=2.1` rebuilds release 2.1 from its commit.

| Spare cells | Full cluster | Small cluster |
| --- | --- | --- |
| `SDFHx1` scan flops | 2 | 1 |
| `INVx1`, `NAND2x1`, `NOR2x1` | 4, 3, 3 | 2, 2, 2 |
| `AO32x1`, `OAI22x1`, `AO221x1`, `AOI22x1`, `XOR2x1` | 2, 2, 1, 1, 1 | 1, 1, 0, 0, 0 |
| `BUFx2`, `INVx2` in SLVT | 2, 2 | 1, 1 |
| `TIELOx1`, `TIEHIx1` | 2, 1 | 1, 1 |
| Cells, clusters | 26, 78 | 13, 12 |

The spares are 2.4% of the placed cells and 1.7% of the cell area (234.9
um2), and add 0.48 points of utilization.

Release 2.2 is signed off on the layout of run `r22-trial-3`.
`signoff run signoff/plb_1200_lp.toml --record -j 8` on the build of commit
`c8e8822` (run `r22-record`, 109.1 minutes, at most 24.2 GiB, with one CI run
beside it for its first 24 minutes) gave

    SIGNOFF PASS plb_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

in both modes at every corner, with the power goal met (95.9 mW against
120), and wrote its figures to `runs/signoff.csv`. Every own check passed on
the same layout (the trial's own checks and CI run `ci-e006a6a`), each also
shown failing on its damaged input.

`make signoff SIGNOFF_ARGS=--release` from a clean checkout of the release
commit `a1ac5fd`, beside the fixed set of limits and testbench, with `build/`
linked to an empty folder and an empty home folder (run `r22-release`),
rebuilt the synthesized netlist of 2.1 and the routed DEF of `r22-record`
(both hashes in runs/release-2.2.sha256), passed every own check and every
planted fault of the own checks, and gave

    SIGNOFF PASS plb_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the lock check passing on 3 of 3 files, the record on 17 of 17 figures
and the planted faults on 9 of 9: 103 minutes in all, the sign-off
command 97.7 minutes at `-j 8` with 26.9 GiB at most. Nothing else ran
on the machine beside it. Release 2.2 is commit `a1ac5fd`.

## Targets and results

Figures of release 2.3 come from run `r23-record` (the sign-off command on
the layout of run `r23-trial-7`, built from commit `aa1a203`), with the own
checks beside it on the same layout, unless the last column names another
run. Those of release 2.2 come from run `r22-record` on the layout of
`r22-trial-3` (commit `c8e8822`, released as `a1ac5fd`), with CI run
`ci-e006a6a` for the views and the pin order. The marker bench's figure for
2.2 is its run on the RTL of `a1ac5fd`.

| Target | Limit of 2.2 and 2.3 | Release 2.3 | Release 2.2 | Source |
| --- | --- | --- | --- | --- |
| Power on the workload | at most 120 mW | 96.3 mW (estimate) | 95.9 mW (estimate) | sign-off `power`, `goals` |
| Core period at SS | 0.833 ns | 0.833 ns | 0.833 ns | design list, sign-off `sdc` |
| Throughput, even traffic | at least 3.64 requests/cycle | 3.85 | 3.85 | testbench `test=workload` |
| Accept to responder output | at most 12 cycles | 6 | 6 | testbench `test=latency` |
| Credit to transfer, no credits left | exactly 3 cycles | 3 | 3 | testbench `test=stalls` |
| Cells | about 85,000 (ceiling 170,000) | 73,203 synthesized, 92,295 placed, 2,184 of them spares | 73,174 synthesized, 92,489 placed, 2,184 of them spares | sign-off `size`, flow report |
| Setup at SS, grade derates, OCV | at least 0 | +37.2 ps | +32.7 ps | sign-off `slack` |
| Hold at SS and FF | at least 0 | +25.9 ps SS, +8.6 ps FF | +25.3 ps SS, +7.9 ps FF | sign-off `slack` |
| Crossings and resets, longest bound | at most 0.8 ns | 0.8 ns | 0.8 ns | sign-off `sdc` |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `drc` |
| Coverage, lines and branches | 90% each | 99.7%, 98.8% | 99.4%, 98.5% | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 19 of 20 (own bench alone 18 of 20) | 29 of 30, 19 of 20 (own bench alone 18 of 20) | sign-off `mutants` |
| Planted faults | each fails its check | 9 of 9 | 9 of 9 | sign-off `faults` |
| Transition, capacitance, fanout | 150 ps, Liberty, 24 | no pin over | no pin over | sign-off `electrical`, `make gate` |
| Clock transition, SRAM clock pins included | 75 ps | no pin over | no pin over | `make gate`, sign-off `clocks` |
| Static IR drop per rail | at most 3% | 1.10% at most | 0.99% at most | sign-off `ir` |
| Die area, outline of 1.0 | 52,389 to 52,391 um2 | 52,390 um2 (255.312 x 205.200 um) | 52,390 um2 | sign-off `goals` |
| Utilization (core less keep-out) | 62% at the freeze of 1.0 | 61.7% routed | 61.8% routed | flow report |
| SLVT share of cells, spares included | at most 28% | 5.6% | 8.7% | `make slvt` |
| Clock skew, own measure, SRAM pins included | 60 ps | 52.3 ps at SS, 32.9 ps at FF | 44.2 ps at SS, 30.8 ps at FF | `make check-clock` |
| Clock insertion delay | at most 380 ps | 355.0 ps at SS, 212.0 ps at FF | 372.0 ps at SS, 216.4 ps at FF | `make check-clock` |
| Non-leaf clock wire on M5 to M7 | at least 90% | 96.9% | 95.7% | `make clock-layers` |
| Spare clusters, reach | as planned, every site within 20 um | 78 full and 12 small, farthest site 19.44 um | 78 full and 12 small, farthest site 19.44 um | `make check-floorplan`, `make check-floorplan-routed` |
| Spare ties, outputs and flops | at most 24 loads a tie | 18 at most, outputs open, 168 flops in chains | 18 at most, outputs open, 168 flops in chains | `make check-floorplan-routed`, `make spares-fault` |
| Scan shift through every chain | all 8 chains | pass, spare flops included | pass, spare flops included | `make scan-sim` |
| No control output unknown after reset | none | pass, at 0.833 ns | pass, at 0.833 ns | `make xcheck` |
| Installs while a lane waits in L3 (review H1) | every run passes, the planted fault fails | 3 of 3, fault caught | 3 of 3, fault caught | `make install-bench`, `make install-bench-fault` |
| Full pool FIFOs, `MIN_GAP` extremes, L4 across a pass | every run passes, mutant 97 fails | 10 of 10, both fill runs fail on it | 10 of 10, both fill runs fail on it | `make pools-bench`, `make pools-bench-fault` |
| Marker returns and dropped-return count | every run passes, each planted fault fails | 5 of 5, 3 faults caught | 0 of 5 | `make marker-bench`, `make marker-bench-fault` |
| Final netlist equal to the RTL | proved | proved, spares included | proved, spares included | `make equivalence` |
| Layout gate | no failed item | 23 of 23 | 23 of 23 | `make gate` |
| Pin order against the floorplan | every port in order | 952 of 952 | 952 of 952 | `make pins` |
| Outline, pins and pin order of 1.0 | equal | equal (954 pins, 952 ports) | equal (954 pins, 952 ports) | `make views-equal-1.0` |
| Hand-off views | every check | pass, latest arcs at SS and earliest at FF within 1% | pass | `make views` |

Power by part, from `power/instances.tsv` of runs `r23-record` and
`r22-record`, summed by `scripts/power_parts.py` with each SRAM's stated
power:

| Part | Release 2.3 (mW) | Release 2.2 (mW) |
| --- | --- | --- |
| Ownership SRAMs, 8 | 13.57 | 13.57 |
| Park SRAMs, 4 | 0.52 | 0.52 |
| Counter regfiles, 8 | 3.62 | 3.62 |
| Stated SRAM power of the limits | 48.40 | 48.40 |
| SRAM and register clock gates | 0.10 | 0.10 |
| Clock tree buffers | 5.41 | 5.12 |
| Registers | 11.24 | 11.23 |
| Other logic | 13.15 | 13.13 |
| Spare cells, 2,184 | 0.26 | 0.26 |
| Whole block | 96.25 | 95.93 |

## Release 2.1

Release 2.1 is release 2.0 with a clock gate in front of each of the 28 SRAM
clock pins, inside the macro wrappers, which brought the power on the
workload from 170.6 to 94.9 mW (doc/plan.rst, section Release 2.1). It is
commit `c2012dd`. `signoff run signoff/plb_1200_lp.toml --record -j 8` on the
layout of run `r21-trial-2` (run `r21-record`) gave `SIGNOFF PASS
plb_1200_lp: 29 passed`, and `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of `c2012dd` (run `r21-release`) `SIGNOFF PASS plb_1200_lp:
30 passed`, with the lock on 3 of 3 files, the record on 17 of 17 figures
and the planted faults on 9 of 9. That run took 121 minutes in all, the
command 116.5 minutes at `-j 8` with 27.9 GiB, while the rebuild of release
2.0, trial flows of 2.1 and one CI run shared the machine. The same release
bar on a clean checkout of `802d92d`, which holds the design files of
`c2012dd`, took 49 minutes in all on an idle machine (run
`r21-release-idle`, the command 47.3 minutes with 28.5 GiB). Its rebuild
from `c2012dd` passes again (below).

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

Releases 1.0, 1.1, 2.0, 2.1 and 2.2 stay buildable from their release commits. `make
release-rebuild RELEASE=NAME` extracts the commit into
`build/release-NAME/source`, links its `build/` to `build/release-NAME/build`,
and runs that commit's own `make signoff` there with an empty home folder,
under the limits and scripts that it was released with (for 2.0, 2.1 and 2.2
with `SIGNOFF_ARGS=--release`, since their commits carry their records). The folder
lies beside no fixed set of limits, so that run's `lock` check has nothing to
compare and reads as not applicable.

| Release | Commit | Held to |
| --- | --- | --- |
| 1.0 | `31c97b8` (tag `v1.0`) | SIGNOFF PASS of `signoff/plb.toml` (run `signoff-7`), and the synthesized netlist and routed DEF of `runs/release-1.0.sha256` |
| 1.1 | `774fefd` (tag `v1.1`) | SIGNOFF PASS of `signoff/plb.toml` and `signoff/plb_eco.toml` (runs `signoff-9` and `signoff-10`), and the 1.0 hashes above, which its `make signoff` checks on the way |
| 2.0 | `d3e9c64` | SIGNOFF PASS of the release bar of `signoff/plb_1200.toml` with its record of 17 figures (run `r2-record`: setup +61.8 ps, hold +9.1 ps, 170.58 mW, 73,022 synthesized cells) |
| 2.1 | `c2012dd` | SIGNOFF PASS of the release bar of `signoff/plb_1200_lp.toml` with its record of 17 figures (run `r21-record`: setup +47.4 ps, hold +7.7 ps, 94.868 mW, 73,174 synthesized cells), and the synthesized netlist and routed DEF of run `r21-release` (runs/release-2.1-rebuild.rst) |
| 2.2 | `a1ac5fd` | SIGNOFF PASS of the release bar of `signoff/plb_1200_lp.toml` with its record of 17 figures (run `r22-record`: setup +32.7 ps, hold +7.9 ps, 95.935 mW, 73,174 synthesized cells), and the synthesized netlist and routed DEF of `runs/release-2.2.sha256`, the start of a metal-only change of 2.2 |

Run `release-1.1` (runs/release-1.1-rebuild.rst) rebuilt 1.1, and 1.0 on the
way, with `SIGNOFF PASS plb: 29 passed` and `SIGNOFF PASS plb_eco: 30
passed`. Run `release-2.0` (runs/release-2.0-rebuild.rst) rebuilt 2.0: one
`make signoff SIGNOFF_ARGS=--release` of its commit gave `SIGNOFF PASS
plb_1200: 29 passed`, with the record passing on 17 of 17 figures and every
own check passing, in 163 minutes with 19.0 GiB at most, on a machine shared
with other runs. Run `release-2.1` (runs/release-2.1-rebuild.rst) rebuilt
2.1 with the same netlist and DEF hashes: `SIGNOFF PASS plb_1200_lp: 29
passed`, the record on 17 of 17 figures and every own check passing, in
105.9 minutes in all, the command 101.0 minutes at `-j 8` with 24.4 GiB. No
other sign-off run shared the machine, but the four trial flows of 2.2 and
their own checks ran beside it.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs the block off. Synthesis, place and
route, the simulator and the equivalence checker are named, with their
versions and the steps that they run, in [tools/README.rst](tools/README.rst),
and their command lines are in `tools/tools.mk`. The open tools used are
Verilator, OpenROAD, ImageMagick (the layout picture), KLayout's Python
module (the spare picture) and rumur (the protocol models, outside CI).

## Test command

    make ci

This is what `.ci/run` calls. It runs two sides at once, each output line
marked by its side. The simulation side runs the reference model's tests, the
sign-off command's lock, design, testbench and coverage checks, the
elaboration of the clock gate with `DRIVE` 1 and 8 and its stop on 2, the
install, pools and marker benches with their planted faults, and the mutant
check.
The layout side runs the flow at full size to the GDS, spares included, with
the routed repair stage and its timing reports, and then, three at a time,
the floorplan check with its spare items on the placed and the routed
layout, the clock, clock-layer and SLVT checks, the layout gate, the hand-off
views, the pin order and its equality with release 1.0, each own check once
more on a damaged input to see it fail (the spare items on a layout with one
cluster removed and on one with a tie over 24 loads), the equivalence proof
of the final netlist, and the early sign-off of the constraints and taps on
the placed layout. `.ci/run` passed in a fresh clone of commit `2f85cdb`,
which holds the design and flow files of release 2.3, with no `build/` and an
empty home folder, in 10 minutes 35 seconds (run `ci-2f85cdb`), building into
`build/` inside the clone.

`make signoff` rebuilds everything from a clean checkout, and runs the own
checks (the CI's, the scan shift simulation and the four-state reset check)
beside the whole sign-off command on `signoff/plb_1200_lp.toml`, with a
summary and the run's peak memory and time in `build/signoff/summary.txt`.
`SIGNOFF_ARGS=--release` makes that run the release bar. The command compares
the main figures with `runs/signoff.csv`, which holds those of `plb_1200_lp`
(each earlier release keeps its own in its release commit). After a change
that moves them, `make signoff-record` renews the file, and the commit that
lands it names the change. `make views` writes the hand-off views into `build/views`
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
| `flow/` | Layout stages in OpenROAD commands, the spare clusters, the routed repair, the floorplan check, the layout gate and the hand-off views |
| `tools/` | Synthesis script and tool commands |
| `signoff/` | Sign-off configuration, the limits of every grade and open items |
| `tests/` | Own checks: install, pools and marker benches, four-state reset check, scan shift simulation, planted faults, the references of release 1.0's pins, and the damaged inputs of the layout gate, the spare items and the view checks |
| `scripts/` | Content-keyed build stages, clock-layer, SLVT, pin order and abstract checks, power by part, the spare picture, and the report excerpts |
| `runs/` | Run table, run records and sign-off excerpts |

Build output goes to `build/`, which starts empty. Make creates it as a
folder of the checkout, and a whole `make signoff` leaves about 12 GB there
(run `r23-clean`). To keep the build on another disk, make `build/` a link to
an empty folder there before the first build (`ln -s "$(mktemp -d)" build`).
