Twinspot-PLB plan
=================

Twinspot-PLB is the DC target pool balancer of a 4x400GbE RDMA SmartNIC. It
takes request descriptors from the four receive pipelines, hashes each
initiator key onto one of 4,096 buckets, looks up the pool that owns the
bucket, and queues the request for one of eight responder pipelines. A
rebalance engine moves hot buckets to cold pools one at a time, and a redirect
table with park buffers keeps every initiator's requests in order while a
bucket moves. The block is one level, ``plb``, built flat on ASAP7 at 1.2 GHz
at the SS corner (0.63 V, 100 C) under the long-life grade. Releases 1.0 and
1.1 were built at 1.1 GHz (section Release 2.0).

This document is the specification of the structure, the floorplan and the
clocking. What is seen at the ports and the registers is specified in the
Twinspot-PLB interface (doc/interface.rst). The integration rules are in the
Twinspot-PLB integration notes (doc/integration.rst).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Note
   * - ``POOLS``
     - 32, range 12 to 40
     - Sizing parameter, set after the first synthesis (see Size).
   * - Pool FIFO depth
     - 4
     -
   * - Lanes, responders
     - 4, 8
     - Fixed by the ports.
   * - Redirect entries
     - 32
     -
   * - Buckets
     - 4,096
     - Bits 11:0 of the CRC-32 of the key.
   * - Responder credits
     - 16
     - After a core reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Contents
   * - Lane front end
     - ``plb_lane``
     - 4
     - Input skid buffer, CRC-32 hash, lane pipeline registers, L4 port skid.
   * - Ownership lookup
     - ``plb_owner_table``
     - 4
     - Two 256x128 SRAMs, 8:1 entry select, read-modify-write port for
       write-backs and the reset fill.
   * - Redirect table
     - ``plb_redirect``
     - 1
     - 32 entries in flops, four match ports, migration states, marker
       request and return, per-lane park buffers (256x64 SRAMs), write-back
       scheduling.
   * - Pool queues
     - ``plb_pool_xbar``, ``plb_pool_fifo``, ``plb_responder``
     - 1, ``POOLS``, 8
     - 4-to-``POOLS`` crossbar with per-pool arbitration, pool FIFOs,
       credit-gated responder outputs.
   * - Rebalance engine
     - ``plb_rebalance``
     - 1
     - Load counters in eight 128x64 1R1W SRAMs, pool loads, window pass,
       candidate scan, commanded moves.
   * - Register ring
     - ``plb_ring``, ``plb_regs``
     - 1, 1
     - Ring node on ``ring_clk``, core registers, request and acknowledge
       crossing.

SRAMs, clock gates and synchronizers sit behind wrappers (``plb_sram_256x128``,
``plb_sram_256x64``, ``plb_regfile_128x64``, ``plb_clock_gate``, ``plb_sync``,
``plb_reset_sync``), so that a change of memory compiler or cell library stays
inside them.

Lane pipeline
-------------

Each lane runs the same pipeline. Cycle 0 is the cycle in which ``rxN_valid``
and ``rxN_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - Input
     - 0
     - Descriptor captured in the input skid buffer. ``rxN_ready`` comes from
       a flop.
   * - L1 hash
     - 1
     - CRC-32 of the key, bucket registered.
   * - L2 read
     - 2
     - Bucket drives the ownership SRAM address. Redirect compare against
       all 32 entries, one-hot hit registered.
   * - L3 resolve
     - 3
     - SRAM word, 8:1 entry select, hit entry's state and new pool, pool
       mux, destination registered.
   * - L4 port
     - 4
     - Two-entry skid at the crossbar. Request to the pool arbiter, or write
       to the lane's park buffer.
   * - Q
     - 5
     - Pool FIFO head, responder selection and credit check.
   * - R
     - 6
     - Responder output register, ``rspN_valid`` high.

A stall in L4 never travels back through the lane in one cycle, because each
stage has its own valid and ready with a skid register where the ready path
would be long. L3 captures its selected table entry in a register whenever it
cannot advance, so that a later SRAM read (a write-back or the next request)
never changes a stalled request's pool.

A bucket that starts migrating must redirect the very next request on any
lane, so the redirect match may not take a cycle of its own. It is split
around the L2 register instead. In L2, beside the SRAM read, each lane's
bucket is compared with all 32 entries (12 bits each, inputs straight from
flops), and the one-hot hit is registered. The compare takes L1's bucket
while L3 advances, and L3's own bucket while L3 cannot advance, so a request
that waits in L3 is compared again at every edge. In L3 the hit, masked by
each entry's current liveness, picks the entry's new pool and whether it is
the entry in ``PARK`` or ``RELEASE``, through an AND-OR from flops, and the
result is muxed with the SRAM word's pool. An entry installed at the edge
that starts the L3 cycle is not in the registered hit, so a bypass compares
the request's bucket with the install of that edge, at every edge that the
request spends in L3. Assertions in the RTL check in every simulation that
the hit after masking and bypass, and the destination it gives (pool, park,
or wait for release), equal those of a full compare against the current
entries (design review, H1 and H5).

