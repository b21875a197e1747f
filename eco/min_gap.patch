diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=core_reset",
       "+test=ring_reset",
       "+test=resets_min",
-      "+test=stalls"
+      "+test=stalls",
+      "+test=min_gap"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/rtl/plb.sv b/rtl/plb.sv
--- a/rtl/plb.sv
+++ b/rtl/plb.sv
@@ -168,6 +168,7 @@
 
   logic                   engine_enable;
   logic [15:0]            window;
+  logic [15:0]            min_gap;
   logic                   move_valid;
   logic [11:0]            move_bucket;
   logic [5:0]             move_pool;
@@ -517,6 +518,7 @@
     .entry_bucket   (entry_bucket),
     .engine_enable  (engine_enable),
     .window         (window),
+    .min_gap        (min_gap),
     .move_valid     (move_valid),
     .move_bucket    (move_bucket),
     .move_pool      (move_pool),
@@ -558,6 +560,7 @@
     .ack_in_reset   (core_ack_in_reset),
     .engine_enable  (engine_enable),
     .window         (window),
+    .min_gap        (min_gap),
     .move_valid     (move_valid),
     .move_bucket    (move_bucket),
     .move_pool      (move_pool),
diff -ruN a/rtl/plb_rebalance.sv b/rtl/plb_rebalance.sv
--- a/rtl/plb_rebalance.sv
+++ b/rtl/plb_rebalance.sv
@@ -18,6 +18,7 @@
   input  logic [31:0][11:0] entry_bucket,
   input  logic              engine_enable,
   input  logic [15:0]       window,
+  input  logic [15:0]       min_gap,
   input  logic              move_valid,
   input  logic [11:0]       move_bucket,
   input  logic [5:0]        move_pool,
@@ -191,9 +192,12 @@
             state <= FIELD_DRAIN;
           end
         end
+        // Move only at a load gap of min_gap or more
+        // The gap is compared here, against the registered threshold, and not where it is formed, because the
+        // subtraction and a compare in one cycle would not meet the clock.
         FIELD_DRAIN: begin
           if (!fetch_valid && !field_valid && !candidate_valid) begin
-            state <= best_load != '0 ? INSTALL : CLEAR;
+            state <= best_load != '0 && threshold >= min_gap ? INSTALL : CLEAR;
           end
         end
         INSTALL: begin
