Layout of release 2.3 (runs r23-trial-1 to r23-trial-7)
=======================================================

Release 2.3 mends two faults of the redirect table (plan, section Release
2.3), so synthesis and the layout are new. Each trial ran the flow from the
floorplan to the GDS at 8 threads with the clock check and the layout gate
on its layout. A sign-off run of the command was under way beside the first
five trials, so their times are not given.

r23-trial-1: the flow of 2.2
----------------------------

Synthesis of the mended RTL gives 73,223 cells (2.2: 73,174). The routed
layout met timing (setup +39.3 ps, hold +25.5 ps at SS and +9.0 ps at FF),
but the clock check failed on insertion delay, and CI failed on it too::

    check: FAIL  core_clk ss skew 48.1 ps (limit 60), insertion 380.5 ps (limit 380)

The latest clock pins are the FIFO registers of pool 18, at 380.5 ps with
the grade derates, but every register of ``core_clk`` lies between 350 and
380 ps: the lanes, the redirect table, the engine and the pool FIFOs alike.
The tree has 11 to 12 levels (CTS-0102), because the 50 um bound on wires
between tree cells that release 2.2 brought in puts a buffer on every 50 um
of the upper levels. Release 2.2 read 372.0 ps on the same flow, so the
bound leaves no room for a change of the netlist.

``make signoff-record`` ran on this layout beside the trials below. The
sign-off command passed every item that it had reached when the run was
stopped for the next layout, all but its planted faults and the record,
among them slack, electrical, clocks, power, IR drop, DRC, LVS and mutants.
Its own checks failed on the clock check above.

r23-trial-2 to r23-trial-6
--------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from r23-trial-1
     - Insertion, skew at SS (ps)
     - Setup at SS (ps)
     - Router markers left
   * - ``r23-trial-2``
     - Tree wires at most 60 um
     - 351.5, 49.0
     - +43.3
     - 2, M1 rings
   * - ``r23-trial-3``
     - 50 um, ``BUFx4`` taken out of the tree's cells
     - 393.6, 58.7
     - +25.0
     - 5
   * - ``r23-trial-4``
     - 60 um, second counter gate stepped 6 sites
     - 346.7, 55.3
     - +17.8
     - 0
   * - ``r23-trial-5``
     - As ``r23-trial-4``, tree skew limit 40 ps
     - 353.2, 56.3
     - +35.3
     - 0
   * - ``r23-trial-6``
     - 55 um, second counter gate stepped 6 sites
     - 351.4, 46.5
     - +41.5
     - 3, M1 rings

A bound of 60 um gave back about 30 ps of insertion, but the router left two
M1 rings on one clock leaf net::

    Loop clknet_leaf_20_core_clk M1 (204.93, 201.033)
    Loop clknet_leaf_20_core_clk M1 (204.93, 201.267)
    gate: FAIL  wiring (2 opens, dead ends, rings or joints)

They lie between the read and write clock gates of counter regfile 6, which
stand one row apart at one x beside the regfile's clock pins, where the rings
of release 2.2 also formed. The BUFx4 stages of the tree take 32 to 47 ps
against 21 to 28 ps for the larger buffers, but a tree without them came out
deeper and later, and it was dropped.

Stepping the second gate of each pair by 6 sites away from the macro
cleared the rings at 60 um but not at 55 um. A gate's clock pin runs along
its whole width (``ICGx8DC``, an M2 strip of 2.1 um over a 2.6 um cell), so
two gates one row apart still overlapped over most of the pin. At 60 um the
skew rose to 55.3 and 56.3 ps, against 60, with the tree's own skew at 22 to
27 ps before routing, so the limit of 40 ps given to the tree builder did not
bring it down. The earliest registers stand in the ownership channels and in
the lanes on the branches of the SRAM and engine clock gates, and the latest
in the pool FIFOs. At 55 um the skew was 46.5 ps with 351.4 ps of insertion.

r23-trial-7: 55 um, counter gates a whole gate apart
----------------------------------------------------

The second gate of a pair that would stand within one row of the first at
one x now steps the gate's width and two sites away from the macro, and the
tree wires are bound at 55 um (commit ``aa1a203``). This is the layout of
release 2.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23-trial-1
     - r23-trial-7
   * - Insertion at SS and FF (ps)
     - 380.5, 223.1
     - 355.0, 212.0
   * - Skew at SS and FF (ps)
     - 48.1, 31.9
     - 52.3, 32.9
   * - Setup at SS, flow (ps)
     - +39.3
     - +34.2
   * - Hold at SS and FF, flow (ps)
     - +25.5, +9.0
     - +26.0, +8.7
   * - Router markers left, wiring faults
     - 1, not checked
     - 0, 0
   * - Cells, SLVT share
     - 92,930, 8.5%
     - 92,295, 5.6%
   * - Utilization, core less keep-out
     - 61.7%
     - 61.7%
   * - Layout gate
     - not run
     - 23 of 23

