Full sign-off: signoff-1
========================

The first whole run of ``signoff run signoff/plb.toml`` on the routed layout
(run ``finish-e`` of the flow) took 49 minutes on 4 cores. Every check ran.
The layout was rebuilt once while the run read it, so the run names the
layout of ``finish-e`` and its own rebuild alike. The second run,
``signoff-2``, is on one unchanged build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, design, bench, goals
     - pass
     - 3.85 requests per cycle, 6 cycles of latency
   * - coverage, mutants
     - pass
     - 99.4% of lines, 97.9% of branches, 29 of 30 and 19 of 20 mutants
   * - gatesim, equiv, rtl, structure, size
     - pass
     - 74,930 synthesized cells
   * - slack, clocks, corners, parasitics, sdc, constrained, exceptions
     - pass
     - setup +38.2 ps at SS, hold +7.0 ps at FF, clock skew 40 ps,
       insertion 263 ps at SS
   * - placement, macros, grid, routing, antenna, lvs, drc
     - pass
     - 0 router violations, 0 DRC violations, 62.9% utilization by the
       command's own measure
   * - power
     - pass
     - 156.7 mW on the workload, 129.5 mW of it the SRAMs
   * - electrical
     - open
     - 12 pins over 150 ps at SS (worst 206 ps), one input port without a
       buffer
   * - ir
     - open
     - 10.6% on VDD and 7.0% on VSS, at ``u_rebalance.u_count3``
   * - crossings
     - open
     - ``core_rst_n`` reached logic through the test-mode reset bypass

Report lines::

   FAIL  electrical ... slew/func/SS: 12 pins over; worst rebuffer2027/A 0.206 ns (at most 0.15)
   OPEN  ir ... drop/VDD: 10.625 % (at most 3), 74.4 mV at u_rebalance.u_count3.u_macro
   OPEN  crossings ... reset/core_rst_n: core_rst_n reaches u_rebalance.u_engine_gate.u_cell.ENA

The bypass was removed from the reset synchronizers, so the raw reset now
reaches only its synchronizer. The transition misses need a repair after
routing, and the drop needs more M5 straps and vias over the counter row,
where the regfiles' M4 supply pins meet the grid. Neither was tried here.

Second run: signoff-2
---------------------

