Twinspot-PLB interface
======================

The block ``plb`` takes RDMA DC target request descriptors from four receive
lanes, hashes each initiator key onto one of 4,096 buckets, looks up the pool
that owns the bucket, and sends the descriptor to that pool's responder. This
document gives everything that can be seen at the ports and through the
register ring, so that you can verify the block from it. The plan (Twinspot-PLB
plan, doc/plan.rst) gives the structure behind it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``POOLS``
     - 32 (12 to 40)
     - Number of responder pools. Read it from register ``POOLS``.
   * - Buckets
     - 4,096
     - Bucket of a request: bits 11:0 of the key's CRC-32.
   * - Responders
     - 8
     - Pool ``p`` drains to responder ``p mod 8``.
   * - Pool FIFO depth
     - 4
     - Requests held per pool.
   * - Responder credits
     - 16
     - Credits of each responder after a core reset.
   * - Redirect entries
     - 32
     - Buckets that can be in migration at once. Marker tags are entry indices.
   * - Park buffer depth
     - 256
     - Descriptors that each lane can park during one migration.

Ports
-----

All ports except the ring ports and ``ring_clk``/``ring_rst_n`` belong to
``core_clk``. Inputs are sampled and outputs change at the rising edge of
their clock. Every output is driven from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - \-
     - Core clock, 1.2 GHz (833 ps). Release 1.0 and 1.1 ran it at
       1.1 GHz (909 ps), with the same cycle behaviour.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``ring_clk``
     - in
     - 1
     - \-
     - Register ring clock, 250 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low.
   * - ``rxN_valid`` (N = 0 to 3)
     - in
     - 1
     - core
     - Lane N offers a descriptor.
   * - ``rxN_desc``
     - in
     - 64
     - core
     - Request descriptor (see below).
   * - ``rxN_ready``
     - out
     - 1
     - core
     - Lane N takes the descriptor in this cycle if ``rxN_valid`` is high.
   * - ``rspN_valid`` (N = 0 to 7)
     - out
     - 1
     - core
     - One transfer to responder N in this cycle.
   * - ``rspN_desc``
     - out
     - 64
     - core
     - Descriptor, or the marker word when ``rspN_marker`` is high.
   * - ``rspN_pool``
     - out
     - 6
     - core
     - Pool that the transfer left from.
   * - ``rspN_marker``
     - out
     - 1
     - core
     - The transfer is a quiesce marker.
   * - ``rspN_credit``
     - in
     - 1
     - core
     - Responder N returns one credit in each cycle that this is high.
   * - ``rspN_mret_valid``
     - in
     - 1
     - core
     - Responder N returns a marker in this cycle.
   * - ``rspN_mret_tag``
     - in
     - 5
     - core
     - Tag of the returned marker.
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Ring word from the previous node.
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - Ring word.
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Ring word to the next node.
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - Ring word.
   * - ``scan_in``
     - in
     - 8
     - \-
     - Scan chain inputs (chains 0 to 6 on ``core_clk``, 7 on ``ring_clk``).
   * - ``scan_out``
     - out
     - 8
     - \-
     - Scan chain outputs. Low in functional mode before scan insertion.
   * - ``scan_en``
     - in
     - 1
     - \-
     - Scan shift enable. Hold low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - \-
     - Test mode. Hold low in functional mode.

Request descriptor
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - Header-buffer handle
   * - 47:40
     - Source GID index
   * - 39:16
     - DCI QPN
   * - 15:0
     - Access-key index

Bits 47:0 form the 48-bit initiator key. The bucket of a request is bits 11:0
of the standard CRC-32 (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF, as zlib computes it) over the six key bytes,
least significant byte first. The block passes the whole descriptor unchanged
to the responder.

Normal operation
----------------

Request lanes
~~~~~~~~~~~~~

A transfer takes place at a rising edge of ``core_clk`` at which ``rxN_valid``
and ``rxN_ready`` are both high. ``rxN_ready`` does not depend on
``rxN_valid`` in the same cycle. The sender may hold ``rxN_valid`` and change
the descriptor freely while ``rxN_ready`` is low.

