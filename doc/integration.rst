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
timing budget is 320 ps of the 833 ps cycle outside the block, for the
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
marker returns, of the 833 ps cycle.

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

Release 1.1
-----------

Release 1.1 adds one core register, ``MIN_GAP`` at address 0x09 (the
interface, sections Core registers and Minimum load gap), as an ECO on the
routed layout of release 1.0. Its reset value keeps the behaviour of 1.0, so
firmware that never writes it sees release 1.0. Nothing else at the ports
changes. What you must change for 1.1:

* Firmware and the register description of the ring: address 0x09 reads and
  writes ``MIN_GAP`` (in 1.0 it reads as zero and ignores writes).
* The views that carry the netlist or its timing: ``plb.gds``, ``plb.def``,
  ``plb.v``, the SPEF files, the timing models and the standalone SDC, which
  ``make views`` writes for the ECO into ``build/eco/build/views``.

What you must not change: ``plb.lef`` and ``plb_pins.csv`` of release 1.1 are
byte for byte those of 1.0, which ``make eco-views-equal`` checks (and
``make eco-views-equal-fault`` shows failing on an abstract with one pin moved
by a track), so the floorplan, the pin placement and the routing of the top
stay as they are. The port list, the clocks, the modes and the budgets of the
standalone constraints are also unchanged.

The views of 1.1 pass the same checks as those of 1.0, with the same open
item on the ring outputs' model arcs (see Timing models).

Release 2.0
-----------

Release 2.0 runs the core clock at 1.2 GHz (833 ps) in place of 1.1 GHz, with
the function and the cycle behaviour of release 1.1, as a new layout in the
same outline. What you must change for 2.0:

* The chip's clock: ``core_clk`` at 833 ps, with the same 27 ps of setup and
  8 ps of hold uncertainty. The ring clock and the scan shift clock stay.
* The neighbours' timing: the port budgets outside the block stay 320 ps on
  the lanes, 450 ps on the responder outputs and 480 ps on the credit and
  marker returns, now of an 833 ps cycle. The crossings and the reset inputs
  are bounded at 800 ps inside the block.
* Every view that carries the netlist or its timing: ``plb.gds``,
  ``plb.def``, ``plb.v``, the SPEF files, the timing models and the
  standalone SDC of each mode and corner, which ``make views`` writes into
  ``build/views``.
* The supply plan: the block draws more on the workload than 1.1 (README,
  Targets and results), and the SRAM power that the IR-drop analysis assumes
  is 3.3 mW per 256x128, 2.2 mW per 256x64 and 1.65 mW per 128x64.

What you must not change: the outline, every pin of ``plb.lef`` and the pin
order ``plb_pins.csv`` are those of release 1.0, which ``make
views-equal-1.0`` checks (and ``make views-equal-1.0-fault`` shows failing on
an abstract with one pin moved by a track and on a pin order with two rows
swapped). The abstract's obstructions may differ, since the block is routed
anew. The port list, the registers (``MIN_GAP`` included), the modes and the
rules for the neighbours above are those of release 1.1.

Release 2.1
-----------

Release 2.1 is release 2.0 with a clock gate in front of every SRAM clock
pin, to lower the power on the workload. The function, the cycle behaviour,
the clocks, the modes, the ports, the outline, the pins and the pin order are
those of 2.0, so nothing at the boundary is expected to change. What you must
take again for 2.1:

* Every view that carries the netlist or its timing (``plb.gds``,
  ``plb.def``, ``plb.v``, the SPEF files, the timing models and the
  standalone SDC of each mode and corner), because the block is laid out
  anew.
* The supply plan: the block draws less on the workload than 2.0 (README,
  Targets and results). The SRAM power that the IR-drop analysis assumes is
  unchanged.

In scan shift (``test_mode`` high) every SRAM clock gate is open, as the
register clock gates are, so the macros see the shift clock as before.

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells in its base layers, so that a
later fix can be made as a metal-only change. The synthesized netlist, the
function, the cycle behaviour, the clocks, the modes, the ports, the outline,
the pins and the pin order are those of 2.1, so nothing at the boundary is
expected to change (``make views-equal-1.0`` holds the outline, pins and pin
order to those of release 1.0). What you must take again for 2.2:

* Every view that carries the netlist or its timing, because the block is
  laid out anew from placement on.
* The scan chain lengths. The 168 spare flops stand in chains 0 to 6, so
  those chains are 24 flops longer than in 2.1 (plan, section Results of
  2.2).

The block now carries 90 clusters of spare cells (2,184 cells, plan, section
Release 2.2). Their inputs are tied, their gate outputs are open, and the
spare flops load constants in capture. A metal-only change of the block keeps
every cell in its place, so the chip's base layers stay valid, and only the
block's views over its metal layers change.

Release 2.3
-----------

