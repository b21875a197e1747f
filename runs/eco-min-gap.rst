Minimum load gap ECO (release 1.1)
==================================

Release 1.1 adds the core register ``MIN_GAP`` (Twinspot-PLB interface,
sections Core registers and Minimum load gap) as a functional ECO on the
routed layout of release 1.0. The RTL and testbench change is
``eco/min_gap.patch``, which make applies to a copy in ``build/eco/src``.
``make eco-finish`` makes the same change at gate level in the routed 1.0
database (``flow/eco_patch.tcl`` with the cells of
``flow/eco_min_gap.tcl``), and finishes the layout with the finishing stage of
1.0. The patched RTL is synthesized with the synthesis script of 1.0 as the
reference of the equivalence checks. Runs ``eco-1`` to ``eco-3`` took the
synthesized netlist of the patched RTL into the layout instead (section
Runs). Their figures are from runs on commit ``7f394d2`` and those of
``eco-4`` from commit ``2ec65a5``, in the ``build/eco/build`` of a build that
also held release 1.0.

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

Rerouted nets
-------------

``eco-3`` rerouted 308 nets by the sign-off command's count, against the goal
of 270 derived under Size. The goal stays as derived. ``make eco-nets``
(``scripts/eco_net_changes.py``) compares the nets of the ECO's final DEF
with those of 1.0 and gives every net whose pins or wires differ one cause,
taken in this order: a clock net, a net on a repair buffer, a new net, a
removed net, a net of 1.0 whose pins changed, and a net of 1.0 with the same
pins that the router rewired beside the change. It counts 311 nets on
``eco-3``, 3 more than the command, on the command's own copies of the two
DEF files as on the flow's.

The comparison of ``eco-3`` showed that most of the change came from how the
netlist update mapped the patched synthesis onto the layout, and not from
the patch. It rewired the inputs of 1.0 gates whose function stayed (for
example ``_094114_`` and ``_100711_`` lost and gained pins on five nets each),
removed 18 gates whose outputs the patch changes and rebuilt them from 29
inverters and 27 AO32 cells, and tapped the reset at its source flop. On top
of that came 11 repair buffers (22 nets) and 5 flops moved to other leaves (7
clock nets). The earlier argument in this record, that no change of the stage
could close the miss because repair and clock moves account for only about
30 nets, left out the 18 nets rewired beside the change and took the mapping
as given, so it did not hold.

The ECO stage now makes the change at gate level, as ``eco-4``. It taps the
released registers (address, write data, threshold, state and the three
pipeline valid flags) and four released nets (the register write strobe, the
access in progress and two copies of the inverted core reset, each checked
by its driver cell), and adds:

* the 16 ``MIN_GAP`` flops, each with one OAI22 that loads the write data,
  clears in reset and holds, and a decode of address 0x09 with its read and
  write strobes (6 cells),
* one AO21 ahead of each ``ack_rdata`` flop for the read-back, where the
  logic of 1.0 gives 0 for address 0x09, and one INVx3 for each bit's true
  value, which travels about 60 um to the compare,
* the compare as a chain of the inverted borrow of ``threshold - min_gap``
  in majority cells, with the upper byte formed for both borrows of the lower
  one (25 cells, 10 levels), placed by the threshold flops,
* at the end of ``FIELD_DRAIN``, a short gap forces state 9 (``CLEAR``) in
  place of 7 (``INSTALL``) on state bits 1 to 3 (8 cells).

Every driver is sized for its loads, so no repair runs. The new flops go in
groups of an even size on the clock leaf of a released scan flop whose output
feeds the next scan input directly, and join the chain behind it, so each
flop is connected to a leaf with room once. A first try chained the new
flops from nearest to nearest across three leaves, and the links between
leaves missed hold at FF by 2.3 ps in the stage's own timing, because the
late capture and early launch derates do not cancel on separate leaves. The
groups keep every new link on one leaf. Released nets whose pins change lose
their wires, and every other net keeps its own.

.. list-table::
   :header-rows: 1

   * - Cause
     - ``eco-3``
     - ``eco-4``
   * - New nets
     - 123
     - 103
   * - Nets of 1.0 with changed pins
     - 128
     - 76
   * - Removed nets
     - 13
     - 0
   * - Rewired beside the change
     - 18
     - 14
   * - Nets on repair buffers
     - 22
     - 0
   * - Clock nets
     - 7
     - 3
   * - Nets rerouted, flow's count
     - 311
     - 196
   * - Cells added, removed
     - 141, 18
     - 103, 0

