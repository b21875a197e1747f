// Install during a lane stall

`define INSTALL_TB_LANE(n) \
    .rx``n``_valid (rx_valid[n]), \
    .rx``n``_desc (rx_desc[n]), \
    .rx``n``_ready (rx_ready[n]),

`define INSTALL_TB_RESPONDER(n) \
    .rsp``n``_valid (rsp_valid[n]), \
    .rsp``n``_desc (rsp_desc[n]), \
    .rsp``n``_pool (rsp_pool[n]), \
    .rsp``n``_marker (rsp_marker[n]), \
    .rsp``n``_credit (rsp_credit[n]), \
    .rsp``n``_mret_valid (rsp_mret_valid[n]), \
    .rsp``n``_mret_tag (rsp_mret_tag[n]),

module plb_install_tb;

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
    `INSTALL_TB_LANE(0)
    `INSTALL_TB_LANE(1)
    `INSTALL_TB_LANE(2)
    `INSTALL_TB_LANE(3)
    `INSTALL_TB_RESPONDER(0)
    `INSTALL_TB_RESPONDER(1)
    `INSTALL_TB_RESPONDER(2)
    `INSTALL_TB_RESPONDER(3)
    `INSTALL_TB_RESPONDER(4)
    `INSTALL_TB_RESPONDER(5)
    `INSTALL_TB_RESPONDER(6)
    `INSTALL_TB_RESPONDER(7)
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

  // Landing calibration
  // The install cycle follows the phase of the ring edge and also the core cycle modulo 16, the
  // rotation that samples one lane every fourth cycle, so the landing is calibrated for each residue.
  localparam int RHYTHM = 16;
  localparam int CALIBRATION_LIMIT = 4;
  localparam int PHASE_LOW_PS = 200;
  localparam int PHASE_WIDTH_PS = 80;
  localparam int COMMAND_DELAY = 10;

  // Sweeps, in core cycles from the landing
  localparam int MAX_HELD = 4;
  localparam int LEAD_CYCLES = 60;
  localparam int END_FIRST = -12;
  localparam int END_LAST = 8;
  localparam int START_FIRST = -12;
  localparam int START_LAST = 4;
  localparam int START_RELEASE = 40;
  localparam int SETTLE_CYCLES = 8;
  localparam int STREAM_LENGTH = 120;

  // Time limits
  localparam int DRAIN_LIMIT = 4000;
  localparam int FREE_LIMIT = 4000;
  localparam longint WATCHDOG_CYCLES = 600000;

  // Run settings
  int lane;
  int seed;
  int core_period_ps;
  int core_high_ps;
  int ring_period_ps;
  int errors;
  int pools;
  string move_name;

  // Core clock state
  longint  cycle;
  realtime core_edge_time;

  // Request records, indexed by the header-buffer handle
  bit          rec_live [65536];
  bit [63:0]   rec_desc [65536];
  int unsigned rec_seq [65536];
  longint      rec_cycle [65536];
  int unsigned seq_in [bit [47:0]];
  int unsigned seq_out [bit [47:0]];
  int          outstanding;
  longint      requests_checked;
  bit [15:0]   next_handle;

  // Buckets, keys and pools
  int        move_bucket;
  int        home_pool;
  int        away_pool;
  int        blocker_pool;
  int        blocker_bucket;
  bit [47:0] move_key;
  bit [47:0] blocker_key;
  int        owner;

  // Migration of the current iteration
  int     old_pool;
  int     new_pool;
  int     marker_count;
  int     marker_tag;
  longint marker_cycle;
  bit     marker_returned;
  longint return_cycle;
  int     old_moved;
  int     new_moved;
  longint first_new_accept;
  int     migrations;

  // Responder model
  int     credits [8];
  longint credit_counted [8][$];
  longint credit_due [8][$];
  bit     credit_is_marker [8][$];
  int     credit_tag [8][$];
  bit     credit_hold [8];
  longint mret_due [8][$];
  int     mret_tag [8][$];

  // Lane script
  bit [47:0] script [$];
  longint    lane_start;
  bit        offering;

  // Stall schedule and evidence
  int     blocker_responder;
  longint release_cycle;
  longint window_start;
  longint window_end;
  int     ready_low_run;
  int     quiet_run;
  bit     frozen;

  // Landing calibration, by core cycle modulo the sampling rhythm
  int landing_table [RHYTHM];
  int landing_tries [RHYTHM];
  bit landing_known [RHYTHM];
  int calibrations;

  // Ring monitor
  bit        out_prev_valid;
  bit        out_prev_header;
  bit [15:0] out_header;
  longint    read_count;
  bit [15:0] read_value;

  // Totals
  int iterations;
  int stalled_landings;
  int sweep_moves;
  int sweep_frozen;
  int split_first [2][MAX_HELD + 1];
  bit split_seen [2][MAX_HELD + 1];

  function automatic void fail(string message);
    errors++;
    $error("FAIL cycle %0d, %s: %s", cycle, move_name, message);
  endfunction

  function automatic int pool_of(int bucket);
    return (bucket == move_bucket) ? owner : bucket % pools;
  endfunction

  // Search the low key bits for a key of the bucket
  function automatic bit [47:0] key_for_bucket(int bucket, bit [47:0] base);
    for (int i = 0; i < 65536; i++) begin
      if (bucket_of(base ^ 48'(i)) == bucket) begin
        return base ^ 48'(i);
      end
    end
    fail($sformatf("no key found for bucket %0d", bucket));
    return base;
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  function automatic void accept(bit [63:0] desc);
    int handle;
    handle = int'(desc[63:48]);
    if (rec_live[handle]) begin
      fail($sformatf("handle %04h accepted again while outstanding", handle));
    end
    rec_live[handle] = 1'b1;
    rec_desc[handle] = desc;
    rec_cycle[handle] = cycle;
    rec_seq[handle] = seq_in.exists(desc[47:0]) ? seq_in[desc[47:0]] : 0;
    seq_in[desc[47:0]] = rec_seq[handle] + 1;
    outstanding++;
  endfunction

  function automatic void check_moved(int handle, int pool);
    if (pool == old_pool) begin
      if (marker_count > 0) begin
        fail($sformatf("handle %04h of bucket %0d left on old pool %0d after the marker (tag %0d, cycle %0d)",
                       handle, move_bucket, pool, marker_tag, marker_cycle));
      end
      old_moved++;
    end else if (pool == new_pool) begin
      if (!marker_returned || cycle <= return_cycle) begin
        fail($sformatf("handle %04h of bucket %0d left on new pool %0d before its marker was returned",
                       handle, move_bucket, pool));
      end
      if (new_moved == 0 || rec_cycle[handle] < first_new_accept) begin
        first_new_accept = rec_cycle[handle];
      end
      new_moved++;
    end else begin
      fail($sformatf("handle %04h of bucket %0d left on pool %0d, moving %0d -> %0d",
                     handle, move_bucket, pool, old_pool, new_pool));
    end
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
    if (seq_out.exists(desc[47:0]) ? seq_out[desc[47:0]] != rec_seq[handle] : rec_seq[handle] != 0) begin
      fail($sformatf("key %012h left out of order (request %0d)", desc[47:0], rec_seq[handle]));
    end
    seq_out[desc[47:0]] = rec_seq[handle] + 1;
    bucket = bucket_of(desc[47:0]);
    if (bucket == move_bucket && old_pool != new_pool) begin
      check_moved(handle, pool);
    end else if (pool != pool_of(bucket)) begin
      fail($sformatf("handle %04h of bucket %0d left on pool %0d, owner %0d", handle, bucket, pool, pool_of(bucket)));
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
    if (old_pool == new_pool || marker_count > 0) begin
      fail($sformatf("unexpected marker, tag %0d on pool %0d", desc[4:0], rsp_pool[responder]));
    end
    if (int'(rsp_pool[responder]) != old_pool) begin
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

  // The lane counts as frozen while it takes nothing and its blocking pool sends nothing
  function automatic void track_stall();
    if (rx_valid[lane] && !rx_ready[lane]) begin
      ready_low_run++;
    end else begin
      ready_low_run = 0;
    end
    if (blocker_responder >= 0 && !rsp_valid[blocker_responder] && credits[blocker_responder] == 0) begin
      quiet_run++;
    end else begin
      quiet_run = 0;
    end
    if (cycle == window_end) begin
      frozen = ready_low_run > window_end - window_start + SETTLE_CYCLES
               && quiet_run > window_end - window_start + SETTLE_CYCLES;
    end
  endfunction

  task automatic drive_responders();
    bit credit;
    bit mret;
    int tag;
    for (int r = 0; r < RESPONDERS; r++) begin
      if (r == blocker_responder && release_cycle >= 0 && cycle >= release_cycle) begin
        credit_hold[r] = 1'b0;
      end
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
        if (r != old_pool % RESPONDERS || tag != marker_tag || marker_returned) begin
          fail($sformatf("responder %0d: bench returns tag %0d that it does not expect", r, tag));
        end
        marker_returned = 1'b1;
        return_cycle = cycle + 1;
      end
      rsp_credit[r] <= credit;
      rsp_mret_valid[r] <= mret;
      rsp_mret_tag[r] <= mret ? 5'(tag) : 5'($urandom);
    end
  endtask

  function automatic bit [15:0] allocate_handle();
    while (rec_live[next_handle]) begin
      next_handle++;
    end
    next_handle++;
    return next_handle - 16'd1;
  endfunction

  task automatic drive_lane(bit taken);
    if (offering && !taken) begin
      return;
    end
    if (script.size() > 0 && cycle >= lane_start) begin
      offering = 1'b1;
      rx_valid[lane] <= 1'b1;
      rx_desc[lane] <= {allocate_handle(), script.pop_front()};
    end else begin
      offering = 1'b0;
      rx_valid[lane] <= 1'b0;
      rx_desc[lane] <= {32'($urandom), 32'($urandom)};
    end
  endtask

  always @(posedge core_clk) begin
    bit taken;
    cycle = cycle + 1;
    core_edge_time = $realtime;
    taken = 1'b0;
    if (core_rst_n && pools > 0) begin
      if ($isunknown(rx_ready)) begin
        fail($sformatf("unknown rxN_ready %b", rx_ready));
      end
      taken = rx_valid[lane] && rx_ready[lane];
      if (taken) begin
        accept(rx_desc[lane]);
      end
      observe_responders();
      track_stall();
      drive_responders();
      drive_lane(taken);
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

  // ------------------------------------------------------------------
  // Iterations

  // Wait for a ring edge in a fixed phase band of the core clock, so that the ring crossing repeats
  task automatic wait_phase(output longint start);
    int phase;
    bit found;
    found = 1'b0;
    for (int i = 0; i < 400 && !found; i++) begin
      @(negedge ring_clk);
      phase = $rtoi(($realtime - core_edge_time) * 1000.0 + 0.5);
      found = phase >= PHASE_LOW_PS && phase < PHASE_LOW_PS + PHASE_WIDTH_PS;
    end
    if (!found) begin
      fail("no ring edge in the phase band");
    end
    start = cycle;
  endtask

  task automatic wait_drained();
    int count;
    bit busy;
    count = 0;
    do begin
      @(negedge core_clk);
      count++;
      busy = outstanding > 0 || offering || script.size() > 0 || (old_pool != new_pool && !marker_returned);
      for (int r = 0; r < RESPONDERS; r++) begin
        busy = busy || credit_due[r].size() > 0 || mret_due[r].size() > 0;
      end
    end while (busy && count < DRAIN_LIMIT);
    if (busy) begin
      fail($sformatf("%0d requests outstanding, %0d markers, returned %0d, after %0d cycles", outstanding,
                     marker_count, marker_returned, count));
    end
  endtask

  task automatic check_move_done();
    bit [15:0] value;
    longint start;
    start = cycle;
    core_read(STATE, value);
    while (value[5:0] != 0 && cycle - start < FREE_LIMIT) begin
      core_read(STATE, value);
    end
    if (value[5:0] != 0 || value[9]) begin
      fail($sformatf("STATE reads %04h %0d cycles after the drain", value, cycle - start));
    end
    core_read(MOVE_STATUS, value);
    if (value[2:0] != 3'b000) begin
      fail($sformatf("MOVE_STATUS reads %04h", value));
    end
    core_read(MIGRATIONS, value);
    if (value != 16'(migrations)) begin
      fail($sformatf("MIGRATIONS reads %0d, expected %0d", value, migrations));
    end
  endtask

  // Command a move of the bucket to its other pool from a phase edge, with the lane scripted behind the blockers
  task automatic move_from(longint start, int blocker, int blockers, int start_offset, int release_offset,
                           int landing, string name);
    move_name = name;
    marker_count = 0;
    marker_returned = 1'b0;
    old_moved = 0;
    new_moved = 0;
    first_new_accept = 0;
    frozen = 1'b0;
    script.delete();
    repeat (blockers) script.push_back(blocker_key);
    repeat (STREAM_LENGTH) script.push_back(move_key);
    blocker_responder = (blocker >= 0) ? blocker % RESPONDERS : -1;
    if (blocker_responder >= 0) begin
      credit_hold[blocker_responder] = 1'b1;
      release_cycle = start + release_offset;
    end
    window_start = start + landing;
    window_end = start + landing + LATENCY;
    lane_start = start + start_offset;
    if (start_offset < 0) begin
      fail($sformatf("the lane would start %0d cycles before the phase edge", -start_offset));
    end

    // Command the move
    repeat (COMMAND_DELAY) @(negedge ring_clk);
    ring_write(CMD, 16'h8000 | 16'(MOVE_POOL));
    wait_core_idle("MOVE_POOL write");
    wait_drained();
    migrations++;
    if (marker_count != 1) begin
      fail($sformatf("%0d markers for one move", marker_count));
    end
    if (new_moved == 0) begin
      fail($sformatf("no request of bucket %0d left on the new pool %0d", move_bucket, new_pool));
    end
    check_move_done();
    owner = new_pool;
    blocker_responder = -1;
    release_cycle = -1;
    lane_start = WATCHDOG_CYCLES;
    iterations++;
  endtask

  // Record where the install cuts a free-flowing stream, in acceptance cycles after the phase edge
  task automatic calibrate(longint start);
    int residue;
    int landing;
    residue = int'(start % RHYTHM);
    move_from(start, -1, 0, 0, 0, 0, $sformatf("calibration at residue %0d", residue));
    landing = int'(first_new_accept - start);
    calibrations++;
    landing_known[residue] = landing_tries[residue] > 0 && landing_table[residue] == landing;
    landing_table[residue] = landing;
    landing_tries[residue]++;
  endtask

  // Find a phase edge whose landing is known, calibrating residues on the way
  task automatic run_move(bit same_pool, int blockers, int start_offset, int release_offset, string name,
                          output bit landed_frozen, output int old_count);
    longint start;
    int residue;
    int blocker;
    int landing;
    for (int attempt = 0; attempt < 64; attempt++) begin
      @(negedge core_clk);
      old_pool = owner;
      new_pool = (owner == home_pool) ? away_pool : home_pool;
      ring_write(WDATA, 16'(new_pool));
      wait_phase(start);
      residue = int'(start % RHYTHM);
      if (landing_known[residue]) begin
        break;
      end
      if (landing_tries[residue] < CALIBRATION_LIMIT) begin
        calibrate(start);
      end
    end
    if (!landing_known[residue]) begin
      fail("no repeatable landing found for the ring command");
      landed_frozen = 1'b0;
      old_count = 0;
      return;
    end
    blocker = same_pool ? owner : blocker_pool;
    landing = landing_table[residue];
    move_from(start, blocker, blockers, start_offset + landing, release_offset + landing, landing, name);
    landed_frozen = frozen;
    old_count = old_moved;
  endtask

  // Run one move of a sweep and keep its port evidence
  task automatic sweep_move(bit same_pool, int held, int start_offset, int release_offset, string name);
    bit landed_frozen;
    int old_count;
    run_move(same_pool, same_pool ? 0 : CREDITS + FIFO_DEPTH + held, start_offset, release_offset, name,
             landed_frozen, old_count);
    sweep_moves++;
    if (!landed_frozen) begin
      return;
    end
    sweep_frozen++;
    stalled_landings++;

    // Split a frozen stream at one request, wherever the install lands in the stall
    if (!split_seen[same_pool][held]) begin
      split_seen[same_pool][held] = 1'b1;
      split_first[same_pool][held] = old_count;
    end else if (old_count != split_first[same_pool][held]) begin
      fail($sformatf("%0d requests of bucket %0d left on the old pool, %0d in other frozen landings", old_count,
                     move_bucket, split_first[same_pool][held]));
    end
  endtask

  // Sweep the end and then the start of the stall across the landing, one core cycle per move
  // Of the blocker requests, held is the number left in the lane once the credits and the pool FIFO are used.
  task automatic sweep(bit same_pool, int held);
    string kind;
    int start_offset;
    kind = same_pool ? "same pool" : $sformatf("other pool, %0d blockers", CREDITS + FIFO_DEPTH + held);
    sweep_moves = 0;
    sweep_frozen = 0;
    for (int step = END_FIRST; step <= END_LAST; step++) begin
      sweep_move(same_pool, held, -LEAD_CYCLES, step, $sformatf("%s, end step %0d", kind, step));
    end
    for (int step = START_FIRST; step <= START_LAST; step++) begin
      start_offset = step - (CREDITS + FIFO_DEPTH + held);
      sweep_move(same_pool, held, start_offset, START_RELEASE, $sformatf("%s, start step %0d", kind, step));
    end
    if (sweep_frozen == 0) begin
      fail($sformatf("%s: no install landed while the lane was frozen", kind));
    end
    $display("install: %s: %0d moves, %0d landed in a frozen lane, requests of the bucket on the old pool %0d",
             kind, sweep_moves, sweep_frozen, split_first[same_pool][held]);
  endtask

  // ------------------------------------------------------------------
  // Run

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
    core_write(CONTROL, 16'h0000);
    core_write(WINDOW, 16'hFFFF);
    @(negedge core_clk);
    pools = int'(value);
  endtask

  task automatic choose_traffic();
    home_pool = $urandom_range(pools - 1);
    do begin
      away_pool = $urandom_range(pools - 1);
    end while (away_pool % RESPONDERS == home_pool % RESPONDERS);
    do begin
      blocker_pool = $urandom_range(pools - 1);
    end while (blocker_pool % RESPONDERS == home_pool % RESPONDERS
               || blocker_pool % RESPONDERS == away_pool % RESPONDERS);
    move_bucket = home_pool + pools * $urandom_range((BUCKETS - 1 - home_pool) / pools, 1);
    blocker_bucket = blocker_pool + pools * $urandom_range((BUCKETS - 1 - blocker_pool) / pools, 1);
    move_key = key_for_bucket(move_bucket, {16'($urandom), 32'($urandom)});
    blocker_key = key_for_bucket(blocker_bucket, {16'($urandom), 32'($urandom)});
    owner = home_pool;
    $display("install: lane %0d, POOLS %0d, bucket %0d moves between pools %0d and %0d, blocker pool %0d, seed %0d",
             lane, pools, move_bucket, home_pool, away_pool, blocker_pool, seed);
  endtask

  initial begin
    real period_ns;
    bit [15:0] value;
    string table_text;

    // Settings
    lane = 0;
    void'($value$plusargs("lane=%d", lane));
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
    move_name = "set-up";
    if (lane < 0 || lane >= LANES) begin
      fail($sformatf("lane %0d does not exist", lane));
      lane = 0;
    end
    cycle = 0;
    pools = 0;
    core_edge_time = 0.0;
    outstanding = 0;
    requests_checked = 0;
    next_handle = 16'(seed * 4099);
    offering = 1'b0;
    lane_start = WATCHDOG_CYCLES;
    blocker_responder = -1;
    release_cycle = -1;
    window_start = -1;
    window_end = -1;
    ready_low_run = 0;
    quiet_run = 0;
    frozen = 1'b0;
    calibrations = 0;
    for (int i = 0; i < RHYTHM; i++) begin
      landing_table[i] = 0;
      landing_tries[i] = 0;
      landing_known[i] = 1'b0;
    end
    old_pool = 0;
    new_pool = 0;
    move_bucket = -1;
    marker_count = 0;
    marker_tag = -1;
    marker_returned = 1'b0;
    migrations = 0;
    iterations = 0;
    stalled_landings = 0;
    out_prev_valid = 1'b0;
    out_prev_header = 1'b0;
    read_count = 0;
    for (int r = 0; r < RESPONDERS; r++) begin
      credits[r] = CREDITS;
      credit_hold[r] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e <= MAX_HELD; e++) begin
        split_seen[s][e] = 1'b0;
        split_first[s][e] = 0;
      end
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

    // Set up the block and the traffic
    start_bench();
    choose_traffic();
    core_write(MOVE_BUCKET, 16'(move_bucket));

    // Sweep with another pool and then with the bucket's own pool blocking the lane
    for (int held = 1; held <= MAX_HELD; held++) begin
      sweep(1'b0, held);
    end
    sweep(1'b1, 0);

    // Close the run
    move_name = "end of run";
    core_read(MARKER_DROPS, value);
    if (value != 16'd0) begin
      fail($sformatf("MARKER_DROPS reads %0d", value));
    end
    table_text = "";
    for (int i = 0; i < RHYTHM; i++) begin
      table_text = {table_text, landing_known[i] ? $sformatf(" %0d", landing_table[i]) : " -"};
    end
    $display("install: %0d calibration moves, landing by core cycle modulo %0d:%s", calibrations, RHYTHM, table_text);
    $display("install: %0d moves, %0d landed while the lane was frozen, %0d requests checked, %0d core cycles",
             iterations, stalled_landings, requests_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

`undef INSTALL_TB_LANE
`undef INSTALL_TB_RESPONDER
