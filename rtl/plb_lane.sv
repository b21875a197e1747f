// Request lane

module plb_lane #(
  parameter int POOLS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        hold,
  input  logic        counters_ready,

  // request port
  input  logic        rx_valid,
  input  logic [63:0] rx_desc,
  output logic        rx_ready,

  // redirect match
  output logic [11:0] match_next,
  output logic        match_hold,
  output logic        match_valid,
  output logic [11:0] match_bucket,
  input  logic        match_hit,
  input  logic        match_park,
  input  logic        match_release,
  input  logic [5:0]  match_pool,

  // migration drain, park and release
  input  logic [11:0] drain_bucket,
  output logic        drain_busy,
  output logic        park_valid,
  output logic [63:0] park_desc,
  input  logic        park_taken,
  output logic        park_pending,
  input  logic        release_valid,
  input  logic [63:0] release_desc,
  input  logic [5:0]  release_pool,
  input  logic        release_open,
  output logic        release_taken,

  // crossbar port
  output logic        port_valid,
  output logic [5:0]  port_pool,
  output logic [63:0] port_desc,
  input  logic        port_grant,

  // table write-back
  input  logic        writeback_valid,
  input  logic [11:0] writeback_bucket,
  input  logic [5:0]  writeback_pool,
  output logic        writeback_ready,
  output logic        writeback_done,
  output logic        table_filled,

  // load samples
  output logic        sample_valid,
  output logic [11:0] sample_bucket,
  output logic [5:0]  sample_pool
);

  typedef struct packed {
    logic [63:0] desc;
    logic [11:0] bucket;
    logic [5:0]  pool;
    logic        park;
    logic        wait_release;
  } port_entry_t;

  logic        input_push;
  logic        input_pop;
  logic        input_main_valid;
  logic        input_spare_valid;
  logic        input_spare_next;
  logic [63:0] input_main;
  logic [63:0] input_spare;

  logic        l1_valid;
  logic        l1_free;
  logic        l1_move;
  logic [63:0] l1_desc;
  logic [11:0] l1_bucket;
  logic [11:0] hashed_bucket;

  logic        l2_valid;
  logic        l2_free;
  logic [63:0] l2_desc;
  logic [11:0] l2_bucket;
  logic        block_read;

  logic        l3_advance;
  logic        l3_stall;
  logic [5:0]  table_pool;
  port_entry_t resolved;

  logic        l4_pop;
  logic        l4_main_valid;
  logic        l4_spare_valid;
  port_entry_t l4_main;
  port_entry_t l4_spare;
  logic        own_ready;
  logic        own_taken;

  // Input skid, ready from a flop
  assign input_push = rx_valid && rx_ready;
  assign input_pop = input_main_valid && l1_free;
  assign input_spare_next = input_spare_valid ? !input_pop : (input_push && input_main_valid && !input_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      input_main_valid <= 1'b0;
      input_spare_valid <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      input_spare_valid <= input_spare_next;
      rx_ready <= !hold && table_filled && counters_ready && !input_spare_next;
      if (!input_main_valid || input_pop) begin
        input_main_valid <= input_spare_valid || input_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!input_main_valid || input_pop) begin
      input_main <= input_spare_valid ? input_spare : rx_desc;
    end
    if (input_push && input_main_valid && !input_pop) begin
      input_spare <= rx_desc;
    end
  end

  // L1 hash
  plb_crc u_crc (
    .key    (input_main[47:0]),
    .bucket (hashed_bucket)
  );

  assign l1_move = l1_valid && l2_free && !block_read;
  assign l1_free = !l1_valid || l1_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else if (input_pop) begin
      l1_valid <= 1'b1;
    end else if (l1_move) begin
      l1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (input_pop) begin
      l1_desc <= input_main;
      l1_bucket <= hashed_bucket;
    end
  end

  // L2 table read
  assign l3_advance = l2_valid && !l4_spare_valid;
  assign l3_stall = l2_valid && l4_spare_valid;
  assign l2_free = !l2_valid || l3_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else if (l1_move) begin
      l2_valid <= 1'b1;
    end else if (l3_advance) begin
      l2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (l1_move) begin
      l2_desc <= l1_desc;
      l2_bucket <= l1_bucket;
    end
  end

  plb_owner_table #(
    .POOLS (POOLS)
  ) u_table (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .read_valid       (l1_move),
    .read_word        (l1_bucket[11:3]),
    .entry_index      ({l2_bucket[11], l2_bucket[2:0]}),
    .entry_stall      (l3_stall),
    .entry_pool       (table_pool),
    .slot_free        (l2_free),
    .block_read       (block_read),
    .writeback_valid  (writeback_valid),
    .writeback_bucket (writeback_bucket),
    .writeback_pool   (writeback_pool),
    .writeback_ready  (writeback_ready),
    .writeback_done   (writeback_done),
    .filled           (table_filled)
  );

  // L3 resolve against the redirect table
  assign match_next = l1_bucket;
  assign match_hold = l3_stall;
  assign match_valid = l2_valid;
  assign match_bucket = l2_bucket;

  always_comb begin
    resolved.desc = l2_desc;
    resolved.bucket = l2_bucket;
    resolved.pool = match_hit ? match_pool : table_pool;
    resolved.park = match_hit && match_park;
    resolved.wait_release = match_hit && match_release;
  end

  // L4 skid at the crossbar port
  assign l4_pop = l4_main_valid && (own_taken || park_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      l4_main_valid <= 1'b0;
      l4_spare_valid <= 1'b0;
    end else begin
      if (!l4_main_valid || l4_pop) begin
        l4_main_valid <= l4_spare_valid || l3_advance;
        l4_spare_valid <= 1'b0;
      end else if (l3_advance) begin
        l4_spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!l4_main_valid || l4_pop) begin
      l4_main <= l4_spare_valid ? l4_spare : resolved;
    end
    if (l3_advance && l4_main_valid && !l4_pop) begin
      l4_spare <= resolved;
    end
  end

  // Release data goes ahead of own traffic
  assign own_ready = l4_main_valid && !l4_main.park && !(l4_main.wait_release && release_open);
  assign port_valid = release_valid || own_ready;
  assign port_pool = release_valid ? release_pool : l4_main.pool;
  assign port_desc = release_valid ? release_desc : l4_main.desc;
  assign release_taken = port_grant && release_valid;
  assign own_taken = port_grant && !release_valid;

  // Park writes and drain status
  assign park_valid = l4_main_valid && l4_main.park;
  assign park_desc = l4_main.desc;
  assign park_pending = (l4_main_valid && l4_main.park) || (l4_spare_valid && l4_spare.park);
  assign drain_busy = (l4_main_valid && !l4_main.park && (l4_main.bucket == drain_bucket))
                   || (l4_spare_valid && !l4_spare.park && (l4_spare.bucket == drain_bucket));

  // Load samples
  assign sample_valid = l4_pop;
  assign sample_bucket = l4_main.bucket;
  assign sample_pool = l4_main.pool;

  // Invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(l3_stall) || (table_pool == $past(table_pool)))
    else $error("stalled request changed its table entry");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !port_grant || port_valid)
    else $error("grant without a request");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !park_taken || (park_valid && !own_taken))
    else $error("park write without a park request");

endmodule