@@ -635,6 +639,7 @@
   // Check invariants
   sampled_pool_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) !sample_take || sample_pool[sample_lane] < 6'(POOLS));
   install_held: assert property (@(posedge clk) disable iff (rst !== 1'b0) !($past(install_valid) && !$past(install_ready)) || (install_valid && install_bucket == $past(install_bucket) && install_new == $past(install_new)));
+  install_meets_gap: assert property (@(posedge clk) disable iff (rst !== 1'b0) !($past(state) == FIELD_DRAIN && state == INSTALL) || threshold >= $past(min_gap));
   install_changes_owner: assert property (@(posedge clk) disable iff (rst !== 1'b0) state != OWNER_WRITE || install_old != install_new);
 
 endmodule
diff -ruN a/rtl/plb_regs.sv b/rtl/plb_regs.sv
--- a/rtl/plb_regs.sv
+++ b/rtl/plb_regs.sv
@@ -14,6 +14,7 @@
   output logic        ack_in_reset,
   output logic        engine_enable,
   output logic [15:0] window,
+  output logic [15:0] min_gap,
   output logic        move_valid,
   output logic [11:0] move_bucket,
   output logic [5:0]  move_pool,
@@ -36,6 +37,7 @@
   localparam logic [7:0] REG_MARKER_DROPS = 8'h06;
   localparam logic [7:0] REG_STATE = 8'h07;
   localparam logic [7:0] REG_POOLS = 8'h08;
+  localparam logic [7:0] REG_MIN_GAP = 8'h09;
 
   logic        req_sync;
   logic        access_pending;
@@ -88,6 +90,7 @@
       move_bucket <= '0;
       move_pool <= '0;
       move_valid <= 1'b0;
+      min_gap <= '0;
     end else begin
       move_valid <= register_write && access_addr == REG_MOVE_POOL;
       if (register_write && access_addr == REG_CONTROL) begin
@@ -103,6 +106,9 @@
       if (register_write && access_addr == REG_MOVE_POOL) begin
         move_pool <= access_wdata[15:6] != '0 ? 6'h3F : access_wdata[5:0];
       end
+      if (register_write && access_addr == REG_MIN_GAP) begin
+        min_gap <= access_wdata;
+      end
     end
   end
 
@@ -129,6 +135,7 @@
       REG_MARKER_DROPS: register_value = marker_drops;
       REG_STATE: register_value = {6'b0, pass_running, fill_done, 2'b0, live_count};
       REG_POOLS: register_value = 16'(POOLS);
+      REG_MIN_GAP: register_value = min_gap;
       default: register_value = '0;
     endcase
   end
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -150,6 +150,19 @@
        one pool in every cycle, and the pools of responder 7 all backlogged while its credits come back one
        every eight cycles: no pool may wait through more of the responder's
        transfers than there are other pools on it (4 at ``POOLS`` 40).
+   * - ``+test=min_gap``
+     - Register ``MIN_GAP`` against the engine. With ``WINDOW`` 32 and every
+       request sent to three buckets of one pool, the gap of each window is
+       exactly 32. The engine must move at ``MIN_GAP`` 0, stay still for four
+       windows at 33 while its passes go on (no marker, ``MIGRATIONS``
+       unchanged, no live entry in ``STATE``), and move again at 32 and at a
+       random value below 32. A commanded move of one of the three buckets to
+       another pool runs at 0xFFFF. Its samples then count towards that pool,
+       so the gap stays below 32 and the engine must stay still for two
+       windows at 32, and at 0 it must move one of the other two buckets. A
+       core reset returns the register to 0, after which the engine moves
+       again. Every engine move must take a loaded bucket of the hot pool to
+       pool 0.
 
 The requirement of 3.6 requests per cycle is stated at 32 pools. The
 workload run scales it with the reference model's figure for the pool count
@@ -178,6 +191,12 @@
      - 3.60
      - 3.64
 
+The min_gap run writes ``MIN_GAP`` while the engine runs, so the pass that is
+under way may still decide on the old value. Up to one move is therefore
+allowed in the first pass after such a write, and the checks above start
+after it. The run also waits up to one pass for the start of a commanded move,
+because the specification gives no bound for it while a pass runs.
+
 ``+seed=N`` changes the random choices of any run (default 1). The sign-off
 command appends ``+period_ns=0.909``, which sets the core clock. The ring clock
 is 4 ns.
@@ -185,7 +204,8 @@
 Results
 -------
 
-All ten runs pass on the RTL with ``POOLS`` 40, and also with seeds 3 to 7.
+All eleven runs pass on the RTL with ``POOLS`` 40, and also with seeds 3 to 7
+(the min_gap run with seeds 2 to 8).
 The figures are 3.85 requests per cycle, against the 3.64 required at 40
 pools, and a latency of 6 cycles. The engine makes 2 migrations in the
 workload run. Wall times
@@ -227,6 +247,9 @@
    * - ``+test=stalls``
      - 6,000
      - 0.15
+   * - ``+test=min_gap``
+     - 101,000
+     - 0.7
 
 In the four-state simulator every run prints ``BENCH PASS``, but the run still
 exits with an error, because assertions inside the design fail at the first
@@ -295,7 +318,7 @@
    * - Sampled loads: a sample counts towards the pool its request was
        resolved to, also in PARK; a commanded move keeps the counters; the
        pass sees a moved bucket only as one of its new pool
-     - migrate (windows with a move)
+     - migrate (windows with a move), min_gap
    * - Redirect entries: 32 buckets can be in migration at once; marker tags
        are entry indices; ``STATE`` bits 5:0 count the live entries
      - markers
@@ -324,7 +347,12 @@
        nodes and operations passed unchanged
      - all (monitor), ring
    * - Ring registers and core registers: reset values and access
-     - ring, core_reset, ring_reset
+     - ring, core_reset, ring_reset, min_gap
+   * - Minimum load gap: a pass moves only at a gap of ``MIN_GAP`` or more;
+       the gap is the window's sample count when every sample counts towards
+       one pool; passes go on while nothing moves; commanded moves ignore
+       ``MIN_GAP``; a core reset returns it to 0
+     - min_gap
    * - Register ring: a core access completes within 12 ring cycles
      - all
    * - Core reset: ready falls within three cycles, outputs quiet, fill of 256
diff -ruN a/tb/plb_tb.sv b/tb/plb_tb.sv
--- a/tb/plb_tb.sv
+++ b/tb/plb_tb.sv
@@ -1964,8 +1964,9 @@
     core_expect(MARKER_DROPS, 16'hFFFF, 16'h0000, "MARKER_DROPS");
     core_expect(STATE, 16'h033F, 16'h0100, "STATE");
     core_expect(POOLS_REG, 16'hFFFF, 16'(pools), "POOLS");
+    core_expect(MIN_GAP, 16'hFFFF, 16'h0000, "MIN_GAP");
     for (int i = 0; i < 4; i++) begin
-      address = (i == 0) ? 8'h09 : (i == 1) ? 8'h0F : (i == 2) ? 8'h80 : 8'hFF;
+      address = (i == 0) ? 8'h0A : (i == 1) ? 8'h0F : (i == 2) ? 8'h80 : 8'hFF;
       core_expect(address, 16'hFFFF, 16'h0000, $sformatf("core 0x%02h", address));
     end
 
@@ -1979,8 +1980,14 @@
     core_expect(WINDOW, 16'hFFFF, 16'h0203, "WINDOW");
     core_write(MOVE_BUCKET, 16'hFABC);
     core_expect(MOVE_BUCKET, 16'h0FFF, 16'h0ABC, "MOVE_BUCKET");
-    core_write(8'h09, 16'h5555);
-    core_expect(8'h09, 16'hFFFF, 16'h0000, "core 0x09 after a write");
+    core_write(MIN_GAP, 16'h5555);
+    core_expect(MIN_GAP, 16'hFFFF, 16'h5555, "MIN_GAP");
+    core_write(MIN_GAP, 16'hAAAA);
+    core_expect(MIN_GAP, 16'hFFFF, 16'hAAAA, "MIN_GAP");
+    core_write(MIN_GAP, 16'h0000);
+    core_expect(MIN_GAP, 16'hFFFF, 16'h0000, "MIN_GAP after clearing it");
+    core_write(8'h0A, 16'h5555);
+    core_expect(8'h0A, 16'hFFFF, 16'h0000, "core 0x0A after a write");
     core_write(MIGRATIONS, 16'h1234);
     core_expect(MIGRATIONS, 16'hFFFF, 16'h0000, "MIGRATIONS after a write");
     core_write(MARKER_DROPS, 16'h1234);
@@ -2837,6 +2844,221 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Minimum load gap
+
+  int gap_used [$];
+  int gap_buckets [$];
+
+  // One window of lane traffic and the pass after it
+  function automatic int gap_round();
+    return pools + 4101 + 4 * GAP_WINDOW * 100 / GAP_RATE + 400;
+  endfunction
+
+  // A pool that no earlier traffic or migration of the run has touched, and not pool 0
+  function automatic int fresh_pool();
+    int pool;
+    bit taken;
+    do begin
+      pool = $urandom_range(pools - 1, 1);
+      taken = 1'b0;
+      foreach (gap_used[i]) begin
+        taken |= gap_used[i] == pool;
+      end
+      for (int m = 0; m < migration_count; m++) begin
+        taken |= mig_old[m] == pool || mig_new[m] == pool;
+      end
+    end while (taken);
+    return pool;
+  endfunction
+
+  // Send every request to three buckets of one pool, so that a window's gap is its sample count
+  task automatic gap_traffic(int pool);
+    int bucket;
+    gap_used.push_back(pool);
+    gap_buckets.delete();
+    while (gap_buckets.size() < 3) begin
+      bucket = bucket_on_pool(pool);
+      if (!(bucket inside {gap_buckets})) begin
+        gap_buckets.push_back(bucket);
+      end
+    end
+    for (int n = 0; n < LANES; n++) begin
+      lane_buckets(n, GAP_RATE, gap_buckets);
+    end
+    $display("test min_gap: traffic on buckets %0d, %0d and %0d of pool %0d", gap_buckets[0], gap_buckets[1],
+             gap_buckets[2], pool);
+  endtask
+
+  // Check that the next engine move takes a loaded bucket of the hot pool to pool 0
+  task automatic expect_gap_move(int prior, int hot_pool, string what);
+    wait_marker(prior, 4 * gap_round(), what);
+    if (markers_seen <= prior) begin
+      return;
+    end
+    for (int i = 0; i < 100 && !mig_bound[prior]; i++) begin
+      core_wait(10);
+    end
+    $display("test min_gap: %s moved bucket %0d from pool %0d to pool %0d", what, mig_bucket[prior], mig_old[prior],
+             mig_new[prior]);
+    if (mig_old[prior] != hot_pool) begin
+      fail($sformatf("%s: the move left pool %0d, all traffic is on pool %0d", what, mig_old[prior], hot_pool));
+    end else if (!mig_bound[prior]) begin
+      fail($sformatf("%s: no request of the moved bucket left on its new pool", what));
+    end else begin
+      if (!(mig_bucket[prior] inside {gap_buckets})) begin
+        fail($sformatf("%s: moved bucket %0d, which had no load", what, mig_bucket[prior]));
+      end
+      if (mig_new[prior] != 0) begin
+        fail($sformatf("%s: moved to pool %0d, the coldest pool is 0", what, mig_new[prior]));
+      end
+    end
+
+    // MIGRATIONS must follow the markers once the release is over
+    check_counters(what);
+  endtask
+
+  // A pass that decides while the write is on its way may still use the old value
+  task automatic write_gap_running(bit [15:0] value, string what);
+    int prior;
+    prior = markers_seen;
+    core_write(MIN_GAP, value);
+    core_expect(MIN_GAP, 16'hFFFF, value, "MIN_GAP");
+    core_wait(pools + 4101 + 1000);
+    $display("test min_gap: %0d moves after the write of MIN_GAP %0d", markers_seen - prior, value);
+    if (markers_seen - prior > 1) begin
+      fail($sformatf("%s: %0d moves after the write of MIN_GAP %0d, at most one pass can use the old value", what,
+                     markers_seen - prior, value));
+    end
+  endtask
+
+  // Passes go on but move nothing, as seen at the responders and in MIGRATIONS and STATE
+  task automatic expect_no_moves(int rounds, string what);
+    bit [15:0] value;
+    bit [15:0] held;
+    longint elapsed;
+    longint start;
+    int prior;
+    bit pass_seen;
+    check_counters(what);
+    wait_entries_free(2000, what, elapsed);
+    core_read(MIGRATIONS, held);
+    prior = markers_seen;
+    pass_seen = 1'b0;
+    start = cycle;
+    while (cycle - start < rounds * gap_round()) begin
+      core_read(STATE, value);
+      pass_seen |= value[9];
+      if (value[5:0] != 0) begin
+        fail($sformatf("%s: STATE reads %04h, %0d live redirect entries", what, value, value[5:0]));
+      end
+      core_wait(100);
+    end
+    if (markers_seen != prior) begin
+      fail($sformatf("%s: %0d markers in %0d cycles", what, markers_seen - prior, cycle - start));
+    end
+    core_expect(MIGRATIONS, 16'hFFFF, held, "MIGRATIONS with moves held off");
+    if (!pass_seen) begin
+      fail($sformatf("%s: STATE bit 9 never high, no pass ran", what));
+    end
+  endtask
+
+  task automatic test_min_gap();
+    int hot_pool;
+    int prior;
+    int bucket;
+    int target;
+    int below;
+
+    $display("test min_gap: reset value and access");
+    core_expect(MIN_GAP, 16'hFFFF, 16'h0000, "MIN_GAP after reset");
+    core_write(MIN_GAP, 16'hFFFF);
+    core_expect(MIN_GAP, 16'hFFFF, 16'hFFFF, "MIN_GAP");
+    core_write(MIN_GAP, 16'h5A5A);
+    core_expect(MIN_GAP, 16'hFFFF, 16'h5A5A, "MIN_GAP");
+    core_write(MIN_GAP, 16'hA5A5);
+    core_expect(MIN_GAP, 16'hFFFF, 16'hA5A5, "MIN_GAP");
+    core_write(MIN_GAP, 16'h0000);
+    core_expect(MIN_GAP, 16'hFFFF, 16'h0000, "MIN_GAP");
+
+    $display("test min_gap: engine moves at MIN_GAP 0, WINDOW %0d", GAP_WINDOW);
+    prebind = 1'b0;
+    engine(1'b0, GAP_WINDOW);
+    hot_pool = fresh_pool();
+    gap_traffic(hot_pool);
+    core_wait(gap_round());
+    prior = markers_seen;
+    core_write(CONTROL, 16'd1);
+    expect_gap_move(prior, hot_pool, "MIN_GAP 0");
+
+    $display("test min_gap: MIN_GAP %0d, one above the gap, written in mid-traffic", GAP_WINDOW + 1);
+    write_gap_running(16'(GAP_WINDOW + 1), "MIN_GAP above the gap");
+    hot_pool = fresh_pool();
+    gap_traffic(hot_pool);
+    expect_no_moves(4, "MIN_GAP above the gap");
+
+    $display("test min_gap: MIN_GAP %0d, equal to the gap", GAP_WINDOW);
+    prior = markers_seen;
+    core_write(MIN_GAP, 16'(GAP_WINDOW));
+    expect_gap_move(prior, hot_pool, "MIN_GAP equal to the gap");
+
+    below = $urandom_range(GAP_WINDOW - 1, 1);
+    $display("test min_gap: MIN_GAP %0d, below the gap", below);
+    write_gap_running(16'(GAP_WINDOW + 1), "MIN_GAP above the gap again");
+    hot_pool = fresh_pool();
+    gap_traffic(hot_pool);
+    expect_no_moves(2, "MIN_GAP above the gap again");
+    prior = markers_seen;
+    core_write(MIN_GAP, 16'(below));
+    expect_gap_move(prior, hot_pool, "MIN_GAP below the gap");
+
+    $display("test min_gap: commanded move at MIN_GAP 0xFFFF");
+    write_gap_running(16'hFFFF, "MIN_GAP 0xFFFF");
+    hot_pool = fresh_pool();
+    gap_traffic(hot_pool);
+    expect_no_moves(1, "MIN_GAP 0xFFFF");
+    prebind = 1'b1;
+    bucket = gap_buckets[$urandom_range(2)];
+    do begin
+      target = other_pool(hot_pool, 1'b1);
+    end while (target == 0);
+    prior = markers_seen;
+    command_move(bucket, target, 1'b1);
+
+    // Allow for a running pass, because the specification does not bound the start of a commanded move
+    wait_marker(prior, gap_round() + 2000, "commanded move at MIN_GAP 0xFFFF");
+    wait_returned(2000);
+    prebind = 1'b0;
+    expect_no_moves(1, "after the commanded move at MIN_GAP 0xFFFF");
+    core_expect(MOVE_STATUS, 16'h0007, 16'h0000, "MOVE_STATUS after the commanded move");
+    core_expect(MIN_GAP, 16'hFFFF, 16'hFFFF, "MIN_GAP after the commanded move");
+
+    // The moved bucket's samples now count towards its new pool, so the gap of every window stays below its samples
+    $display("test min_gap: MIN_GAP %0d with bucket %0d of the traffic moved to pool %0d", GAP_WINDOW, bucket, target);
+    core_write(MIN_GAP, 16'(GAP_WINDOW));
+    expect_no_moves(2, "MIN_GAP equal to the window after the commanded move");
+    prior = markers_seen;
+    core_write(MIN_GAP, 16'h0000);
+    expect_gap_move(prior, hot_pool, "MIN_GAP 0 after the commanded move");
+    if (markers_seen > prior && mig_bucket[prior] == bucket) begin
+      fail($sformatf("MIN_GAP 0 after the commanded move: moved bucket %0d, which pool %0d owns", bucket, target));
+    end
+
+    $display("test min_gap: core reset returns MIN_GAP to 0");
+    drain(3000, "before the core reset");
+    core_reset_pulse(20);
+    wait_lanes_ready();
+    core_expect(MIN_GAP, 16'hFFFF, 16'h0000, "MIN_GAP after the core reset");
+    core_expect(CONTROL, 16'hFFFF, 16'h0001, "CONTROL after the core reset");
+    gap_used.delete();
+    core_write(WINDOW, 16'(GAP_WINDOW));
+    hot_pool = fresh_pool();
+    prior = markers_seen;
+    gap_traffic(hot_pool);
+    expect_gap_move(prior, hot_pool, "MIN_GAP 0 after the core reset");
+    engine_off_and_settle();
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
 
   initial begin
@@ -2966,6 +3188,7 @@
       "ring_reset": test_ring_reset();
       "resets_min": test_resets_min();
       "stalls": test_stalls();
+      "min_gap": test_min_gap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff -ruN a/tb/plb_tb_pkg.sv b/tb/plb_tb_pkg.sv
--- a/tb/plb_tb_pkg.sv
+++ b/tb/plb_tb_pkg.sv
@@ -18,6 +18,8 @@
   localparam int LONG_WINDOW = 200;
   localparam int ENGINE_LIMIT = 30000;
   localparam int MOVE_WINDOW = 128;
+  localparam int GAP_WINDOW = 32;
+  localparam int GAP_RATE = 20;
 
   // Throughput requirement, stated at 32 pools
   localparam real REQUIRED_RATE = 3.6;
@@ -44,6 +46,7 @@
   localparam logic [7:0] MARKER_DROPS = 8'h06;
   localparam logic [7:0] STATE = 8'h07;
   localparam logic [7:0] POOLS_REG = 8'h08;
+  localparam logic [7:0] MIN_GAP = 8'h09;
 
   // Frame operations
   localparam logic [1:0] OP_READ = 2'b00;
