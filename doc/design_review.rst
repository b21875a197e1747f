Twinspot-PLB design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, and the budgets. A
second review of the plan added cases S1 to S5. The change of release 1.1,
the ``MIN_GAP`` register, was reviewed from the interface and the change
alone, before its patch was written, and added cases G1 to G8. The plan of
release 2.0, the 1.2 GHz grade, was reviewed from the requirements, the plan,
the limits of the new grade, the fixed testbench and the released project,
and added cases H1 to H5. The plan of release 2.1, the SRAM clock gates,
was reviewed from the requirements, the plan and the new limits, with the
implementation of 2.0 for facts, and added cases P1 to P3. A review of
release 2.1 itself added P4 and P5. The plan of release 2.2, the spare
cells, has a table of its own below. Each row gives the failing
case, its severity, the fix that the plan now carries, and the test or run
that covers it. Testbench runs are named by their plusargs (tb/README.rst).
Murphi models are in model/protocol.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One initiator of bucket B sends every cycle on lane 0. If new B
       requests were parked behind the old ones in ``RELEASE``, the one-port
       park SRAM would never empty and the lane would drop to half rate.
     - high
     - Nothing is parked after the marker returns. A B request resolved in
       ``RELEASE`` waits at the head of L4 for its lane's release, then goes
       to the new pool.
     - Message model; run ``test=migrate`` (streaming initiator).
   * - R2
     - The last parked request is read and the entry moves on while X
       (bucket B, resolved to park) is still in L4, so Y overtakes X or X
       stays parked.
     - high
     - ``RELEASE`` ends only when every lane's release is complete: buffer
       empty, no park write or release read in flight.
     - Pipeline model; run ``test=migrate`` (random gaps around the release).
   * - R3
     - Entry e1 still waits in ``REDIRECT`` for B, the table still names the
       old pool, and the engine installs e2 for B again, so B matches two
       entries and an update is lost.
     - high
     - A bucket that matches a live entry is never a candidate, pool loads
       count it in its new pool, and each lane table has one read-modify-write
       in flight.
     - Message model with two entries; run ``test=migrate`` (bucket that
       stays hot); RTL assertion that no bucket matches two entries.
   * - R4
     - A core reset alone leaves a marker and descriptors in a responder, so
       credits restart wrongly and a stale marker completes a new migration.
     - high
     - Responders are reset with ``core_rst_n`` (integration rule). Returns
       are ignored in reset, and a return is taken only for the entry in
       ``PARK`` whose marker was sent, on the old pool's responder.
     - Runs ``test=markers`` and ``test=core_reset``.
   * - R5
     - A ring write moved a bucket directly under traffic and reordered
       requests, and pools of ``POOLS`` to 63 were accepted.
     - high
     - A ring move runs as a migration. A pool of ``POOLS`` or more is refused.
     - Run ``test=ring``.
   * - R6
     - Requests were taken for two edges after ``core_rst_n`` fell, and a stale
       acknowledge could complete the first ring command after a ring reset.
     - medium
     - Synchronized reset drops ``rxN_ready`` first. The ring node stays busy
       until its acknowledge is low.
     - Runs ``test=core_reset``, ``test=ring_reset`` and ``test=resets_min``.
   * - R7
     - A write-back read in an idle L2 slot while L3 is stalled changes the
       stalled request's pool.
     - medium
     - L3 captures its entry whenever it cannot advance, so a write-back read
       in a free L2 slot leaves a stalled request's pool as it was.
     - Pipeline model; RTL assertion that a stalled L3 pool never changes.
   * - R8
     - Requests of one initiator on two lanes can be reordered in ``PARK``.
     - medium
     - No hardware change. One initiator always arrives on one lane, which the
       interface and the integration notes state.
     - doc/interface.rst and doc/integration.rst; the testbench scoreboard
       checks per-lane order for every initiator.
   * - R9
     - Moving a dominant bucket makes the new pool the hottest, so the bucket
       moves back and forth.
     - medium
     - A bucket moves only if its load is less than load(hot) minus
       load(cold).
     - Run ``test=migrate`` (one dominant bucket moves at most once).
   * - R10
     - The planned macro rows did not fit the north edge.
     - high
     - All ownership SRAMs on the south edge, park and counter SRAMs on the
       north edge with 10 um counter channels.
     - Floorplan run with all 20 macros and the floorplan check in CI.
   * - R11
     - With ownership rows on both edges the band between them was too low
       for the crossbar.
     - high
     - Ownership on the south edge only, a band of about 74 um.
     - Placement run and the floorplan check.
   * - R12
     - The FF set-up lacked late derates on data cells and nets.
     - medium
     - Every corner carries at least 5% early and late derates.
     - Early sign-off on the placed design in CI.
   * - R13
     - An H-tree put taps inside macros and the keep-out.
     - medium
     - The clock enters on the north edge, and every tree cell stands on a
       placeable site.
     - Clock tree run ``finish-h``: tree cells checked clear of macros, taps
       and the keep-out in the clock tree stage; ``make check-clock`` and
       ``make clock-layers``.
   * - S1
     - Nothing said whether a marker uses a credit, so a responder could lose
       one credit per migration and stop.
     - high
     - A marker uses a credit, and the responder returns it on
       ``rspN_credit`` separately from the marker return.
     - Message model; run ``test=markers`` (more than 16 migrations from one
       responder).
   * - S2
     - A request resolved in ``RELEASE`` could pass the last parked request
       while its SRAM read was in flight.
     - high
     - The request waits until its lane's release is complete, read in flight
       and crossbar hand-off included. Later migrations' park writes never
       hold it.
     - Pipeline model; run ``test=migrate``.
   * - S3
     - A ring move of a bucket still in ``REDIRECT`` had no defined outcome.
     - high
     - The move is held pending until the entry is ``FREE``, then installed
       with the updated owner. ``MOVE_STATUS`` shows it.
     - Message model; run ``test=ring``.
   * - S4
     - Asynchronous reset assertion reached ``rxN_ready`` inside the
       neighbour's setup window.
     - high
     - Reset assertion is synchronized, ``rxN_ready`` drops from a flop first
       and the internal reset starts a cycle later.
     - Runs ``test=core_reset`` and ``test=resets_min``; static timing of
       ``rxN_ready`` from its flop.
   * - S5
     - After a ring reset an old core operation could complete a new ring
       command.
     - high
     - The core acknowledges within three cycles, also in reset, and the ring
       reset's minimum length covers the round trip.
     - Run ``test=ring_reset`` (reset in each cycle of a transfer).
   * - G1
     - A test cannot tell whether the gap of a pass was 9 or 10 with traffic
       spread over pools, because the sampling phase is not specified, and a
       pass that ``MIN_GAP`` stops looks like one in which no bucket
       qualified.
     - medium
     - The interface states that with every sample of a window on one pool
       the gap equals the window's sample count exactly, which gives a test
       a known gap. No status register was added, to keep the ECO small.
     - Run ``test=min_gap`` (one pool, gap known).
   * - G2
     - A write made while ``STATE`` bit 9 reads low can still land in a pass
       that starts a few cycles later under traffic.
     - medium
     - The interface names the two cases in which the pass is known: engine
       off (``CONTROL`` bit 0 clear), or lanes idle since bit 9 read low.
     - Run ``test=min_gap``.
   * - G3
     - ``MIN_GAP`` = 0xFFFF with every request on one key and
       ``WINDOW`` = 65,535 does not move, although the text said it would.
     - medium
     - The text now asks for at least two buckets of the pool.
     - Interface text, section Minimum load gap.
   * - G4
     - "``MIGRATIONS`` does not change" is false while a commanded move
       leaves ``RELEASE`` during a stopped pass.
     - low
     - The text says the pass starts no migration.
     - Run ``test=min_gap`` (commanded move at 0xFFFF).
   * - G5
     - A ``WINDOW`` write during a window lets the gap exceed ``WINDOW``, so
       ``MIN_GAP`` above ``WINDOW`` need not stop every move.
     - low
     - The bar is stated against the window's samples, and that no lane is
       sampled while a pass runs.
     - Interface text, section Minimum load gap.
   * - G6
     - A write carried out in the very cycle of the compare had no defined
       pass, and the start of a pass was not tied to a register.
     - low
     - The pass starts when ``STATE`` bit 9 rises, reads ``MIN_GAP`` once,
       ``POOLS`` + 4,101 cycles later, and a write in that cycle applies from
       the next pass. An RTL assertion checks that a move never starts with
       the threshold below the gap read.
     - RTL assertion ``install_meets_gap``; reference model tests.
   * - G7
     - A write carried out in the cycles between the fall of ``core_rst_n``
       and the reset of the core logic is lost without ``STATUS`` bit 2, and
       writes during the table fill were not covered.
     - low
     - The text says that such a write is lost and that accesses during the
       fill are carried out.
     - Run ``test=min_gap`` (reset returns 0).
   * - G8
     - The text gave a wrong reason for the reset value, and ``MIN_GAP``
       values 1 and 2 stop nothing because a move needs a gap of 2 or more.
     - low
     - Both facts are stated, so that a test does not expect 2 to stop a
       gap of 1.
     - Reference model test of gaps 0, 1 and 2.
   * - H1
     - A lane-0 request for bucket B waits in L3 behind a full L4 with no hit
       registered, and at the next edge the engine installs B in ``PARK``. A
       hit taken once from L1's bucket, with a bypass for the first edge
       only, resolves the request to the old pool from the table, and it
       leaves after the marker. After a long stall a stale hit can name an
       entry that was freed and reused for another bucket.
     - high
     - While L3 cannot advance, the compare takes L3's own bucket, so a
       waiting request gets a fresh hit at every edge, and the bypass covers
       the install of each edge that it spends in L3.
     - Extra testbench ``plb_install_tb`` (installs landing on every cycle
       of a stall with L4 full); the RTL assertions of H5; planted fault
       ``tests/faults/hit_not_refreshed.patch``.
   * - H2
     - Once the testbench and limits of 2.0 are fixed, the 1.0
       configuration runs the 1.1 testbench on 1.0 RTL and fails the
       ``MIN_GAP`` read-back, the ECO patch no longer applies, and an old
       release commit checked out beside the fixed set fails its comparison.
     - high
     - The first change of 2.0 takes in the fixed files, merges ``MIN_GAP``
       and drops the 1.0 and 1.1 configurations, the ECO stage and the 1.0
       rebuild check from ``make ci`` and ``make signoff``. Old releases are
       rebuilt from their commits in a folder of their own
       (``make release-rebuild``), with their own limits.
     - CI of the first 2.0 landing; run ``release-1.1`` (runs/README.rst).
   * - H3
     - The constraints keep a 909 ps period and 900 ps crossing bounds, and
       the design list 0.909 ns, so the period and crossing limits fail, and
       the flow's planted slack fault, which edited ``-period 909``, matches
       nothing.
     - high
     - The period is set once, in ``design.json``. The constraints read it
       there (``constraints/plb_period.sdc``) and bound crossings and resets
       at the period rounded down to 100 ps, 800 ps. The view scripts and
       the planted slack fault take the period from the same file.
     - ``signoff run --early`` and the lock, design and bench checks in CI;
       ``make gate-fault`` (setup at SS fails at 703 ps).
   * - H4
     - The interface said a returned credit allows a transfer at t + 3 at
       the earliest, so a design that registers the credit decision a cycle
       later passes the text and fails the fixed testbench.
     - medium
     - The credit decision stays computed ahead from registered counts, and
       the interface says exactly t + 3.
     - Run ``test=stalls``; planted fault
       ``tests/faults/credit_unregistered.patch`` on the 2.0 RTL.
   * - H5
     - Entry i is freed at the edge that ends the last table write while a
       request for its bucket moves into L3 with hit bit i. The design takes
       the new table value, but an assertion that the registered hit equals a
       full compare fires.
     - medium
     - The assertions compare the resolved destination (pool, park or wait
       for release), and the hit set after masking each entry by its current
       liveness and adding the bypass, with a full compare against the
       current entries.
     - Runs ``test=migrate`` with traffic during write-back, with the
       assertions on; planted fault ``tests/faults/hit_unmasked.patch``.
   * - P1
     - An SRAM clock pin is 25 fF. ``ICGx1`` gives about 300 ps of
       transition and 148 ps of delay into it at SS, against 75 ps on clock
       nets. Clock gates are not used by repair, and the tree builder leaves
       a net with one sink alone, so the pin would also arrive one gate delay
       after the registers: about 150 ps of skew, 490 ps of insertion and
       74 ps less hold on every SRAM input at FF.
     - high
     - The macro gates use ``ICGx8DC`` (``DRIVE`` 8 of ``plb_clock_gate``),
       about 45 ps of transition at SS into the pin by its table. Placement puts each gate
       in the halo on its pin's side, level with the pin, and the tree builder
       balances the gate's output with the registers by taking the gate's
       clock from an earlier point of the tree.
     - ``make check-clock``, ``make clock-layers``, ``make gate`` (design
       rules) and the sign-off checks ``clocks`` and ``electrical`` on the
       layout of 2.1 (runs ``r21-trial-2`` and ``r21-record``).
   * - P2
     - A park gate enabled while the lane's L4 holds a request runs almost
       always: at 3.85 requests per cycle L4 is valid in 96% of cycles, so
       the four park clocks cost 12.4 mW in place of under 1 mW.
     - medium
     - The park gate runs while L4 holds a park request or the lane's
       release is open, both from flops. The park write enable itself waits
       for the crossbar grant and comes too late in the cycle for the gate.
     - Sign-off power check on the first routed layout of 2.1, with the
       park macros' share in ``power/instances.tsv`` (runs/trial-1200-lp.rst).
   * - P3
     - A planted fault that narrows the park gate in the last cycle of a
       release can never fire, because no park write happens there: a
       release closes only after a cycle with no park pending, and nothing is
       parked while a release is open.
     - low
     - The planted fault shuts the park gate for the last park read of a
       release, a case that every run with a migration reaches.
     - Planted fault ``tests/faults/park_gate_last_read.patch``, which fails
       ``test=migrate`` on the wrapper assertion.
   * - P4
     - ``plb_clock_gate`` took any ``DRIVE`` other than 8 as ``ICGx1``
       without a word, so a wrapper with a wrong drive, such as 2, would
       have put an x1 gate on a macro clock pin.
     - low
     - Only ``DRIVE`` 1 (``ICGx1``) and 8 (``ICGx8DC``) elaborate. Any other
       value reaches an ``$error`` in a generate branch, beside an instance
       of a missing module, which stops Verilator too, where the ``$error``
       is only a warning. The synthesized netlist stays that of 2.1, byte
       for byte.
     - ``make clock-gate-drive`` and ``make clock-gate-drive-fault`` in CI
       (Verilator); gatesyn and poppy also stop on ``DRIVE`` 2.
   * - P5
     - The four-state reset check ran ``core_clk`` at the 1.1 GHz period
       (0.909 ns) and ``ring_clk`` at a fixed 4 ns, not at the periods of
       ``design.json``.
     - low
     - ``tests/xcheck/xcheck.sh`` reads ``period_ns`` of both clocks from the
       ``design.json`` that it is given and passes them to the bench as
       ``+period_ns`` and ``+ring_period_ns``. The script stops if either
       clock is missing, and the bench if either plusarg is.
     - ``make xcheck`` (core at 0.833 ns) and ``make xcheck-fault``.