The 76 nets of 1.0 are the 16 write data, 16 threshold and 16 read data
bits, 8 address bits, 4 state bits and their 3 next-state nets, the 3 valid
flags, the 4 tapped nets, 4 scan enables and the outputs of two anchor flops
(the third anchor is an address flop, counted above). This one attempt
met the goal with room, by the flow's count, before the sign-off command
ran, so the other two attempts (routing only what changed, and sizing and
clocking without repair) were not made as attempts of their own, although
the gate-level stage takes up both. The 14 nets rewired beside the change
remain, since the router rewires neighbours where new cells and wires need
room.

Output of ``make eco-nets`` on ``eco-4``::

    eco_net_changes: 103 cells added, 0 removed, 0 of the added by repair, fill not counted
    eco_net_changes: new                          103
    eco_net_changes: removed                        0
    eco_net_changes: changed pins                  76
    eco_net_changes: rewired beside the change     14
    eco_net_changes: repair                         0
    eco_net_changes: clock                          3
    eco_net_changes: nets rerouted                196

Results
-------

The sign-off figures of ``eco-4`` are from the release bar of run
``signoff-10`` (commit ``774fefd``, where the cells of the change are renamed
``eco_gate_*`` and the layout is otherwise that of ``eco-4``), those of
``eco-3`` from run ``eco-record`` (``signoff run signoff/plb_eco.toml
--record`` on the ``eco-3`` layout, commit ``f9b67aa``), and those of 1.0
from run ``signoff-5`` (README).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0
     - ``eco-3``
     - ``eco-4``
   * - Setup at SS, func (ps)
     - +59.5
     - +34.3
     - +35.7
   * - Hold at SS and FF (ps)
     - +19.1, +8.0
     - +16.9, +7.9
     - +16.0, +5.6
   * - ``cells_added``, goal at most 150
     - \-
     - 141
     - 103
   * - ``cells_removed``, goal at most 30
     - \-
     - 18
     - 0
   * - ``cells_resized``, ``cells_moved``
     - \-
     - 0, 0
     - 0, 0
   * - ``nets_rerouted``, goal at most 270
     - \-
     - 308 (missed)
     - 196
   * - Frozen ports, pins, pin order, outline, placement
     - \-
     - 6 of 6 items passed, the 18 removed cells listed under ``except``
     - 5 of 5 items passed, no ``except``
   * - Power on the workload (mW)
     - 155.7
     - 155.7
     - 155.7
   * - Static IR drop, VDD
     - 1.92%
     - 1.92%
     - 1.92%

The flow's own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``eco-3``
     - ``eco-4``
   * - Cells added, removed, resized (flow)
     - \-
     - 141, 18, 0
     - 103, 0, 0
   * - Nets of 1.0 that change pins, clock leaves included (stage)
     - \-
     - 264
     - 79
   * - Placed cells
     - 88,068
     - 88,191
     - 88,171
   * - Cell area (um2)
     - 13,171.9
     - 13,187.2
     - 13,187.3
   * - Setup at SS, flow (ps)
     - +48.9
     - +23.4
     - +23.8
   * - Hold at SS and FF, flow (ps)
     - +15.2, +8.3
     - +18.1, +8.3
     - +15.1, +8.1
   * - Router violations
     - 0
     - 0
     - 0
   * - Run time of the ECO stage
     - \-
     - 35 s with the finishing stage
     - about 15 s, on 8 threads

The worst setup path of both ECO layouts is the read-back of ``STATE`` into
``u_regs.ack_rdata``, which gained one gate of the change ahead of its flop
(an AO21 of 34 ps in ``eco-4``).

What was not done or not checked
--------------------------------

* No timing repair runs after routing, because the routed ECO meets timing.
  A change that misses would need one with the 1.0 cells held, which the
  stage does not have.
* The gate-level change names four nets of the 1.0 netlist that have no
  register of their own (the register write strobe, the access in progress
  and two copies of the inverted core reset). The stage checks each by its
  driver cell and stops on a different base, and the equivalence checks
  prove the result.
* The attempts on the routed nets rewired beside the change and on a stage
  that sizes and clocks without repair were not made as attempts of their
  own, because the first attempt met the goal.
* ``MIN_GAP`` has no status register that shows a pass stopped by the gap
  (design review, G1).
