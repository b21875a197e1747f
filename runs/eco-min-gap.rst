Minimum load gap ECO (release 1.1)
==================================

Release 1.1 adds the core register ``MIN_GAP`` (Twinspot-PLB interface,
sections Core registers and Minimum load gap) as a functional ECO on the
routed layout of release 1.0. The RTL and testbench change is
``eco/min_gap.patch``. ``make eco-finish`` applies it to a copy in
``build/eco/src``, synthesizes the copy with the synthesis script of 1.0,
takes the patched netlist into the routed 1.0 database
(``flow/eco_patch.tcl``), and finishes the layout with the finishing stage of
1.0. The figures below are from runs on commit ``7f394d2`` unless a row names
another, in the ``build/eco/build`` of a build that also held release 1.0.

Under the sustained workload (``test=workload``, 20,000 cycles, 40 pools) the
engine of 1.0 makes 2 migrations although the pools are evenly loaded. A window
of 1,024 samples takes about 4,100 cycles under that traffic and its pass
another 4,150, so the run holds two or three passes, and nearly every one
moves a bucket.

Size
----

The goals of the ECO's sign-off configuration were derived from the patch
before the layout run, from the logic that its RTL adds at the bit level:

.. list-table::
   :header-rows: 1

   * - Part of the patch
     - New cells
     - Replaced cells
   * - ``MIN_GAP``: 16 scan flops, 16 load multiplexers, address decode
     - 33
     - 0
   * - Read-back: one more term in each of 16 read-multiplexer bits
     - 16
     - 16
   * - Compare of the registered threshold with ``MIN_GAP`` (16 bits, about
       three cells a bit)
     - 48
     - 0
   * - Next state of the engine at the end of the bucket scan
     - 2
     - 2
   * - Total
     - 99
     - 18

With half again for buffers and sizing, the goals are at most 150 cells added
and 30 removed. Each new cell drives one new net, and about 60 nets of 1.0
gain or lose pins (the write data, the threshold, the address decode, the
read multiplexer, 16 clock leaves at most, the scan enable and one link of a
chain), so about 180 nets change, and the goal is at most 270 nets rerouted.
The synthesized netlist of the patched RTL has 74,738 cells against 74,647
for 1.0, because synthesis rebuilt unrelated logic (the netlist update pairs
such logic with the layout's by function, so it costs nothing).

Runs
----

``eco-1`` compared the gap where the threshold is formed, in the same cycle
as the subtraction ``hot_load - cold_load``. The netlist update kept the
ripple subtractor of 1.0, which has no slack to spare for it, and hung the
new compare behind it. All 16 threshold flops missed setup, worst by
136.8 ps at SS (flow timing)::

    _096145_/SN (FAx1_ASAP7_75t_L)            165.4   881.6 v
    _097067__eco22198/Y (OA332x1_ASAP7_75t_L)  98.0   979.6 v
    ...
    _097206__eco22187/Y (MAJx2_ASAP7_75t_L)    57.6  1230.0 v
    u_rebalance.threshold[15]$_DFFE_PP_/D              1283.0
    slack (VIOLATED)                                   -136.8

The patch now compares the registered threshold with ``MIN_GAP`` at the end
of the bucket scan, in the state that decides between a move and the end of
the pass, which changes the specified read cycle of ``MIN_GAP`` from
``POOLS`` + 1 to ``POOLS`` + 4,101 cycles after the pass starts and leaves the
threshold's logic as it was.

``eco-2`` met timing (+23.0 ps at SS) but its layout gate failed on design
rules: 45 pins over the 150 ps transition limit and one clock leaf at a
fanout of 27 against 24. The write data flop ``u_regs.access_addr[0]`` had
gained the new decode loads, the new write enable drove 16 multiplexers from
an X1 cell, and the netlist update had hung the new flops on the nearest leaf
whatever its fanout. The stage now repairs slew, load and fanout with every
1.0 cell marked untouchable (11 buffers added), and moves each new flop to the
nearest leaf of its clock with room (5 moved).

``eco-3`` is the release layout of the ECO. Its first try failed the frozen
placement check of the sign-off command on three cells of 1.0
(``_076460_``, ``_077743_`` and ``rebuffer11877``), which the repair had
moved by 0.27 to 0.43 um towards their new loads although they were marked
untouchable. The stage now puts every cell of 1.0 back in its place before
it places the new ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Added
     - Removed
     - Resized
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Design rules
   * - ``eco-1``
     - 163
     - 34
     - 0
     - -136.8
     - 16.9
     - 6.0
     - not checked
   * - ``eco-2``
     - 130
     - 18
     - 0
     - +23.0
     - 15.1
     - 8.1
     - 45 slew, 1 fanout
   * - ``eco-3``
     - 141
     - 18
     - 0
     - +23.4
     - 18.1
     - 8.3
     - none

These are the flow's own figures (``eco-1`` before fill, the others after the
finishing stage), with the grade's derates.

