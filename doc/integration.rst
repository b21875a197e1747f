Twinspot-PLB integration notes
==============================

The block ``plb`` sits between the four receive pipelines on its west edge
and the eight responder pipelines across the die to the east. It is delivered
as a hardened macro with its GDS, LEF, Liberty at the graded corners, netlist,
SDC and pin order. The ports and registers are specified in the Twinspot-PLB
interface (doc/interface.rst).

Rules for the neighbours
------------------------

Receive pipelines
~~~~~~~~~~~~~~~~~

All requests of one initiator must arrive on one lane. The block keeps each
lane's acceptance order for each initiator, and it does not order requests of
different lanes. The initiator key holds the source GID index, and each GID
index belongs to one port, so a receive pipeline that sends every request of
its port on its own lane meets this rule.

``rxN_ready`` comes from a flop and does not look at ``rxN_valid``. The lane
timing budget is 320 ps of the 909 ps cycle outside the block, for the
request inputs and for ``rxN_ready``.

Responder pipelines
~~~~~~~~~~~~~~~~~~~

The responder pipelines must be reset together with ``core_rst_n``, because
their credit and marker state cannot be recovered from this side. After the
reset each responder starts with 16 credits in the block.

Every transfer uses one credit, markers included. A responder returns the
credit of a marker on ``rspN_credit`` like any other, and returns the marker
itself on ``rspN_mret_valid`` with the tag from ``rspN_desc[4:0]`` once every
request that it received before the marker has been handled. A responder
that treats the marker return as the credit of the marker loses one credit per
migration and will stop once its credits are gone.

The east edge budgets are 450 ps for the outputs and 480 ps for the credit and
marker returns, of the 909 ps cycle.

Register ring
~~~~~~~~~~~~~

The block is node 0x05 on the 16-bit register ring at 250 MHz. It passes
every word on two ``ring_clk`` cycles later. Core registers are reached
through the ring registers ``WDATA``, ``CMD``, ``STATUS`` and ``RDATA``. The
ring budget is 1.6 ns in and out.

Resets
~~~~~~

Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles and ``ring_rst_n``
for at least 8 ``ring_clk`` cycles, with ``core_clk`` running in both cases.
After a core reset the block refills its ownership tables for 256 cycles
before ``rxN_ready`` rises.

Test
~~~~

Hold ``scan_en`` and ``test_mode`` low in functional mode. In scan shift
(``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 100 MHz, and chains
0 to 6 shift on ``core_clk`` and chain 7 on ``ring_clk``.

Physical
--------

Pins are grouped by edge. The request lanes are on the west edge, each lane's
pins together in the order ``valid``, ``desc``, ``ready``, with lane 0 at the
south end. The responders are on the east edge, grouped by responder, with
responder 0 at the south end. The ring pins, the clocks and the resets are on
the north edge, with ``core_clk`` near the middle. The scan pins are on the
south edge, east of the ownership SRAM row.

A 35 by 35 um keep-out inside the block holds the chip's aging and process
monitor. Placement and M1 to M4 are blocked there, and the chip places the
monitor in it. The block uses M1 to M7 for signals, and the chip's power grid
feeds it on M9, where ``VDD`` and ``VSS`` have straps at a 10.8 um
pitch. Feed every strap.

For static IR drop analysis the SRAMs are taken at 3 mW per 256x128, 2 mW per
256x64 and 1.5 mW per 128x64. The block's share of the IR-drop limit is 3% of
each rail.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views`` and
checks them. A fresh session reads the models and the abstract back. Each
model must hold every signal port of the layout as a pin and timing arcs at
both clocks, and the abstract must have the die's size and every port,
supplies included, as a pin. Only when every check passes does the target
write a manifest beside the views, with each file, its source and its corner.
``make views-fault`` shows the check failing on a slow model with one pin
removed.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner
   * - ``plb.lef``
     - Abstract with the pins, the supply pins ``VDD`` and ``VSS`` on M9, and
       the obstructions
     - any
   * - ``plb_ss.lib``, ``plb_ff.lib``
     - Timing model of the functional mode
     - SS, FF
   * - ``plb.v``
     - Netlist without taps and fill
     - any
   * - ``plb.def``, ``plb.gds``
     - Final layout, the GDS merged with the cells
     - any
   * - ``plb_ss.spef``, ``plb_ff.spef``
     - Extracted parasitics
     - SS, FF

Each timing model is written with propagated clocks and the parasitics of its
corner, so its clock-to-output arcs include the block's clock insertion
delay. The inputs have no driving cell in the models, and you add your own
drivers at the top. The constraints hold ``scan_en`` and ``test_mode`` at 0,
so these two ports have no arcs.

The setup and hold checks of the models carry the grade derates of their
corner, but the clock-to-output arcs do not. Set the grade's late and early
cell derates at the top and they apply to these arcs as to any cell. At SS
this gave 422 ps from ``core_clk`` to ``rsp0_marker`` into 4 fF on the layout
of run ``finish-h``, where the block's own timing had 419 ps. The checks need no derate of their own at the
top.

The kit has one set of extraction rules, so the two SPEF files hold the same
parasitics. The netlist leaves out taps and fill, so that it holds the same
cells as the SPEF, and the DEF and GDS keep them. The abstract closes M1 to
M7 over the block except the monitor keep-out, which it leaves open on M1 to
M4 and the implant layers for the monitor, and it keeps the block's straps on
M8 and M9 as drawn.
