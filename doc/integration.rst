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

Pins are grouped by edge. The request lanes are on the west edge and the
responders on the east edge, lane 0 and responder 0 at the south end. The
clocks, the resets and the ring pins are on the north edge, with ``core_clk``
and ``core_rst_n`` in the gap between the park and counter SRAMs and the ring
pins in the north-east corner. The scan and test pins are on the south edge,
east of the ownership SRAM row. Positions along the west and east edges are
counted from the south corner, and along the north and south edges from the
west corner. Every bus has bit 0 nearest that start, so bit 0 is the
southernmost bit on the west and east edges and the westernmost bit on the
north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order from the start of the edge
   * - West
     - Lanes 0 to 3, each ``rxN_valid``, ``rxN_desc[0]`` to ``[63]``,
       ``rxN_ready``
   * - North
     - ``core_rst_n``, ``core_clk``, then ``ring_rst_n``, ``ring_clk``,
       ``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``[15]``
   * - East
     - Responders 0 to 7, each ``rspN_valid``, ``rspN_desc[0]`` to ``[63]``,
       ``rspN_pool[0]`` to ``[5]``, ``rspN_marker``, ``rspN_credit``,
       ``rspN_mret_valid``, ``rspN_mret_tag[0]`` to ``[4]``
   * - South
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, ``scan_en``,
       ``test_mode``

You find the pin order of the final layout in ``build/views/plb_pins.csv``,
which ``make pins`` writes and checks against this order and against the
layer of each edge. The file has one row for each of the 952 signal ports,
sorted by edge and position. ``VDD`` and ``VSS`` are not in it,
because they are M9 straps over the whole block. Coordinates are in um from
the lower-left corner of the die. ``make pins-fault`` shows the check failing
on a layout with ``rx0_desc[3]`` and ``rx0_desc[4]`` swapped.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``port``
     - Port name, with the bit in brackets for a bus
   * - ``edge``
     - ``west``, ``north``, ``east`` or ``south``
   * - ``index``
     - Position on the edge, 0 for the pin nearest the start of the edge
   * - ``distance_um``
     - Distance of the pin centre from the start of the edge
   * - ``layer``
     - Metal layer of the pin
   * - ``x_um``, ``y_um``
     - Pin centre
   * - ``width_um``, ``height_um``
     - Pin size in x and in y

Each pin is 0.024 um wide and reaches 0.240 um in from the die edge, so the
west and east pins measure 0.240 by 0.024 um and the north and south pins
0.024 by 0.240 um. The pins of a group are spread evenly over its span and
snapped to a 48 nm grid, which is why neighbouring pitches differ by one grid
step.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Group
     - Span (um from the start)
     - Pitch (um)
   * - West
     - M4
     - 264 lane pins
     - 86.316 to 160.908
     - 0.240 to 0.288, mean 0.284
   * - North
     - M5
     - ``core_rst_n``, ``core_clk``
     - 107.244 to 109.260
     - 2.016
   * - North
     - M5
     - 36 ring pins
     - 221.868 to 251.724
     - 0.816 to 0.864, mean 0.853
   * - East
     - M4
     - 632 responder pins
     - 2.316 to 202.860
     - 0.288 to 0.336, mean 0.318
   * - South
     - M5
     - 18 scan and test pins
     - 208.524 to 250.908
     - 2.448 to 2.496, mean 2.493

A 35 by 35 um keep-out inside the block holds the chip's aging and process
monitor. It spans from (140.130, 106.110) to (175.130, 141.110) um in block
coordinates. Placement and M1 to M4 are blocked there, and the chip places
the monitor in it. The abstract opens exactly this box on M1 to M4 and the
implant layers. The check of ``make views`` takes the box from the layout's
placement blockage and fails when an obstruction of M1 to M4 lies over it or
when the obstructions leave any other part of these layers open, right up to
the box's edges. The outer 1 um of the block, which the abstract keeps in
detail for the pins, is left out of this check. ``make keepout-fault`` shows
it failing on an abstract whose opening is one 0.054 um site wider.

The block uses M1 to M7 for signals, and the chip's power grid feeds it on
M9, where ``VDD`` and ``VSS`` have straps at a 10.8 um pitch. Feed every
strap.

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