Sign-off record and CI
----------------------

``make signoff-record`` on the build of commit ``aa1a203`` with the layout of
r23-trial-7 (run ``r23-record``) ran the own checks beside the sign-off
command, alone on the machine, and gave::

    SIGNOFF PASS plb_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    check: pass  core_clk ss skew 52.3 ps (limit 60), insertion 355.0 ps (limit 380)
    check: pass  core_clk ff skew 32.9 ps (limit 60), insertion 212.0 ps (limit 380)
    clock layers: pass  360 upper clock nets, 11431.7 um, 96.9 % on M5 to M7 (target 90 %)
    slvt: pass  5214 of 92295 cells are SLVT, 5.6 % (limit 28 %)
    gate: 23 passed, 0 failed
    marker: 5 passed, 0 failed
    equivalence: PASS in 37 s: the final netlist is equivalent to the RTL
    scan: PASS, every chain shifts its pattern through at its length
    xcheck: PASS, no control output unknown after reset

The command took 61.5 minutes at ``-j 8`` with 26.5 GiB at most. Its figures
against those of release 2.2 (run ``r22-record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r22-record
     - r23-record
   * - Setup at SS (ps)
     - +32.7
     - +37.2
   * - Hold at SS and FF (ps)
     - +25.3, +7.9
     - +25.9, +8.6
   * - Power on the workload (mW)
     - 95.93
     - 96.25
   * - Static IR drop, worst rail
     - 0.99%
     - 1.10%
   * - Synthesized cells, by the command
     - 73,174
     - 73,203
   * - Coverage, lines and branches
     - 99.4%, 98.5%
     - 99.7%, 98.8%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The surviving mutants are 18 and 109. Mutant 109 is the counter read enable
that the draws of releases 2.0 to 2.2 numbered 110. The record renewed
``runs/signoff.csv``, and ``scripts/signoff_excerpt.py`` wrote the worst
paths of each mode and corner to ``runs/r23-record/``.

``.ci/run`` passed in a fresh clone with no ``build/`` and an empty home
folder in 11 minutes 35 seconds (run ``ci-aa1a203``; the clone was of
``9bf3fd1``, whose tree is that of ``aa1a203``, since only the commit message
was changed afterwards). The first CI run, on the tree of r23-trial-1 (run
``ci-616c32f``), failed on the insertion delay and on one mutant run that the
sign-off command could not start (``Text file busy``); the mutant check
passed in every later run.

Release bar (run r23-release)
-----------------------------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of the release
commit ``8f913a5`` beside the fixed set of limits and testbench, with
``build/`` linked to an empty folder and an empty home folder, alone on the
machine. It rebuilt the synthesized netlist and the routed DEF of
``r23-record`` with the same hashes (``release-2.3.sha256``)::

    47a43d9b1016e34cf4f6e5e214df28203dd090ef7a6b4a91638791e79ba0d419  build/synth/plb.v
    50bfa511712a4b8dc9d5b32a84e73004a16b44fb7feead2b18d25b90e5b9f454  build/flow/final.def

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 357 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed, each damaged input failing as meant. The run took
49.8 minutes in all, the sign-off command 47.8 minutes at ``-j 8`` with
28.0 GiB at most.

Clean checkout (run r23-clean)
------------------------------

``make signoff`` ran in a fresh clone of ``2f85cdb`` beside the fixed set of
limits and testbench, with no ``build/`` and an empty home folder, alone on
the machine. Make created ``build/`` as a folder of the clone, the
equivalence proof ran in ``build/equivalence`` inside it, and the run rebuilt
the synthesized netlist and the routed DEF with the hashes of
``release-2.3.sha256``. At ``9d24d36`` the same command had stopped at its
start with exit 2, because it asked for ``build/`` to be a link to a folder
outside the checkout::

    equivalence: PASS in 63 s: the final netlist is equivalent to the RTL
    PASS  faults       9 of 9 items passed, 499 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed and make ended with exit 0. The run took 75.5 minutes
in all, the sign-off command 72.7 minutes at ``-j 8`` with 28.6 GiB at most,
and ``build/`` held 12 GB at the end. The sign-off figures are those of
``r23-record``. ``.ci/run`` then passed in a fresh clone of ``2f85cdb`` with no
``build/`` and an empty home folder in 635 seconds (run ``ci-2f85cdb``).

``make release-rebuild RELEASE=2.2`` then ran in the clone of r23-clean, so
that release 2.2 was extracted and built under a ``build/`` inside a checkout
(run ``r22-rebuild``). Its release bar rebuilt the hashes of
``release-2.2.sha256`` and ended in::

    SIGNOFF PASS plb_1200_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

with make's exit 0, in 54 minutes, the sign-off command 51.3 minutes with
28.5 GiB at most. The lock check has no fixed set to compare there, as in
every rebuild of an earlier release.