Release 2.3 mends two faults of the redirect table that 2.2 carried. The
clocks, modes, ports, outline, pins, pin order and scan chain lengths are
those of 2.2, and the block keeps its spare clusters. What changes for you:

* ``MARKER_DROPS`` counts every dropped marker return, up to eight in a
  cycle. In 2.2 it lost drops that came faster than one a cycle.
* A marker return counts only in a cycle after the marker's transfer on
  ``rspN``. A return of a marker that the responder has not yet received is
  dropped and counted (interface specification, section Marker returns).
* Every view, because synthesis and layout are new.
* The reason text above the reset exception in the SDC files now says that
  each reset goes only into its two-flop synchronizer, which releases it on
  the clock in every mode. There is no test-mode path around the
  synchronizers.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views`` and
checks them. Each mode and corner is written and checked in a session of its
own that loads only that corner's libraries, because a session with both
corners gave the fast model the slow clock-to-output, which hides hold misses
at the top. The run-time files (copies of the constraints, wrapper netlists,
the block's own figures and the logs) go to ``build/views-work``. Only when
every check passes does the target write a manifest, ``build/views/README``,
with each file's mode, corner, derates and source.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Mode
     - Corner
     - Check that it passed
   * - ``plb.gds``
     - Final layout, merged with the cells
     - any
     - any
     - Present and not empty
   * - ``plb.lef``
     - Abstract with the pins, the supply pins ``VDD`` and ``VSS`` on M9,
       and the obstructions
     - any
     - any
     - The die's size, every port as a pin, the keep-out open exactly on M1
       to M4
   * - ``plb_ss.lib``, ``plb_ff.lib``
     - Timing model
     - functional
     - SS, FF
     - Every signal port as a pin, arcs at both clocks, every scan port
       timed to its chain's clock, clock-to-output within 1% of the block
       (see Timing models)
   * - ``plb_shift_ss.lib``, ``plb_shift_ff.lib``
     - Timing model
     - scan shift
     - SS, FF
     - As the functional models
   * - ``plb.v``
     - Netlist without taps and fill
     - any
     - any
     - Read back with the parasitics by the constraint check
   * - ``plb.def``
     - Final layout
     - any
     - any
     - Ports and die read back for the abstract and model checks
   * - ``plb_ss.spef``, ``plb_ff.spef``
     - Extracted parasitics
     - any
     - SS, FF
     - Read back with the netlist by the constraint check
   * - ``plb_func_ss.sdc``, ``plb_func_ff.sdc``
     - Standalone constraints
     - functional
     - SS, FF
     - Worst setup and hold slack within 0.1 ps of the block's own
   * - ``plb_shift_ss.sdc``, ``plb_shift_ff.sdc``
     - Standalone constraints
     - scan shift
     - SS, FF
     - As the functional constraints
   * - ``plb_pins.csv``
     - Pin order
     - any
     - any
     - Order against the floorplan's rules (``make pins``)

The kit has one set of extraction rules, so the two SPEF files hold the same
parasitics. The netlist leaves out taps and fill, so that it holds the same
cells as the SPEF, and the DEF and GDS keep them. The abstract closes M1 to
M7 over the block except the monitor keep-out, which it leaves open on M1 to
M4 and the implant layers for the monitor, and it keeps the block's straps on
M8 and M9 as drawn.

Timing models
~~~~~~~~~~~~~

Each timing model is written with propagated clocks and the parasitics of its
corner, so its clock-to-output arcs include the block's clock insertion
delay. The inputs have no driving cell in the models, and you add your own
drivers at the top. Both modes hold ``scan_en`` and ``test_mode`` by case
analysis (at 0 in the functional mode, at 1 in scan shift), so these two
ports have no arcs. Use the shift models to time the scan chains through the
block. Chains 0 to 6 are timed on ``core_clk`` and chain 7 on ``ring_clk``.
On this layout the shift models come out equal to the functional ones to
within rounding, because the case analysis of the shift mode removes no arc
inside the block and a model holds no port delays.

The setup and hold checks of the models carry the grade derates of their
corner, and they need no derate of their own at the top. The clock-to-output
arcs carry none. They take the derates that you set at the top, which must be
the grade's at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Late, cells
     - Late, clock cells
     - Late, nets
     - Early, cells
     - Early, nets
   * - SS (0.63 V, 100 C)
     - 1.113
     - 1.113
     - 1.05
     - 0.95
     - 0.95
   * - FF (0.77 V, 0 C)
     - 1.05
     - 1.0815
     - 1.05
     - 0.95
     - 0.95

The check wraps each model in a top with the block's ports, sets these
derates, the block's driving cell on the clock ports and its 4 fF load on the
outputs, and compares the model's clock-to-output with the block's own flat
timing of the same port under the block's constraints. Setup at the top rests
on the latest output at SS, and hold on the earliest at FF, so these must
agree within 1%. On the layout of release 2.0 (run ``r2-final``) ``make
views`` gave:

.. list-table::
   :header-rows: 1

   * - Model
     - Port
     - Arrival
     - Model (ps)
     - Block (ps)
     - Difference
   * - ``plb_ss.lib``
     - ``rsp5_desc[9]``
     - latest
     - 535.468
     - 531.877
     - +0.68%
   * - ``plb_ss.lib``
     - ``ring_out_valid``
     - latest
     - 411.521
     - 409.093
     - +0.59%
   * - ``plb_ss.lib``
     - ``rx3_ready``
     - latest
     - 474.859
     - 470.759
     - +0.87%
   * - ``plb_ff.lib``
     - ``rsp1_pool[1]``
     - earliest
     - 208.045
     - 207.993
     - +0.02%
   * - ``plb_ff.lib``
     - ``ring_out_data[3]``
     - earliest
     - 175.841
     - 175.890
     - -0.03%
   * - ``plb_ff.lib``
     - ``rx2_ready``
     - earliest
     - 216.740
     - 216.635
     - +0.05%
   * - ``plb_shift_ss.lib``
     - ``scan_out[0]``
     - latest
     - 648.579
     - 643.064
     - +0.86%
   * - ``plb_shift_ff.lib``
     - ``scan_out[5]``
     - earliest
     - 211.302
     - 211.232
     - +0.03%

Every port agrees within 1%, the ring outputs included. In releases 1.0 and
1.1 the ring outputs missed it (+1.34% at SS and +1.47% at FF, run
``signoff-6``), and the difference lay in the driving cell at ``ring_clk``,
which drives the routed port net in the block and the model's lumped pin
capacitance at the top. The other side is reported but not held to 1%. The
latest arrivals at FF come out up to 1.3% early (``rx3_ready`` 265.0 ps
against 268.5 ps), because the clock-cell derate of 1.0815 does not reach
the arcs at the top. Setup at FF has over 190 ps of slack in the block, so
allow for this only where a top path at FF is close.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The block's own SDC sources the grade and the port budget procedures at run
time, so ``make views`` writes a standalone SDC for each mode and corner
instead (``plb_func_ss.sdc`` and so on). One file per corner is needed
because both the derates and the clock arrivals at the registers differ by
corner. Each file holds the clocks, their uncertainty, the case analysis, the
driving cell and load of the ports, the grade derates and design rules
(transition and fanout) of its corner, the port delays and the exceptions
with their reasons. It sources no file and propagates the clocks itself, so
you read it on ``plb.v`` and the SPEF of its corner with nothing else.

The block's port budgets count from the mean clock arrival at its registers.
The standalone files name the clock pin of the register nearest that mean
as the reference pin of each port delay, as the block's own constraints do
once the tree is built, so the timer credits the clock path that a port's
register shares with the reference. A comment above the port delays gives
the reference pin's early and late arrival at the corner, for a chip that
counts from its clock ports instead. A plain number in place of the
reference pin would leave the outputs up to 30 ps short at SS, because the
shared clock path is then no longer credited.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` early (ps)
     - ``core_clk`` late (ps)
     - ``ring_clk`` early (ps)
     - ``ring_clk`` late (ps)
   * - SS
     - 233.336
     - 291.133
     - 109.798
     - 133.645
   * - FF
     - 144.765
     - 173.379
     - 67.085
     - 79.133

The check reads each file in a fresh session on the released netlist and the
SPEF and Liberty of its corner, and compares it with a session of the
block's own constraints on the same netlist and parasitics. The worst setup
and hold slack, the worst transition and fanout slack and the slack of every
input must agree to 0.1 ps, and no port may get more slack than in the
block. On the released layout (run ``signoff-6``) ``make views`` gave:

.. list-table::
   :header-rows: 1

   * - File
     - Setup, block (ps)
     - Setup, file (ps)
     - Hold, block (ps)
     - Hold, file (ps)
     - Most lost at a port (ps)
   * - ``plb_func_ss.sdc``
     - 48.857
     - 48.857
     - 15.059
     - 15.059
     - 0.000
   * - ``plb_func_ff.sdc``
     - 264.846
     - 264.846
     - 8.278
     - 8.278
     - 0.000
   * - ``plb_shift_ss.sdc``
     - 731.928
     - 731.928
     - 15.059
     - 15.059
     - 0.000
   * - ``plb_shift_ff.sdc``
     - 818.466
     - 818.466
     - 8.278
     - 8.278
     - 0.000

Checks and faults
~~~~~~~~~~~~~~~~~

``make views-fault`` shows each check failing on a damaged copy in
``build/views-work/fault``: a slow model without the pin ``ring_in_valid``,
the abstract closed over the keep-out, a slow shift model with chain 7 on
``core_clk``, standalone constraints at SS without the late cell derate, and
a slow model with every table 2% slower.
