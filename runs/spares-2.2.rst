Spare cells of release 2.2 (runs r22-trial-1 to r22-trial-4)
=============================================================

Release 2.2 places the synthesized netlist of 2.1 again, with spare cell
clusters fixed after global placement (plan, section Release 2.2). Each trial
ran the flow from the floorplan to the GDS at 8 threads, with the own checks
on its layout. The release 2.1 rebuild's sign-off ran beside all four, so
their times are not given.

r22-trial-1: 91 clusters
------------------------

The first spares stage gave every region its cluster grid and moved points
inside the keep-out to its nearer side. It placed 79 full and 12 small
clusters, 2,210 cells, and the farthest placement site was 19.44 um from a
spare. Placed WNS at SS was +51.4 ps, against +48.3 ps in 2.1. The worst
placed paths run from the rebalance engine's state to counter regfiles 6 and
7, whose channel holds two small clusters, with +51.4 to +58.2 ps. The routed
layout met every own check: setup +35.4 ps, hold +24.8 ps at SS and +8.1 ps
at FF, skew 52.8 ps and insertion 319.9 ps at SS, and scan shift and
equivalence passed with the spares.

The spare picture showed the cause of the one extra cluster. Cell 8 of the
band's middle row lies wholly inside the keep-out, so it has no site to
cover, and its cluster, moved to the keep-out's west side, stood next to the
cluster of cell 7. The stage now leaves such a cell out.

r22-trial-2: 90 clusters
------------------------

With that cell left out, 78 full and 12 small clusters hold 2,184 cells, and
the reach is unchanged at 19.44 um. Placed WNS rose to +56.0 ps. The routed
layout met timing (setup +45.7 ps, hold +25.1 ps at SS and +8.7 ps at FF) but
failed two items of the layout gate::

    gate: FAIL  design rules (1 slew, 0 load and 0 fanout misses)
    clkbuf_leaf_0__018006_/A               75.00   75.13   -0.13 (VIOLATED)
    gate: FAIL  wiring (2 opens, dead ends, rings or joints)
    Loop clknet_leaf_23_core_clk M1 (155.466, 201.033)

Net ``_018006_`` is the gated clock of pool 30's FIFO. The tree builder gave
it one ``BUFx24`` root at the gate, at x 178 um beside the keep-out, and 15
leaf buffers spread along the band from x 108 to 229 um. The westmost leaf
inputs, 70 um from the root, read 72 to 75 ps, and the leaves of three other
pool FIFO trees 64 to 66 ps. The ring is an M1 loop that joins the clock pins
of counter regfile 3's read and write gates, which stand in adjacent rows.

r22-trial-3: tree wires bound at 50 um, rings opened
----------------------------------------------------

The tree builder now gets a longest wire between tree cells of 50 um, and
the routed repair stage lets the router open rings of wire after its last
repair. The placement is that of r22-trial-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22-trial-2
     - r22-trial-3
   * - Core tree nets, of them leaves
     - 303, 237
     - 346, 239
   * - Setup at SS, flow (ps)
     - +45.7
     - +33.2
   * - Hold at SS and FF (ps)
     - +25.1, +8.7
     - +25.2, +8.3
   * - Skew at SS and FF (ps)
     - 50.3, 35.5
     - 44.2, 30.8
   * - Insertion at SS and FF (ps)
     - 316.2, 195.2
     - 372.0, 216.4
   * - Worst clock pin transition (ps)
     - 75.13
     - under 75
   * - Wiring faults, router markers left
     - 2, not mended
     - 0, 0
   * - Cells, SLVT share
     - 91,402, 8.4%
     - 92,489, 8.7%
   * - Utilization, core less keep-out
     - 61.6%
     - 61.8%
   * - Upper clock wire on M5 to M7
     - 96.5%
     - 95.7%
   * - Layout gate
     - 21 of 23
     - 23 of 23

Every own check passed on r22-trial-3: the floorplan check with all spare
items on the placed and the routed layout, both damaged spare layouts
failing as meant, clock skew and insertion, clock layers, SLVT, the layout
gate, the scan shift simulation through every chain with the 168 spare
flops, and the equivalence of the final netlist with the RTL (95 s). The
extra tree levels cost 56 ps of insertion at SS, which leaves 8 ps to the
380 ps limit. The global router ended with an overflow of 5 tracks, which
detailed routing cleared.

r22-trial-4: tree wires bound at 70 um
--------------------------------------

A bound of 70 um, tried to win back insertion, gave 343.7 ps at SS but 57.4 ps
of skew, and left an M1 ring on counter regfile 4's gate clocks that the
router could not open (2 markers left, wiring failed). The bound stays at
50 um, and r22-trial-3 is the layout of release 2.2.

Not done: the two counter gates of a regfile still stand in adjacent rows at
one x, which is where both rings formed. Moving one of them by a few sites
would remove the pattern, and is left for a later layout.

Sign-off record and CI
----------------------

``signoff run signoff/plb_1200_lp.toml --record -j 8`` on the layout of
r22-trial-3 (run ``r22-record``, build of commit ``c8e8822``) gave::

    figures: ... power_mw=95.935 period_ns=0.833 setup_slack_ns=0.032679 hold_slack_ns=0.007902 ...
    SIGNOFF PASS plb_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

in 109.1 minutes with 24.2 GiB at most, and renewed ``runs/signoff.csv``.
Its worst paths and item lines are in ``r22-record/``. Mutants 29 of 30 and
19 of 20 of the control logic were caught, 18 of 20 by the design's own bench
alone, as in 2.1. CI (``.ci/run`` in a fresh clone of commit ``e006a6a``,
with no ``build/`` and an empty home folder, run ``ci-e006a6a``) passed in
24 minutes 11 seconds beside the first part of the record, with the views,
the pin order and their equality with release 1.0 on the same layout.

Release bar (run r22-release)
-----------------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of the release
commit ``a1ac5fd`` beside the fixed set of limits and testbench, with
``build/`` linked to an empty folder and an empty home folder, on a machine
with nothing else running, gave::

    SIGNOFF PASS plb_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the lock on 3 of 3 files, the record on 17 of 17 figures and the faults on
9 of 9, and every own check passing, each damaged input failing as meant.
The synthesized netlist is that of release 2.1, and the routed DEF that of
``r22-record``::

    caa691ca12a68e3a520b3f47b89264164e2ba427ffa1df3587bb66156ccbcc7e  build/synth/plb.v
    52d9a72e4f79ed55fa47b2a1727d2b9c3b15209663f567d426b246f13a675047  build/flow/final.def

The first hash is that of release 2.1 (runs/release-2.1-rebuild.rst), and
both stand in ``release-2.2.sha256`` as the start of a metal-only change.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - Whole ``make signoff``
     - 103 min
     - \-
   * - Sign-off command, ``-j 8``
     - 97.7 min
     - 26.9 GiB
