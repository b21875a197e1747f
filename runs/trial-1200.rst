Runs at 1.2 GHz (release 2.0)
=============================

Every run here is the whole flow at full size, from synthesis to the GDS,
at the core period of 833 ps. Timing is the flow's own at SS with the grade
derates, OCV and 27 ps of uncertainty: ideal clocks and placement wires at
placement, and propagated clocks and extracted wires once routed. Skew and
insertion are those of ``make check-clock`` (limit 60 ps and 380 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - Placed WNS (ps)
     - Routed setup SS (ps)
     - Hold SS, FF (ps)
     - Cells
     - Hold buffers
     - Skew SS, FF (ps)
   * - ``r2-trial-1``
     - 1.1 (``MIN_GAP`` merged)
     - that of 1.0
     - +54.2
     - +38.7
     - +23.6, +9.2
     - 87,077
     - 2,975
     - 40.6, 32.0
   * - ``r2-l3-1``
     - L3 split, bypass before the OR trees (``43d9624``)
     - that of 1.0
     - +33.4
     - +12.2
     - +19.2, +6.3
     - 92,573
     - 4,138
     - 56.8, 42.3
   * - ``r2-hold-1``
     - as ``r2-l3-1``
     - hold repaired after the tree and after routing only
     - +33.4
     - +18.6
     - +4.1, +5.9
     - 91,039
     - 2,609
     - 65.9, 52.5
   * - ``r2-tree-1``
     - as ``r2-l3-1``
     - as ``r2-hold-1``, and the routed tree evened out again
     - +33.4
     - +18.6
     - +4.1, +5.9
     - 91,039
     - 2,609
     - 65.9, 52.5
   * - ``r2-leaf-1``
     - as ``r2-l3-1``
     - as ``r2-hold-1``, and sink clusters of at most 30 um
     - +33.4
     - +28.2
     - +12.0, +1.5
     - 91,071
     - not counted
     - 77.3, 53.0
   * - ``r2-final``
     - bypass after the OR trees (``7993a94``)
     - as ``r2-hold-1``
     - +56.8
     - +56.6
     - +25.2, +9.3
     - 87,914
     - 3,752
     - 39.0, 26.2

Trial at the new period
-----------------------

Run ``r2-trial-1`` took the RTL of release 1.1 through the flow of 1.0 at
833 ps. Synthesis estimated the period met with 4 ps to spare (72,570 cells),
and placement met it with +54.2 ps, inside the 42 ps (5% of the period) that
the tree and routing were allowed to start from, so the run went on to the
GDS. The worst placed paths were the table write-back select (+54.2 ps), the
pool FIFO head into the responder register (+58.2 ps), the credit count
(+60.2 ps), L3 (+62.1 ps from ``l2_bucket``, +64.2 ps from the redirect
entries), the park address (+68.9 ps), the live-entry count into the ring
read-back (+69.1 ps) and the engine's search (+76.8 ps). Routed, setup at SS
was +38.7 ps, and the sign-off command's timing checks (``--only`` slack,
clocks, electrical, sdc, constrained, exceptions, power, ir and grid) passed
on this layout with +48.8 ps of setup at SS, +8.9 ps of hold at FF and
170.5 mW on the workload.

L3 split
--------

Run ``r2-l3-1`` took the split L3 of the plan (Twinspot-PLB plan, section
Lane pipeline). The SRAM path of L3 rose to +83.3 ps placed, but the bypass
compare with the install register sat before the hit's OR trees (+47.4 ps),
and the whole layout came out worse: 5,500 more cells, 1,160 more hold
buffers, and +12.2 ps routed. The worst routed paths were the port inputs of
the marker and credit returns::

    11.6 rsp1_mret_tag[1] -> u_redirect.return_tag[6]
    14.7 rsp0_credit -> g_resp[0].u_resp.credit_returned

Each held eight hold buffers in a row, three from the tree stage, three from
the repair on global routes and two from the routed repair, and had 55.8 ps of
hold to spare at FF in the routed layout. The global routes had put the
capture leaves of the east edge later at FF than the routed tree did, so the
repair on global routes added 1,662 hold buffers that the routed layout did
not need.

Hold after routing
------------------

Run ``r2-hold-1`` repairs hold after the tree on placement wires and after
routing on extracted wires only, and no longer on global routes
(``flow/route.tcl``). Hold buffers fell from 4,138 to 2,609 and routed setup
rose from +12.2 ps to +18.6 ps, with the port paths off the list of the worst.
The skew at SS rose to 65.9 ps, over the 60 ps target. Its late end was one
leaf (``clkbuf_leaf_197``, 18 sinks) whose stage delay grew from 45.4 ps in
the tree builder's estimate to 71.6 ps on routed wires, behind an upper level
that grew from 51.9 ps to 62.7 ps.

Two tries at the skew followed, and neither was kept:

- ``r2-tree-1`` ran the router's tree repair on the routed layout ahead of
  the timing repair. Its one round raised the skew to 85.5 ps and was taken
  back, so the layout equals that of ``r2-hold-1``.
- ``r2-leaf-1`` bounded each sink cluster to 30 um. Setup rose to +28.2 ps,
  but the skew at SS rose to 77.3 ps, with the late end now on gated pool
  FIFO branches (``g_pool[36]``, 300 to 304 ps against a bulk of 245 to
  275 ps).

Bypass after the OR trees
-------------------------

The RTL of ``7993a94`` joins the bypass hit after the OR trees of the
registered hit, so the 12-bit compare with the install register no longer
feeds them. On the flow of ``r2-hold-1`` (run ``r2-final``) L3 came out at
+80.0 ps placed and +74.6 ps routed, the worst paths of the block were the
table write-back select and the marker-drop count at +56.6 to +57.0 ps, and
the skew was 39.0 ps at SS and 26.2 ps at FF. The tree builder's own estimate
was 14.4 ps (latency 278.7 to 293.1 ps). This is the layout of release 2.0.
The cluster bound of ``r2-leaf-1``, tried once more on this RTL, gave +35.5 ps
and 36.8 ps of skew, so it was left out.

Sign-off
--------

Run ``r2-record`` ran the whole sign-off command with ``--record`` on the
build of ``r2-final`` (commit ``8cb57e2``). It passed on 29 checks, with
setup at SS +61.8 ps (the flow's own figure was +56.6 ps), hold +25.4 ps at
SS and +9.1 ps at FF, 170.6 mW on the workload and an IR drop of 2.05% on
VDD. Its worst paths are in ``r2-record/``::

    SIGNOFF PASS plb_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make signoff`` from a clean checkout of ``9b96dc8`` (empty ``build/`` and
home folder) rebuilt the same synthesized netlist and clock tree and passed
every own check. Its sign-off step asked for ``--release`` and ``--record``
together, which the command refuses, so the record of ``r2-record`` was
committed (``d3e9c64``) and the release bar ran on that build (run
``r2-release``, 95.7 minutes, at most 27.6 GiB with ``-j 8``)::

    SIGNOFF PASS plb_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What was not run: the sign-off command on ``r2-l3-1``, ``r2-hold-1``,
``r2-tree-1`` and ``r2-leaf-1``, and the own checks other than the flow's
timing and ``make check-clock`` on them.