Results
-------

The sign-off figures are from run ``eco-record``, ``signoff run
signoff/plb_eco.toml --record`` on the ``eco-3`` layout (commit ``f9b67aa``),
and those of 1.0 from run ``signoff-5`` (README). That run read the 1.0
testbench for the patched RTL, so its bench, coverage, mutant and gate
simulation checks failed on the old check of address 0x09 in ``test=ring``.
The patched testbench passes them (runs/signoff-full.rst, section Release
1.1).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0
     - ECO
   * - Setup at SS, func (ps)
     - +59.5
     - +34.3
   * - Hold at SS and FF (ps)
     - +19.1, +8.0
     - +16.9, +7.9
   * - ``cells_added``, goal at most 150
     - \-
     - 141
   * - ``cells_removed``, goal at most 30
     - \-
     - 18
   * - ``cells_resized``, ``cells_moved``
     - \-
     - 0, 0
   * - ``nets_rerouted``, goal at most 270
     - \-
     - 308 (missed)
   * - Frozen ports, pins, pin order, outline, placement
     - \-
     - 6 of 6 items passed, the 18 removed cells listed under ``except``
   * - Power on the workload (mW)
     - 155.7
     - 155.7
   * - Static IR drop, VDD
     - 1.92%
     - 1.92%
   * - Clock skew, the command's figure (ps)
     - 21
     - 21

The 308 nets are 136 new nets, 145 nets of 1.0 whose pins changed, 13 nets
of 1.0 that went with the removed cells, and 17 nets that the router rewired
beside the change (counted by comparing the nets of the two DEF files). The
derivation under Size counted about 60 nets of 1.0 with changed pins, but the
patch's gates read 145, among them the inputs of the 18 removed gates, whose
functions the patch changes. The parts that the stage chooses, the repair
buffers (about 22 nets) and the flops moved to other clock leaves (about 10),
are together smaller than the 38 nets over the goal, so no change of the stage
can close it. The miss stays open in signoff/pending.

The flow's own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO (``eco-3``)
   * - Cells added, removed, resized (flow)
     - \-
     - 141, 18, 0
   * - Nets that changed pins (netlist update)
     - \-
     - 264
   * - Placed cells
     - 88,068
     - 88,191
   * - Cell area (um2)
     - 13,171.9
     - 13,187.2
   * - Setup at SS, flow (ps)
     - +48.9
     - +23.4
   * - Hold at SS and FF, flow (ps)
     - +15.2, +8.3
     - +18.1, +8.3
   * - Router violations
     - 0
     - 0
   * - Run time of the ECO stage and the finishing stage
     - \-
     - 35 s on 8 threads

The worst setup path of the ECO is the read-back of ``STATE`` into
``u_regs.ack_rdata[3]``, which gained one OR2 of the patch (29 ps).

What was not done or not checked
--------------------------------

* No timing repair runs after routing, because the routed ECO meets timing.
  A patch that misses would need one with the 1.0 cells held, which the stage
  does not have.
* The new flops join a chain by name, behind ``u_regs.migrations[0]``, and
  not by place.
* ``MIN_GAP`` has no status register that shows a pass stopped by the gap
  (design review, G1).