``rxN_ready`` is low during a core reset and while the ownership tables are
filled after it (see Resets). It also falls when the lane's pipeline is full,
which happens when a pool FIFO ahead of the lane is full or the lane's park
buffer is full, and for up to two cycles when a migration writes the lane's
ownership table.

Ownership and pools
~~~~~~~~~~~~~~~~~~~

After a core reset, bucket ``b`` belongs to pool ``b mod POOLS``. A request
leaves on responder ``pool mod 8`` with ``rspN_pool`` set to the pool that
owned its bucket when it was resolved. Migrations change the owner of one
bucket at a time (see Migration).

Responder outputs and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Responder N receives at most one transfer per cycle. It serves its pools
(N, N + 8, and so on) round robin over those that hold requests.
``rspN_valid`` is high for one cycle per transfer and ``rspN_desc``,
``rspN_pool`` and ``rspN_marker`` are valid with it. There is no ready signal. The block holds a
credit count for each responder, 16 after a core reset. Every transfer,
request or marker, uses one credit, and the block never sends with a count of
zero. Each cycle with ``rspN_credit`` high returns one credit. The count never
rises above 16, so a return beyond that is ignored. A return and a transfer
counted in the same cycle cancel, also at 16. The block registers each
return at the port, so a credit returned in cycle t is counted from cycle
t + 2. A responder that had no credits and holds a waiting request or
marker makes exactly one transfer, with ``rspN_valid`` high, in cycle t + 3. The responder must return
the credit of a marker on ``rspN_credit`` like any other, separately from the
marker return.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Without contention (empty pool FIFOs, credits available, no migration of the
bucket, no table write-back in the lane), a request taken in cycle 0 appears
with ``rspN_valid`` high in cycle 6. A table write-back delays the requests in
the lane by up to two cycles. The requirement allows 12.

With keys spread evenly, every lane valid in every cycle and credits returned
promptly, the block carries at least 3.6 requests per cycle at 32 pools. Two
lanes that hit one pool in one cycle are served one after the other, so the
figure falls at fewer pools. The reference model (model/README.rst) gives the
figure at each pool count.

Ordering
~~~~~~~~

The block keeps each lane's acceptance order for each initiator, from ``rxN``
to the responder outputs, with and without migrations. Two requests with the
same key that were taken on the same lane leave in the order they were taken.
Requests taken on different lanes have no defined order between them, even
for the same initiator and pool, because the pool arbiter serves the lanes in
turn.

This is enough for RDMA ordering because the initiator key holds the source
GID index, and a GID index belongs to one port. All requests of one initiator
therefore arrive on one lane. The receive pipelines must keep to this (see the
integration notes, doc/integration.rst).

Migration
---------

The rebalance engine samples the load of each bucket and, after a sampling
window, moves one bucket ``B`` from the hottest pool ``H`` to the coldest pool
``C``, where ``B`` is the bucket of ``H`` with the largest load that is still
less than load(H) - load(C) and at least 1. Ties go to the lowest pool number
and then to the lowest bucket number. If no bucket qualifies, nothing moves. A bucket
that is already in migration is never chosen. Software can also command a
move through the ring (register ``MOVE_POOL``).

A migration takes a redirect entry through four states. The table gives where
a request for ``B`` goes in each state.

.. list-table::
   :header-rows: 1

   * - State
     - Request for bucket B
     - The state ends when
   * - ``PARK``
     - Written to its lane's park buffer, in arrival order.
     - The marker has come back from the old pool's responder.
   * - ``RELEASE``
     - Sent to the new pool, after every request that its lane parked
       earlier has entered the new pool.
     - Every lane has released its park buffer.
   * - ``REDIRECT``
     - Sent to the new pool.
     - All four ownership tables name the new pool.
   * - ``FREE``
     - Resolved by the ownership table.
     - A new migration is installed.

As seen at the ports, a migration of ``B`` from ``H`` to ``C`` does this:

1. Requests for ``B`` resolved before the migration leave on ``H``'s
   responder as usual.
