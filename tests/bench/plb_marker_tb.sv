// Marker returns and drop count

`define MARKER_TB_LANE(n) \
    .rx``n``_valid (rx_valid[n]), \
    .rx``n``_desc (rx_desc[n]), \
    .rx``n``_ready (rx_ready[n]),

`define MARKER_TB_RESPONDER(n) \
    .rsp``n``_valid (rsp_valid[n]), \
    .rsp``n``_desc (rsp_desc[n]), \
    .rsp``n``_pool (rsp_pool[n]), \
    .rsp``n``_marker (rsp_marker[n]), \
    .rsp``n``_credit (rsp_credit[n]), \
    .rsp``n``_mret_valid (rsp_mret_valid[n]), \
    .rsp``n``_mret_tag (rsp_mret_tag[n]),

module plb_marker_tb;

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
  wire  [7:0]  rsp_mret_valid;
  wire  [4:0]  rsp_mret_tag [8];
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
    `MARKER_TB_LANE(0)
    `MARKER_TB_LANE(1)
    `MARKER_TB_LANE(2)
    `MARKER_TB_LANE(3)
    `MARKER_TB_RESPONDER(0)
    `MARKER_TB_RESPONDER(1)
    `MARKER_TB_RESPONDER(2)
    `MARKER_TB_RESPONDER(3)
    `MARKER_TB_RESPONDER(4)
    `MARKER_TB_RESPONDER(5)
    `MARKER_TB_RESPONDER(6)
    `MARKER_TB_RESPONDER(7)
    .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .scan_en (scan_en),
    .test_mode (test_mode)
  );

  // Burst run
  localparam int FIRST_BURST = 68;
  localparam logic [7:0] FIRST_RESPONDERS = 8'b0100_0110;
  localparam int FULL_FIRST = 200;
  localparam int FULL_LAST = 500;
  localparam int RANDOM_BURSTS = 5;
  localparam int RANDOM_FIRST = 40;
  localparam int RANDOM_LAST = 400;
  localparam int SETTLE_CYCLES = 600;
  localparam int COUNT_WRAP = 65536;

  // Early return run
  localparam int BEFORE_LAST = 2;
  localparam int PARKED_PER_LANE = 4;
  localparam int LATE_PER_LANE = 2;
  localparam int EARLY_DELAY = 30;
  localparam int EARLY_SPACING = 2;
  localparam int QUIET_CYCLES = 40;
  localparam int RESOLVE_CYCLES = 32;

  // Request kinds
  localparam int KIND_OTHER = 0;
  localparam int KIND_BEFORE = 1;
  localparam int KIND_PARKED = 2;
  localparam int KIND_LATE = 3;

  // Time limits
  localparam int ACCEPT_LIMIT = 400;
  localparam int MARKER_LIMIT = 200;
  localparam int DRAIN_LIMIT = 4000;
  localparam int FREE_LIMIT = 4000;
  localparam longint WATCHDOG_CYCLES = 400000;

  // Run settings
  string test_name;
  int    seed;
  int    core_period_ps;
  int    core_high_ps;
  int    ring_period_ps;
  int    errors;
  int    pools;
  string step_name;

  // Core clock state
  longint cycle;

  // Request records, indexed by the header-buffer handle
  bit        rec_live [65536];
  bit [63:0] rec_desc [65536];
  int        rec_lane [65536];
  int        rec_kind [65536];
  int        outstanding;
  longint    requests_checked;
  bit [15:0] next_handle;

  // Lanes
  bit [47:0] script [LANES][$];
  int        script_kind [LANES][$];
  bit        offering [LANES];
  int        offer_kind [LANES];

  // Commanded move of one bucket
  bit     move_open;
  int     move_bucket;
  int     old_pool;
  int     new_pool;
  int     old_responder;
  int     bucket_order [LANES][$];
  int     before_left;
  int     parked_left;
  int     late_left;
  int     marker_count;
  int     marker_tag;
  longint marker_cycle;
  bit     returned;
  longint return_cycle;
  longint first_new_cycle;

  // Responder model
  int     credits [8];
  longint credit_counted [8][$];
  longint credit_due [8][$];
  bit     credit_hold [8];
  longint transfers;

  // Marker return schedule, by the core edge that samples each return
  longint    plan_edge [8][$];
  int        plan_tag [8][$];
  bit [7:0]  mret_drive;
  bit [4:0]  tag_drive [8];

  // Answer in the marker's own cycle
  bit        answer_armed;
  bit        answer_valid;
  bit [4:0]  answer_tag;
  int        answer_responder;
  longint    answer_edge;

  // Marker return tally
  longint returns_seen;
  longint expected_drops;
  bit [15:0] drops_base;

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
  // Marker return ports

  for (genvar r = 0; r < RESPONDERS; r++) begin : g_return
    assign rsp_mret_valid[r] = mret_drive[r] || (answer_valid && answer_responder == r);
    assign rsp_mret_tag[r] = (answer_valid && answer_responder == r) ? answer_tag : tag_drive[r];
  end

  // Answer a marker in the cycle in which its transfer is on the port
  always @(negedge core_clk) begin
    if (answer_valid && cycle >= answer_edge) begin
      answer_valid = 1'b0;
    end
    if (answer_armed && rsp_valid[answer_responder] === 1'b1 && rsp_marker[answer_responder] === 1'b1) begin
      answer_armed = 1'b0;
      answer_valid = 1'b1;
      answer_tag = rsp_desc[answer_responder][4:0];
      answer_edge = cycle + 1;
    end
  end

  // ------------------------------------------------------------------
  // Scoreboard

  function automatic void accept(int lane, bit [63:0] desc);
    int handle;
    handle = int'(desc[63:48]);
    if (rec_live[handle]) begin
      fail($sformatf("handle %04h accepted again while outstanding", handle));
    end
    rec_live[handle] = 1'b1;
    rec_desc[handle] = desc;
    rec_lane[handle] = lane;
    rec_kind[handle] = offer_kind[lane];
    if (rec_kind[handle] == KIND_PARKED || rec_kind[handle] == KIND_LATE) begin
      bucket_order[lane].push_back(handle);
    end
    outstanding++;
  endfunction

  function automatic void check_moving(int handle, int lane, int pool);
    case (rec_kind[handle])
      KIND_BEFORE: begin
        if (pool != old_pool) begin
          fail($sformatf("request %04h of bucket %0d, taken before the move, left on pool %0d, expected old pool %0d",
                         handle, move_bucket, pool, old_pool));
        end
        if (marker_count > 0) begin
          fail($sformatf("request %04h of bucket %0d, taken before the move, left after the marker (cycle %0d)",
                         handle, move_bucket, marker_cycle));
        end
        before_left++;
      end
      KIND_PARKED, KIND_LATE: begin
        if (pool != new_pool) begin
          fail($sformatf("request %04h of bucket %0d left on pool %0d, the move goes from pool %0d to %0d", handle,
                         move_bucket, pool, old_pool, new_pool));
        end
        if (marker_count == 0) begin
          fail($sformatf("request %04h of bucket %0d left on pool %0d before the marker left pool %0d", handle,
                         move_bucket, pool, old_pool));
        end else if (!returned || cycle <= return_cycle) begin
          fail($sformatf("request %04h of bucket %0d left on pool %0d before its marker (tag %0d) was returned",
                         handle, move_bucket, pool, marker_tag));
        end
        if (bucket_order[lane].size() == 0 || bucket_order[lane][0] != handle) begin
          fail($sformatf("request %04h of bucket %0d left out of the arrival order of lane %0d", handle, move_bucket,
                         lane));
        end
        foreach (bucket_order[lane][i]) begin
          if (bucket_order[lane][i] == handle) begin
            bucket_order[lane].delete(i);
            break;
          end
        end
        if (first_new_cycle < 0) begin
          first_new_cycle = cycle;
        end
        if (rec_kind[handle] == KIND_PARKED) begin
          parked_left++;
        end else begin
          late_left++;
        end
      end
      default: begin
        fail($sformatf("request %04h of bucket %0d was sent as a request of another bucket", handle, move_bucket));
      end
    endcase
  endfunction

  function automatic void observe_request(int responder);
    bit [63:0] desc;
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
    bucket = bucket_of(desc[47:0]);
    if (move_bucket >= 0 && bucket == move_bucket) begin
      check_moving(handle, rec_lane[handle], pool);
    end else if (pool != bucket % pools) begin
      fail($sformatf("request %04h of bucket %0d left on pool %0d, its owner is %0d", handle, bucket, pool,
                     bucket % pools));
    end
    rec_live[handle] = 1'b0;
    outstanding--;
    requests_checked++;
  endfunction

  function automatic void observe_marker(int responder);
    bit [63:0] desc;
    desc = rsp_desc[responder];
    if (desc[63:5] != 0) begin
      fail($sformatf("marker word %016h has bits above the tag", desc));
    end
    if (!move_open) begin
      fail($sformatf("marker with tag %0d on pool %0d, no move is open", desc[4:0], rsp_pool[responder]));
    end else if (marker_count > 0) begin
      fail($sformatf("second marker, tag %0d on pool %0d", desc[4:0], rsp_pool[responder]));
    end else if (int'(rsp_pool[responder]) != old_pool) begin
      fail($sformatf("marker left on pool %0d, the old pool is %0d", rsp_pool[responder], old_pool));
    end
    marker_count++;
    marker_tag = int'(desc[4:0]);
    marker_cycle = cycle;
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
      end
    end

    // Count each credit two cycles after the block samples it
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

  // Take a return only on the old pool's responder, with the tag of a marker sent in an earlier cycle, and only once
  function automatic void observe_returns();
    for (int r = 0; r < RESPONDERS; r++) begin
      if (rsp_mret_valid[r]) begin
        returns_seen++;
        if (move_open && marker_count == 1 && cycle > marker_cycle && r == old_responder
            && int'(rsp_mret_tag[r]) == marker_tag && !returned) begin
          returned = 1'b1;
          return_cycle = cycle;
        end else begin
          expected_drops++;
        end
      end
    end
  endfunction

  task automatic drive_responders();
    for (int r = 0; r < RESPONDERS; r++) begin
      bit credit;
      credit = 1'b0;
      if (credit_due[r].size() > 0 && credit_due[r][0] <= cycle && !credit_hold[r]) begin
        credit = 1'b1;
        void'(credit_due[r].pop_front());
      end
      rsp_credit[r] <= credit;
      if (plan_edge[r].size() > 0 && plan_edge[r][0] <= cycle + 1) begin
        if (plan_edge[r][0] < cycle + 1) begin
          fail($sformatf("responder %0d: return planned for cycle %0d was late", r, plan_edge[r][0]));
        end
        void'(plan_edge[r].pop_front());
        mret_drive[r] <= 1'b1;
        tag_drive[r] <= 5'(plan_tag[r].pop_front());
      end else begin
        mret_drive[r] <= 1'b0;
        tag_drive[r] <= 5'($urandom);
      end
    end
  endtask

  function automatic bit [15:0] allocate_handle();
    while (rec_live[next_handle]) begin
      next_handle++;
    end
    next_handle++;
    return next_handle - 16'd1;
  endfunction

  task automatic drive_lanes(bit [3:0] taken);
    for (int n = 0; n < LANES; n++) begin
      if (offering[n] && !taken[n]) begin
        continue;
      end
      if (script[n].size() > 0) begin
        offering[n] = 1'b1;
        offer_kind[n] = script_kind[n].pop_front();
        rx_valid[n] <= 1'b1;
        rx_desc[n] <= {allocate_handle(), script[n].pop_front()};
      end else begin
        offering[n] = 1'b0;
        rx_valid[n] <= 1'b0;
        rx_desc[n] <= {32'($urandom), 32'($urandom)};
      end
    end
  endtask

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
      observe_returns();
      drive_responders();
      drive_lanes(taken);
    end
    if (cycle > WATCHDOG_CYCLES) begin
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

  function automatic bit returns_pending();
    for (int r = 0; r < RESPONDERS; r++) begin
      if (plan_edge[r].size() > 0) begin
        return 1'b1;
      end
    end
    return answer_armed || answer_valid;
  endfunction

  function automatic bit lanes_busy();
    for (int n = 0; n < LANES; n++) begin
      if (offering[n] || script[n].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit credits_busy();
    for (int r = 0; r < RESPONDERS; r++) begin
      if (!credit_hold[r] && credit_due[r].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_lanes_taken(string what);
    int count;
    count = 0;
    while (lanes_busy() && count < ACCEPT_LIMIT) begin
      @(negedge core_clk);
      count++;
    end
    if (lanes_busy()) begin
      fail($sformatf("%s: the lanes did not take their requests within %0d cycles (rxN_ready %b)", what,
                     ACCEPT_LIMIT, rx_ready));
    end
  endtask

  task automatic wait_drained(string what);
    int count;
    bit busy;
    count = 0;
    do begin
      @(negedge core_clk);
      count++;
      busy = outstanding > 0 || lanes_busy() || credits_busy() || returns_pending();
    end while (busy && count < DRAIN_LIMIT);
    if (busy) begin
      fail($sformatf("%s: %0d requests outstanding after %0d cycles", what, outstanding, count));
    end
  endtask

  // Plan one return, sampled at the given core edge
  function automatic void plan_return(int responder, longint sample_cycle, int tag);
    if (plan_edge[responder].size() > 0 && plan_edge[responder][$] >= sample_cycle) begin
      fail($sformatf("responder %0d: return for cycle %0d planned out of order", responder, sample_cycle));
    end
    plan_edge[responder].push_back(sample_cycle);
    plan_tag[responder].push_back(tag);
  endfunction

  task automatic wait_returns_driven();
    while (returns_pending()) begin
      @(negedge core_clk);
    end
  endtask

  task automatic check_drops();
    bit [15:0] value;
    bit [15:0] expected;
    expected = drops_base + 16'(expected_drops);
    core_read(MARKER_DROPS, value);
    if (value != expected) begin
      fail($sformatf("MARKER_DROPS reads %0d, expected %0d (%0d + %0d dropped returns of %0d driven), %0d short",
                     value, expected, drops_base, expected_drops, returns_seen, 16'(expected - value)));
    end
  endtask

  task automatic check_no_move(string what);
    bit [15:0] value;
    core_read(STATE, value);
    if (value[5:0] != 0) begin
      fail($sformatf("%s: STATE reads %04h, %0d redirect entries live", what, value, value[5:0]));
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
    @(negedge core_clk);
    pools = int'(value);
  endtask

  // Disable the engine, check that no move is live and take the drop count as the base
  task automatic quiet_start();
    core_write(CONTROL, 16'h0000);
    check_no_move("start");
    core_read(MARKER_DROPS, drops_base);
    expected_drops = 0;
    returns_seen = 0;
  endtask

  // ------------------------------------------------------------------
  // Bursts of returns that no migration can take

  task automatic burst(string what, int length, bit [7:0] mask, bit random_mask);
    longint start;
    longint seen_before;
    longint drops_before;
    longint driven;
    bit [7:0] responders;
    int count;

    step_name = what;
    start = cycle + 2;
    driven = 0;
    for (int i = 0; i < length; i++) begin
      responders = mask;
      if (random_mask) begin
        count = $urandom_range(RESPONDERS, 0);
        responders = 8'h00;
        while ($countones(responders) < count) begin
          responders[$urandom_range(RESPONDERS - 1)] = 1'b1;
        end
      end
      for (int r = 0; r < RESPONDERS; r++) begin
        if (responders[r]) begin
          plan_return(r, start + i, $urandom_range(REDIRECT_ENTRIES - 1));
          driven++;
        end
      end
    end
    seen_before = returns_seen;
    drops_before = expected_drops;

    // Drive the burst, settle and compare
    wait_returns_driven();
    core_wait(SETTLE_CYCLES);
    if (returns_seen - seen_before != driven || expected_drops - drops_before != driven) begin
      fail($sformatf("%0d returns planned, %0d seen at the ports, %0d counted as drops", driven,
                     returns_seen - seen_before, expected_drops - drops_before));
    end
    check_drops();
    $display("marker: %0s, %0d returns in %0d cycles, %0d dropped in all since the start", what, driven, length,
             expected_drops);
  endtask

  task automatic test_burst();
    int length;
    longint to_wrap;

    step_name = "burst set-up";
    quiet_start();
    $display("marker: MARKER_DROPS %0d at the start, POOLS %0d, seed %0d", drops_base, pools, seed);

    // Three responders, then all eight
    burst("responders 1, 2 and 6", FIRST_BURST, FIRST_RESPONDERS, 1'b0);
    length = $urandom_range(FULL_LAST, FULL_FIRST);
    burst("every responder", length, 8'hFF, 1'b0);

    // Random bursts
    for (int i = 0; i < RANDOM_BURSTS; i++) begin
      length = $urandom_range(RANDOM_LAST, RANDOM_FIRST);
      burst($sformatf("random burst %0d", i), length, 8'h00, 1'b1);
    end

    // Carry the count past the wrap
    to_wrap = COUNT_WRAP - (longint'(drops_base) + expected_drops) % COUNT_WRAP;
    length = int'((to_wrap + RESPONDERS - 1) / RESPONDERS) + $urandom_range(8, 1);
    burst("wrap of the count", length, 8'hFF, 1'b0);
    check_no_move("end of the bursts");
  endtask

  // ------------------------------------------------------------------
  // Marker returns before the marker has left

  function automatic void push_request(int lane, bit [47:0] key, int kind);
    script[lane].push_back(key);
    script_kind[lane].push_back(kind);
  endfunction

  task automatic test_early_return();
    int hot_pool;
    int cold_pool;
    int bucket;
    int before_count;
    int before_lane;
    int other_pools [$];
    int tags [$];
    int stray_responder;
    int twin_responder;
    int wrong_tag;
    bit twin;
    bit [47:0] bucket_keys [LANES][2];
    bit [15:0] value;
    longint start;
    longint proper_edge;
    longint drops_before;

    step_name = "early set-up";
    quiet_start();

    // Pools, bucket and keys
    hot_pool = $urandom_range(pools - 1);
    old_responder = hot_pool % RESPONDERS;
    do begin
      cold_pool = $urandom_range(pools - 1);
    end while (cold_pool % RESPONDERS == old_responder);
    bucket = bucket_of_pool(hot_pool);
    for (int p = old_responder; p < pools; p += RESPONDERS) begin
      other_pools.push_back(p);
    end
    for (int n = 0; n < LANES; n++) begin
      bucket_keys[n][0] = key_for_bucket(bucket);
      bucket_keys[n][1] = key_for_bucket(bucket);
    end
    before_count = $urandom_range(BEFORE_LAST);
    before_lane = $urandom_range(LANES - 1);
    twin = seed % 2 == 0;
    for (int t = 0; t < REDIRECT_ENTRIES; t++) begin
      tags.push_back(t);
    end
    if (seed != 1) begin
      tags.shuffle();
    end
    $display("marker: POOLS %0d, bucket %0d of pool %0d (responder %0d) to pool %0d, %0d requests ahead, seed %0d",
             pools, bucket, hot_pool, old_responder, cold_pool, before_count, seed);

    // Use up the credits of the old pool's responder
    step_name = "credit use";
    credit_hold[old_responder] = 1'b1;
    for (int i = 0; i < CREDITS; i++) begin
      int filler;
      do begin
        filler = bucket_of_pool(other_pools[$urandom_range(other_pools.size() - 1)]);
      end while (filler == bucket);
      push_request(i % LANES, key_for_bucket(filler), KIND_OTHER);
    end
    start = cycle;
    while ((credits[old_responder] != 0 || outstanding > 0 || lanes_busy()) && cycle - start < DRAIN_LIMIT) begin
      @(negedge core_clk);
    end
    if (credits[old_responder] != 0 || outstanding > 0) begin
      fail($sformatf("responder %0d holds %0d credits with %0d requests outstanding", old_responder,
                     credits[old_responder], outstanding));
    end

    // Queue requests of the bucket ahead of the move
    move_bucket = bucket;
    old_pool = hot_pool;
    new_pool = cold_pool;
    for (int i = 0; i < before_count; i++) begin
      push_request(before_lane, bucket_keys[before_lane][i % 2], KIND_BEFORE);
    end
    wait_lanes_taken("requests ahead of the move");
    core_wait(RESOLVE_CYCLES);

    // Command the move
    step_name = "move command";
    core_write(MOVE_BUCKET, 16'(bucket));
    move_open = 1'b1;
    core_write(MOVE_POOL, 16'(cold_pool));
    value = 16'h0001;
    for (int polls = 0; polls < 20 && value[0]; polls++) begin
      core_read(MOVE_STATUS, value);
    end
    if (value[2:0] != 3'b000) begin
      fail($sformatf("MOVE_STATUS reads %04h after the move command", value));
    end
    core_read(STATE, value);
    if (value[5:0] != 1) begin
      fail($sformatf("STATE reads %04h after the move command, expected one live redirect entry", value));
    end

    // Park four requests of the bucket on every lane
    step_name = "park";
    for (int n = 0; n < LANES; n++) begin
      for (int i = 0; i < PARKED_PER_LANE; i++) begin
        push_request(n, bucket_keys[n][$urandom_range(1)], KIND_PARKED);
      end
    end
    wait_lanes_taken("parked requests");

    // Return every tag on the old responder before the marker has left
    step_name = "early returns";
    core_wait(EARLY_DELAY);
    drops_before = expected_drops;
    start = cycle + 2;
    foreach (tags[i]) begin
      plan_return(old_responder, start + EARLY_SPACING * i, tags[i]);
    end
    wait_returns_driven();
    core_wait(QUIET_CYCLES);
    if (marker_count != 0) begin
      fail("the marker left while its responder had no credits");
    end
    if (expected_drops - drops_before != REDIRECT_ENTRIES) begin
      fail($sformatf("%0d of the %0d early returns count as drops", expected_drops - drops_before,
                     REDIRECT_ENTRIES));
    end
    check_drops();
    $display("marker: %0d returns on responder %0d before the marker left, %0d requests of bucket %0d left",
             REDIRECT_ENTRIES, old_responder, before_left + parked_left, bucket);

    // Return the credits and answer the marker in its own cycle
    step_name = "marker";
    answer_responder = old_responder;
    answer_armed = 1'b1;
    credit_hold[old_responder] = 1'b0;
    start = cycle;
    while (marker_count == 0 && cycle - start < MARKER_LIMIT) begin
      @(negedge core_clk);
    end
    if (marker_count == 0) begin
      answer_armed = 1'b0;
      fail($sformatf("no marker within %0d cycles of the credit return", MARKER_LIMIT));
    end else begin
      if (answer_armed || answer_edge != marker_cycle) begin
        fail($sformatf("the answer in the marker's cycle %0d was not driven", marker_cycle));
      end
      if (before_left != before_count) begin
        fail($sformatf("%0d of the %0d requests ahead of the move left before the marker", before_left,
                       before_count));
      end
    end
    wait_returns_driven();
    core_wait(QUIET_CYCLES);
    check_drops();

    // Return the tag on another responder, then a wrong tag on the right one
    step_name = "stray returns";
    stray_responder = (old_responder + $urandom_range(RESPONDERS - 1, 1)) % RESPONDERS;
    twin_responder = (old_responder + $urandom_range(RESPONDERS - 1, 1)) % RESPONDERS;
    wrong_tag = (marker_tag + $urandom_range(REDIRECT_ENTRIES - 1, 1)) % REDIRECT_ENTRIES;
    start = cycle + 2;
    plan_return(stray_responder, start, marker_tag);
    plan_return(old_responder, start + 1 + $urandom_range(2), wrong_tag);
    wait_returns_driven();
    core_wait(QUIET_CYCLES);
    check_drops();

    // Return the marker, then once more
    step_name = "marker return";
    proper_edge = cycle + 2 + $urandom_range(3);
    plan_return(old_responder, proper_edge, marker_tag);
    if (twin) begin
      plan_return(twin_responder, proper_edge, marker_tag);
    end
    plan_return(old_responder, proper_edge + $urandom_range(3, 1), marker_tag);
    wait_returns_driven();
    if (!returned || return_cycle != proper_edge) begin
      fail($sformatf("the bench's marker return in cycle %0d was not the one taken", proper_edge));
    end

    // Send later requests of the bucket and drain
    step_name = "release";
    for (int n = 0; n < LANES; n++) begin
      for (int i = 0; i < LATE_PER_LANE; i++) begin
        push_request(n, bucket_keys[n][$urandom_range(1)], KIND_LATE);
      end
    end
    wait_drained("release");
    if (parked_left != LANES * PARKED_PER_LANE || late_left != LANES * LATE_PER_LANE) begin
      fail($sformatf("%0d parked and %0d later requests left on pool %0d, expected %0d and %0d", parked_left,
                     late_left, cold_pool, LANES * PARKED_PER_LANE, LANES * LATE_PER_LANE));
    end
    $display("marker: tag %0d left in cycle %0d, taken back in cycle %0d, first request on pool %0d in cycle %0d",
             marker_tag, marker_cycle, return_cycle, cold_pool, first_new_cycle);

    // Wait for the entry to be free
    step_name = "free";
    start = cycle;
    core_read(STATE, value);
    while (value[5:0] != 0 && cycle - start < FREE_LIMIT) begin
      core_read(STATE, value);
    end
    if (value[5:0] != 0) begin
      fail($sformatf("STATE reads %04h %0d cycles after the drain", value, cycle - start));
    end
    core_expect(MIGRATIONS, 16'd1, "MIGRATIONS");
    move_open = 1'b0;

    // Return the tag once more with the entry free
    plan_return(old_responder, cycle + 2, marker_tag);
    wait_returns_driven();
    core_wait(QUIET_CYCLES);
    check_drops();
    $display("marker: returns %0d, dropped %0d (stray responder %0d, wrong tag %0d%0s)", returns_seen, expected_drops,
             stray_responder, wrong_tag, twin ? $sformatf(", twin on responder %0d", twin_responder) : "");
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    real period_ns;

    // Settings
    test_name = "burst";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = (core_period_ps + 1) / 2;
    ring_period_ps = 4000;
    void'($urandom(seed));

    // Bench state
    errors = 0;
    step_name = "set-up";
    cycle = 0;
    pools = 0;
    outstanding = 0;
    requests_checked = 0;
    transfers = 0;
    next_handle = 16'(seed * 4099);
    move_open = 1'b0;
    move_bucket = -1;
    old_pool = -1;
    new_pool = -1;
    old_responder = -1;
    before_left = 0;
    parked_left = 0;
    late_left = 0;
    marker_count = 0;
    marker_tag = -1;
    marker_cycle = -1;
    returned = 1'b0;
    return_cycle = -1;
    first_new_cycle = -1;
    answer_armed = 1'b0;
    answer_valid = 1'b0;
    answer_tag = 5'd0;
    answer_responder = 0;
    answer_edge = -1;
    returns_seen = 0;
    expected_drops = 0;
    drops_base = 16'd0;
    out_prev_valid = 1'b0;
    out_prev_header = 1'b0;
    read_count = 0;
    for (int n = 0; n < LANES; n++) begin
      offering[n] = 1'b0;
      offer_kind[n] = KIND_OTHER;
    end
    for (int r = 0; r < RESPONDERS; r++) begin
      credits[r] = CREDITS;
      credit_hold[r] = 1'b0;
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
    mret_drive = 8'b0;
    for (int r = 0; r < RESPONDERS; r++) begin
      tag_drive[r] = 5'd0;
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
    $display("marker: test %0s, POOLS %0d, seed %0d", test_name, pools, seed);
    case (test_name)
      "burst": test_burst();
      "early_return": test_early_return();
      default: fail($sformatf("no test %0s", test_name));
    endcase
    step_name = "end of run";
    $display("marker: %0d requests checked, %0d transfers, %0d returns, %0d dropped, %0d core cycles",
             requests_checked, transfers, returns_seen, expected_drops, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

`undef MARKER_TB_LANE
`undef MARKER_TB_RESPONDER