Stage budget
~~~~~~~~~~~~

At SS the setup budget of a stage is 833 ps less 27 ps of uncertainty,
divided by the grade's late derate of 1.113, which leaves 724 ps of nominal
delay (792 ps at the 909 ps of releases 1.0 and 1.1). The ownership SRAM has
only a typical view. Its 218 ps clock-to-output is derated by 1.166 at SS, so
L3 starts 254 ps into the cycle and leaves about 496 ps of nominal logic,
against about 540 ps that the entry select, the full match and the pool mux
of release 1.1 took. The split match leaves the entry select, a short AND-OR
and the pool mux after the SRAM.

Migration protocol
------------------

The engine moves one bucket at a time. At most one redirect entry is in
``PARK`` or ``RELEASE``, so a park buffer only holds requests of that bucket
and needs no tag. Up to 31 further entries wait in ``REDIRECT`` until the
ownership tables are written.

.. list-table::
   :header-rows: 1

   * - State
     - A request for bucket B
     - Leaves the state when
   * - ``PARK``
     - Goes to its lane's park buffer, in arrival order.
     - The marker for this entry has returned on the old pool's responder.
   * - ``RELEASE``
     - Goes to the new pool, but waits at the head of L4 until its lane's
       release is complete. Nothing more is parked.
     - Every lane's release is complete.
   * - ``REDIRECT``
     - Goes to the new pool directly.
     - All four ownership tables hold B to the new pool, and no request that
       read the old value is left in L2 or L3.
   * - ``FREE``
     - Not matched.
     - The engine installs a migration.

A lane's release is complete when its park buffer is empty, no park write is
pending on it, no release read is in flight, and the crossbar has accepted
every released request. The condition is a per-lane flag that is set when the
marker returns and cleared when that lane's release is complete, so park
writes of a later migration never hold a request resolved in ``RELEASE``.

A migration runs as follows.

1. The engine picks the hottest pool H and the coldest pool C from the pool
   loads of the last window. It picks the bucket B with the largest sampled
   load in H for which load(B) is less than load(H) minus load(C), so that the
   move lowers the highest pool load. A bucket with no samples is never moved.
   Ties go to the lowest pool number and then to the lowest bucket number. A bucket that matches any live entry is
   never a candidate. If no bucket qualifies, the pass is skipped. It installs
   an entry with B, old pool H and new pool C in ``PARK``.
2. The redirect table waits until no L4 stage of any lane holds a request for
   B that is not bound for a park buffer. These requests go to H ahead of the
   marker.
3. The marker enters H's FIFO through the crossbar, with priority over the
   lanes at that pool. It leaves on responder H mod 8 with ``rspN_marker``
   high and the entry index in the descriptor, and it uses a credit like any
   other transfer.
4. A marker return is taken only if its tag names the entry in ``PARK`` whose
   marker has left on responder H mod 8, and only on that responder. Anything
   else is dropped and counted. The entry moves to ``RELEASE``. Park writes
   already resolved in ``PARK`` still complete. Each park buffer then only
   reads, releasing to C through its lane's crossbar port ahead of the lane's
   own traffic, in arrival order.
5. When every lane's release is complete, the entry moves to ``REDIRECT``.
   B's new owner is written into the four tables by read-modify-write (the
   SRAMs have no write mask). Each lane table has at most one read-modify-write
   in flight. A write-back reads its word in a cycle in which L2 is free
   (empty, or its request moves on to L3) and L1 moves nothing into it. After
   64 cycles without one it holds L1 for a cycle to make a slot, and the write
   itself holds L1 for a cycle.
6. The entry returns to ``FREE`` once the four tables are written and no
   request that read the old value remains in L2 or L3.

The engine can start the next migration once the previous one has left
``RELEASE``. A ring command that moves a bucket is carried out by the engine as
a migration through the same states. If the bucket is still live, the command
is held pending until its entry is ``FREE`` and is then installed with the
owner at that time.

Ordering argument
~~~~~~~~~~~~~~~~~

The block keeps each lane's acceptance order for each initiator. Every request
sent to the old pool leaves ahead of the marker, and every request sent to the
new pool leaves after the marker has returned, so the old and new pools never
hold requests of B at once. Requests of one lane enter its park buffer in
order and leave it in order, and a request resolved in ``RELEASE`` waits for
all of them. Requests from different lanes are ordered only by the pool
arbiter. One initiator's requests always arrive on one lane, because the key
holds the source GID index, which belongs to one port.

Load sampling
~~~~~~~~~~~~~

