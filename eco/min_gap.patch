diff --git a/rtl/plb.sv b/rtl/plb.sv
index 9d3af9a..99170bb 100644
--- a/rtl/plb.sv
+++ b/rtl/plb.sv
@@ -168,6 +168,7 @@ module plb #(
 
   logic                   engine_enable;
   logic [15:0]            window;
+  logic [15:0]            min_gap;
   logic                   move_valid;
   logic [11:0]            move_bucket;
   logic [5:0]             move_pool;
@@ -517,6 +518,7 @@ module plb #(
     .entry_bucket   (entry_bucket),
     .engine_enable  (engine_enable),
     .window         (window),
+    .min_gap        (min_gap),
     .move_valid     (move_valid),
     .move_bucket    (move_bucket),
     .move_pool      (move_pool),
@@ -558,6 +560,7 @@ module plb #(
     .ack_in_reset   (core_ack_in_reset),
     .engine_enable  (engine_enable),
     .window         (window),
+    .min_gap        (min_gap),
     .move_valid     (move_valid),
     .move_bucket    (move_bucket),
     .move_pool      (move_pool),
diff --git a/rtl/plb_rebalance.sv b/rtl/plb_rebalance.sv
index 0f67f7d..19de137 100644
--- a/rtl/plb_rebalance.sv
+++ b/rtl/plb_rebalance.sv
@@ -18,6 +18,7 @@ module plb_rebalance #(
   input  logic [31:0][11:0] entry_bucket,
   input  logic              engine_enable,
   input  logic [15:0]       window,
+  input  logic [15:0]       min_gap,
   input  logic              move_valid,
   input  logic [11:0]       move_bucket,
   input  logic [5:0]        move_pool,
@@ -191,9 +192,12 @@ module plb_rebalance #(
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
@@ -635,6 +639,7 @@ module plb_rebalance #(
   // Check invariants
   sampled_pool_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) !sample_take || sample_pool[sample_lane] < 6'(POOLS));
   install_held: assert property (@(posedge clk) disable iff (rst !== 1'b0) !($past(install_valid) && !$past(install_ready)) || (install_valid && install_bucket == $past(install_bucket) && install_new == $past(install_new)));
+  install_meets_gap: assert property (@(posedge clk) disable iff (rst !== 1'b0) !($past(state) == FIELD_DRAIN && state == INSTALL) || threshold >= $past(min_gap));
   install_changes_owner: assert property (@(posedge clk) disable iff (rst !== 1'b0) state != OWNER_WRITE || install_old != install_new);
 
 endmodule
diff --git a/rtl/plb_regs.sv b/rtl/plb_regs.sv
index 608cc9b..9a7b255 100644
--- a/rtl/plb_regs.sv
+++ b/rtl/plb_regs.sv
@@ -14,6 +14,7 @@ module plb_regs #(
   output logic        ack_in_reset,
   output logic        engine_enable,
   output logic [15:0] window,
+  output logic [15:0] min_gap,
   output logic        move_valid,
   output logic [11:0] move_bucket,
   output logic [5:0]  move_pool,
@@ -36,6 +37,7 @@ module plb_regs #(
   localparam logic [7:0] REG_MARKER_DROPS = 8'h06;
   localparam logic [7:0] REG_STATE = 8'h07;
   localparam logic [7:0] REG_POOLS = 8'h08;
+  localparam logic [7:0] REG_MIN_GAP = 8'h09;
 
   logic        req_sync;
   logic        access_pending;
@@ -88,6 +90,7 @@ module plb_regs #(
       move_bucket <= '0;
       move_pool <= '0;
       move_valid <= 1'b0;
+      min_gap <= '0;
     end else begin
       move_valid <= register_write && access_addr == REG_MOVE_POOL;
       if (register_write && access_addr == REG_CONTROL) begin
@@ -103,6 +106,9 @@ module plb_regs #(
       if (register_write && access_addr == REG_MOVE_POOL) begin
         move_pool <= access_wdata[15:6] != '0 ? 6'h3F : access_wdata[5:0];
       end
+      if (register_write && access_addr == REG_MIN_GAP) begin
+        min_gap <= access_wdata;
+      end
     end
   end
 
@@ -129,6 +135,7 @@ module plb_regs #(
       REG_MARKER_DROPS: register_value = marker_drops;
       REG_STATE: register_value = {6'b0, pass_running, fill_done, 2'b0, live_count};
       REG_POOLS: register_value = 16'(POOLS);
+      REG_MIN_GAP: register_value = min_gap;
       default: register_value = '0;
     endcase
   end
