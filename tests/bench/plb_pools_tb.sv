// Pool fill, load gap and L4 wait bench

`define POOLS_TB_LANE(n) \
    .rx``n``_valid (rx_valid[n]), \
    .rx``n``_desc (rx_desc[n]), \
    .rx``n``_ready (rx_ready[n]),

`define POOLS_TB_RESPONDER(n) \
    .rsp``n``_valid (rsp_valid[n]), \
    .rsp``n``_desc (rsp_desc[n]), \
    .rsp``n``_pool (rsp_pool[n]), \
    .rsp``n``_marker (rsp_marker[n]), \
    .rsp``n``_credit (rsp_credit[n]), \
    .rsp``n``_mret_valid (rsp_mret_valid[n]), \
    .rsp``n``_mret_tag (rsp_mret_tag[n]),

module plb_pools_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import plb_tb_pkg::*;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [3:0]  rx_valid;
  logic [63:0] rx_desc [4];
  wire  [3:0]  rx_ready;
  wire  [7:0]  rsp_valid;
  wire  [63:0] rsp_desc [8];
  wire  [5:0]  rsp_pool [8];
  wire  [7:0]  rsp_marker;
  logic [7:0]  rsp_credit;
  logic [7:0]  rsp_mret_valid;
  logic [4:0]  rsp_mret_tag [8];
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  plb dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    `POOLS_TB_LANE(0)
    `POOLS_TB_LANE(1)
    `POOLS_TB_LANE(2)
    `POOLS_TB_LANE(3)
    `POOLS_TB_RESPONDER(0)
    `POOLS_TB_RESPONDER(1)
    `POOLS_TB_RESPONDER(2)
    `POOLS_TB_RESPONDER(3)
    `POOLS_TB_RESPONDER(4)
    `POOLS_TB_RESPONDER(5)
    `POOLS_TB_RESPONDER(6)
    `POOLS_TB_RESPONDER(7)
    .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .scan_en (scan_en),
    .test_mode (test_mode)
  );

  // Sizes from the specification
  localparam int FIFO_DEPTH = 4;
  localparam int MAX_POOLS = 64;
  localparam int PASS_BASE = 4230;
  localparam int WIDE_WINDOW = 65535;

  // Lane modes
  localparam int LANE_IDLE = 0;
  localparam int LANE_SCRIPT = 1;
  localparam int LANE_FILL = 2;
  localparam int LANE_BLOCKS = 3;

  // Fill run
  localparam int KEYS_PER_POOL = 3;
  localparam int PROBED_POOL = 22;
  localparam int TARGET_LEFT = 2;
  localparam int TARGET_REQUESTS = 3;
  localparam int EXTRA_REQUESTS = 24;
  localparam int FILL_LIMIT = 3000;
  localparam int SETTLE_CYCLES = 32;
  localparam int STOP_LIMIT = 64;
  localparam int HOLD_CYCLES = 200;

  // Gap run
  localparam int CALIBRATION_WINDOW = 64;
  localparam int CALIBRATION_CYCLES = 384;
  localparam int STRAY_FIRST = 4096;
  localparam int STRAY_BLOCKS = 16;
  localparam int POLL_CYCLES = 1000;
  localparam int MOVE_MARGIN = 2000;
  localparam int HOT_BUCKETS = 80;
  localparam int LOAD_LIMIT = 1023;

  // L4 run
  localparam int WAIT_WINDOW = 48;
  localparam int LOAD_CYCLES = 480;
  localparam int STALL_REQUESTS = 64;
  localparam int STALL_SETTLE = 32;
  localparam int FILLER_POOLS = 8;
  localparam int AFTER_REQUESTS = 8;

  // Time limits
  localparam int DRAIN_LIMIT = 6000;
  localparam int FREE_LIMIT = 4000;

  // Run settings
  string  test_name;
  int     seed;
  int     core_period_ps;
  int     core_high_ps;
  int     ring_period_ps;
  int     errors;
  int     pools;
  string  step_name;
  longint watchdog_cycles;

  // Core clock state
  longint cycle;

  // Ownership
  int owner [BUCKETS];

  // Request records, indexed by the header-buffer handle
  bit          rec_live [65536];
  bit          rec_offered [65536];
  bit [63:0]   rec_desc [65536];
  int          rec_lane [65536];
  int          rec_pool [65536];
  int unsigned rec_seq [65536];
  longint      rec_cycle [65536];
  int unsigned seq_in [bit [49:0]];
  int unsigned seq_out [bit [49:0]];
  int          outstanding;
  int          pool_held [MAX_POOLS];
  longint      requests_checked;
  bit [15:0]   next_handle;

  // Lanes
  int        lane_mode [LANES];
  bit [47:0] script [LANES][$];
  bit        lane_repeat [LANES];
  bit        offering [LANES];
  int        offer_pool [LANES];
  longint    lane_accepted [LANES];
  int        stopped_run [LANES];
  int        track_lane;
  int        lane_handles [$];
  int        lane_departed;

  // Fill mode
  bit [47:0] pool_keys [MAX_POOLS][$];
  int        fill_limit [MAX_POOLS];

  // Block schedule
  int        block_shift;
  int        block_slot;
  bit [47:0] pattern [$];
  int        pattern_index;
  bit [47:0] stray_key;
  bit        strays_on;
  longint    first_block;
  longint    late_offers;

  // Migration in progress
  bit     markers_allowed;
  bit     mig_open;
  int     mig_old;
  int     mig_tag;
  longint mig_marker_cycle;
  bit     mig_returned;
  longint mig_return_cycle;
  int     mig_bucket;
  int     mig_new;
  bit     after_marker [BUCKETS];
  int     expect_old;
  int     expect_new;
  int     expect_bucket;
  bit     bucket_allowed [BUCKETS];
  int     migrations;
  int     markers_seen;

  // Request held in L4 across a pass
  int     l4_handle;
  int     l4_pool;
  longint l4_left_cycle;
  int     l4_left_pool;
  bit     l4_before_marker;
  int     moved_old;
  int     moved_new;
  longint after_pass_cycle;
  int     after_pass_bucket;

  // Responder model
  int     credits [8];
  longint credit_counted [8][$];
  longint credit_due [8][$];
  bit     credit_is_marker [8][$];
  int     credit_tag [8][$];
  bit     credit_hold [8];
  longint mret_due [8][$];
  int     mret_tag [8][$];
  longint transfers;

  // Ring monitor
  bit        out_prev_valid;
  bit        out_prev_header;
  bit [15:0] out_header;
  longint    read_count;
  bit [15:0] read_value;

  function automatic void fail(string message);
    errors++;
    $error("FAIL cycle %0d, %s: %s", cycle, step_name, message);
  endfunction

  function automatic bit [47:0] random_key();
    return {16'($urandom), 32'($urandom)};
  endfunction

  // Search the low key bits for a key of the bucket
  function automatic bit [47:0] key_for_bucket(int bucket);
    bit [47:0] base;
    base = random_key();
    for (int i = 0; i < 65536; i++) begin
      if (bucket_of(base ^ 48'(i)) == bucket) begin
        return base ^ 48'(i);
      end
    end
    fail($sformatf("no key found for bucket %0d", bucket));
    return base;
  endfunction

  function automatic int bucket_of_pool(int pool);
    return pool + pools * $urandom_range((BUCKETS - 1 - pool) / pools, 0);
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  function automatic void accept(int lane, bit [63:0] desc);
    int handle;
    bit [49:0] order_key;
    handle = int'(desc[63:48]);
    if (rec_live[handle]) begin
      fail($sformatf("handle %04h accepted again while outstanding", handle));
    end
    order_key = {2'(lane), desc[47:0]};
    rec_live[handle] = 1'b1;
    rec_offered[handle] = 1'b0;
    rec_desc[handle] = desc;
    rec_lane[handle] = lane;
    rec_pool[handle] = owner[bucket_of(desc[47:0])];
    rec_cycle[handle] = cycle;
    rec_seq[handle] = seq_in.exists(order_key) ? seq_in[order_key] : 0;
    seq_in[order_key] = rec_seq[handle] + 1;
    pool_held[rec_pool[handle]]++;
    outstanding++;
    lane_accepted[lane]++;
    if (lane == track_lane) begin
      lane_handles.push_back(handle);
    end
  endfunction

  function automatic void bind_migration(int bucket, int pool);
    if (!mig_returned || cycle <= mig_return_cycle) begin
      fail($sformatf("bucket %0d left on pool %0d before the marker of pool %0d was returned", bucket, pool,
                     mig_old));
    end
    if (after_marker[bucket]) begin
      fail($sformatf("bucket %0d left on old pool %0d after its marker (tag %0d, cycle %0d)", bucket, mig_old,
                     mig_tag, mig_marker_cycle));
    end
    if (expect_bucket >= 0 && bucket != expect_bucket) begin
      fail($sformatf("the engine moved bucket %0d, the candidate rule names bucket %0d", bucket, expect_bucket));
    end else if (!bucket_allowed[bucket]) begin
      fail($sformatf("the engine moved bucket %0d, which is not a loaded bucket of pool %0d", bucket, mig_old));
    end
    if (expect_new >= 0 && pool != expect_new) begin
      fail($sformatf("bucket %0d moved to pool %0d, the coldest pool is %0d", bucket, pool, expect_new));
    end
    mig_bucket = bucket;
    mig_new = pool;
  endfunction

  function automatic void check_pool(int bucket, int pool);
    if (mig_open && mig_bucket == bucket) begin
      if (pool == mig_old) begin
        fail($sformatf("bucket %0d left on old pool %0d after its marker", bucket, pool));
      end else if (pool != mig_new) begin
        fail($sformatf("bucket %0d left on pool %0d, moving %0d -> %0d", bucket, pool, mig_old, mig_new));
      end else if (!mig_returned || cycle <= mig_return_cycle) begin
        fail($sformatf("bucket %0d left on new pool %0d before its marker was returned", bucket, pool));
      end
      moved_new++;
    end else if (pool == owner[bucket]) begin
      if (mig_open && mig_bucket < 0 && pool == mig_old) begin
        after_marker[bucket] = 1'b1;
      end
      if (bucket == after_pass_bucket) begin
        moved_old++;
      end
    end else if (mig_open && mig_bucket < 0 && owner[bucket] == mig_old) begin
      bind_migration(bucket, pool);
      moved_new++;
    end else begin
      fail($sformatf("bucket %0d left on pool %0d, its owner is %0d", bucket, pool, owner[bucket]));
    end
  endfunction

  function automatic void observe_request(int responder);
    bit [63:0] desc;
    bit [49:0] order_key;
    int handle;
    int bucket;
    int pool;
    desc = rsp_desc[responder];
    handle = int'(desc[63:48]);
    pool = int'(rsp_pool[responder]);
    if (!rec_live[handle]) begin
      fail($sformatf("responder %0d: descriptor %016h was never accepted or left twice", responder, desc));
      return;
    end
    if (rec_desc[handle] != desc) begin
      fail($sformatf("responder %0d: descriptor %016h left as %016h", responder, rec_desc[handle], desc));
    end
    order_key = {2'(rec_lane[handle]), desc[47:0]};
    if (seq_out.exists(order_key) ? seq_out[order_key] != rec_seq[handle] : rec_seq[handle] != 0) begin
      fail($sformatf("key %012h of lane %0d left out of order (request %0d)", desc[47:0], rec_lane[handle],
                     rec_seq[handle]));
    end
    seq_out[order_key] = rec_seq[handle] + 1;
    bucket = bucket_of(desc[47:0]);
    check_pool(bucket, pool);

    // Request that waited in L4 across the pass
    if (handle == l4_handle) begin
      l4_left_cycle = cycle;
      l4_left_pool = pool;
      l4_before_marker = markers_seen == 0;
      if (pool != l4_pool) begin
        fail($sformatf("the request that waited in L4 (handle %04h) left on pool %0d, it was resolved to %0d",
                       handle, pool, l4_pool));
      end
      if (markers_seen != 0) begin
        fail($sformatf("the request that waited in L4 (handle %04h) left after the marker", handle));
      end
    end
    if (after_pass_cycle >= 0 && rec_cycle[handle] > after_pass_cycle && bucket == after_pass_bucket
        && pool == l4_pool) begin
      fail($sformatf("handle %04h of bucket %0d, taken after the pass, left on old pool %0d", handle, bucket, pool));
    end

    pool_held[rec_pool[handle]]--;
    rec_live[handle] = 1'b0;
    outstanding--;
    requests_checked++;
    if (rec_lane[handle] == track_lane) begin
      lane_departed++;
    end
  endfunction

  function automatic void observe_marker(int responder);
    bit [63:0] desc;
    desc = rsp_desc[responder];
    if (desc[63:5] != 0) begin
      fail($sformatf("marker word %016h has bits above the tag", desc));
    end
    if (!markers_allowed) begin
      fail($sformatf("marker with tag %0d on pool %0d, no engine move is due", desc[4:0], rsp_pool[responder]));
    end
    if (mig_open) begin
      fail($sformatf("second marker, tag %0d on pool %0d, while the move from pool %0d is open", desc[4:0],
                     rsp_pool[responder], mig_old));
    end
    if (expect_old >= 0 && int'(rsp_pool[responder]) != expect_old) begin
      fail($sformatf("marker left on pool %0d, the hottest pool is %0d", rsp_pool[responder], expect_old));
    end
    mig_open = 1'b1;
    mig_old = int'(rsp_pool[responder]);
    mig_tag = int'(desc[4:0]);
    mig_marker_cycle = cycle;
    mig_returned = 1'b0;
    mig_bucket = -1;
    mig_new = -1;
    for (int b = 0; b < BUCKETS; b++) begin
      after_marker[b] = 1'b0;
    end
    markers_seen++;
  endfunction

  // ------------------------------------------------------------------
  // Core clock process

  function automatic void observe_responders();
    for (int r = 0; r < RESPONDERS; r++) begin
      if ($isunknown(rsp_valid[r])) begin
        fail($sformatf("unknown rspN_valid on responder %0d", r));
      end else if (rsp_valid[r]) begin
        if ($isunknown(rsp_desc[r]) || $isunknown(rsp_pool[r]) || $isunknown(rsp_marker[r])) begin
          fail($sformatf("responder %0d: unknown descriptor, pool or marker flag", r));
        end
        if (int'(rsp_pool[r]) >= pools || int'(rsp_pool[r]) % RESPONDERS != r) begin
          fail($sformatf("responder %0d: transfer from pool %0d", r, rsp_pool[r]));
        end
        if (credits[r] == 0) begin
          fail($sformatf("responder %0d: transfer without a credit", r));
        end else begin
          credits[r]--;
        end
        if (rsp_marker[r]) begin
          observe_marker(r);
        end else begin
          observe_request(r);
        end
        transfers++;
        credit_due[r].push_back(cycle + longint'($urandom_range(3, 1)));
        credit_is_marker[r].push_back(rsp_marker[r]);
        credit_tag[r].push_back(int'(rsp_desc[r][4:0]));
      end
    end

    // Count each return two cycles after the block samples it
    for (int r = 0; r < RESPONDERS; r++) begin
      while (credit_counted[r].size() > 0 && credit_counted[r][0] <= cycle) begin
        void'(credit_counted[r].pop_front());
        if (credits[r] < CREDITS) begin
          credits[r]++;
        end
      end
      if (rsp_credit[r]) begin
        credit_counted[r].push_back(cycle + 2);
      end
    end
  endfunction

  task automatic drive_responders();
    bit credit;
    bit mret;
    int tag;
    for (int r = 0; r < RESPONDERS; r++) begin
      credit = 1'b0;
      mret = 1'b0;
      tag = 0;
      if (credit_due[r].size() > 0 && credit_due[r][0] <= cycle && !credit_hold[r]) begin
        credit = 1'b1;
        void'(credit_due[r].pop_front());
        if (credit_is_marker[r].pop_front()) begin
          mret_due[r].push_back(cycle + longint'($urandom_range(4, 1)));
          mret_tag[r].push_back(credit_tag[r].pop_front());
        end else begin
          void'(credit_tag[r].pop_front());
        end
      end
      if (mret_due[r].size() > 0 && mret_due[r][0] <= cycle) begin
        mret = 1'b1;
        void'(mret_due[r].pop_front());
        tag = mret_tag[r].pop_front();
        if (!mig_open || r != mig_old % RESPONDERS || tag != mig_tag || mig_returned) begin
          fail($sformatf("responder %0d: bench returns tag %0d that it does not expect", r, tag));
        end
        mig_returned = 1'b1;
        mig_return_cycle = cycle + 1;
      end
      rsp_credit[r] <= credit;
      rsp_mret_valid[r] <= mret;
      rsp_mret_tag[r] <= mret ? 5'(tag) : 5'($urandom);
    end
  endtask

  function automatic bit [15:0] allocate_handle();
    while (rec_live[next_handle] || rec_offered[next_handle]) begin
      next_handle++;
    end
    next_handle++;
    return next_handle - 16'd1;
  endfunction

  // Pick a pool with room left below its fill limit, counting the offers of the other lanes
  function automatic bit fill_key(int lane, output bit [47:0] key);
    int start;
    int pool;
    int reserved;
    start = $urandom_range(pools - 1);
    for (int i = 0; i < pools; i++) begin
      pool = (start + i) % pools;
      reserved = pool_held[pool];
      for (int n = 0; n < LANES; n++) begin
        if (n != lane && offering[n] && offer_pool[n] == pool) begin
          reserved++;
        end
      end
      if (reserved < fill_limit[pool]) begin
        key = pool_keys[pool][$urandom_range(pool_keys[pool].size() - 1)];
        return 1'b1;
      end
    end
    key = '0;
    return 1'b0;
  endfunction

  // Lanes take turns in blocks of four cycles, so each block holds one sampling cycle
  function automatic bit block_key(int lane, output bit [47:0] key);
    longint block;
    block = (cycle + longint'(block_shift)) >> 2;
    key = '0;
    if (int'(block % LANES) != lane || pattern.size() == 0) begin
      return 1'b0;
    end
    if (block_slot >= 0 && int'((cycle + longint'(block_shift)) % 4) != block_slot) begin
      return 1'b0;
    end
    if (strays_on && block - first_block >= STRAY_FIRST && block - first_block < STRAY_FIRST + STRAY_BLOCKS) begin
      key = stray_key;
    end else begin
      key = pattern[pattern_index % pattern.size()];
      pattern_index++;
    end
    return 1'b1;
  endfunction

  function automatic bit next_key(int lane, output bit [47:0] key);
    key = '0;
    case (lane_mode[lane])
      LANE_SCRIPT: begin
        if (script[lane].size() == 0) begin
          return 1'b0;
        end
        key = script[lane].pop_front();
        if (lane_repeat[lane]) begin
          script[lane].push_back(key);
        end
        return 1'b1;
      end
      LANE_FILL: return fill_key(lane, key);
      LANE_BLOCKS: return block_key(lane, key);
      default: return 1'b0;
    endcase
  endfunction

  task automatic drive_lanes(bit [3:0] taken);
    bit [47:0] key;
    int handle;
    for (int n = 0; n < LANES; n++) begin
      if (offering[n] && !taken[n]) begin
        if (lane_mode[n] == LANE_BLOCKS) begin
          late_offers++;
        end
        continue;
      end
      if (next_key(n, key)) begin
        handle = int'(allocate_handle());
        rec_offered[handle] = 1'b1;
        offering[n] = 1'b1;
        offer_pool[n] = owner[bucket_of(key)];
        rx_valid[n] <= 1'b1;
        rx_desc[n] <= {16'(handle), key};
      end else begin
        offering[n] = 1'b0;
        rx_valid[n] <= 1'b0;
        rx_desc[n] <= {32'($urandom), 32'($urandom)};
      end
    end
  endtask

  function automatic void track_lanes();
    for (int n = 0; n < LANES; n++) begin
      if (rx_valid[n] && !rx_ready[n]) begin
        stopped_run[n]++;
      end else begin
        stopped_run[n] = 0;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    bit [3:0] taken;
    cycle = cycle + 1;
    taken = 4'b0;
    if (core_rst_n && pools > 0) begin
      if ($isunknown(rx_ready)) begin
        fail($sformatf("unknown rxN_ready %b", rx_ready));
      end
      for (int n = 0; n < LANES; n++) begin
        taken[n] = rx_valid[n] && rx_ready[n];
        if (taken[n]) begin
          accept(n, rx_desc[n]);
        end
      end
      observe_responders();
      track_lanes();
      drive_responders();
      drive_lanes(taken);
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Ring access

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (!out_prev_valid) begin
        out_header = ring_out_data;
      end else if (out_prev_header && out_header[15:14] == OP_READ && out_header[13:8] == NODE) begin
        read_value = ring_out_data;
        read_count++;
      end
    end
    out_prev_header = ring_out_valid && !out_prev_valid;
    out_prev_valid = ring_out_valid;
  end

  task automatic ring_send(bit [15:0] header, bit [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom);
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] value);
    ring_send(ring_header(OP_WRITE, NODE, address), value);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value);
    longint count;
    count = read_count;
    ring_send(ring_header(OP_READ, NODE, address), 16'($urandom));
    for (int i = 0; i < 8 && read_count == count; i++) begin
      @(negedge ring_clk);
    end
    if (read_count == count) begin
      fail($sformatf("ring read of register 0x%02h returned no data word", address));
    end
    value = read_value;
  endtask

  task automatic wait_core_idle(string what);
    bit [15:0] status;
    status = 16'h0001;
    for (int polls = 0; polls < 30 && status[0]; polls++) begin
      ring_read(STATUS, status);
    end
    if (status[0]) begin
      fail($sformatf("%s: core access never completed", what));
    end else if (status[2:1] != 2'b00) begin
      fail($sformatf("%s: STATUS reads %04h", what, status));
    end
  endtask

  task automatic core_write(bit [7:0] address, bit [15:0] value);
    ring_write(WDATA, value);
    ring_write(CMD, 16'h8000 | 16'(address));
    wait_core_idle($sformatf("write of core register 0x%02h", address));
  endtask

  task automatic core_read(bit [7:0] address, output bit [15:0] value);
    ring_write(CMD, 16'(address));
    wait_core_idle($sformatf("read of core register 0x%02h", address));
    ring_read(RDATA, value);
  endtask

  task automatic core_expect(bit [7:0] address, bit [15:0] expected, string what);
    bit [15:0] value;
    core_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
    end
  endtask

  // ------------------------------------------------------------------
  // Common steps

  task automatic core_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic lanes_idle();
    for (int n = 0; n < LANES; n++) begin
      lane_mode[n] = LANE_IDLE;
      lane_repeat[n] = 1'b0;
      script[n].delete();
    end
  endtask

  function automatic bit responders_busy();
    for (int r = 0; r < RESPONDERS; r++) begin
      if (credit_due[r].size() > 0 || mret_due[r].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit lanes_busy();
    for (int n = 0; n < LANES; n++) begin
      if (offering[n] || (script[n].size() > 0 && !lane_repeat[n] && lane_mode[n] == LANE_SCRIPT)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string held_text();
    string text;
    text = "";
    for (int p = 0; p < pools; p++) begin
      if (pool_held[p] != 0) begin
        text = {text, $sformatf(" pool %0d: %0d", p, pool_held[p])};
      end
    end
    return text;
  endfunction

  task automatic wait_drained(string what);
    int count;
    bit busy;
    count = 0;
    do begin
      @(negedge core_clk);
      count++;
      busy = outstanding > 0 || lanes_busy() || responders_busy() || (mig_open && !mig_returned);
    end while (busy && count < DRAIN_LIMIT);
    if (busy) begin
      fail($sformatf("%s: %0d requests outstanding (%s ), move open %0d, marker returned %0d, after %0d cycles",
                     what, outstanding, held_text(), mig_open, mig_returned, count));
    end
  endtask

  // Wait for every redirect entry to be free, then take the move into the ownership model
  task automatic close_move(string what);
    bit [15:0] value;
    longint start;
    start = cycle;
    core_read(STATE, value);
    while (value[5:0] != 0 && cycle - start < FREE_LIMIT) begin
      core_read(STATE, value);
    end
    if (value[5:0] != 0) begin
      fail($sformatf("%s: STATE reads %04h %0d cycles after the drain", what, value, cycle - start));
    end
    if (mig_open) begin
      if (mig_bucket < 0) begin
        fail($sformatf("%s: no request of the moved bucket left on a new pool", what));
      end else begin
        owner[mig_bucket] = mig_new;
      end
      mig_open = 1'b0;
      migrations++;
    end
    core_expect(MIGRATIONS, 16'(migrations), "MIGRATIONS");
  endtask

  // Poll STATE until bit 9 takes the given value
  task automatic wait_pass(bit running, int limit, int interval, output longint seen);
    bit [15:0] value;
    longint start;
    start = cycle;
    core_read(STATE, value);
    while (value[9] != running && cycle - start < limit) begin
      core_wait(interval);
      core_read(STATE, value);
    end
    seen = cycle;
    if (value[9] != running) begin
      fail($sformatf("STATE bit 9 did not %s within %0d cycles", running ? "rise" : "fall", limit));
    end
  endtask

  task automatic start_bench();
    bit [15:0] value;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int i = 0; i < FILL_CYCLES + 64 && rx_ready !== 4'hF; i++) begin
      @(negedge core_clk);
    end
    if (rx_ready !== 4'hF) begin
      fail($sformatf("rxN_ready %b after the core reset", rx_ready));
    end
    repeat (4) @(negedge ring_clk);
    core_read(POOLS_REG, value);
    if (value < 12 || value > 40) begin
      fail($sformatf("POOLS reads %0d, outside 12 to 40", value));
      value = 32;
    end
    for (int b = 0; b < BUCKETS; b++) begin
      owner[b] = b % int'(value);
    end
    @(negedge core_clk);
    pools = int'(value);
  endtask

  task automatic finish_bench();
    step_name = "end of run";
    core_expect(MARKER_DROPS, 16'd0, "MARKER_DROPS");
    core_expect(MIGRATIONS, 16'(migrations), "MIGRATIONS");
    $display("pools: %0d requests checked, %0d transfers, %0d migrations, %0d core cycles", requests_checked,
             transfers, migrations, cycle);
  endtask

  // ------------------------------------------------------------------
  // Every pool FIFO full

  function automatic bit fill_done();
    for (int p = 0; p < pools; p++) begin
      if (pool_held[p] != fill_limit[p]) begin
        return 1'b0;
      end
    end
    for (int r = 0; r < RESPONDERS; r++) begin
      if (credits[r] != 0) begin
        return 1'b0;
      end
    end
    for (int n = 0; n < LANES; n++) begin
      if (offering[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic fill_round(int round, int targets [LANES]);
    longint start;
    int accepted [LANES];
    string lanes_text;

    // Fill every pool, leaving room in the target pools
    step_name = $sformatf("fill round %0d", round);
    for (int p = 0; p < pools; p++) begin
      fill_limit[p] = FIFO_DEPTH;
    end
    for (int n = 0; n < LANES; n++) begin
      fill_limit[targets[n]] = TARGET_LEFT;
    end
    for (int r = 0; r < RESPONDERS; r++) begin
      credit_hold[r] = 1'b1;
    end
    for (int n = 0; n < LANES; n++) begin
      lane_mode[n] = LANE_FILL;
    end
    start = cycle;
    while (!fill_done() && cycle - start < FILL_LIMIT) begin
      @(negedge core_clk);
    end
    lanes_idle();
    if (!fill_done()) begin
      fail($sformatf("pools did not fill within %0d cycles:%s", FILL_LIMIT, held_text()));
    end

    // Settle with nothing to send
    core_wait(SETTLE_CYCLES);
    if (rx_ready !== 4'hF) begin
      fail($sformatf("rxN_ready %b with every request inside a pool FIFO", rx_ready));
    end

    // Overflow the target pools from every lane at once
    for (int n = 0; n < LANES; n++) begin
      accepted[n] = int'(lane_accepted[n]);
      repeat (TARGET_REQUESTS) begin
        script[n].push_back(pool_keys[targets[n]][$urandom_range(KEYS_PER_POOL - 1)]);
      end
      repeat (EXTRA_REQUESTS) begin
        int pool;
        pool = $urandom_range(pools - 1);
        script[n].push_back(pool_keys[pool][$urandom_range(KEYS_PER_POOL - 1)]);
      end
    end
    for (int n = 0; n < LANES; n++) begin
      lane_mode[n] = LANE_SCRIPT;
    end
    core_wait(STOP_LIMIT + HOLD_CYCLES);

    // Every lane stopped, every pool holds at least a full FIFO
    lanes_text = "";
    for (int n = 0; n < LANES; n++) begin
      accepted[n] = int'(lane_accepted[n]) - accepted[n];
      lanes_text = {lanes_text, $sformatf(" %0d->%0d", n, targets[n])};
      if (stopped_run[n] < HOLD_CYCLES) begin
        fail($sformatf("lane %0d is not held back (ready low for %0d cycles) with pool %0d full", n,
                       stopped_run[n], targets[n]));
      end
    end
    for (int p = 0; p < pools; p++) begin
      if (pool_held[p] < FIFO_DEPTH) begin
        fail($sformatf("pool %0d holds %0d requests after the overflow", p, pool_held[p]));
      end
    end
    $display("pools: round %0d, %0d pools full, lanes to pools%s stopped after %0d %0d %0d %0d requests", round,
             pools, lanes_text, accepted[0], accepted[1], accepted[2], accepted[3]);

    // Return the credits and drain
    for (int r = 0; r < RESPONDERS; r++) begin
      credit_hold[r] = 1'b0;
    end
    wait_drained($sformatf("drain of round %0d", round));
    lanes_idle();
    core_wait(4);
    for (int r = 0; r < RESPONDERS; r++) begin
      if (credits[r] != CREDITS) begin
        fail($sformatf("responder %0d holds %0d credits after the drain", r, credits[r]));
      end
    end
  endtask

  task automatic test_fill();
    int others [$];
    int targets [LANES];
    int round;
    int probes;
    int probed;

    step_name = "fill set-up";
    core_write(CONTROL, 16'h0000);

    // Keys of every pool
    while (1) begin
      bit [47:0] key;
      int pool;
      bit done;
      key = random_key();
      pool = bucket_of(key) % pools;
      if (pool_keys[pool].size() < KEYS_PER_POOL) begin
        pool_keys[pool].push_back(key);
      end
      done = 1'b1;
      for (int p = 0; p < pools; p++) begin
        done = done && pool_keys[p].size() == KEYS_PER_POOL;
      end
      if (done) begin
        break;
      end
    end

    // Target pools: pool 22 from two or four lanes, the others in turn
    probed = PROBED_POOL % pools;
    for (int p = 0; p < pools; p++) begin
      if (p != probed) begin
        others.push_back(p);
      end
    end
    others.shuffle();
    round = 0;
    while (others.size() > 0) begin
      probes = 0;
      for (int n = 0; n < LANES; n++) begin
        if (round % 5 == 4 || (n - round % LANES + LANES) % LANES < 2) begin
          targets[n] = probed;
          probes++;
        end else if (others.size() > 0) begin
          targets[n] = others.pop_front();
        end else begin
          targets[n] = probed;
          probes++;
        end
      end
      if (probes < 2) begin
        fail($sformatf("pool %0d has fewer than two lanes in round %0d", probed, round));
      end
      fill_round(round, targets);
      round++;
    end
    $display("pools: %0d rounds, every pool overflowed, pool %0d from two or four lanes in each", round, probed);
    close_move("fill");
  endtask

  // ------------------------------------------------------------------
  // MIN_GAP with a window of 65,535

  task automatic blocks_on(bit strays);
    pattern_index = 0;
    strays_on = strays;
    first_block = (cycle + longint'(block_shift)) >> 2;
    for (int n = 0; n < LANES; n++) begin
      lane_mode[n] = LANE_BLOCKS;
    end
  endtask

  task automatic blocks_off();
    lanes_idle();
    strays_on = 1'b0;
  endtask

  // Run a window of one bucket, which cannot move, for each setting until one ends it
  task automatic calibration_trials(string what, output bit found);
    bit [15:0] value;
    longint seen;
    found = 1'b0;
    for (int trial = 0; trial < 4 && !found; trial++) begin
      if (what == "shift") begin
        block_shift = 4 * trial;
      end else begin
        block_slot = trial;
      end
      blocks_on(1'b0);
      core_wait(CALIBRATION_CYCLES);
      blocks_off();
      wait_drained($sformatf("calibration, %0s %0d", what, trial));
      core_read(STATE, value);
      found = value[9];
    end
    if (!found) begin
      fail($sformatf("no block %0s ended a window of %0d samples", what, CALIBRATION_WINDOW));
      return;
    end
    wait_pass(1'b0, 2 * (PASS_BASE + pools), 100, seen);
  endtask

  // The sampling rotation cannot be seen at the ports, so find the lane order and then the block cycle that it samples
  task automatic calibrate(int hot_pool);
    bit found;
    step_name = "calibration";
    core_write(WINDOW, 16'(CALIBRATION_WINDOW));
    pattern.delete();
    pattern.push_back(key_for_bucket(bucket_of_pool(hot_pool)));
    block_slot = -1;
    calibration_trials("shift", found);
    if (found) begin
      calibration_trials("slot", found);
    end
    core_wait(MOVE_MARGIN);
    $display("pools: calibration, blocks shifted by %0d cycles, request in cycle %0d of each block, no move",
             block_shift, block_slot);
  endtask

  // Apply the candidate rule to the loads that a window of samples, taken in pattern order, leaves on the hot pool
  // Each bucket load stops at LOAD_LIMIT while the pool load counts every sample, so loads of the limit tie and the
  // lowest bucket number wins, even for a lone bucket that holds the whole pool load.
  function automatic int candidate_bucket(bit [47:0] keys [$], int samples, int difference);
    int load [BUCKETS] = '{default: 0};
    int best;
    int bucket;
    foreach (keys[i]) begin
      bucket = bucket_of(keys[i]);
      load[bucket] += samples / keys.size() + ((i < samples % keys.size()) ? 1 : 0);
    end
    best = -1;
    for (int b = 0; b < BUCKETS; b++) begin
      load[b] = (load[b] > LOAD_LIMIT) ? LOAD_LIMIT : load[b];
      if (load[b] >= 1 && load[b] < difference && (best < 0 || load[b] > load[best])) begin
        best = b;
      end
    end
    return best;
  endfunction

  task automatic wide_window(int gap, int hot_pool, int cold_pool, bit strays, bit expect_move,
                             bit [47:0] hot_keys [$], int candidate);
    longint start;
    longint pass_start;
    longint pass_end;
    int moves_before;
    string outcome;

    step_name = $sformatf("MIN_GAP %0d, %0s window", gap, strays ? "split" : "one-pool");
    pattern = hot_keys;
    moves_before = migrations;
    expect_old = hot_pool;
    expect_new = cold_pool;
    expect_bucket = candidate;
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_allowed[b] = 1'b0;
    end
    foreach (hot_keys[i]) begin
      bucket_allowed[bucket_of(hot_keys[i])] = 1'b1;
    end

    // Run the window until its pass starts
    start = cycle;
    late_offers = 0;
    blocks_on(strays);
    wait_pass(1'b1, 6 * WIDE_WINDOW, POLL_CYCLES, pass_start);
    blocks_off();
    markers_allowed = expect_move;
    wait_pass(1'b0, 2 * (PASS_BASE + pools), 100, pass_end);
    wait_drained("window drain");
    core_wait(MOVE_MARGIN);

    // Send every hot key once, so the moved bucket shows its new pool
    if (expect_move) begin
      if (!mig_open) begin
        fail($sformatf("pass at gap %0d with MIN_GAP %0d moved nothing", strays ? WIDE_WINDOW - STRAY_BLOCKS :
                       WIDE_WINDOW, gap));
      end
      foreach (hot_keys[i]) begin
        script[0].push_back(hot_keys[i]);
      end
      lane_mode[0] = LANE_SCRIPT;
      wait_drained("probe drain");
      lanes_idle();
    end
    close_move(step_name);
    markers_allowed = 1'b0;
    if (expect_move && migrations != moves_before + 1) begin
      fail("no move");
    end
    outcome = (migrations == moves_before) ? "skipped" :
              $sformatf("moved bucket %0d from pool %0d to %0d", mig_bucket, mig_old, mig_new);
    $display("pools: MIN_GAP %0d, window of %0d samples%0s, pass %0d cycles after the start (%0d late offers): %0s",
             gap, WIDE_WINDOW, strays ? $sformatf(" with %0d on pool %0d", STRAY_BLOCKS, bucket_of(stray_key) % pools)
             : " on one pool", pass_start - start, late_offers, outcome);
  endtask

  // A window of 65,535 samples takes 262,140 cycles at one sample every fourth cycle, the most that the sampling
  // gives, so each run holds one window.
  task automatic test_gap();
    int gap;
    int hot_pool;
    int stray_pool;
    int hot_count;
    int heavy_bucket;
    int candidate;
    int samples;
    int bucket;
    int split;
    int hot_buckets [$];
    bit [47:0] hot_keys [$];
    bit [15:0] value;

    gap = 1;
    void'($value$plusargs("min_gap=%d", gap));
    split = 1;
    void'($value$plusargs("split=%d", split));
    hot_count = HOT_BUCKETS;
    void'($value$plusargs("hot=%d", hot_count));
    step_name = "gap set-up";

    // Hot pool, a stray pool on another responder, and pool 0 cold
    hot_pool = $urandom_range(pools - 1, 1);
    do begin
      stray_pool = $urandom_range(pools - 1, 1);
    end while (stray_pool % RESPONDERS == hot_pool % RESPONDERS);
    stray_key = key_for_bucket(bucket_of_pool(stray_pool));

    if (hot_count < 1 || hot_count > (BUCKETS - 1 - hot_pool) / pools + 1) begin
      fail($sformatf("pool %0d has no %0d buckets", hot_pool, hot_count));
      hot_count = 2;
    end

    // Hot buckets, the highest one twice
    // The doubled bucket is the highest, so with many hot buckets it alone reaches the load limit and a pass that
    // ignored the limit would take the same one. With two, both stop at the limit and the lower one must move.
    while (hot_buckets.size() < hot_count) begin
      bucket = bucket_of_pool(hot_pool);
      if (!(bucket inside {hot_buckets})) begin
        hot_buckets.push_back(bucket);
      end
    end
    hot_buckets.sort();
    foreach (hot_buckets[i]) begin
      hot_keys.push_back(key_for_bucket(hot_buckets[i]));
    end
    heavy_bucket = hot_buckets[hot_count - 1];
    if (hot_count > 1) begin
      hot_keys.push_back(hot_keys[hot_count - 1]);
    end

    // Candidate of the pass, with pool 0 cold at load 0
    samples = (split != 0) ? WIDE_WINDOW - STRAY_BLOCKS : WIDE_WINDOW;
    candidate = candidate_bucket(hot_keys, samples, samples);
    $display("pools: POOLS %0d, MIN_GAP %0d, hot pool %0d with %0d buckets, heaviest %0d, candidate %0d, %0s",
             pools, gap, hot_pool, hot_count, heavy_bucket, candidate,
             $sformatf("stray pool %0d, seed %0d", stray_pool, seed));

    core_write(MIN_GAP, 16'(gap));
    core_read(MIN_GAP, value);
    if (value != 16'(gap)) begin
      fail($sformatf("MIN_GAP reads %0d after a write of %0d", value, gap));
    end
    calibrate(hot_pool);
    core_write(WINDOW, 16'(WIDE_WINDOW));

    // Move only at a gap of MIN_GAP or more and with a candidate
    wide_window(gap, hot_pool, 0, split != 0, gap <= samples && candidate >= 0, hot_keys, candidate);
  endtask

  // ------------------------------------------------------------------
  // Request waiting in L4 across a pass

  task automatic test_l4_wait();
    int lane;
    int hot_pool;
    int hot_responder;
    int move_bucket;
    int light_bucket;
    bit [47:0] move_key;
    bit [47:0] light_key;
    int filler_list [$];
    longint start;
    longint stall_cycle;
    longint pass_start;
    longint pass_end;
    int l4_index;
    bit [15:0] value;

    step_name = "L4 set-up";
    lane = $urandom_range(LANES - 1);
    void'($value$plusargs("lane=%d", lane));
    core_write(WINDOW, 16'(WAIT_WINDOW));

    // Hot pool off responder 0, which pool 0 needs as the coldest pool
    do begin
      hot_pool = $urandom_range(pools - 1, 1);
    end while (hot_pool % RESPONDERS == 0);
    hot_responder = hot_pool % RESPONDERS;
    move_bucket = bucket_of_pool(hot_pool);
    do begin
      light_bucket = bucket_of_pool(hot_pool);
    end while (light_bucket == move_bucket);
    move_key = key_for_bucket(move_bucket);
    light_key = key_for_bucket(light_bucket);
    for (int p = 1; p < pools; p++) begin
      if (p % RESPONDERS != hot_responder) begin
        filler_list.push_back(p);
      end
    end
    filler_list.shuffle();
    $display("pools: POOLS %0d, lane %0d, bucket %0d of pool %0d beside bucket %0d, seed %0d", pools, lane,
             move_bucket, hot_pool, light_bucket, seed);

    // Load the hot pool, two thirds on the bucket that must move
    step_name = "L4 load";
    track_lane = lane;
    lane_handles.delete();
    lane_departed = 0;
    script[lane] = '{move_key, move_key, light_key};
    lane_repeat[lane] = 1'b1;
    lane_mode[lane] = LANE_SCRIPT;
    core_wait(LOAD_CYCLES);
    core_read(STATE, value);
    if (value[9] || value[5:0] != 0) begin
      fail($sformatf("STATE reads %04h before the stall", value));
    end

    // Withhold the hot responder's credits until the lane stops with the moving bucket in L4
    step_name = "L4 stall";
    credit_hold[hot_responder] = 1'b1;
    lane_mode[lane] = LANE_IDLE;
    while (offering[lane]) begin
      @(negedge core_clk);
    end
    lane_repeat[lane] = 1'b0;
    script[lane].delete();
    repeat (STALL_REQUESTS) begin
      script[lane].push_back(move_key);
    end
    lane_mode[lane] = LANE_SCRIPT;
    start = cycle;
    while (stopped_run[lane] < STALL_SETTLE && cycle - start < 500) begin
      @(negedge core_clk);
    end
    if (stopped_run[lane] < STALL_SETTLE) begin
      fail($sformatf("lane %0d does not stop with responder %0d out of credits", lane, hot_responder));
    end
    stall_cycle = cycle;

    // The pool FIFO holds the oldest four of the lane's stalled requests, the next one waits in L4
    if (lane_handles.size() - lane_departed <= FIFO_DEPTH) begin
      fail("fewer stalled requests than a full pool FIFO and L4");
    end
    l4_index = lane_departed + FIFO_DEPTH;
    l4_handle = lane_handles[l4_index];
    l4_pool = hot_pool;
    if (bucket_of(rec_desc[l4_handle][47:0]) != move_bucket) begin
      fail("the request in L4 is not of the moving bucket");
    end

    // Other lanes fill the window on cool pools until the pass starts
    step_name = "L4 pass";
    for (int n = 0; n < LANES; n++) begin
      if (n != lane) begin
        for (int i = 0; i < FILLER_POOLS; i++) begin
          int pool;
          pool = filler_list[(n * FILLER_POOLS + i) % filler_list.size()];
          script[n].push_back(key_for_bucket(bucket_of_pool(pool)));
        end
        lane_repeat[n] = 1'b1;
        lane_mode[n] = LANE_SCRIPT;
      end
    end
    expect_old = hot_pool;
    expect_new = 0;
    expect_bucket = move_bucket;
    bucket_allowed[move_bucket] = 1'b1;
    markers_allowed = 1'b1;
    wait_pass(1'b1, 20000, 20, pass_start);
    for (int n = 0; n < LANES; n++) begin
      if (n != lane) begin
        lane_mode[n] = LANE_IDLE;
        lane_repeat[n] = 1'b0;
        script[n].delete();
      end
    end
    wait_pass(1'b0, 2 * (PASS_BASE + pools), 20, pass_end);
    if (stopped_run[lane] < cycle - stall_cycle + STALL_SETTLE) begin
      fail($sformatf("lane %0d took a request during the pass", lane));
    end
    if (rec_live[l4_handle] == 1'b0) begin
      fail("the request in L4 left before the credits came back");
    end
    if (markers_seen != 0) begin
      fail("marker sent while the old pool's FIFO was full");
    end

    // Requests taken from here on are resolved after the install
    step_name = "L4 release";
    after_pass_cycle = cycle;
    after_pass_bucket = move_bucket;
    moved_old = 0;
    moved_new = 0;
    repeat (AFTER_REQUESTS) begin
      script[lane].push_back(move_key);
    end
    credit_hold[hot_responder] = 1'b0;
    wait_drained("L4 drain");
    lanes_idle();
    if (l4_left_cycle < 0) begin
      fail("the request in L4 never left");
    end
    close_move("L4 move");
    if (migrations != 1) begin
      fail($sformatf("%0d engine moves, expected one", migrations));
    end
    $display("pools: lane %0d stopped at cycle %0d, pass from %0d to %0d, request %04h in L4 (taken at %0d) %0s",
             lane, stall_cycle, pass_start, pass_end, l4_handle, rec_cycle[l4_handle],
             $sformatf("left on pool %0d at %0d %0s the marker", l4_left_pool, l4_left_cycle,
                       l4_before_marker ? "before" : "after"));
    $display("pools: bucket %0d moved from pool %0d to %0d, after the pass %0d requests left on the old pool, %0d on the new",
             mig_bucket >= 0 ? mig_bucket : move_bucket, hot_pool, mig_new, moved_old, moved_new);
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    real period_ns;

    // Settings
    test_name = "fill";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = (core_period_ps + 1) / 2;
    ring_period_ps = 4000;
    void'($urandom(seed));
    watchdog_cycles = (test_name == "gap") ? 700000 : 200000;

    // Bench state
    errors = 0;
    step_name = "set-up";
    cycle = 0;
    pools = 0;
    outstanding = 0;
    requests_checked = 0;
    transfers = 0;
    next_handle = 16'(seed * 4099);
    track_lane = -1;
    lane_departed = 0;
    block_shift = 0;
    block_slot = -1;
    pattern_index = 0;
    strays_on = 1'b0;
    first_block = 0;
    late_offers = 0;
    markers_allowed = 1'b0;
    mig_open = 1'b0;
    mig_old = -1;
    mig_tag = -1;
    mig_returned = 1'b0;
    mig_bucket = -1;
    mig_new = -1;
    expect_old = -1;
    expect_new = -1;
    expect_bucket = -1;
    migrations = 0;
    markers_seen = 0;
    l4_handle = -1;
    l4_pool = -1;
    l4_left_cycle = -1;
    l4_left_pool = -1;
    l4_before_marker = 1'b0;
    moved_old = 0;
    moved_new = 0;
    after_pass_cycle = -1;
    after_pass_bucket = -1;
    out_prev_valid = 1'b0;
    out_prev_header = 1'b0;
    read_count = 0;
    for (int p = 0; p < MAX_POOLS; p++) begin
      pool_held[p] = 0;
      fill_limit[p] = 0;
    end
    for (int n = 0; n < LANES; n++) begin
      lane_mode[n] = LANE_IDLE;
      lane_repeat[n] = 1'b0;
      offering[n] = 1'b0;
      offer_pool[n] = -1;
      lane_accepted[n] = 0;
      stopped_run[n] = 0;
    end
    for (int r = 0; r < RESPONDERS; r++) begin
      credits[r] = CREDITS;
      credit_hold[r] = 1'b0;
    end
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_allowed[b] = 1'b0;
      after_marker[b] = 1'b0;
    end

    // Inputs
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_valid = 4'b0;
    for (int n = 0; n < LANES; n++) begin
      rx_desc[n] = 64'd0;
    end
    rsp_credit = 8'b0;
    rsp_mret_valid = 8'b0;
    for (int r = 0; r < RESPONDERS; r++) begin
      rsp_mret_tag[r] = 5'd0;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    scan_in = 8'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // Clocks
    fork
      forever begin
        #((core_period_ps - core_high_ps) * 1ps);
        core_clk = 1'b1;
        #(core_high_ps * 1ps);
        core_clk = 1'b0;
      end
      begin
        #(1700 * 1ps);
        forever begin
          #((ring_period_ps / 2) * 1ps);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    start_bench();
    $display("pools: test %0s, POOLS %0d, seed %0d", test_name, pools, seed);
    case (test_name)
      "fill": test_fill();
      "gap": test_gap();
      "l4_wait": test_l4_wait();
      default: fail($sformatf("no test %0s", test_name));
    endcase
    finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

`undef POOLS_TB_LANE
`undef POOLS_TB_RESPONDER