Each 16-bit field of the load counters holds the owner pool in bits 15:10 and
the sampled load in bits 9:0, so the candidate scan knows each bucket's owner
without reading the ownership tables. A core reset fills the fields with
owner ``bucket mod POOLS`` and load 0, and an install writes the new owner.
One request every four cycles is sampled, from the lanes in turn. A window
ends after ``WINDOW`` samples. The engine then runs its pass and clears every
load and pool load, keeping the owners. A sample counts towards the pool that its
request was resolved to, so a bucket that moves in a window leaves its
earlier samples on the old pool (interface, section Sampled loads).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Count
     - Use
   * - ``u_laneN.u_table.u_ram0``, ``u_ram1``
     - ``fakeram_256x128`` (1RW)
     - 8
     - Ownership table, two per lane. Bucket bit 11 picks the macro, bits 10:3
       the word, bits 2:0 the 16-bit entry. Entry bits 5:0 hold the pool, the
       rest read as zero.
   * - ``u_redirect.u_parkN``
     - ``fakeram_256x64`` (1RW)
     - 4
     - Park buffer, one per lane, a circular FIFO of descriptors.
   * - ``u_rebalance.u_countN``
     - ``fakeregfile_128x64`` (1R1W)
     - 8
     - Load counters, four 16-bit fields a word. Bucket bits 2:0 pick the
       macro, bits 11:5 the word, bits 4:3 the field.

The kit's models are missing or have the wrong pins, so each macro has its
own behavioural model (macros/). The SRAMs have only a typical timing view,
so their timing figures are estimates, derated as the long-life grade says.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``core_clk``
     - 833 ps (909 ps up to release 1.1)
     - 27 ps, 8 ps
     - Everything but the ring node.
   * - ``ring_clk``
     - 4 ns, asynchronous to ``core_clk``
     - 27 ps, 8 ps
     - Ring node and its side of the crossing.

Each reset port goes into a two-flop synchronizer in its own domain, which
synchronizes assertion as well as release. Its output first drops the
``rxN_ready`` flops, and the domain's internal reset starts one cycle later,
so no request is taken while the logic behind a lane is in reset. The logic
uses synchronous reset from the internal reset, because ASAP7's scan flops
have no asynchronous reset. The synchronizer flops stay out of the scan
chains. There is no test-mode bypass, so the raw reset reaches nothing but its
synchronizer in any mode.

The ring and the core talk through a four-phase request and acknowledge
handshake with two-flop synchronizers and held data. The core captures the
held data when the request arrives and acknowledges within three core cycles,
also while it is in reset, when it acknowledges without carrying the access
out. The ring node's acknowledge synchronizer is not reset, and after a ring
reset the node stays busy until the acknowledge is low. The minimum reset
lengths (interface, section Resets) cover the whole round trip.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``core_clk`` 833 ps, ``ring_clk`` 4 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Scan is full scan with eight chains. Chains 0 to 6 are on ``core_clk`` and
chain 7 is on ``ring_clk``, so no chain mixes clocks and none ends on a
synchronizer's first stage. The clock gates on the pool FIFOs, the load
counters and the rebalance engine take ``test_mode`` on their test enable.
The chains are stitched by location after global placement, each a strip of
the die, and ordered again by clock leaf once the tree is built, so that a
chain crosses from one leaf to the next about 930 times in all instead of
11,600 and its links need few hold buffers.

Size
----

``POOLS`` sets the size. The first synthesis at 32 pools gave 64,564 cells,
and each pool adds about 1,300 (its FIFO, clock gate, arbiter and crossbar
share). At 40, the top of the accepted range, synthesis gives 75,016 cells
and 10,429 um2 of standard cells, so ``POOLS`` is 40, the value nearest the
85,000-cell estimate (runs/size.rst).

The throughput requirement of 3.6 requests per cycle is stated at 32 pools.
The reference model gives 3.81 requests per cycle at 32 pools and 3.85 at 40,
so at the final count the requirement becomes 3.6 x 3.85 / 3.81 = 3.64
requests per cycle, and this is the figure that the testbench's workload run
must reach.

RTL freeze
----------

The RTL is frozen at commit ``fb36b5b``, the last change to ``rtl/``,
``macros/``, ``sim/`` and ``design.json``. Coverage on the frozen RTL is
above 90% of lines and branches (README, Targets and results). From here an
RTL change needs a reason from a report, a review finding or a failing test,
and the change names it.

One change followed: each responder registers its ``rspN_credit`` input
before the credit count. The timing report of run ``signoff-4`` gave the
reason: ten of the fifty worst setup paths at SS ran from a credit port
through hold buffers into the count's adder (runs/hold-classes.rst). The
outline stays as fixed at the first freeze.

Release 1.1 adds the core register ``MIN_GAP`` (interface, section Minimum
load gap) without touching the frozen RTL. The change is a patch,
``eco/min_gap.patch``, that make applies to a copy of the sources, and it
reaches the layout as an ECO on the routed database of release 1.0
(runs/eco-min-gap.rst). The outline, the pins and the placement of 1.0 stay.

Release 2.0
-----------

Release 2.0 closes the function of release 1.1 at 1.2 GHz (833 ps) at SS,
under the same long-life grade, with the same 20 macros, modes, ports and
outline, as a new implementation from synthesis to GDS. Its limits are the
specification's limits of the 1.2 GHz grade, each at least as strict as that
of the 1.1 GHz grade. The ``MIN_GAP`` register of 1.1 is part of the mainline
RTL, and the testbench of 1.1 is fixed, so the cycle behaviour is that of 1.1.