2. A marker leaves on responder ``H mod 8`` after all of them, with
   ``rspN_marker`` high, ``rspN_pool`` = ``H`` and ``rspN_desc`` =
   ``{59'b0, tag}``, where ``tag`` is the redirect entry index.
3. The responder returns the marker on ``rspN_mret_valid`` with
   ``rspN_mret_tag`` = ``tag`` once every request ahead of it has been
   handled, in a cycle after the marker's transfer. Requests for ``B`` wait in
   the park buffers meanwhile.
4. The parked requests then leave on ``C``'s responder, each lane's in its
   arrival order, and later requests for ``B`` follow them.

The engine starts the next migration once the previous one has left
``RELEASE``. A pass whose move must wait for that, or for a free redirect
entry, runs on until it installs the move, with ``STATE`` bit 9 high. A lane
that keeps sending requests for ``B`` during ``RELEASE`` does not stop the
release, because nothing is parked after the marker returns. ``C``'s pool takes
one request per cycle, round robin over the lanes, so ``RELEASE`` ends within
1,030 cycles of the marker return plus the cycles in which ``C``'s pool is
full.

Sampled loads
~~~~~~~~~~~~~

Every sample counts towards the load of its bucket and towards the load of the
pool that its request was resolved to, which is the pool on which the request
leaves. A request for a bucket in migration is resolved to the new pool in
every state, and a parked request is sampled when it enters its park buffer,
not when it is released. A bucket's load stops at 1,023, while its pool's load
counts every sample of the window. Loads of 1,023 tie, and the candidate rule
then takes the lowest bucket number, so a bucket that took more than 1,023
samples can move although it holds all of its pool's load. The load counters
are cleared when a pass ends, and a commanded move does not clear them. For the pass, a bucket belongs to the new
pool of its latest migration from the install on, even though the ownership
tables name the new pool only at the end of ``REDIRECT``.

When a bucket moves in the middle of a window, its samples are therefore split
between its pools. Those of requests resolved before the install count towards
the old pool, and those of requests resolved from the install on count towards
the new pool, whatever state the migration is in when they are taken. The
bucket's own load holds all of them, and the pass sees the bucket only as one
of the new pool. For example, with ``WINDOW`` 128, if bucket ``B`` of pool
``H`` takes 96 samples and is then moved to pool ``Q`` through ``MOVE_POOL``,
and bucket ``D`` of ``H`` takes the other 32, the pass sees load(H) = 128 and
load(Q) = 0 and moves ``D`` to the coldest pool, although ``B`` has the larger
load.

The engine's own move is installed during its pass, before the counters are
cleared, so in the next window the samples of ``B`` count towards ``C`` while
its migration is still in ``PARK`` or ``RELEASE``. Only a request that was
resolved before the install and left its L4 stage after the pass, because it
waited that long for a full pool FIFO, still counts towards ``H``.

Marker returns
~~~~~~~~~~~~~~

A marker is sent when its transfer leaves on responder (old pool mod 8), with
``rspN_valid`` and ``rspN_marker`` high. Entering the old pool's FIFO is not
sending, and the marker can wait there while the responder has no credits. A
marker return is taken only if it comes in a cycle after that transfer, its
tag is the index of the entry in ``PARK``, and it comes on responder (old pool
mod 8). Every other return (an unknown tag, a tag of an entry in another
state, a second return, the wrong responder, or a return before its marker has
left or in the cycle of its transfer) is dropped, and register
``MARKER_DROPS`` counts it. A return while the core is in reset is ignored and
not counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more lanes send to one pool in one cycle
     - The pool takes one per cycle, round robin over the lanes. The others
       wait in their lane. The order between lanes is free.
   * - A marker and lane requests for one pool in one cycle
     - The marker goes first.
   * - A lane's released (parked) requests and its own new requests
     - Released requests go first.
   * - Request for a bucket in each migration state
     - See the Migration table. The outcome does not depend on the lane.
   * - A bucket starts migrating while one of its requests is in the lane
       pipeline
     - A request resolved before the install goes to the old pool ahead of the
       marker. The very next request resolved after it, on any lane, is parked.
   * - A ring move of a bucket against traffic
     - Carried out as a migration, so order is kept.
   * - A ring move of a bucket that is still in migration
     - Held pending (``MOVE_STATUS.pending``) until that migration is over,
       then carried out from the bucket's owner at that time, also when it
       names that migration's new pool, which then completes with no
       migration.
   * - A ring move while a rebalance pass runs
     - Held pending (``MOVE_STATUS.pending``) at least until the pass ends,
       when ``STATE`` bit 9 falls, about ``POOLS`` + 4,230 core cycles after
       the pass started (128 when it started with ``CONTROL`` bit 0 clear),
       or later, when its move waits. The engine's own move of that pass, if
       any, goes first, and the commanded move then starts as any migration
       does.
   * - A ring move while all 32 redirect entries are live
     - Held pending (``MOVE_STATUS.pending``) until an entry is ``FREE``.
   * - A ring move written during the table fill after a core reset
     - Held pending until the fill ends. A move to the pool that already owns
       the bucket completes earlier, once the load counters are filled, about
       130 cycles into the fill.
   * - A ring move to a pool of ``POOLS`` or more
     - Refused, ``MOVE_STATUS.refused`` is set, nothing moves.
   * - A ring move while another is pending
     - Refused, ``MOVE_STATUS.busy`` is set.
   * - A ring move to the pool that already owns the bucket
     - Completes at once with no migration.
   * - Marker return with an unexpected tag or on the wrong responder
     - Dropped and counted in ``MARKER_DROPS``.
   * - Park buffer full
     - The lane stops (``rxN_ready`` low) until the buffer releases.
   * - Pool FIFO full
     - Requests for it wait in their lane, and the lane stops when its
       pipeline is full. Other lanes go on.
   * - Responder without credits
     - It sends nothing. Its pools fill and then stop the lanes that send to
       them.
   * - A ring core access while another is under way
     - The second command is ignored and ``STATUS.overrun`` is set.

Register ring
-------------

The ring is a daisy chain of 16-bit words on ``ring_clk``. A frame is two
words on consecutive cycles with ``ring_in_valid`` high, a header and then a
data word. Frames are separated by at least one cycle with ``ring_in_valid``
low.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:14
     - Operation: 00 read, 01 write. Frames with 10 or 11 are passed on
       unchanged.
   * - 13:8
     - Node address. This block answers to 0x05.
   * - 7:0
     - Register address in the node.

The node passes every word on to ``ring_out_valid`` and ``ring_out_data`` two
``ring_clk`` cycles after it arrived. For a read addressed to this block, the
data word is replaced by the register's value. All other words pass unchanged.

Ring registers
~~~~~~~~~~~~~~

These registers sit in the ring node and answer at once.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``RING_ID``
     - RO
     - 0x504C
     - Block identifier.
   * - 0x01
     - ``STATUS``
     - RO
     - 0x0001 until the core side is idle, then 0x0000
     - Bit 0 busy (a core access is under way). Bit 1 overrun (a ``CMD``
       write arrived while busy; cleared by the next accepted ``CMD``). Bit 2
       core in reset (the last core access found the core in reset and was not
       carried out).
   * - 0x02
     - ``WDATA``
     - RW
     - 0
     - Data for the next core write.
   * - 0x03
     - ``RDATA``
     - RO
     - 0
     - Data of the last completed core read.
   * - 0x04
     - ``CMD``
     - WO
     - \-
     - Bit 15: 1 write, 0 read. Bits 7:0 core register address. Bits 14:8
       are ignored. A write starts a core access unless one is under way.
       Reads as zero.
   * - others
     - \-
     - RO
     - 0
     - Read as zero, writes ignored.

To write core register A with value V, write ``WDATA`` = V, then ``CMD`` =
0x8000 | A, then read ``STATUS`` until bit 0 is clear. To read it, write
``CMD`` = A, wait until ``STATUS`` bit 0 is clear, and read ``RDATA``. A core
access completes within 12 ``ring_clk`` cycles of the ``CMD`` frame.

Core registers
~~~~~~~~~~~~~~

Bits that a register does not define read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x0001
     - Bit 0 enables the rebalance engine's own moves. Commanded moves run
       either way. A pass reads the bit when it starts. With the bit clear,
       windows still end, and the pass only clears the load counters (128
       core cycles).
   * - 0x01
     - ``WINDOW``
     - RW
     - 1024
     - Samples per rebalance window. Every fourth cycle one lane, taken in
       turn, is sampled if a request leaves its L4 stage in that cycle, so a
       window takes longer under light traffic. A write of 0 is stored as 1.
   * - 0x02
     - ``MOVE_BUCKET``
     - RW
     - 0
     - Bits 11:0 bucket of the next commanded move.
   * - 0x03
     - ``MOVE_POOL``
     - RW
     - 0
     - Target pool. A value of 64 or more is stored as 63, so the move is
       refused. A write commands the move of ``MOVE_BUCKET`` to this pool.
   * - 0x04
     - ``MOVE_STATUS``
     - RO
     - 0
     - Bit 0 pending (the commanded move has not started its migration yet).
       Bit 1 refused (the last command named a pool of ``POOLS`` or more).
       Bit 2 busy (the last command arrived while one was pending). Bits 1
       and 2 hold until the next ``MOVE_POOL`` write.
   * - 0x05
     - ``MIGRATIONS``
     - RO
     - 0
     - Migrations that have left ``RELEASE``, modulo 65,536.
   * - 0x06
     - ``MARKER_DROPS``
     - RO
     - 0
     - Marker returns dropped, up to eight in one cycle (one per
       responder), modulo 65,536.
   * - 0x07
     - ``STATE``
     - RO
     - \-
     - Bits 5:0 live redirect entries. Bit 8 table fill done. Bit 9 rebalance
       pass running.
   * - 0x08
     - ``POOLS``
     - RO
     - ``POOLS``
     - Pool count.
   * - 0x09
     - ``MIN_GAP``
     - RW
     - 0
     - Bits 15:0 smallest load(H) - load(C) at which the engine's own pass
       may move a bucket (see Minimum load gap). Commanded moves ignore it.
       From release 1.1. In release 1.0 the address reads as zero and
       ignores writes.
   * - others
     - \-
     - RO
     - 0
     - Read as zero, writes ignored.

Minimum load gap
~~~~~~~~~~~~~~~~

Sampled loads of evenly loaded pools still differ by a few counts, so without
a bar the engine moves a bucket in nearly every window. ``MIN_GAP`` sets that
bar. A pass compares load(H) - load(C) with ``MIN_GAP`` once it has scanned
all 4,096 buckets. If the difference is less than ``MIN_GAP``, the pass starts
no migration, and the load counters are cleared for the next window as after
any pass. Otherwise the bucket is chosen exactly as described under
Migration. Migrations that are already under way, and commanded moves, go on
as usual either way.

The difference is never negative, so the reset value 0 leaves the choice
exactly as it is without the register. A move also needs a bucket ``B`` with
1 <= load(B) < load(H) - load(C), so any difference below 2 moves nothing,
and ``MIN_GAP`` values 0, 1 and 2 behave alike.

No lane is sampled while a pass runs, or while a commanded move whose bucket
is not in migration waits to be installed, so the pool loads of a pass add up
to the samples of its window. The loads of the buckets that a pool owns at the
pass need not add up to the pool's load, because a bucket that moved in the
window leaves the samples taken before its install on its old pool (see
Sampled loads). The sample count of a window is ``WINDOW`` unless ``WINDOW``
was written during the window, because a window ends
as soon as its sample count reaches ``WINDOW``. load(H) - load(C) therefore
never exceeds the window's samples, and a ``MIN_GAP`` above them stops every
move of the engine's own. When every sample of a window counts towards one
pool, load(H) is the window's sample count and load(C) is 0, so the difference
is known exactly. 0xFFFF still lets a pass move a bucket when ``WINDOW`` is
65,535 and every sample of the window fell on one pool, because no bucket's
load then reaches the difference (a lone bucket's load stops at 1,023).
Commanded moves (``MOVE_POOL``) never read ``MIN_GAP``, and
``CONTROL`` bit 0 clear at the start of a pass stops its move whatever
``MIN_GAP`` holds.

A pass starts in the core cycle in which ``STATE`` bit 9 rises. It reads
``MIN_GAP`` once, in the core cycle in which it has scanned all 4,096 buckets
and decides whether to move, ``POOLS`` + 4,101 core cycles after it starts. A
write that the core carries out before that cycle applies to the pass, and a
write carried out in that cycle or later applies from the next window's pass.
A pass therefore decides on one value, the old or the new, never on a mix of
their bits. A core write through the ring reaches the core at a time that is
not defined in core cycles, so a write made while a pass runs or may start
can apply to either pass. When a test needs to know which pass a write
applies to, write ``MIN_GAP`` once ``CONTROL`` bit 0 is clear and ``STATE``
bit 9 has been read low, because a pass that starts with the bit clear reads
no ``MIN_GAP``, or with every ``rxN_valid`` held low since ``STATE`` bit 9 was
read low, because a window then cannot end.

A core reset returns ``MIN_GAP`` to 0, also a value written in the few core
cycles between the fall of ``core_rst_n`` and the reset of the core logic. A
write that arrives while the core is in reset is not carried out, like any
other core access (``STATUS`` bit 2), so the register reads 0 after the reset
until it is written again. Accesses during the table fill that follows a core
reset are carried out.

Resets
------

Both resets are asynchronous inputs, active low. Each is synchronized in its
own domain, for assertion and release, so the block reacts two or three clock
cycles after the port changes.

Core reset
~~~~~~~~~~

Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles, with ``core_clk``
running. ``rxN_ready`` falls within three cycles of ``core_rst_n`` falling,
and the core logic is reset one cycle after ``rxN_ready`` falls, so no lane
takes a request while the logic behind it is in reset. A request taken
between the fall of ``core_rst_n`` and the fall of ``rxN_ready`` is discarded
with everything else in flight.

A core reset alone clears every lane pipeline, pool FIFO, park buffer,
redirect entry, load counter and credit count (back to 16), and the core
registers go to their reset values. It then refills the ownership tables with
``bucket mod POOLS``, which takes 256 cycles, and ``rxN_ready`` rises after
that. Counting the first ``core_clk`` edge that finds ``core_rst_n`` high as
cycle 0, ``rxN_ready`` is first high in cycle 260 (261 when the synchronizer
takes a third cycle). Responder outputs are low from the reset on, and credit
and marker returns are ignored until the reset ends. Marker returns during the
table fill are dropped and counted.

The responder pipelines across the die must be reset together with
``core_rst_n``, because their credit and marker state cannot be recovered from
this side.

The ring node keeps running. A core access that arrives while the core is in
reset is not carried out: it completes with ``STATUS`` bit 2 set.

Ring reset
~~~~~~~~~~

Hold ``ring_rst_n`` low for at least 8 ``ring_clk`` cycles, with ``core_clk``
running. This covers the whole request and acknowledge round trip, so an
access from before the reset is finished on the core side, or was never seen
there, by the time the node leaves reset. The node then stays busy until the
core side is idle, so an old access can never complete a new command.

A ring reset alone clears the ring registers and drops any core access under
way. A core write that had already reached the core is carried out, and its
completion is not reported. Words that arrive while the node is in reset are
neither passed on nor executed, and ``ring_out_valid`` stays low. The node
takes the first frame whose header follows a cycle with ``ring_in_valid`` low
after the reset ends. The core logic, the lanes and the migration state are
not affected.

Test mode
~~~~~~~~~

With ``test_mode`` high the clock gates are open. The reset ports reach the
logic through their synchronizers in every mode, so hold both resets high
while the chains shift. In functional mode hold ``scan_en`` and
``test_mode`` low.