Release 2.2, spare cells
------------------------

The plan of release 2.2 was reviewed from the requirements and the whole
plan, with the floorplan script and the plan of 2.1 for facts. The SRAM rows
were rebuilt from the floorplan script and distances measured on a 0.5 um
grid. The IDs of this table count afresh.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The north pairs leave channels of 10.01 um (park) and 10.00 um
       (counters), and the two 5 um pin-side halos cover each one
       completely, so no spare could stand there while the reach counts
       their sites. The top site of the second counter channel (x 150.4,
       y 202.9) was 33.5 um from the nearest permitted place, and 567 um2 of
       channel sites were beyond 20 um of any, exactly where a later hold or
       enable fix is most likely. The clock gap and the strip under the
       counter row were not in the list of regions.
     - high
     - The regions include the clock gap and the strip under the counter
       row, and the reach counts halo sites. A channel narrower than 12 um
       gets small clusters in its middle, at least 1 um from each pin edge
       and 1 um from every SRAM clock gate.
     - Floorplan check items ``spare reach`` and ``spares clear of macros,
       pin edges and SRAM clock gates`` on the placed and the routed layout
       (``make check-floorplan``, ``make check-floorplan-routed``);
       ``make spares-fault`` shows the reach failing with one channel
       cluster removed.
   * - S2
     - 32,902 um2 of standard-cell sites against at most 800 um2 in a 20 um
       Manhattan diamond need 41 clusters even if packed perfectly, and the
       narrow regions need far more. Fifty clusters spread evenly reach
       only 25.6 um.
     - low
     - The count is derived region by region (plan, section Cluster count):
       78 full and 12 small clusters, 2,184 cells, 2.4% of the placed cells
       and 1.7% of the cell area, 0.48 points more utilization. The check
       holds that number.
     - Floorplan check item ``spare clusters`` (count and mix), seen failing
       on a placed layout with one cluster removed (``make spares-fault``).
   * - S3
     - A cluster of the first mix has 49 tied inputs, so two tie cells at 24
       each leave one with 25 loads, which the timer's fanout check skips on
       constant nets. A spare scan flop with every input tied (SE low)
       loads 0 on each shift edge instead of SI, so its chain loses what
       was shifted ahead of it. With SE on ``scan_en`` its QN drives the
       next SI, and the planned open-output item fails on every spare flop.
     - medium
     - Three tie cells in each full cluster (at most 18 loads each) and two
       in each small one (11 each). Spare flops have D on a ``TIELO``, SE on
       ``scan_en``, SI and QN in the chain and CLK on the ungated tree, and
       the open-output item leaves them out.
     - Floorplan check items ``spare tie loads`` (seen failing with 51
       loads on one tie, ``make spares-fault``), ``spare inputs on their own
       ties`` and ``spare flops in chains on the ungated clock``; the scan
       shift simulation through every chain with the 168 spare flops in it
       (``make scan-sim``).