The second whole run judged one unchanged build of the RTL without the reset
bypass (commit ``31491e9``) and wrote ``runs/signoff.csv``. It read the open
item list from before the first run's results, so its verdict lists rows
under which nothing failed; the list has been cut to the open checks since.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack at SS
     - +38.2 ps
     - +38.3 ps
   * - Hold slack at FF
     - +7.0 ps
     - +1.8 ps
   * - Clock skew (the command's figure)
     - 40 ps
     - 35 ps
   * - Lines and branches covered
     - 99.4%, 97.9%
     - 99.4%, 98.5%
   * - Transition misses at SS
     - 12 pins, worst 206 ps
     - 40 pins, worst 194 ps
   * - Static IR drop, VDD and VSS
     - 10.6%, 7.0%
     - 10.6%, 7.0%
   * - Reset crossing
     - open
     - pass

Still open: transition at 40 pins, a port buffer on ``ring_rst_n`` that
repair removed, and the static IR drop.

Release run: signoff-3
----------------------

``make signoff`` ran once from a clean checkout of commit ``101960f`` with an
empty build folder: synthesis, the layout to GDS with the routed repair stage,
the layout gate, the hand-off views, the own checks with their fault runs,
the equivalence proof, and then the whole sign-off command with ``--record``.
It took 52 minutes on the machine's cores (the command with ``-j 4``) and at
most 10 GB. The verdict was ``SIGNOFF PASS plb: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, and the run wrote
``runs/signoff.csv``. The list of open items was empty.

Short excerpts are in ``runs/signoff-3/``: every check and item with its
figures (``report.txt``) and the worst setup and hold path of each mode and
corner, written by ``scripts/signoff_excerpt.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Setup slack at SS
     - +38.3 ps
     - +74.1 ps
   * - Hold slack at SS and FF
     - +22.9 ps, +1.8 ps
     - +25.3 ps, +7.6 ps
   * - Clock skew (the command's figure)
     - 35 ps
     - 24 ps
   * - Transition misses at SS
     - 40 pins, worst 194 ps
     - none
   * - Static IR drop, VDD and VSS
     - 10.6%, 7.0%
     - 2.85%, 1.90%
   * - Power on the workload
     - 156.3 mW
     - 156.2 mW
   * - Utilization, the command's measure
     - 62.8%
     - 60.2%
   * - Lines and branches covered
     - 99.4%, 98.5%
     - 99.4%, 98.5%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst drop moved from the counter regfiles to clock leaf buffers at the
top edge of the north channels (19.9 mV at ``clkbuf_leaf_232_core_clk``),
where the macro grids end and only the core straps reach. It passes with
0.15 points to spare, which is little.

Report lines::

    PASS  electrical   19 of 19 items passed, 714 s
    PASS  slack        36 of 36 items passed, 715 s
    PASS  ir           2 of 2 items passed, 1670 s
        pass drop/VDD: 2.8453 % (at most 3), 19.9 mV at clkbuf_leaf_232_core_clk (204.714, 201.15)
        pass drop/VSS: 1.9019 % (at most 3), 13.3 mV at clkbuf_leaf_147_core_clk (129.006, 201.42)
    SIGNOFF PASS plb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run: signoff-4
----------------------

After ``signoff-3`` the core M5 straps went to a 5.4 um pitch, to give the IR
drop more room (runs/ir-grid.rst). ``make signoff`` then ran again from a
clean checkout, of commit ``e2df686``, in 57 minutes and at most 11 GB, and
ended in ``SIGNOFF PASS plb: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. It wrote ``runs/signoff.csv``, and the
excerpts are in ``runs/signoff-4/``. This layout was released before 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Setup slack at SS
     - +74.1 ps
     - +39.1 ps
   * - Hold slack at SS and FF
     - +25.3 ps, +7.6 ps
     - +24.1 ps, +7.6 ps
   * - Clock skew (the command's figure)
     - 24 ps
     - 23 ps
   * - Static IR drop, VDD and VSS
     - 2.85%, 1.90%
     - 2.11%, 1.56%
   * - Power on the workload
     - 156.2 mW
     - 156.3 mW
   * - Utilization, the command's measure and the plan's
     - 60.2%, 61.7%
     - 60.4%, 61.9%

Setup slack moved by 35 ps with a change that touched no logic. Slack on
these layouts moves by 20 to 40 ps between runs of small, unrelated changes,
and its worst paths are the ``rspN_credit`` inputs into the credit counters,
which carry hold buffers. The worst drop is still at the top row of a north
channel, now 14.8 mV at ``clkbuf_7_31__f_core_clk``.

Report lines::

    PASS  ir           2 of 2 items passed, 1685 s
    pass  drop/VDD: 2.109 % (at most 3), 14.8 mV at clkbuf_7_31__f_core_clk (204.39, 201.15)
    pass  drop/VSS: 1.5576 % (at most 3), 10.9 mV at clkbuf_leaf_255_core_clk (206.334, 201.96)
    SIGNOFF PASS plb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record run: signoff-5
---------------------

The scan chains were then ordered by clock leaf and the credit inputs
registered (runs/hold-classes.rst), which moved the figures. ``make
signoff-record`` ran from a clean checkout of commit ``b30d097`` in 55
minutes, ended in ``SIGNOFF PASS plb: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and wrote ``runs/signoff.csv``,
which commit ``60acf25`` landed. The excerpts are in ``runs/signoff-5/``.
Every own check passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - Setup slack at SS
     - +39.1 ps
     - +59.5 ps
   * - Hold slack at SS and FF
     - +24.1 ps, +7.6 ps
     - +19.1 ps, +8.0 ps
   * - Clock skew (the command's figure)
     - 23 ps
     - 21 ps
   * - Static IR drop, VDD and VSS
     - 2.11%, 1.56%
     - 1.92%, 1.34%
   * - Power on the workload
     - 156.3 mW
     - 155.7 mW
   * - Cells, synthesized and placed
     - 74,120, 97,068
     - 74,627, 88,068
   * - Utilization, the command's measure and the plan's
     - 60.4%, 61.9%
     - 58.9%, 60.4%
   * - Wire length
     - 782,978 um
     - 710,338 um

Report lines::

    PASS  slack        36 of 36 items passed, 977 s
    PASS  ir           2 of 2 items passed, 1473 s
    pass  drop/VDD: 1.9211 % (at most 3), 13.4 mV at clkbuf_leaf_312_core_clk (206.334, 200.07)
    pass  drop/VSS: 1.342 % (at most 3), 9.39 mV at clkbuf_6_30__f_core_clk (155.79, 201.42)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS plb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

First release candidate: signoff-6
----------------------------------

Commit ``08294ca`` was the first candidate for release 1.0. ``make signoff`` ran from
a clean checkout of it, with ``build/`` linked to an empty folder and an
empty home folder, in 60 minutes, with at most 10.4 GB in one process. Every
own check passed, and the sign-off command ended in ``SIGNOFF PASS plb: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its
record check compared the figures with ``runs/signoff.csv`` of run
``signoff-5`` and passed all 17. The excerpts are in ``runs/signoff-6/``.

The figures equal those of ``signoff-5`` that the README gives, apart from
the simulation time of the testbench:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (signoff-5)
     - signoff-6
   * - Setup slack at SS
     - +59.5 ps
     - +59.5 ps
   * - Hold slack at SS and FF
     - +19.1 ps, +8.0 ps
     - +19.1 ps, +8.0 ps
   * - Static IR drop, VDD and VSS
     - 1.92%, 1.34%
     - 1.92%, 1.34%
   * - Power on the workload
     - 155.7 mW
     - 155.7 mW
   * - Lines and branches covered
     - 99.4%, 98.5%
     - 99.4%, 98.5%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Cells, synthesized and placed
     - 74,627, 88,068
     - 74,627, 88,068
   * - Own checks
     - all pass
     - all pass (flow setup +48.9 ps SS, hold +8.3 ps FF, gate 23 of 23,
       pins 952 of 952, views with the listed model arcs open)

Lines of build/signoff/own_checks.log, the flow's final timing::

    flow: final ss setup 48.9 ps, tns 0.0 ps, hold 15.2 ps
    flow: final ff setup 264.9 ps, tns 0.0 ps, hold 8.3 ps

Lines of build/signoff/summary.txt::

    gate: 23 passed, 0 failed
    pins: PASS  952 ports in the floorplan order on all four edges
    views: all checks pass, manifest in build/views/README
    xcheck: PASS, no control output unknown after reset
    scan: PASS, every chain shifts its pattern through at its length
    equivalence: PASS in 35 s: the final netlist is equivalent to the RTL
    PASS  slack        36 of 36 items passed, 958 s
    PASS  ir           2 of 2 items passed, 1544 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars
~~~~~~~~~~~~~~~~

``signoff run signoff/plb.toml --release`` then ran on the same build.

It took 53 minutes and ended in the same verdict, ``SIGNOFF PASS plb: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the
record check passing on all 17 figures. The open item of the project's own
view check (``model_arcs`` in ``signoff/pending``) has a key without a colon,
so it is not a sign-off row, and the verdict was PASS with it listed.

Report lines::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

Continuous integration then failed on that commit. It ran in a checkout whose
``build/`` was a plain folder, and the equivalence proof refused its run
folder after 8 minutes, because the project's equivalence script took only a
real folder outside the repository (the checker itself does not ask for
that)::

    equivalence: FAIL: run folder /check/work/main/build/equivalence must be a real folder outside the repository
    make: *** [Makefile:197: equivalence] Error 1

Commit ``31c97b8`` makes ``.ci/run`` link ``build/`` to a fresh temporary
folder when it is missing, and a ``build-outside`` target stops ``make ci``
and ``make signoff`` at their start when ``build/`` lies inside the checkout.
No input of the build changed. ``.ci/run`` then passed in a fresh clone of
that commit with no ``build/`` and an empty home folder, in 694 seconds.

Release 1.0: signoff-7
----------------------

Commit ``31c97b8`` is release 1.0, tagged ``v1.0``. ``make signoff`` ran from
a clean checkout of it, with ``build/`` linked to an empty folder and an
empty home folder, in 52 minutes, with at most 10.0 GB in one process. Every
own check passed, and the sign-off command ended in ``SIGNOFF PASS plb: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the
record check passing on all 17 figures of ``runs/signoff.csv``.

The synthesized netlist, the final DEF and the SS SPEF are byte for byte
those of ``signoff-6``, so the figures of the README, of ``signoff-6`` and
of the hand-off views in the integration notes hold for this build too. The
report excerpt is ``runs/signoff-7/report.txt``. It differs from that of
``signoff-6`` only in the simulation time of the testbench (1.925 s against
1.874 s) and in the build folder that it names. The worst-path excerpts that
the same script wrote were equal to those in ``runs/signoff-6/`` line for
line below their title, so they are not repeated.

Lines of build/signoff/summary.txt::

    gate: 23 passed, 0 failed
    pins: PASS  952 ports in the floorplan order on all four edges
    views: all checks pass, manifest in build/views/README
    xcheck: PASS, no control output unknown after reset
    scan: PASS, every chain shifts its pattern through at its length
    equivalence: PASS in 28 s: the final netlist is equivalent to the RTL
    PASS  slack        36 of 36 items passed, 762 s
    PASS  ir           2 of 2 items passed, 1892 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The view check lists the model arcs of the ring outputs as open, as in
``signoff-6`` (+1.34% at SS, +1.47% at FF, ``model_arcs`` in
``signoff/pending``).

The release bars
~~~~~~~~~~~~~~~~

``signoff run signoff/plb.toml --release`` then ran on the same build.

It took 47 minutes, with at most 10.7 GB in one process, and ended in the
same verdict, with the record check passing on all 17 figures. The open item
of the project's own view check (``model_arcs``) has a key without a colon,
so it is not a sign-off row.

Report lines::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1: signoff-8
----------------------

Commit ``4242136`` is release 1.1, tagged ``v1.1``. ``make signoff`` ran
from a clean checkout of it, with ``build/`` linked to an empty folder and an
empty home folder. It rebuilt release 1.0 and the ECO, ran the own checks on
both layouts and started the sign-off command on ``signoff/plb.toml`` and
``signoff/plb_eco.toml`` side by side.

The synthesized netlist and the routed DEF of 1.0 equal those of the 1.0
release run (``release-1.0-equal``: both files OK), and the release run of
1.0 passed again::

    build/synth/plb.v: OK
    build/flow/final.def: OK
    PASS  faults       1 of 1 items passed, 139 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults check now runs the credit fault of the testbench, which the
earlier runs did not have. The report excerpt is
``runs/signoff-8/report.txt``, which differs from that of ``signoff-7`` only
in that check, and the worst-path excerpts equal those of ``signoff-6``.

Own checks of the ECO's layout (build/signoff/summary.txt; ``check: 0
failed`` is the floorplan check on the ECO's final DEF)::

    gate: 23 passed, 0 failed
    check: 0 failed
    check: all clocks pass
    clock layers: pass  218 upper clock nets, 8917.3 um, 97.5 % on M5 to M7 (target 90 %)
    slvt: pass  1680 of 88191 cells are SLVT, 1.9 % (limit 28 %)
    pins: PASS  952 ports in the floorplan order on all four edges
    views: all checks pass, manifest in build/views/README
    xcheck: PASS, no control output unknown after reset
    equivalence: PASS in 44 s: the final netlist is equivalent to the RTL
    scan: PASS, every chain shifts its pattern through at its length
    eco: plb.lef equal to release 1.0
    eco: plb_pins.csv equal to release 1.0

The ECO's sign-off process was killed by the machine's memory limit four
minutes in, while a third sign-off run and other jobs of the same machine
ran beside the two. It was run again alone on the same build, with
``signoff run signoff/plb_eco.toml -j 8 --out build/signoff/eco``:

Report lines (42 minutes, at most 16.7 GB in one process)::

    PASS  bench        15 of 15 items passed, 311 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  frozen       6 of 6 items passed, 387 s
    PASS  slack        36 of 36 items passed, 706 s
    PASS  gatesim      22 of 22 items passed, 1534 s
    PASS  mutants      2 of 2 items passed, 1954 s
    OPEN  goals        6 of 7 items passed, 0 s
    PASS  faults       4 of 4 items passed, 205 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN plb_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

The open goal is ``nets_rerouted`` (308 against at most 270), listed in
``signoff/pending`` with its cause (runs/eco-min-gap.rst). The excerpt is
``runs/signoff-8/eco/report.txt``, with the worst setup path at SS and the
worst hold path at FF beside it. Setup at SS is +34.3 ps and hold +16.9 ps at
SS and +7.9 ps at FF, as in run ``eco-record``.

``signoff run signoff/plb_eco.toml --release`` was started on a build of the
same commit and was killed by the same memory limit. It was not run again,
and it cannot pass while the ECO's goal on ``nets_rerouted`` is open.

Memory of the sign-off runs: memory-1
-------------------------------------

Before the next release run, the sign-off command ran on ``signoff/plb.toml``
and ``signoff/plb_eco.toml`` side by side, at ``-j 4`` each as ``make
signoff`` started them then, on the build of ``signoff-8`` (commit
``4242136``), each under ``scripts/peak_memory.py``, which samples the
resident memory of a command's whole process tree every 2 seconds. Other
jobs of the project ran beside them (two ECO layout runs and a testbench
run).

.. list-table::
   :header-rows: 1

   * - Run
     - Peak of its process tree
     - Time
     - Verdict
   * - ``plb``
     - 20.4 GiB
     - 56.9 min
     - ``SIGNOFF PASS plb: 30 passed``
   * - ``plb_eco``
     - 21.4 GiB
     - 61.4 min
     - ``SIGNOFF FAIL`` on the design check, because the links of
       ``build/eco/src`` pointed to the checkout of ``signoff-8``, which had
       been removed, and ``OPEN`` on ``nets_rerouted``

The machine then had 38.4 GiB in use at its peak, of 47.2 GiB. The two trees
alone add up to 41.8 GiB at their peaks (their peaks need not fall together),
which would leave about 5 GiB with nothing else running, so ``make signoff`` and ``make
signoff-release`` now run them one after the other and write each run's peak
and time to ``build/signoff/NAME.memory``. The sign-off command's own Python
process held 10.5 and 7.7 GB of these peaks, and each timing audit 2.2 to
2.6 GB.

Release 1.1: signoff-9
----------------------

Commit ``2cc46fa`` has the gate-level ECO stage (runs/eco-min-gap.rst).
``make signoff SIGNOFF_ARGS=--release`` ran
from a clean checkout of it, with ``build/`` linked to an empty folder and an
empty home folder, and nothing else running on the machine. It rebuilt
release 1.0 and the ECO and ran the own checks on both layouts (15 minutes).
It then ran the sign-off command with ``--release`` on ``signoff/plb.toml``
and then on ``signoff/plb_eco.toml``, so each of the two runs is also the
release bar of its configuration.

The synthesized netlist and the routed DEF of 1.0 equal those of the 1.0
release run::

    build/synth/plb.v: OK
    build/flow/final.def: OK

Own checks of the ECO's layout (build/signoff/summary.txt; ``check: 0
failed`` is the floorplan check on the ECO's final DEF)::

    eco_net_changes: nets rerouted                196
    gate: 23 passed, 0 failed
    check: all clocks pass
    clock layers: pass  218 upper clock nets, 8917.3 um, 97.5 % on M5 to M7 (target 90 %)
    slvt: pass  1674 of 88171 cells are SLVT, 1.9 % (limit 28 %)
    equivalence: PASS in 33 s: the final netlist is equivalent to the RTL
    check: 0 failed
    scan: PASS, every chain shifts its pattern through at its length
    eco: plb.lef equal to release 1.0
    eco: plb_pins.csv equal to release 1.0

The own checks of 1.0 passed as in ``signoff-8``, and the view check lists
the model arcs of the ring outputs as open (``model_arcs``).

Release bar of ``plb`` (62.5 minutes, process tree at most 20.6 GiB)::

    PASS  bench        14 of 14 items passed, 992 s
    PASS  coverage     3 of 3 items passed, 1854 s
    PASS  mutants      2 of 2 items passed, 3559 s
    PASS  faults       2 of 2 items passed, 179 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults check now also runs ``tests/faults/parked_unsampled.patch``, which
the migrate run catches. The excerpt ``runs/signoff-9/report.txt`` differs
from that of ``signoff-8`` only in paths, run times and the reset share of
the longer migrate run, and the worst paths equal those of ``signoff-6``.

The release bar of the ECO failed. Its parasitics check found no or partial
parasitics on 71 nets (``eco_gap_address``, ``eco_gap_address_high`` and 69
more), because the netlist that the command reads from the final DEF had
cells and nets of one name, which its netlist reader refuses::

    FAIL  parasitics   0 of 3 items passed, 960 s
            fail SS: 71 of 90385 loaded nets have no or partial parasitics (unrouted or open?): eco_gap_address, ...
            error final/build: ... final.v:347248: ERROR: Cannot add cell `\eco_gap_address ...

Up to then 13 checks had passed (among them bench 15 of 15, coverage,
placement, routing, slack 36 of 36 and electrical). The run was stopped 35
minutes in, since it could not pass. The stage now names its cells
``eco_gate_*`` and stops on a name that a cell and a net would share
(commit ``774fefd``), and the layout is otherwise the same.

Release 1.1: signoff-10
-----------------------

Commit ``774fefd`` is release 1.1, tagged ``v1.1``. A whole ``make signoff``
of it would have run past the time that was left, so a clean checkout of it,
with ``build/`` linked to an empty folder and an empty home folder, ran the
part of ``make signoff`` that concerns the ECO: the flow of 1.0, the own
checks of both layouts and the release check of 1.0's netlist and DEF, as
``make signoff`` runs them, and then ``signoff run signoff/plb_eco.toml
--release``. The release bar of ``plb`` was not run again. Between
``2cc46fa`` and ``774fefd`` only the two ECO scripts changed, which that
configuration does not read, and 1.0's netlist and DEF again equal those of
its release run.

Release bar of the ECO (57.8 minutes, process tree at most 21.1 GiB)::

    PASS  frozen       5 of 5 items passed, 331 s
    PASS  bench        15 of 15 items passed, 481 s
    PASS  slack        36 of 36 items passed, 1620 s
    PASS  gatesim      22 of 22 items passed, 2213 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       4 of 4 items passed, 257 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb_eco: 31 passed; not applicable: antenna, rebuilt, levels

The goals give 103 cells added, 0 removed and 196 nets rerouted (at most
270), the same count as the flow's. Setup at SS is +35.7 ps and hold +16.0 ps
at SS and +5.6 ps at FF (``u_regs.access_wdata[2]`` to ``u_regs.min_gap[2]``,
through one OAI22). The record check passes within its tolerance, and
``runs/signoff.csv`` was not renewed from this layout for lack of time. The own checks of both layouts passed
as in ``signoff-9``. The excerpt is ``runs/signoff-10/report.txt`` with the
worst setup path at SS and hold path at FF beside it.