The period is set once, in ``design.json``. ``constraints/plb_period.sdc``
reads it there, and bounds the crossings between the clocks and the reset
inputs at the period rounded down to 100 ps (800 ps). The testbench gets the
period from the same list.

The outline, the pins and the pin order are those of release 1.0, so that
the chip's floorplan takes 2.0 unchanged. ``make views-equal-1.0`` compares
the abstract's outline and pins, and the pin order, with those of 1.0. The
macro placement, the keep-out, the grid and the clock structure are those of
1.0 as well.

Trial runs at 833 ps
~~~~~~~~~~~~~~~~~~~~

The first synthesis and placement at 833 ps (run ``r2-trial-1``, on the RTL
of 1.1) met the period with +54.2 ps at placement and +38.7 ps after routing,
by the flow's own timing at SS. The plan's list of paths near the budget
compares as follows (runs/trial-1200.rst):

.. list-table::
   :header-rows: 1

   * - Path
     - Placed (ps)
     - Routed (ps)
     - Action
   * - Table write-back select (``entry_waiting`` to the lane table's
       target registers)
     - +54.2
     - +38.7
     - None. One cycle of select logic with its inputs from flops.
   * - Pool FIFO head to the responder output register
     - +58.2
     - +47.1
     - None.
   * - Responder credit check (FIFO pointers to the credit count)
     - +60.2
     - over +84
     - None. The check stays at exactly t + 3.
   * - L3 resolve (``l2_bucket`` to ``l4_main``)
     - +62.1
     - +53.0
     - Split as section Lane pipeline says, because the review of 2.0 and
       the interface's one-cycle redirect ask for the match to be taken off
       the SRAM's path.
   * - Register read-back (live entries into ``ack_rdata``)
     - +69.1
     - +53.1
     - None.
   * - Engine pass: hottest and coldest search, gap compare (into the
       engine's ``state``)
     - +76.8
     - +61.2
     - None.

The first split (run ``r2-l3-1``) joined the bypass compare before the hit's
OR trees and left L3 at +47.4 ps from the install register. With the bypass
joined after the OR trees (run ``r2-final``), L3 is at +80.0 ps placed and
+74.6 ps routed, and the worst paths of the block are the table write-back
select (+56.8 ps placed, +56.9 ps routed) and the marker-drop count of the
redirect table (+57.0 ps, +56.6 ps). No other path was restructured, because
each met the period at placement with more than 5% of it to spare, and the
fixed testbench leaves no cycle to add.

RTL freeze of 2.0
~~~~~~~~~~~~~~~~~

The RTL of 2.0 is frozen at commit ``d2a3f3b``, the last change to ``rtl/``.
It changes only how the L3 assertions take their arguments after
``7993a94``, and synthesis gives the same netlist.
From here an RTL change needs a reason from a report, a review finding or a
failing test, as at the freeze of 1.0.

Release 2.1
-----------

Release 2.1 is release 2.0 with less power on the workload. The function, the
cycle behaviour, the clocks, the modes, the ports, the outline, the pins and
the pin order are those of 2.0, and the testbench stays fixed. It is a new
implementation from synthesis to GDS, signed off with
``signoff/plb_1200_lp.toml``, whose limits are those of 2.0 with one goal
added: at most 120 mW on the workload.

Where the power went in 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part (run ``r2-record``)
     - mW
   * - Whole block on the workload
     - 170.6
   * - Macros
     - 141.5
   * - of that, the stated SRAM power that the sign-off adds to each
       instance (8 x 3.3 + 4 x 2.2 + 8 x 1.65)
     - 48.4
   * - of that, the macro clock pins, 28 pins at 3.23 mW
     - 90.4
   * - of that, macro leakage
     - 2.6
   * - Standard cells
     - 29.1

The typical view of each macro charges 1.345 pJ on every edge of a clock pin,
whether the macro is enabled or not, so each clock pin costs 3.23 mW at
1.2 GHz. There are 28 clock pins: one on each ownership and park SRAM, and a
read and a write clock on each counter regfile. On the workload an ownership
macro is enabled in about half of the cycles, a park buffer only while a
bucket of its lane is parked or released, and a counter macro in about one
cycle in 32 for samples, plus the reads and writes of a pass.

SRAM clock gates
~~~~~~~~~~~~~~~~

Every macro clock pin has a clock gate of its own inside the macro's wrapper.
The gate's enable is a superset of the macro's enable in the same cycle, and
comes from flops through a few gates, so it is valid well before the gate's
setup.

.. list-table::
   :header-rows: 1

   * - Macros
     - Gates
     - Gate open when
   * - Ownership, ``u_laneN.u_table.u_ramM``
     - 8
     - The macro is enabled (lane read, write-back read or write, table
       fill).
   * - Park, ``u_redirect.u_parkN``
     - 4
     - The lane's L4 holds a park request, or the lane's release is open.
   * - Counters, ``u_rebalance.u_countN``
     - 16
     - Read clock: the read enable. Write clock: the write enable, which is a
       register.

The park write enable waits for the crossbar grant, late in the cycle, so the
park gate uses the wider condition from flops. "L4 holds a request" would be
wider still and keep the park clocks running in 96% of the workload's cycles.
Every gate is open in scan shift (``test_mode``). The macro holds its read
data while its clock is gated, as it does with its enable low, so no read
path changes. An assertion in each wrapper checks in every simulation that the
macro is never enabled while its gate is closed (design review, P1 to P3).

A macro clock pin is about 25 fF. The x1 gate gives about 300 ps of
transition into it at SS, against the grade's 75 ps, so the macro gates use
``ICGx8DC`` (``DRIVE`` 8 of ``plb_clock_gate``), whose table gives about 45 ps
at SS. The tree builder leaves a net with one sink unbuffered, so placement
puts each gate in the halo on its pin's side, level with the pin, 2 to 5 um
away. The tree builder then balances the gate's output pin with the registers
and takes the gate's clock input about one gate delay earlier from the tree.
Register clock gates are placed at the centre of the registers that they
clock, because a gate that the placer left 50 to 70 um from its registers
(pool 30's FIFO) made its gated tree's root drive a long wire, which broke the
75 ps clock transition after routing.

Results of 2.1
~~~~~~~~~~~~~~

The flow is that of 2.0 with the two placement steps above. On the routed
layout (run ``r21-trial-2``, runs/trial-1200-lp.rst) the SRAM clock pins
arrive at 263 to 276 ps at SS without derates, within the registers' spread,
and no clock pin breaks 75 ps. Skew is 43.6 ps at SS and 33.4 ps at FF
(2.0: 39.0 and 26.2), insertion 304 and 188 ps, and the enables of the SRAM
gates had 139 ps or more of slack at placement. The sign-off record (run
``r21-record``) gives setup +47.4 ps at SS, hold +24.0 ps at SS and +7.7 ps at
FF, and 94.9 mW on the workload.

.. list-table::
   :header-rows: 1

   * - Part
     - 2.0, ``r2-record`` (mW)
     - 2.1, ``r21-power`` (mW)
   * - Ownership SRAMs
     - 26.96
     - 13.57
   * - Park SRAMs
     - 13.43
     - 0.52
   * - Counter regfiles
     - 52.72
     - 3.62
   * - Stated SRAM power of the limits
     - 48.40
     - 48.40
   * - Clock gates
     - 0.04
     - 0.10
   * - Clock tree buffers
     - 5.05
     - 4.61
   * - Registers
     - 11.34
     - 11.21
   * - Other logic
     - 12.64
     - 12.86
   * - Whole block
     - 170.58
     - 94.87

The SRAMs' own power (clock pins, accesses and leakage) fell from 93.1 to
17.7 mW, close to the plan's estimate of 12 mW on the ownership pins, under
1 mW on the park pins and about 3 mW on the counter pins. The standard cells
stayed at about 29 mW. The workload's activity shows the redirect table's
1,517 registers, which change only at installs, as the largest group clocked
without a change (2.4 mW). They were left ungated, because the goal is met by
25 mW and those registers feed the one-cycle redirect match of L3. The table
is summed by ``scripts/power_parts.py`` from ``power/instances.tsv``.

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells placed across the core, so that
later fixes can be made as metal-only changes on its base layers. The RTL,
the function, the cycle behaviour, the clocks, the modes, the ports, the
outline, the pins and the pin order are those of 2.1, and the testbench
stays fixed. The synthesized netlist of 2.1 is reused unchanged, and the
implementation is new from placement to GDS. It is signed off with
``signoff/plb_1200_lp.toml`` under the limits of 2.1, the 120 mW goal
included.

A metal-only change keeps every cell of the base in its place with its
master, fill included, and changes only wires and vias, so any new gate must
already be there. A threshold-voltage swap changes the implant masks, so the
SLVT spares are the only fast cells that a later timing fix can use. Spares
serve no function until a change connects them.

Spare clusters
~~~~~~~~~~~~~~

A full cluster holds 26 cells in three rows (3.56 by 0.81 um), and a small
cluster 13 cells in two rows (2.43 by 0.54 um).

.. list-table::
   :header-rows: 1

   * - Cell
     - Full
     - Small
     - Reason
   * - ``SDFHx1`` (LVT)
     - 2
     - 1
     - The design's scan flop, for a new state bit
   * - ``INVx1``
     - 4
     - 2
     - The most used function of the netlist (16,620 inverters)
   * - ``NAND2x1``, ``NOR2x1``
     - 3 and 3
     - 2 and 2
     - Any function, with inverters
   * - ``AO32x1``
     - 2
     - 1
     - The most used gate (14,755)
   * - ``OAI22x1``
     - 2
     - 1
     - The second gate (3,773)
   * - ``AO221x1``
     - 1
     - \-
     - The third gate (2,703), a mux with an enable
   * - ``AOI22x1``, ``XOR2x1``
     - 1 and 1
     - \-
     - A mux, and a compare or a parity bit
   * - ``BUFx2``, ``INVx2`` (SLVT)
     - 2 and 2
     - 1 and 1
     - Timing fixes, the only fast cells a metal-only change can add
   * - ``TIELOx1``, ``TIEHIx1``
     - 2 and 1
     - 1 and 1
     - Ties for the inputs

The counts of the netlist are those of the synthesized netlist of 2.1, by
function, all drive strengths and flavors together. The plan's first mix had
four ``NAND2`` and four ``NOR2`` gates and one ``AO32``. The netlist holds
only 441 ``NAND2`` and 696 ``NOR2`` gates, so one of each gave way to a
second ``AO32`` and an ``AO221``.

Every input of a spare gate goes to a tie cell of its own cluster, taken in
turn, and every spare flop's D to a low tie. A full cluster has 51 tied inputs
on three ties (at most 18 loads each), and a small one 22 on two (11 each),
against the grade's fanout of 24. Gate outputs stay open. A spare flop has SE
on ``scan_en``, CLK on the ungated ``core_clk`` net, and SI and QN in a scan
chain, because a flop with SE tied low would load 0 on every shift edge and
lose the chain's contents. The flops are stitched into chains 0 to 6 by
location with the other flops, so a flop that a later change takes is
already in a chain, and the tree builder reorders them by clock leaf like
the rest. Spare gates, ties and tie nets are dont_touch, so that repair
neither removes, sizes nor reuses them. Spare flops stay free, because the
tree builder stops on a dont_touch flop.

Cluster count
~~~~~~~~~~~~~

Every placement site of the core outside the macros and the keep-out, halo
sites included, must be within 20 um (Manhattan) of a spare cell. The
standard-cell area is split into regions, found from the macros, the halos
and the keep-out. A region of width W and height H gets nx by ny clusters,
one at the centre of each of nx by ny equal cells, with the fewest clusters
for which (W/nx - w)/2 + (H/ny - h)/2 stays within 19.5 um, where w and h are
the cluster's size. Every site of the region is then within 19.5 um of its
own cluster, and the last 0.5 um is left for snapping to sites.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Clusters
   * - Band between the macro rows
     - 251.0 x 74.9
     - 14 x 3, less one cell inside the keep-out: 41 full
   * - West strip, south of the band
     - 14.0 x 84.0
     - 1 x 3 full
   * - West strip, north of the band
     - 14.0 x 42.0
     - 1 x 2 full
   * - Four ownership channels
     - 14.0 x 84.0 each
     - 1 x 3 full each, 12
   * - South-east strip
     - 46.9 x 84.0
     - 2 x 5 full
   * - North-east strip
     - 32.8 x 42.0
     - 1 x 4 full
   * - Clock gap
     - 10.1 x 42.0
     - 1 x 2 full
   * - Strip under the counter row
     - 107.1 x 8.4
     - 4 x 1 full
   * - Two park channels
     - 10.0 x 42.0 each
     - 1 x 2 small each, 4
   * - Four counter channels
     - 10.0 x 33.6 each
     - 1 x 2 small each, 8
   * - Total
     -
     - 78 full and 12 small, 2,184 cells

A cluster stays out of the halos, apart from the 10 um park and counter
channels, which the two 5 um pin-side halos fill from side to side (design
review, release 2.2, S1). There a small cluster stands in the middle, at
least 1 um from each pin edge and 1 um from every SRAM clock gate. In an
ownership channel a full cluster fits the 4 um between the halos. A point in
the keep-out moves to the keep-out's nearer side, and the one band cell that
lies wholly inside it gets no cluster. Each cluster is placed after global
placement on legal sites near its point, clear of macros, taps, SRAM clock
gates and other clusters, and is fixed, so that legalization, repair and the
tree work around it.

The spares are 2.4% of the placed cells and 234.9 um2, 1.7% of the cell
area, and raise utilization by 0.48 points. They add 168 flops to the core
tree, and about 0.1 mW of leakage and clock power is expected.

Metal-only changes on 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change of release 2.2 starts from the routed layout of the
release commit. That commit rebuilds the same synthesized netlist and the
same routed DEF, whose hashes are recorded in runs/ (release-2.2.sha256), so
that the change's sign-off configuration can name the start in a
``[frozen]`` table.

* Only wires and vias may change, on M1 to M7 for signals and on the layers
  of the supply grid where a connection needs a via.
* Every cell keeps its place and its master, fill included. No cell is
  added, removed, moved, resized or swapped to another flavor.
* A spare's dont_touch is cleared before it is connected, and its tie
  connections are removed from the pins that the change uses.
* A spare flop that the change takes stays in its scan chain: only its D is
  rewired, and its SI and QN keep their chain. Its QN may then also drive
  the new logic.
* The sign-off configuration of the change carries a ``[frozen]`` table
  with ``keep`` holding ``base_layers`` (the same cells in the same places,
  fill too), ``pins``, ``pin_order`` and ``outline``, and ``layers`` holding
  the metal and via layers that may change.

The floorplan check's spare items describe the unused base. It has no list
of spares in use yet, so the first metal-only change adds one for the spares
that it connects.

Results of 2.2
~~~~~~~~~~~~~~

The flow is that of 2.1 with the spares stage between global placement and
stitching, and two changes found on the way (runs/spares-2.2.rst). The tree
builder now keeps every wire between tree cells under 50 um, because one pool
FIFO's gated tree had a single root for leaves up to 70 um away,
whose farthest input broke the 75 ps clock transition. The routed repair
stage lets the router open rings of wire, because it once closed an M1 ring
between the clock pins of a counter regfile's two gates. On the layout of run
``r22-trial-3`` every site is within 19.44 um of a spare, skew is 44.2 ps at
SS and 30.8 ps at FF, and insertion 372.0 and 216.4 ps (2.1: 304 and 188).
The extra tree levels cost about 56 ps of insertion and leave 8 ps to the
380 ps limit.

Chains 0 to 5 now hold 2,319 flops and chain 6 holds 2,313 (2.1: 2,295 and
2,289). Chain 7, on ``ring_clk``, keeps its 107.

The sign-off record (run ``r22-record``) gives setup +32.7 ps at SS, hold
+25.3 ps at SS and +7.9 ps at FF, and 95.9 mW on the workload, of which the
spares take 0.26 mW and the extra tree levels 0.51 mW. Static IR drop is at
most 0.99%.

Release 2.3
-----------

Release 2.3 is release 2.2 with two faults of the redirect table mended. The
function at the ports is the one that the interface specification gives
(section Marker returns), the testbench stays fixed, and the clocks, modes,
ports, outline, pins, pin order, macros and spare plan are those of 2.2. It is
signed off with ``signoff/plb_1200_lp.toml`` under the limits of 2.2. The RTL
changes, so the implementation is new from synthesis to GDS.

* ``MARKER_DROPS`` counts every dropped marker return. The redirect table
  registers the number of returns dropped in each cycle, 0 to 8, and the core
  registers add it to ``MARKER_DROPS`` in the next cycle. The count of 2.2
  went through a 6-bit backlog that passed on one drop a cycle, so more than
  one drop a cycle for long enough filled it and lost the rest.
* A marker return is taken only after the marker has left. The flag set when
  the crossbar takes the marker into the old pool's FIFO ends the marker's
  request and nothing else. A second flag is set when the marker's transfer
  leaves on responder (old pool mod 8), and a return with the entry's tag is
  taken from the cycle after that transfer on. The marker can wait in the
  FIFO while the responder has no credits, and in 2.2 a return in that time
  released the parked requests to the new pool ahead of the marker.

A metal-only change on the spares of 2.2 was not tried. The count needs an
adder of eight one-bit inputs and a 4-bit input on the register's
incrementer, about 20 XOR functions with their carries, while a full spare
cluster holds one ``XOR2``, so the change would have drawn on clusters across
much of the band.

Layout of 2.3
~~~~~~~~~~~~~

The flow is that of 2.2 with two changes (runs/release-2.3.rst). On the new
netlist the 50 um bound on tree wires gave 380.5 ps of insertion at SS, over
the 380 ps target, with every register between 350 and 380 ps. The bound is
now 55 um. The two clock gates of a counter regfile stand one row apart
beside its read and write clock pins, and a gate's clock pin runs along its
whole width, so the router closed M1 rings between two gates at one x. The
second gate of such a pair now stands a whole gate further from the macro,
so that its far edge is 5.4 um from the macro.

On the layout of run ``r23-trial-7`` skew is 52.3 ps at SS and 32.9 ps at
FF, and insertion 355.0 and 212.0 ps. The chains hold 2,319 flops each in
chains 0 to 5, 2,313 in chain 6 and 107 in chain 7, as in 2.2. The sign-off
record (run ``r23-record``) gives setup +37.2 ps at SS, hold +25.9 ps at SS
and +8.6 ps at FF, 96.3 mW on the workload and a static IR drop of at most
1.10%.

Metal-only changes start from the routed layout of the release commit of
2.3, under the rules of section Metal-only changes on 2.2. That commit
rebuilds the synthesized netlist and the routed DEF with the hashes recorded
in runs/ (release-2.3.sha256).

Floorplan
---------

The data flows west to east, and the floor follows it. The picture in the
README shows the placed block.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Core
     - 250.992 x 200.880 um
     - (10,429 um2 x 1.35 + 16,292 um2) / 0.62 + 35 x 35 um2, at 1.25:1, on
       the site and row grid
   * - Die
     - 255.312 x 205.200 um (52,390 um2)
     - Core plus a 2.16 um margin on each side
   * - Macros
     - 16,292 um2
     - 8 x 16.72 x 84 + 4 x 16.72 x 42 + 8 x 8.36 x 33.6 um2
   * - Utilization
     - 62.0% routed at the freeze, 60.4% on the released layout
     - Cells, taps and macros over the core less the keep-out (runs
       ``finish-h`` and ``signoff-5``)
   * - Band
     - 74.88 um
     - 200.88 um less the 84 um south row and the 42 um north row
   * - Band tracks
     - 1,560 on M4, 1,170 on M6
     - 74.88 um over pitches of 48 and 64 nm, for the crossbar's east-west
       buses
   * - Keep-out
     - 35 x 35 um at (140.1, 106.1)
     - Centred 30 um east of the core centre, in the middle of the band

The factor of 1.35 is the routed cell area over the synthesized one: the scan
swap, repair and hold buffers, the clock tree and the taps. It gave 62.0% on
the routed database at the freeze (runs/outline.rst). Ordering the scan
chains by clock leaf later removed about 8,700 hold buffers, so the released
layout reaches 60.4% in the fixed outline (runs/hold-classes.rst).

Outline
~~~~~~~

The outline is fixed at RTL freeze, from run ``finish-h`` at 62% routed
utilization:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 255.312
     - 205.200
     - 52,390
   * - Core
     - 250.992
     - 200.880
     - 50,419

* The eight ownership SRAMs stand on the south edge in four facing pairs,
  lane 0 at the west end, after a 14 um west strip. The west macro of each
  pair is mirrored (MY), so that the M4 pins of both open into a 14 um
  channel that holds the lane's table logic. The row ends at 206 um.
* The four park SRAMs stand on the north edge in two facing pairs with 10 um
  channels, then a 10 um gap for the clock entry, then the eight counter
  regfiles in four facing pairs with 10 um channels. The row ends at 220 um.
* The lane input stages stand at the west end of the band next to the
  request pins. The crossbar and its ready feedback run east through the
  band, and the pool FIFOs and responders fill its east part next to the
  responder pins.
* The monitor keep-out is a hard placement blockage and a routing obstruction
  on M1 to M4.
* Every macro is flush with a core edge, because rows of less than 14 um
  beside a macro get no taps. A 5 um soft blockage on each macro's pin side
  keeps global placement out, so that repair can put hold buffers there.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - West, M4
     - ``rx0`` to ``rx3``
     - By lane from the south, each lane ``valid``, ``desc``, ``ready``,
       spread over the band
   * - East, M4
     - ``rsp0`` to ``rsp7``
     - By responder from the south, each ``valid``, ``desc``, ``pool``,
       ``marker``, ``credit``, ``mret_valid``, ``mret_tag``
   * - North, M5
     - ``core_clk``, ``core_rst_n``, ring pins, ``ring_clk``, ``ring_rst_n``
     - ``core_clk`` in the gap between the park and counter SRAMs, the ring
       pins in the north-east corner
   * - South, M5
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - East of the ownership row

Clock tree and power grid
-------------------------

The ``core_clk`` pin is in the north gap between the park and counter SRAMs.
The tree builder balances the registers and the SRAM clock pins together,
within a 45 ps bound of its own. Its buffers stand on placeable sites clear of
the macros and the keep-out, and some stand in the halos in front of the SRAM
pins. Nets from the root to the last buffer level are on M5 to M7 with a
double width and spacing rule, and the builder picks the branch shape itself
(the planned M7 trunk and M6 spine are not imposed). No wire between two tree
cells is longer than 55 um (50 um in release 2.2). The targets are 60 ps of skew
and at most 380 ps of insertion delay at every corner.

The grid uses M1 and M2 rails, M5 straps at a 5.4 um pitch, M6 straps at
10.8 um, M7 straps at 21.6 um, and M8 and M9 straps at 10.8 um. The chip
feeds it on M9. Each macro has a grid of its own: M5 straps over its M4
supply pins (every 2 um over a counter regfile, every 4 um over an SRAM),
joined to the core's M6, and a pair of M7 straps for each 8.36 um of its
width, joined up to M8. The macro straps stay 0.75 um or more inside the
macro's edges, clear of the pin-edge blockage. The keep-out has no M1 to M4 grid. The target is a static
drop of at most 3% on each rail (runs/ir-grid.rst).

Long-life grade
---------------

``grade/make_grade.tcl`` reads the installed kit at build time and writes the
set-up that the constraints and the flow source. It only adds margin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Late derate
     - Early derate
   * - SS
     - 1.05 x 1.06 = 1.113 on every cell, data and clock, 1.05 on nets
     - 0.95 on cells and nets
   * - FF
     - 1.05 on cells and nets, 1.05 x 1.03 = 1.0815 on clock cells
     - 0.95 on cells and nets
   * - TT
     - 1.05 on cells and nets
     - 0.95 on cells and nets
   * - SRAMs (typical view only)
     - 1.10 times the corner's grade factor (1.166 at SS)
     - 0.90

The maximum transition is 150 ps on data nets and 75 ps on clock nets, the
maximum fanout is 24, and clock nets from the root to the last buffer level
are routed on M5 to M7.
