// DC target pool balancer

module plb #(
  parameter int POOLS = 40
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // request lanes
  input  logic        rx0_valid,
  input  logic [63:0] rx0_desc,
  output logic        rx0_ready,
  input  logic        rx1_valid,
  input  logic [63:0] rx1_desc,
  output logic        rx1_ready,
  input  logic        rx2_valid,
  input  logic [63:0] rx2_desc,
  output logic        rx2_ready,
  input  logic        rx3_valid,
  input  logic [63:0] rx3_desc,
  output logic        rx3_ready,

  // responder outputs
  output logic        rsp0_valid,
  output logic [63:0] rsp0_desc,
  output logic [5:0]  rsp0_pool,
  output logic        rsp0_marker,
  input  logic        rsp0_credit,
  input  logic        rsp0_mret_valid,
  input  logic [4:0]  rsp0_mret_tag,
  output logic        rsp1_valid,
  output logic [63:0] rsp1_desc,
  output logic [5:0]  rsp1_pool,
  output logic        rsp1_marker,
  input  logic        rsp1_credit,
  input  logic        rsp1_mret_valid,
  input  logic [4:0]  rsp1_mret_tag,
  output logic        rsp2_valid,
  output logic [63:0] rsp2_desc,
  output logic [5:0]  rsp2_pool,
  output logic        rsp2_marker,
  input  logic        rsp2_credit,
  input  logic        rsp2_mret_valid,
  input  logic [4:0]  rsp2_mret_tag,
  output logic        rsp3_valid,
  output logic [63:0] rsp3_desc,
  output logic [5:0]  rsp3_pool,
  output logic        rsp3_marker,
  input  logic        rsp3_credit,
  input  logic        rsp3_mret_valid,
  input  logic [4:0]  rsp3_mret_tag,
  output logic        rsp4_valid,
  output logic [63:0] rsp4_desc,
  output logic [5:0]  rsp4_pool,
  output logic        rsp4_marker,
  input  logic        rsp4_credit,
  input  logic        rsp4_mret_valid,
  input  logic [4:0]  rsp4_mret_tag,
  output logic        rsp5_valid,
  output logic [63:0] rsp5_desc,
  output logic [5:0]  rsp5_pool,
  output logic        rsp5_marker,
  input  logic        rsp5_credit,
  input  logic        rsp5_mret_valid,
  input  logic [4:0]  rsp5_mret_tag,
  output logic        rsp6_valid,
  output logic [63:0] rsp6_desc,
  output logic [5:0]  rsp6_pool,
  output logic        rsp6_marker,
  input  logic        rsp6_credit,
  input  logic        rsp6_mret_valid,
  input  logic [4:0]  rsp6_mret_tag,
  output logic        rsp7_valid,
  output logic [63:0] rsp7_desc,
  output logic [5:0]  rsp7_pool,
  output logic        rsp7_marker,
  input  logic        rsp7_credit,
  input  logic        rsp7_mret_valid,
  input  logic [4:0]  rsp7_mret_tag,

  // register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // test
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic                   rst;
  logic                   hold;
  logic                   ring_rst;

  logic [3:0]             rx_valid;
  logic [3:0][63:0]       rx_desc;
  logic [3:0]             rx_ready;

  logic [3:0][11:0]       match_next;
  logic [3:0]             match_hold;
  logic [3:0]             match_valid;
  logic [3:0][11:0]       match_bucket;
  logic [3:0]             match_hit;
  logic [3:0]             match_park;
  logic [3:0]             match_release;
  logic [3:0][5:0]        match_pool;
  logic [11:0]            drain_bucket;
  logic [3:0]             drain_busy;
  logic [3:0]             park_valid;
  logic [3:0][63:0]       park_desc;
  logic [3:0]             park_taken;
  logic [3:0]             park_pending;
  logic [3:0]             release_valid;
  logic [3:0][63:0]       release_desc;
  logic [5:0]             release_pool;
  logic [3:0]             release_open;
  logic [3:0]             release_taken;
  logic [3:0]             writeback_valid;
  logic [3:0][11:0]       writeback_bucket;
  logic [3:0][5:0]        writeback_pool;
  logic [3:0]             writeback_ready;
  logic [3:0]             writeback_done;
  logic [3:0]             table_filled;
  logic                   fill_done;

  logic [3:0]             port_valid;
  logic [3:0][5:0]        port_pool;
  logic [3:0][63:0]       port_desc;
  logic [3:0]             port_grant;
  logic                   marker_valid;
  logic [5:0]             marker_pool;
  logic [4:0]             marker_index;
  logic                   marker_grant;

  logic [POOLS-1:0]       fifo_ready;
  logic [POOLS-1:0]       fifo_push;
  logic [POOLS-1:0][63:0] fifo_push_desc;
  logic [POOLS-1:0]       fifo_push_marker;
  logic [POOLS-1:0]       fifo_valid;
  logic [POOLS-1:0][63:0] fifo_desc;
  logic [POOLS-1:0]       fifo_marker;
  logic [POOLS-1:0]       fifo_pop;

  logic [7:0]             rsp_valid;
  logic [7:0][63:0]       rsp_desc;
  logic [7:0][5:0]        rsp_pool;
  logic [7:0]             rsp_marker;
  logic [7:0]             rsp_credit;
  logic [7:0]             mret_valid;
  logic [7:0][4:0]        mret_tag;

  logic [3:0]             sample_valid;
  logic [3:0][11:0]       sample_bucket;
  logic [3:0][5:0]        sample_pool;
  logic                   install_valid;
  logic [11:0]            install_bucket;
  logic [5:0]             install_old;
  logic [5:0]             install_new;
  logic                   install_ready;
  logic [31:0]            entry_live;
  logic [31:0][11:0]      entry_bucket;
  logic                   migration_done;
  logic [3:0]             drop_count;
  logic [5:0]             live_count;
  logic                   counters_ready;

  logic                   engine_enable;
  logic [15:0]            window;
  logic [15:0]            min_gap;
  logic                   move_valid;
  logic [11:0]            move_bucket;
  logic [5:0]             move_pool;
  logic                   move_pending;
  logic                   move_refused;
  logic                   move_busy;
  logic                   pass_running;

  logic                   ring_req;
  logic                   ring_cmd_write;
  logic [7:0]             ring_cmd_addr;
  logic [15:0]            ring_cmd_wdata;
  logic                   core_ack;
  logic [15:0]            core_ack_rdata;
  logic                   core_ack_in_reset;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  plb_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .hold        (hold),
    .rst         (rst)
  );

  plb_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .hold        (),
    .rst         (ring_rst)
  );

  // Port bundles
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_desc = {rx3_desc, rx2_desc, rx1_desc, rx0_desc};
  assign {rx3_ready, rx2_ready, rx1_ready, rx0_ready} = rx_ready;

  assign {rsp7_valid, rsp6_valid, rsp5_valid, rsp4_valid, rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid} = rsp_valid;
  assign {rsp7_desc, rsp6_desc, rsp5_desc, rsp4_desc, rsp3_desc, rsp2_desc, rsp1_desc, rsp0_desc} = rsp_desc;
  assign {rsp7_pool, rsp6_pool, rsp5_pool, rsp4_pool, rsp3_pool, rsp2_pool, rsp1_pool, rsp0_pool} = rsp_pool;
  assign {rsp7_marker, rsp6_marker, rsp5_marker, rsp4_marker, rsp3_marker, rsp2_marker, rsp1_marker, rsp0_marker} = rsp_marker;
  assign rsp_credit = {rsp7_credit, rsp6_credit, rsp5_credit, rsp4_credit, rsp3_credit, rsp2_credit, rsp1_credit, rsp0_credit};
  assign mret_valid = {rsp7_mret_valid, rsp6_mret_valid, rsp5_mret_valid, rsp4_mret_valid,
                       rsp3_mret_valid, rsp2_mret_valid, rsp1_mret_valid, rsp0_mret_valid};
  assign mret_tag = {rsp7_mret_tag, rsp6_mret_tag, rsp5_mret_tag, rsp4_mret_tag,
                     rsp3_mret_tag, rsp2_mret_tag, rsp1_mret_tag, rsp0_mret_tag};

  // Lanes
  assign fill_done = (table_filled == 4'hF) && counters_ready;

  plb_lane #(
    .POOLS (POOLS)
  ) u_lane0 (
    .clk              (core_clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .hold             (hold),
    .counters_ready   (counters_ready),
    .rx_valid         (rx_valid[0]),
    .rx_desc          (rx_desc[0]),
    .rx_ready         (rx_ready[0]),
    .match_next       (match_next[0]),
    .match_hold       (match_hold[0]),
    .match_valid      (match_valid[0]),
    .match_bucket     (match_bucket[0]),
    .match_hit        (match_hit[0]),
    .match_park       (match_park[0]),
    .match_release    (match_release[0]),
    .match_pool       (match_pool[0]),
    .drain_bucket     (drain_bucket),
    .drain_busy       (drain_busy[0]),
    .park_valid       (park_valid[0]),
    .park_desc        (park_desc[0]),
    .park_taken       (park_taken[0]),
    .park_pending     (park_pending[0]),
    .release_valid    (release_valid[0]),
    .release_desc     (release_desc[0]),
    .release_pool     (release_pool),
    .release_open     (release_open[0]),
    .release_taken    (release_taken[0]),
    .port_valid       (port_valid[0]),
    .port_pool        (port_pool[0]),
    .port_desc        (port_desc[0]),
    .port_grant       (port_grant[0]),
    .writeback_valid  (writeback_valid[0]),
    .writeback_bucket (writeback_bucket[0]),
    .writeback_pool   (writeback_pool[0]),
    .writeback_ready  (writeback_ready[0]),
    .writeback_done   (writeback_done[0]),
    .table_filled     (table_filled[0]),
    .sample_valid     (sample_valid[0]),
    .sample_bucket    (sample_bucket[0]),
    .sample_pool      (sample_pool[0])
  );

  plb_lane #(
    .POOLS (POOLS)
  ) u_lane1 (
    .clk              (core_clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .hold             (hold),
    .counters_ready   (counters_ready),
    .rx_valid         (rx_valid[1]),
    .rx_desc          (rx_desc[1]),
    .rx_ready         (rx_ready[1]),
    .match_next       (match_next[1]),
    .match_hold       (match_hold[1]),
    .match_valid      (match_valid[1]),
    .match_bucket     (match_bucket[1]),
    .match_hit        (match_hit[1]),
    .match_park       (match_park[1]),
    .match_release    (match_release[1]),
    .match_pool       (match_pool[1]),
    .drain_bucket     (drain_bucket),
    .drain_busy       (drain_busy[1]),
    .park_valid       (park_valid[1]),
    .park_desc        (park_desc[1]),
    .park_taken       (park_taken[1]),
    .park_pending     (park_pending[1]),
    .release_valid    (release_valid[1]),
    .release_desc     (release_desc[1]),
    .release_pool     (release_pool),
    .release_open     (release_open[1]),
    .release_taken    (release_taken[1]),
    .port_valid       (port_valid[1]),
    .port_pool        (port_pool[1]),
    .port_desc        (port_desc[1]),
    .port_grant       (port_grant[1]),
    .writeback_valid  (writeback_valid[1]),
    .writeback_bucket (writeback_bucket[1]),
    .writeback_pool   (writeback_pool[1]),
    .writeback_ready  (writeback_ready[1]),
    .writeback_done   (writeback_done[1]),
    .table_filled     (table_filled[1]),
    .sample_valid     (sample_valid[1]),
    .sample_bucket    (sample_bucket[1]),
    .sample_pool      (sample_pool[1])
  );

  plb_lane #(
    .POOLS (POOLS)
  ) u_lane2 (
    .clk              (core_clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .hold             (hold),
    .counters_ready   (counters_ready),
    .rx_valid         (rx_valid[2]),
    .rx_desc          (rx_desc[2]),
    .rx_ready         (rx_ready[2]),
    .match_next       (match_next[2]),
    .match_hold       (match_hold[2]),
    .match_valid      (match_valid[2]),
    .match_bucket     (match_bucket[2]),
    .match_hit        (match_hit[2]),
    .match_park       (match_park[2]),
    .match_release    (match_release[2]),
    .match_pool       (match_pool[2]),
    .drain_bucket     (drain_bucket),
    .drain_busy       (drain_busy[2]),
    .park_valid       (park_valid[2]),
    .park_desc        (park_desc[2]),
    .park_taken       (park_taken[2]),
    .park_pending     (park_pending[2]),
    .release_valid    (release_valid[2]),
    .release_desc     (release_desc[2]),
    .release_pool     (release_pool),
    .release_open     (release_open[2]),
    .release_taken    (release_taken[2]),
    .port_valid       (port_valid[2]),
    .port_pool        (port_pool[2]),
    .port_desc        (port_desc[2]),
    .port_grant       (port_grant[2]),
    .writeback_valid  (writeback_valid[2]),
    .writeback_bucket (writeback_bucket[2]),
    .writeback_pool   (writeback_pool[2]),
    .writeback_ready  (writeback_ready[2]),
    .writeback_done   (writeback_done[2]),
    .table_filled     (table_filled[2]),
    .sample_valid     (sample_valid[2]),
    .sample_bucket    (sample_bucket[2]),
    .sample_pool      (sample_pool[2])
  );

  plb_lane #(
    .POOLS (POOLS)
  ) u_lane3 (
    .clk              (core_clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .hold             (hold),
    .counters_ready   (counters_ready),
    .rx_valid         (rx_valid[3]),
    .rx_desc          (rx_desc[3]),
    .rx_ready         (rx_ready[3]),
    .match_next       (match_next[3]),
    .match_hold       (match_hold[3]),
    .match_valid      (match_valid[3]),
    .match_bucket     (match_bucket[3]),
    .match_hit        (match_hit[3]),
    .match_park       (match_park[3]),
    .match_release    (match_release[3]),
    .match_pool       (match_pool[3]),
    .drain_bucket     (drain_bucket),
    .drain_busy       (drain_busy[3]),
    .park_valid       (park_valid[3]),
    .park_desc        (park_desc[3]),
    .park_taken       (park_taken[3]),
    .park_pending     (park_pending[3]),
    .release_valid    (release_valid[3]),
    .release_desc     (release_desc[3]),
    .release_pool     (release_pool),
    .release_open     (release_open[3]),
    .release_taken    (release_taken[3]),
    .port_valid       (port_valid[3]),
    .port_pool        (port_pool[3]),
    .port_desc        (port_desc[3]),
    .port_grant       (port_grant[3]),
    .writeback_valid  (writeback_valid[3]),
    .writeback_bucket (writeback_bucket[3]),
    .writeback_pool   (writeback_pool[3]),
    .writeback_ready  (writeback_ready[3]),
    .writeback_done   (writeback_done[3]),
    .table_filled     (table_filled[3]),
    .sample_valid     (sample_valid[3]),
    .sample_bucket    (sample_bucket[3]),
    .sample_pool      (sample_pool[3])
  );

  // Redirect table and park buffers
  plb_redirect u_redirect (
    .clk              (core_clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .tables_filled    (fill_done),
    .match_next       (match_next),
    .match_hold       (match_hold),
    .match_valid      (match_valid),
    .match_bucket     (match_bucket),
    .match_hit        (match_hit),
    .match_park       (match_park),
    .match_release    (match_release),
    .match_pool       (match_pool),
    .install_valid    (install_valid),
    .install_bucket   (install_bucket),
    .install_old      (install_old),
    .install_new      (install_new),
    .install_ready    (install_ready),
    .drain_bucket     (drain_bucket),
    .drain_busy       (drain_busy),
    .marker_valid     (marker_valid),
    .marker_pool      (marker_pool),
    .marker_index     (marker_index),
    .marker_grant     (marker_grant),
    .marker_out       (rsp_valid & rsp_marker),
    .mret_valid       (mret_valid),
    .mret_tag         (mret_tag),
    .park_valid       (park_valid),
    .park_desc        (park_desc),
    .park_taken       (park_taken),
    .park_pending     (park_pending),
    .release_valid    (release_valid),
    .release_desc     (release_desc),
    .release_pool     (release_pool),
    .release_open     (release_open),
    .release_taken    (release_taken),
    .writeback_valid  (writeback_valid),
    .writeback_bucket (writeback_bucket),
    .writeback_pool   (writeback_pool),
    .writeback_ready  (writeback_ready),
    .writeback_done   (writeback_done),
    .migration_done   (migration_done),
    .drop_count       (drop_count),
    .live_count       (live_count),
    .entry_live       (entry_live),
    .entry_bucket     (entry_bucket)
  );

  // Crossbar and pool queues
  plb_pool_xbar #(
    .POOLS (POOLS)
  ) u_xbar (
    .clk          (core_clk),
    .rst          (rst),
    .lane_valid   (port_valid),
    .lane_pool    (port_pool),
    .lane_desc    (port_desc),
    .lane_grant   (port_grant),
    .marker_valid (marker_valid),
    .marker_pool  (marker_pool),
    .marker_index (marker_index),
    .marker_grant (marker_grant),
    .fifo_ready   (fifo_ready),
    .fifo_push    (fifo_push),
    .fifo_desc    (fifo_push_desc),
    .fifo_marker  (fifo_push_marker)
  );

  for (genvar p = 0; p < POOLS; p++) begin : g_pool
    plb_pool_fifo u_fifo (
      .clk         (core_clk),
      .rst         (rst),
      .test_mode   (test_mode),
      .push        (fifo_push[p]),
      .push_desc   (fifo_push_desc[p]),
      .push_marker (fifo_push_marker[p]),
      .ready       (fifo_ready[p]),
      .head_valid  (fifo_valid[p]),
      .head_desc   (fifo_desc[p]),
      .head_marker (fifo_marker[p]),
      .pop         (fifo_pop[p])
    );
  end

  // Responders, pool p drains to responder p mod 8
  for (genvar r = 0; r < 8; r++) begin : g_resp
    localparam int COUNT = (POOLS - r + 7) / 8;

    logic [COUNT-1:0]       head_valid;
    logic [COUNT-1:0][63:0] head_desc;
    logic [COUNT-1:0]       head_marker;
    logic [COUNT-1:0]       pop;

    for (genvar k = 0; k < COUNT; k++) begin : g_queue
      assign head_valid[k] = fifo_valid[r + 8 * k];
      assign head_desc[k] = fifo_desc[r + 8 * k];
      assign head_marker[k] = fifo_marker[r + 8 * k];
      assign fifo_pop[r + 8 * k] = pop[k];
    end

    plb_responder #(
      .POOLS (POOLS),
      .INDEX (r)
    ) u_resp (
      .clk         (core_clk),
      .rst         (rst),
      .head_valid  (head_valid),
      .head_desc   (head_desc),
      .head_marker (head_marker),
      .pop         (pop),
      .credit      (rsp_credit[r]),
      .rsp_valid   (rsp_valid[r]),
      .rsp_desc    (rsp_desc[r]),
      .rsp_pool    (rsp_pool[r]),
      .rsp_marker  (rsp_marker[r])
    );
  end

  // Rebalance engine
  plb_rebalance #(
    .POOLS (POOLS)
  ) u_rebalance (
    .clk            (core_clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .sample_valid   (sample_valid),
    .sample_bucket  (sample_bucket),
    .sample_pool    (sample_pool),
    .install_valid  (install_valid),
    .install_bucket (install_bucket),
    .install_old    (install_old),
    .install_new    (install_new),
    .install_ready  (install_ready),
    .entry_live     (entry_live),
    .entry_bucket   (entry_bucket),
    .engine_enable  (engine_enable),
    .window         (window),
    .min_gap        (min_gap),
    .move_valid     (move_valid),
    .move_bucket    (move_bucket),
    .move_pool      (move_pool),
    .move_pending   (move_pending),
    .move_refused   (move_refused),
    .move_busy      (move_busy),
    .pass_running   (pass_running),
    .counters_ready (counters_ready)
  );

  // Register ring and core registers
  plb_ring u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (ring_req),
    .cmd_write      (ring_cmd_write),
    .cmd_addr       (ring_cmd_addr),
    .cmd_wdata      (ring_cmd_wdata),
    .ack            (core_ack),
    .ack_rdata      (core_ack_rdata),
    .ack_in_reset   (core_ack_in_reset)
  );

  plb_regs #(
    .POOLS (POOLS)
  ) u_regs (
    .clk            (core_clk),
    .rst            (rst),
    .req            (ring_req),
    .cmd_write      (ring_cmd_write),
    .cmd_addr       (ring_cmd_addr),
    .cmd_wdata      (ring_cmd_wdata),
    .ack            (core_ack),
    .ack_rdata      (core_ack_rdata),
    .ack_in_reset   (core_ack_in_reset),
    .engine_enable  (engine_enable),
    .window         (window),
    .min_gap        (min_gap),
    .move_valid     (move_valid),
    .move_bucket    (move_bucket),
    .move_pool      (move_pool),
    .move_pending   (move_pending),
    .move_refused   (move_refused),
    .move_busy      (move_busy),
    .migration_done (migration_done),
    .drop_count     (drop_count),
    .live_count     (live_count),
    .fill_done      (fill_done),
    .pass_running   (pass_running)
  );

endmodule
