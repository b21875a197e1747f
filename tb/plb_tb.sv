// Twinspot-PLB top-level testbench

`define PLB_TB_LANE(n) \
    .rx``n``_valid (rx_valid[n]), \
    .rx``n``_desc (rx_desc[n]), \
    .rx``n``_ready (rx_ready[n]),

`define PLB_TB_RESPONDER(n) \
    .rsp``n``_valid (rsp_valid[n]), \
    .rsp``n``_desc (rsp_desc[n]), \
    .rsp``n``_pool (rsp_pool[n]), \
    .rsp``n``_marker (rsp_marker[n]), \
    .rsp``n``_credit (rsp_credit[n]), \
    .rsp``n``_mret_valid (rsp_mret_valid[n]), \
    .rsp``n``_mret_tag (rsp_mret_tag[n]),

module plb_tb;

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
    `PLB_TB_LANE(0)
    `PLB_TB_LANE(1)
    `PLB_TB_LANE(2)
    `PLB_TB_LANE(3)
    `PLB_TB_RESPONDER(0)
    `PLB_TB_RESPONDER(1)
    `PLB_TB_RESPONDER(2)
    `PLB_TB_RESPONDER(3)
    `PLB_TB_RESPONDER(4)
    `PLB_TB_RESPONDER(5)
    `PLB_TB_RESPONDER(6)
    `PLB_TB_RESPONDER(7)
    .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .scan_en (scan_en),
    .test_mode (test_mode)
  );

  // Run settings
  string  test_name;
  int     seed;
  int     core_period_ps;
  int     core_high_ps;
  int     ring_period_ps;
  longint watchdog_cycles;
  int     errors;

  // Core-side bench state
  longint cycle;
  int     pools;
  bit     checks_on;
  int     core_low_samples;
  longint core_high_samples;
  bit     flushed;
  bit [3:0] ready_seen;
  bit [3:0] first_ready_taken;
  bit [3:0] first_ready_checked;

  // Request records, indexed by the header-buffer handle
  bit          rec_live [65536];
  bit [1:0]    rec_lane [65536];
  bit [63:0]   rec_desc [65536];
  int unsigned rec_seq [65536];
  longint      rec_cycle [65536];
  int          outstanding;
  int unsigned seq_in [bit [49:0]];
  int unsigned seq_out [bit [49:0]];
  bit [15:0]   next_handle;

  // Ownership model
  int     owner [BUCKETS];
  longint owner_last_out [BUCKETS];
  int     bucket_migration [BUCKETS];

  // Migrations seen at the responder outputs
  localparam int MAX_MIGRATIONS = 4096;
  int     mig_tag [MAX_MIGRATIONS];
  int     mig_old [MAX_MIGRATIONS];
  int     mig_new [MAX_MIGRATIONS];
  int     mig_bucket [MAX_MIGRATIONS];
  longint mig_marker_cycle [MAX_MIGRATIONS];
  bit     mig_returned [MAX_MIGRATIONS];
  longint mig_return_cycle [MAX_MIGRATIONS];
  bit     mig_bound [MAX_MIGRATIONS];
  int     migration_count;
  int     open_migration;
  int     markers_seen;
  int     expected_drops;
  bit     prebind;
  int     command_bucket [$];
  int     command_pool [$];

  // Credit model
  int     credits [8];
  longint credit_counted [8][$];
  longint zero_credit_cycles [8];
  int     probe_responder;
  longint probe_credits [$];
  int     probe_transfers;
  int     responder_sent [8];
  int     watch_responder;
  int     watch_pools [$];

  // Responder model
  longint resp_due [8][$];
  bit     resp_is_marker [8][$];
  int     resp_tag [8][$];
  bit     resp_mret_done [8][$];
  longint resp_last_due [8];
  bit     credit_hold [8];
  int     credit_release [8];
  int     credit_delay_min;
  int     credit_delay_max;
  bit     marker_hold [8];
  int     marker_delay_min;
  int     marker_delay_max;
  int     held_tags [8][$];
  longint mret_due [8][$];
  int     mret_tags [8][$];
  int     inject_credits [8];
  int     inject_tags [8][$];

  // Lane generators
  int        lane_rate [4];
  bit [47:0] lane_keys [4][$];
  bit        lane_shuffle [4];
  bit        lane_in_order [4];
  int        lane_next [4];
  bit [3:0]  oneshot_pending;
  bit [47:0] oneshot_key [4];
  bit [3:0]  accepted_now;
  longint    accepted_total;
  longint    lane_accepted [4];
  int        ready_low_run [4];

  // Latency
  int last_latency;
  int latency_max;
  int latency_min;

  // Key search
  int key_inverse [BUCKETS];
  bit key_inverse_ok;

  // Ring-side bench state
  longint    ring_cycle;
  bit        ring_checks_on;
  int        ring_low_samples;
  longint    ring_high_samples;
  bit        hist_valid [3];
  bit [15:0] hist_data [3];
  bit        hist_replace [3];
  bit        ring_prev_valid;
  bit        ring_prev_header;
  bit        ring_prev_read_here;
  longint    ring_read_count;
  bit [15:0] ring_read_value;
  longint    ring_forwarded;
  longint    last_header_cycle;
  bit        ring_timing_check;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    $error("FAIL cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // Keys

  function automatic void build_key_inverse();
    int base;
    int value;
    int found;
    bit seen [BUCKETS];
    base = bucket_of(48'd0);
    found = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      seen[b] = 1'b0;
    end
    for (int x = 0; x < BUCKETS; x++) begin
      value = bucket_of(48'(x)) ^ base;
      if (!seen[value]) begin
        seen[value] = 1'b1;
        key_inverse[value] = x;
        found++;
      end
    end
    key_inverse_ok = (found == BUCKETS);
  endfunction

  function automatic bit [47:0] random_key();
    return {16'($urandom), 32'($urandom)};
  endfunction

  function automatic bit [47:0] key_for_bucket(int bucket);
    bit [47:0] key;
    key = random_key() & ~48'hFFF;
    if (key_inverse_ok) begin
      key = key | 48'(key_inverse[bucket ^ bucket_of(key)]);
    end else begin
      while (bucket_of(key) != bucket) begin
        key = random_key();
      end
    end
    if (bucket_of(key) != bucket) begin
      fail($sformatf("key search for bucket %0d failed", bucket));
    end
    return key;
  endfunction

  function automatic int effective_owner(int bucket);
    if (bucket_migration[bucket] >= 0) begin
      return mig_new[bucket_migration[bucket]];
    end
    return owner[bucket];
  endfunction

  // Buckets picked for directed traffic are never in a migration
  function automatic bit bucket_settled(int bucket);
    return bucket_migration[bucket] < 0;
  endfunction

  function automatic int bucket_on_responder(int responder);
    int bucket;
    do begin
      bucket = $urandom_range(BUCKETS - 1);
    end while (effective_owner(bucket) % RESPONDERS != responder || !bucket_settled(bucket));
    return bucket;
  endfunction

  function automatic int bucket_off_responder(int responder);
    int bucket;
    do begin
      bucket = $urandom_range(BUCKETS - 1);
    end while (effective_owner(bucket) % RESPONDERS == responder || !bucket_settled(bucket));
    return bucket;
  endfunction

  function automatic int bucket_on_pool(int pool);
    int bucket;
    do begin
      bucket = $urandom_range(BUCKETS - 1);
    end while (effective_owner(bucket) != pool || !bucket_settled(bucket));
    return bucket;
  endfunction

  function automatic int other_pool(int pool, bit other_responder);
    int choice;
    do begin
      choice = $urandom_range(pools - 1);
    end while (choice == pool || (other_responder && choice % RESPONDERS == pool % RESPONDERS));
    return choice;
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  function automatic void reset_ownership();
    for (int b = 0; b < BUCKETS; b++) begin
      owner[b] = (pools > 0) ? b % pools : 0;
      owner_last_out[b] = -1;
      bucket_migration[b] = -1;
    end
  endfunction

  function automatic void responder_clear(int r);
    resp_due[r].delete();
    resp_is_marker[r].delete();
    resp_tag[r].delete();
    resp_mret_done[r].delete();
    held_tags[r].delete();
    mret_due[r].delete();
    mret_tags[r].delete();
    resp_last_due[r] = 0;
  endfunction

  // Drop everything in flight, as the core reset does
  function automatic void flush();
    for (int h = 0; h < 65536; h++) begin
      rec_live[h] = 1'b0;
    end
    seq_in.delete();
    seq_out.delete();
    outstanding = 0;
    reset_ownership();
    migration_count = 0;
    open_migration = -1;
    markers_seen = 0;
    expected_drops = 0;
    command_bucket.delete();
    command_pool.delete();
    for (int r = 0; r < RESPONDERS; r++) begin
      credits[r] = CREDITS;
      credit_counted[r].delete();
      responder_sent[r] = 0;
      responder_clear(r);
    end
  endfunction

  function automatic void accept(int lane, bit [63:0] desc);
    int handle;
    bit [49:0] id;
    handle = int'(desc[63:48]);
    id = {2'(lane), desc[47:0]};
    if (rec_live[handle]) begin
      fail($sformatf("lane %0d: handle %04h accepted again while its earlier request is outstanding", lane, handle));
    end
    rec_live[handle] = 1'b1;
    rec_lane[handle] = 2'(lane);
    rec_desc[handle] = desc;
    rec_cycle[handle] = cycle;
    rec_seq[handle] = seq_in.exists(id) ? seq_in[id] : 0;
    seq_in[id] = rec_seq[handle] + 1;
    outstanding++;
    accepted_total++;
    lane_accepted[lane]++;
  endfunction

  function automatic void check_pool(int handle, int bucket, int pool);
    int m;
    int found;
    m = bucket_migration[bucket];
    if (m >= 0) begin
      if (pool == mig_new[m] && mig_returned[m] && cycle > mig_return_cycle[m]) begin
        owner[bucket] = pool;
        owner_last_out[bucket] = cycle;
        bucket_migration[bucket] = -1;
      end else if (pool == mig_new[m]) begin
        fail($sformatf("handle %04h of bucket %0d left on new pool %0d before the marker (tag %0d) was returned",
                       handle, bucket, pool, mig_tag[m]));
      end else begin
        fail($sformatf("handle %04h of bucket %0d left on pool %0d after the marker of its move %0d -> %0d",
                       handle, bucket, pool, mig_old[m], mig_new[m]));
      end
      return;
    end
    if (pool == owner[bucket]) begin
      owner_last_out[bucket] = cycle;
      return;
    end
    found = -1;
    for (int i = 0; i < migration_count; i++) begin
      if (!mig_bound[i] && mig_old[i] == owner[bucket] && mig_returned[i] && mig_return_cycle[i] < cycle
          && mig_marker_cycle[i] > owner_last_out[bucket]) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("handle %04h of bucket %0d left on pool %0d, owner is pool %0d and no migration of it fits",
                     handle, bucket, pool, owner[bucket]));
      return;
    end
    mig_bound[found] = 1'b1;
    mig_bucket[found] = bucket;
    mig_new[found] = pool;
    owner[bucket] = pool;
    owner_last_out[bucket] = cycle;
  endfunction

  function automatic void observe_request(int r);
    bit [63:0] desc;
    int handle;
    int bucket;
    bit [49:0] id;
    desc = rsp_desc[r];
    handle = int'(desc[63:48]);
    if (!rec_live[handle]) begin
      fail($sformatf("responder %0d: descriptor %016h was never accepted or left twice", r, desc));
      return;
    end
    if (rec_desc[handle] != desc) begin
      fail($sformatf("responder %0d: descriptor %016h left as %016h", r, rec_desc[handle], desc));
      return;
    end
    id = {rec_lane[handle], desc[47:0]};
    if (seq_out.exists(id) ? seq_out[id] != rec_seq[handle] : rec_seq[handle] != 0) begin
      fail($sformatf("responder %0d: lane %0d key %012h left out of order (request %0d, expected %0d)",
                     r, rec_lane[handle], desc[47:0], rec_seq[handle], seq_out.exists(id) ? seq_out[id] : 0));
    end
    seq_out[id] = rec_seq[handle] + 1;
    bucket = bucket_of(desc[47:0]);
    check_pool(handle, bucket, int'(rsp_pool[r]));
    last_latency = int'(cycle - rec_cycle[handle]);
    if (last_latency > latency_max) begin
      latency_max = last_latency;
    end
    if (last_latency < latency_min) begin
      latency_min = last_latency;
    end
    rec_live[handle] = 1'b0;
    outstanding--;
  endfunction

  function automatic void responder_push(int r, bit marker, int tag);
    longint due;
    due = cycle + longint'($urandom_range(credit_delay_max, credit_delay_min));
    if (due < resp_last_due[r]) begin
      due = resp_last_due[r];
    end
    resp_last_due[r] = due;
    resp_due[r].push_back(due);
    resp_is_marker[r].push_back(marker);
    resp_tag[r].push_back(tag);
    resp_mret_done[r].push_back(1'b0);
  endfunction

  function automatic void observe_marker(int r);
    bit [63:0] desc;
    int m;
    int bucket;
    desc = rsp_desc[r];
    if (desc[63:5] != 0) begin
      fail($sformatf("responder %0d: marker word %016h has bits above the tag", r, desc));
    end
    if (open_migration >= 0) begin
      fail($sformatf("responder %0d: marker tag %0d while the marker of tag %0d is still out",
                     r, desc[4:0], mig_tag[open_migration]));
    end
    if (migration_count >= MAX_MIGRATIONS) begin
      fail("too many migrations for the bench");
      return;
    end
    m = migration_count;
    migration_count++;
    mig_tag[m] = int'(desc[4:0]);
    mig_old[m] = int'(rsp_pool[r]);
    mig_new[m] = -1;
    mig_bucket[m] = -1;
    mig_marker_cycle[m] = cycle;
    mig_returned[m] = 1'b0;
    mig_return_cycle[m] = 0;
    mig_bound[m] = 1'b0;
    open_migration = m;
    markers_seen++;
    if (prebind && command_bucket.size() > 0) begin
      bucket = command_bucket.pop_front();
      mig_bucket[m] = bucket;
      mig_new[m] = command_pool.pop_front();
      mig_bound[m] = 1'b1;
      if (bucket_migration[bucket] >= 0) begin
        owner[bucket] = mig_new[bucket_migration[bucket]];
      end
      if (mig_old[m] != owner[bucket]) begin
        fail($sformatf("move of bucket %0d to pool %0d started from pool %0d, but pool %0d owns it",
                       bucket, mig_new[m], mig_old[m], owner[bucket]));
      end
      bucket_migration[bucket] = m;
    end
    responder_push(r, 1'b1, mig_tag[m]);
  endfunction

  // A return driven now reaches the core at the next edge
  function automatic void classify_return(int r, int tag);
    if (!core_rst_n || core_high_samples < 4) begin
      return;
    end
    if (open_migration >= 0 && r == mig_old[open_migration] % RESPONDERS && tag == mig_tag[open_migration]) begin
      mig_returned[open_migration] = 1'b1;
      mig_return_cycle[open_migration] = cycle + 1;
      open_migration = -1;
    end else begin
      expected_drops++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Core clock process

  function automatic void track_core_reset();
    if (!core_rst_n) begin
      core_low_samples++;
      core_high_samples = 0;
      ready_seen = 4'b0;
      first_ready_checked = 4'b0;
      if (core_low_samples >= 5 && !flushed) begin
        flush();
        flushed = 1'b1;
      end
    end else begin
      core_low_samples = 0;
      flushed = 1'b0;
      core_high_samples++;
    end
  endfunction

  function automatic void check_core_outputs();
    if ($isunknown(rx_ready) || $isunknown(rsp_valid)) begin
      fail($sformatf("unknown value on rxN_ready %b or rspN_valid %b", rx_ready, rsp_valid));
    end
    if (core_low_samples >= 4 && rx_ready != 4'b0) begin
      fail($sformatf("rxN_ready %b high %0d cycles into the core reset", rx_ready, core_low_samples));
    end
    if (core_low_samples >= 5 && rsp_valid != 8'b0) begin
      fail($sformatf("rspN_valid %b high %0d cycles into the core reset", rsp_valid, core_low_samples));
    end
    if (core_rst_n && core_high_samples <= FILL_CYCLES && rx_ready != 4'b0) begin
      fail($sformatf("rxN_ready %b high %0d cycles after the core reset, before the table fill", rx_ready,
                     core_high_samples));
    end
    if (core_rst_n && core_high_samples == FILL_CYCLES + 16 && (ready_seen | rx_ready) != 4'hF) begin
      fail($sformatf("rxN_ready %b not high %0d cycles after the core reset", ready_seen | rx_ready,
                     core_high_samples));
    end
  endfunction

  function automatic void observe_lanes();
    for (int n = 0; n < LANES; n++) begin
      accepted_now[n] = rx_valid[n] && rx_ready[n];
      if (core_rst_n && rx_ready[n] && !ready_seen[n]) begin
        first_ready_taken[n] = rx_valid[n];
        first_ready_checked[n] = 1'b1;
      end
      if (rx_ready[n]) begin
        ready_seen[n] = 1'b1;
        ready_low_run[n] = 0;
      end else begin
        ready_low_run[n]++;
      end
      if (accepted_now[n]) begin
        accept(n, rx_desc[n]);
      end
    end
  endfunction

  // A responder without credits must send exactly three cycles after each credit return
  function automatic void check_probe_transfer(int r);
    if (probe_credits.size() == 0 || probe_credits[0] + 3 != cycle) begin
      fail($sformatf("responder %0d: transfer %0d cycles after the credit return of cycle %0d, expected 3", r,
                     probe_credits.size() > 0 ? cycle - probe_credits[0] : -1,
                     probe_credits.size() > 0 ? probe_credits[0] : -1));
    end
    if (probe_credits.size() > 0 && probe_credits[0] + 3 >= cycle) begin
      void'(probe_credits.pop_front());
    end
    probe_transfers++;
  endfunction

  function automatic void check_probe_credit(int r);
    if (probe_credits.size() > 0 && probe_credits[0] + 3 < cycle) begin
      fail($sformatf("responder %0d: no transfer 3 cycles after the credit return of cycle %0d, with requests waiting",
                     r, probe_credits.pop_front()));
    end
    if (rsp_credit[r]) begin
      probe_credits.push_back(cycle);
    end
  endfunction

  function automatic void observe_responders();
    int pool;
    for (int r = 0; r < RESPONDERS; r++) begin
      if (rsp_valid[r]) begin
        pool = int'(rsp_pool[r]);
        if ($isunknown(rsp_desc[r]) || $isunknown(rsp_pool[r]) || $isunknown(rsp_marker[r])) begin
          fail($sformatf("responder %0d: unknown descriptor, pool or marker flag", r));
        end
        if (pool >= pools || pool % RESPONDERS != r) begin
          fail($sformatf("responder %0d: transfer from pool %0d", r, pool));
        end
        credits[r]--;
        responder_sent[r]++;
        if (r == probe_responder) begin
          check_probe_transfer(r);
        end
        if (r == watch_responder && !rsp_marker[r]) begin
          watch_pools.push_back(pool);
        end
        if (credits[r] < 0) begin
          fail($sformatf("responder %0d: transfer without a credit", r));
          credits[r] = 0;
        end
        if (rsp_marker[r]) begin
          observe_marker(r);
        end else begin
          observe_request(r);
          responder_push(r, 1'b0, 0);
        end
      end
    end
    for (int r = 0; r < RESPONDERS; r++) begin
      // Count each return two cycles after the block samples it, as the block does
      while (credit_counted[r].size() > 0 && credit_counted[r][0] <= cycle) begin
        void'(credit_counted[r].pop_front());
        if (credits[r] < CREDITS) begin
          credits[r]++;
        end
      end

      // Returns in the first cycles of a reset may still count inside the block
      if (rsp_credit[r] && ((core_rst_n && core_high_samples > 4) || (!core_rst_n && core_low_samples <= 4))) begin
        credit_counted[r].push_back(cycle + 2);
      end
      if (r == probe_responder) begin
        check_probe_credit(r);
      end
      if (credits[r] == 0) begin
        zero_credit_cycles[r]++;
      end
    end
  endfunction

  task automatic drive_responders();
    bit credit;
    bit mret;
    int tag;
    bit marker;
    bit done;
    for (int r = 0; r < RESPONDERS; r++) begin
      credit = 1'b0;
      mret = 1'b0;
      tag = 0;
      if (!core_rst_n) begin
        responder_clear(r);
      end else if (resp_due[r].size() > 0 && resp_due[r][0] <= cycle && (!credit_hold[r] || credit_release[r] > 0)) begin
        if (credit_hold[r]) begin
          credit_release[r]--;
        end
        credit = 1'b1;
        marker = resp_is_marker[r].pop_front();
        tag = resp_tag[r].pop_front();
        done = resp_mret_done[r].pop_front();
        void'(resp_due[r].pop_front());
        if (marker && !done) begin
          if (marker_hold[r]) begin
            held_tags[r].push_back(tag);
          end else begin
            mret_due[r].push_back(cycle + longint'($urandom_range(marker_delay_max, marker_delay_min)));
            mret_tags[r].push_back(tag);
          end
        end
      end
      if (!credit && inject_credits[r] > 0) begin
        credit = 1'b1;
        inject_credits[r]--;
      end
      if (core_rst_n && mret_due[r].size() > 0 && mret_due[r][0] <= cycle) begin
        mret = 1'b1;
        void'(mret_due[r].pop_front());
        tag = mret_tags[r].pop_front();
      end else if (inject_tags[r].size() > 0) begin
        mret = 1'b1;
        tag = inject_tags[r].pop_front();
      end
      if (mret) begin
        classify_return(r, tag);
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

  task automatic drive_lanes();
    bit keep;
    bit [47:0] key;
    for (int n = 0; n < LANES; n++) begin
      keep = rx_valid[n] && !accepted_now[n] && !(lane_shuffle[n] && $urandom_range(3) == 0);
      if (!keep) begin
        if (oneshot_pending[n]) begin
          oneshot_pending[n] = 1'b0;
          rx_valid[n] <= 1'b1;
          rx_desc[n] <= {allocate_handle(), oneshot_key[n]};
        end else if (lane_rate[n] > 0 && lane_keys[n].size() > 0 && $urandom_range(99) < lane_rate[n]) begin
          if (lane_in_order[n]) begin
            key = lane_keys[n][lane_next[n] % lane_keys[n].size()];
            lane_next[n]++;
          end else begin
            key = lane_keys[n][$urandom_range(lane_keys[n].size() - 1)];
          end
          rx_valid[n] <= 1'b1;
          rx_desc[n] <= {allocate_handle(), key};
        end else begin
          rx_valid[n] <= 1'b0;
          rx_desc[n] <= {32'($urandom), 32'($urandom)};
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    accepted_now = 4'b0;
    track_core_reset();
    if (checks_on) begin
      check_core_outputs();
      observe_lanes();
      observe_responders();
    end
    drive_responders();
    drive_lanes();
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Ring clock process

  always @(posedge ring_clk) begin
    bit is_header;
    bit is_data;
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_low_samples++;
      ring_high_samples = 0;
    end else begin
      ring_low_samples = 0;
      ring_high_samples++;
    end

    // Frame parse
    is_header = ring_in_valid && !ring_prev_valid;
    is_data = ring_in_valid && ring_prev_valid && ring_prev_header;
    for (int i = 2; i > 0; i--) begin
      hist_valid[i] = hist_valid[i - 1];
      hist_data[i] = hist_data[i - 1];
      hist_replace[i] = hist_replace[i - 1];
    end
    hist_valid[0] = ring_in_valid;
    hist_data[0] = ring_in_data;
    hist_replace[0] = is_data && ring_prev_read_here;

    // Forwarding check, two cycles behind the input
    if (ring_checks_on) begin
      if ($isunknown(ring_out_valid)) begin
        fail("unknown ring_out_valid");
      end
      if (ring_low_samples >= 5) begin
        if (ring_out_valid) begin
          fail($sformatf("ring_out_valid high %0d ring cycles into the ring reset", ring_low_samples));
        end
      end else if (ring_low_samples == 0 && ring_high_samples >= 7) begin
        if (hist_valid[2] != ring_out_valid) begin
          fail($sformatf("ring word valid %0b came out as %0b two ring cycles later", hist_valid[2], ring_out_valid));
        end else if (hist_valid[2] && !hist_replace[2] && ring_out_data != hist_data[2]) begin
          fail($sformatf("ring word %04h came out as %04h", hist_data[2], ring_out_data));
        end
        if (ring_out_valid) begin
          ring_forwarded++;
        end
      end
      if (ring_low_samples == 0 && hist_replace[2] && ring_out_valid) begin
        ring_read_value = ring_out_data;
        ring_read_count++;
      end
    end

    ring_prev_valid = ring_in_valid;
    ring_prev_header = is_header;
    ring_prev_read_here = is_header && ring_in_data[15:14] == OP_READ && ring_in_data[13:8] == NODE;
  end

  // ------------------------------------------------------------------
  // Ring access

  task automatic core_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_wait(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_send(bit [15:0] header, bit [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    last_header_cycle = ring_cycle + 1;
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
    count = ring_read_count;
    ring_send(ring_header(OP_READ, NODE, address), 16'($urandom));
    for (int i = 0; i < 6 && ring_read_count == count; i++) begin
      @(negedge ring_clk);
    end
    if (ring_read_count == count) begin
      fail($sformatf("ring read of register 0x%02h returned no data word", address));
      value = 16'hxxxx;
    end else begin
      value = ring_read_value;
    end
  endtask

  task automatic ring_expect(bit [7:0] address, bit [15:0] mask, bit [15:0] expected, string name);
    bit [15:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("ring register %s reads %04h, expected %04h (mask %04h)", name, value, expected, mask));
    end
  endtask

  task automatic wait_core_idle(longint command_cycle, output bit [15:0] status);
    status = 16'h0001;
    for (int polls = 0; polls < 30; polls++) begin
      ring_read(STATUS, status);
      if (status[15:3] != 0) begin
        fail($sformatf("STATUS reads %04h, bits 15:3 set", status));
      end
      if (!status[0]) begin
        break;
      end
      if (ring_timing_check && last_header_cycle - command_cycle >= RING_ACCESS_CYCLES + 2) begin
        fail($sformatf("core access still busy %0d ring cycles after its CMD frame", last_header_cycle - command_cycle));
        ring_timing_check = 1'b0;
      end
    end
    if (status[0]) begin
      fail("core access never completed");
    end
  endtask

  task automatic core_command(bit [15:0] command, output bit [15:0] status);
    longint command_cycle;
    ring_write(CMD, command);
    command_cycle = last_header_cycle;
    wait_core_idle(command_cycle, status);
  endtask

  task automatic core_write(bit [7:0] address, bit [15:0] value, int expect_in_reset = 0);
    bit [15:0] status;
    ring_write(WDATA, value);
    core_command(16'h8000 | 16'(address), status);
    if (status[1]) begin
      fail($sformatf("write of core register 0x%02h reports overrun", address));
    end
    if (expect_in_reset >= 0 && status[2] != expect_in_reset[0]) begin
      fail($sformatf("write of core register 0x%02h reports core-in-reset %0b", address, status[2]));
    end
  endtask

  task automatic core_read(bit [7:0] address, output bit [15:0] value, input int expect_in_reset = 0);
    bit [15:0] status;
    core_command(16'(address), status);
    if (status[1]) begin
      fail($sformatf("read of core register 0x%02h reports overrun", address));
    end
    if (expect_in_reset >= 0 && status[2] != expect_in_reset[0]) begin
      fail($sformatf("read of core register 0x%02h reports core-in-reset %0b", address, status[2]));
    end
    ring_read(RDATA, value);
  endtask

  task automatic core_expect(bit [7:0] address, bit [15:0] mask, bit [15:0] expected, string name);
    bit [15:0] value;
    core_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("core register %s reads %04h, expected %04h (mask %04h)", name, value, expected, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Test helpers

  task automatic lanes_off();
    @(negedge core_clk);
    for (int n = 0; n < LANES; n++) begin
      lane_rate[n] = 0;
      lane_shuffle[n] = 1'b0;
      lane_in_order[n] = 1'b0;
    end
  endtask

  task automatic lane_random(int lane, int rate, int count);
    @(negedge core_clk);
    lane_keys[lane].delete();
    for (int i = 0; i < count; i++) begin
      lane_keys[lane].push_back(random_key());
    end
    lane_rate[lane] = rate;
    lane_in_order[lane] = 1'b0;
  endtask

  task automatic lane_buckets(int lane, int rate, int buckets [$]);
    @(negedge core_clk);
    lane_keys[lane].delete();
    foreach (buckets[i]) begin
      lane_keys[lane].push_back(key_for_bucket(buckets[i]));
    end
    lane_rate[lane] = rate;
    lane_in_order[lane] = 1'b0;
  endtask

  // Keys taken in list order rather than at random
  task automatic lane_sequence(int lane, int buckets [$]);
    lane_buckets(lane, 100, buckets);
    lane_in_order[lane] = 1'b1;
    lane_next[lane] = 0;
  endtask

  task automatic lane_responder(int lane, int responder);
    int buckets [$];
    for (int i = 0; i < 8; i++) begin
      buckets.push_back(bucket_on_responder(responder));
    end
    lane_buckets(lane, 100, buckets);
  endtask

  task automatic lane_stream(int lane, int rate, bit [47:0] key);
    @(negedge core_clk);
    lane_keys[lane].delete();
    lane_keys[lane].push_back(key);
    lane_rate[lane] = rate;
    lane_in_order[lane] = 1'b0;
  endtask

  task automatic send_one(int lane, bit [47:0] key);
    @(negedge core_clk);
    oneshot_key[lane] = key;
    oneshot_pending[lane] = 1'b1;
  endtask

  task automatic wait_lanes_ready();
    int count;
    count = 0;
    while (rx_ready != 4'hF && count < FILL_CYCLES + 64) begin
      @(negedge core_clk);
      count++;
    end
    if (rx_ready != 4'hF) begin
      fail($sformatf("rxN_ready %b after the core reset", rx_ready));
    end
  endtask

  task automatic wait_marker(int prior, int timeout, string what);
    int count;
    count = 0;
    while (markers_seen <= prior && count < timeout) begin
      @(negedge core_clk);
      count++;
    end
    if (markers_seen <= prior) begin
      fail($sformatf("%s: no marker within %0d cycles", what, timeout));
    end
  endtask

  task automatic wait_returned(int timeout);
    int count;
    count = 0;
    while (open_migration >= 0 && count < timeout) begin
      @(negedge core_clk);
      count++;
    end
  endtask

  task automatic release_markers(int r);
    @(negedge core_clk);
    marker_hold[r] = 1'b0;
    while (held_tags[r].size() > 0) begin
      mret_due[r].push_back(cycle);
      mret_tags[r].push_back(held_tags[r].pop_front());
    end
  endtask

  task automatic release_all_markers();
    for (int r = 0; r < RESPONDERS; r++) begin
      release_markers(r);
    end
  endtask

  task automatic inject_return(int r, int tag);
    @(negedge core_clk);
    for (int i = 0; i < resp_is_marker[r].size(); i++) begin
      if (resp_is_marker[r][i] && resp_tag[r][i] == tag) begin
        resp_mret_done[r][i] = 1'b1;
      end
    end
    for (int i = 0; i < held_tags[r].size(); i++) begin
      if (held_tags[r][i] == tag) begin
        held_tags[r].delete(i);
        break;
      end
    end
    inject_tags[r].push_back(tag);
  endtask

  function automatic bit responders_empty();
    for (int r = 0; r < RESPONDERS; r++) begin
      if (resp_due[r].size() > 0 || mret_due[r].size() > 0 || inject_tags[r].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Let every request and marker drain with prompt responders
  task automatic drain(int timeout, string what);
    int count;
    int shown;
    lanes_off();
    @(negedge core_clk);
    for (int r = 0; r < RESPONDERS; r++) begin
      credit_hold[r] = 1'b0;
    end
    release_all_markers();
    count = 0;
    while ((outstanding > 0 || open_migration >= 0 || !responders_empty() || rx_valid != 0) && count < timeout) begin
      @(negedge core_clk);
      count++;
    end
    if (outstanding > 0 || open_migration >= 0) begin
      fail($sformatf("%s: %0d requests still outstanding, marker open %0d, after %0d cycles", what, outstanding,
                     open_migration >= 0, timeout));
      shown = 0;
      for (int h = 0; h < 65536 && shown < 8; h++) begin
        if (rec_live[h]) begin
          $display("  outstanding lane %0d desc %016h bucket %0d owner %0d accepted cycle %0d", rec_lane[h],
                   rec_desc[h], bucket_of(rec_desc[h][47:0]), effective_owner(bucket_of(rec_desc[h][47:0])),
                   rec_cycle[h]);
          shown++;
        end
      end
    end
    core_wait(8);
  endtask

  task automatic set_credit_delays(int low, int high);
    @(negedge core_clk);
    credit_delay_min = low;
    credit_delay_max = high;
  endtask

  task automatic command_move(int bucket, int pool, bit expect_migration);
    core_write(MOVE_BUCKET, 16'(bucket));
    @(negedge core_clk);
    if (expect_migration && prebind) begin
      command_bucket.push_back(bucket);
      command_pool.push_back(pool);
    end
    core_write(MOVE_POOL, 16'(pool));
  endtask

  // Commanded move that runs to the end of its release
  task automatic move_and_wait(int bucket, int pool, string what);
    int prior;
    prior = markers_seen;
    command_move(bucket, pool, 1'b1);
    wait_marker(prior, 2000, what);
    wait_returned(2000);
  endtask

  // A release can take several hundred cycles, so poll MIGRATIONS for a while
  task automatic check_counters(string what);
    bit [15:0] value;
    core_wait(64);
    core_read(MIGRATIONS, value);
    for (int i = 0; i < 20 && value != 16'(markers_seen); i++) begin
      core_wait(100);
      core_read(MIGRATIONS, value);
    end
    if (value != 16'(markers_seen)) begin
      fail($sformatf("%s: MIGRATIONS reads %0d, %0d markers were returned", what, value, markers_seen));
    end
    core_read(MARKER_DROPS, value);
    if (value != 16'(expected_drops)) begin
      fail($sformatf("%s: MARKER_DROPS reads %0d, expected %0d", what, value, expected_drops));
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    #($urandom_range(400, 20) * 1ps);
    core_rst_n = 1'b0;
    #(cycles * core_period_ps * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    ring_rst_n = 1'b0;
    #(cycles * ring_period_ps * 1ps);
    ring_rst_n = 1'b1;
  endtask

  task automatic engine(bit enable, int window);
    core_write(WINDOW, 16'(window));
    core_write(CONTROL, {15'd0, enable});
  endtask

  task automatic read_live(output int live);
    bit [15:0] value;
    core_read(STATE, value);
    live = int'(value[5:0]);
  endtask

  // Poll STATE until every redirect entry is FREE
  task automatic wait_entries_free(int limit, string what, output longint elapsed);
    longint start;
    int live;
    start = cycle;
    read_live(live);
    while (live != 0 && cycle - start < limit) begin
      read_live(live);
    end
    elapsed = cycle - start;
    if (live != 0) begin
      fail($sformatf("%s: %0d redirect entries still live %0d cycles on", what, live, elapsed));
    end
  endtask

  // ------------------------------------------------------------------
  // Start of every run

  task automatic start_bench();
    bit [15:0] value;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(12);
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    #($urandom_range(3000, 100) * 1ps);
    ring_rst_n = 1'b1;
    core_wait(3);
    #($urandom_range(400, 20) * 1ps);
    core_rst_n = 1'b1;
    wait_lanes_ready();
    ring_wait(4);
    core_read(POOLS_REG, value);
    pools = int'(value);
    if (pools < 12 || pools > 40) begin
      fail($sformatf("POOLS reads %0d, outside 12 to 40", pools));
      pools = 32;
    end
    reset_ownership();
    $display("bench: POOLS %0d, core clock %0d ps, ring clock %0d ps, seed %0d", pools, core_period_ps,
             ring_period_ps, seed);
  endtask

  task automatic finish_bench();
    drain(4000, "end of run");
    if (!core_rst_n || core_high_samples < FILL_CYCLES) begin
      wait_lanes_ready();
    end
    check_counters("end of run");
    $display("bench: %0d requests accepted, %0d markers, worst latency %0d cycles, %0d ring words forwarded",
             accepted_total, markers_seen, latency_max, ring_forwarded);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic wait_ring_idle();
    bit [15:0] status;
    status = 16'h0001;
    for (int polls = 0; polls < 40 && status[0]; polls++) begin
      ring_read(STATUS, status);
    end
    if (status[0]) begin
      fail("ring node stays busy after its reset");
    end
  endtask

  task automatic ring_try_read(bit [7:0] address, output bit [15:0] value, output bit answered);
    longint count;
    count = ring_read_count;
    ring_send(ring_header(OP_READ, NODE, address), 16'hD00D);
    for (int i = 0; i < 6 && ring_read_count == count; i++) begin
      @(negedge ring_clk);
    end

    // A data word that comes out unchanged was passed on after its header fell into the reset
    answered = ring_read_count != count && ring_read_value != 16'hD00D;
    value = ring_read_value;
  endtask

  task automatic wait_quiet(int timeout);
    int count;
    count = 0;
    while ((outstanding > 0 || open_migration >= 0 || !responders_empty() || rx_valid != 0) && count < timeout) begin
      @(negedge core_clk);
      count++;
    end
  endtask

  // Send a burst at one responder with its credits held and count what leaves
  task automatic credit_exact(int r, string what);
    int buckets [$];
    int sent;
    drain(2000, what);
    @(negedge core_clk);
    credit_hold[r] = 1'b1;
    sent = responder_sent[r];
    for (int i = 0; i < 8; i++) begin
      buckets.push_back(bucket_on_responder(r));
    end
    lane_buckets(0, 100, buckets);
    core_wait(150);
    if (responder_sent[r] - sent != CREDITS) begin
      fail($sformatf("%s: responder %0d sent %0d transfers on %0d credits", what, r, responder_sent[r] - sent, CREDITS));
    end
    drain(2000, what);
  endtask

  function automatic int moves_of(int bucket);
    int count;
    count = 0;
    for (int i = 0; i < migration_count; i++) begin
      if (mig_bound[i] && mig_bucket[i] == bucket) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic engine_off_and_settle();
    bit [15:0] value;
    core_write(CONTROL, 16'd0);
    for (int i = 0; i < 20; i++) begin
      core_read(STATE, value);
      if (!value[9] && open_migration < 0) begin
        break;
      end
      wait_returned(500);
    end
    core_wait(200);
    wait_returned(1000);
  endtask

  // ------------------------------------------------------------------
  // Workload

  task automatic test_workload();
    longint start;
    longint count;
    real rate;
    real required;
    $display("test workload: uniform keys, every lane valid in every cycle, prompt credits");
    set_credit_delays(1, 3);
    for (int n = 0; n < LANES; n++) begin
      lane_random(n, 100, 1024);
    end
    core_wait(1000);
    start = accepted_total;
    core_wait(20000);
    count = accepted_total - start;
    rate = real'(count) / 20000.0;
    $display("test workload: %0d requests taken in 20000 cycles, %0d migrations by the engine", count, markers_seen);
    $display("FIGURE requests_per_cycle %0.2f", rate);
    if (model_rate(pools) == 0.0) begin
      fail($sformatf("workload: the reference model gives no figure at %0d pools", pools));
    end else begin
      required = required_rate(pools);
      $display("test workload: required %0.2f requests per cycle at %0d pools", required, pools);
      if (rate < required) begin
        fail($sformatf("workload carries %0.2f requests per cycle at %0d pools, below %0.2f", rate, pools, required));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Latency

  task automatic latency_sample(bit [3:0] lanes, bit [47:0] keys [4], ref int worst);
    int count;
    wait_quiet(200);
    core_wait(4);
    latency_max = 0;
    latency_min = 1000;
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        oneshot_key[n] = keys[n];
        oneshot_pending[n] = 1'b1;
      end
    end
    count = 0;
    while ((outstanding > 0 || oneshot_pending != 0 || rx_valid != 0) && count < 60) begin
      @(negedge core_clk);
      count++;
    end
    if (outstanding > 0) begin
      fail("latency sample did not leave within 60 cycles");
    end
    if (latency_max != LATENCY || latency_min != LATENCY) begin
      fail($sformatf("latency without contention %0d to %0d cycles, expected %0d", latency_min, latency_max, LATENCY));
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
    end
    if (latency_max > worst) begin
      worst = latency_max;
    end
  endtask

  task automatic test_latency();
    int worst;
    bit [47:0] keys [4];
    $display("test latency: single requests without contention");
    engine(0, 1024);
    worst = 0;
    for (int i = 0; i < 32; i++) begin
      keys[i % LANES] = key_for_bucket(i < 8 ? bucket_on_responder(i) : $urandom_range(BUCKETS - 1));
      latency_sample(4'b0001 << (i % LANES), keys, worst);
    end
    $display("test latency: four lanes at once to four responders");
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < LANES; n++) begin
        keys[n] = key_for_bucket(bucket_on_responder((i + 2 * n) % RESPONDERS));
      end
      latency_sample(4'hF, keys, worst);
    end
    $display("test latency: worst %0d cycles", worst);
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // ------------------------------------------------------------------
  // Migrations

  task automatic commanded_moves();
    int hot [$];
    int lane_list [$];
    int bucket;
    $display("test migrate: commanded moves under random traffic");
    for (int i = 0; i < 6; i++) begin
      hot.push_back($urandom_range(BUCKETS - 1));
    end
    for (int n = 0; n < 2; n++) begin
      lane_list.delete();
      foreach (hot[i]) begin
        lane_list.push_back(hot[i]);
        lane_list.push_back(hot[i]);
      end
      for (int i = 0; i < 40; i++) begin
        lane_list.push_back($urandom_range(BUCKETS - 1));
      end
      lane_buckets(n, 70, lane_list);
    end
    lane_random(2, 60, 256);
    lane_random(3, 60, 256);
    @(negedge core_clk);
    lane_shuffle[1] = 1'b1;
    lane_shuffle[3] = 1'b1;
    marker_delay_min = 1;
    marker_delay_max = 40;
    for (int i = 0; i < 8; i++) begin
      bucket = (i < 6) ? hot[i] : $urandom_range(BUCKETS - 1);
      move_and_wait(bucket, other_pool(effective_owner(bucket), i % 2), "commanded move");
      core_wait($urandom_range(60));
    end
    marker_delay_max = 8;
  endtask

  // Wait for the engine's own migrations, since the length of a pass is not specified
  task automatic wait_migrations(int count, int timeout, output int elapsed);
    int target;
    target = markers_seen + count;
    elapsed = 0;
    while (markers_seen < target && elapsed < timeout) begin
      core_wait(10);
      elapsed += 10;
    end
  endtask

  // Two loaded buckets in each of three pools, so that every pass has a candidate
  task automatic paired_traffic();
    int pool;
    int lane_list [$];
    for (int n = 0; n < 3; n++) begin
      pool = $urandom_range(pools - 1);
      lane_list.delete();
      lane_list.push_back(bucket_on_pool(pool));
      lane_list.push_back(lane_list[0]);
      lane_list.push_back(bucket_on_pool(pool));
      lane_buckets(n, 60, lane_list);
    end
    lane_random(3, 20, 64);
  endtask

  task automatic engine_moves();
    int prior;
    int elapsed;
    $display("test migrate: no engine moves while CONTROL bit 0 is low");
    prebind = 1'b0;
    core_write(WINDOW, 16'd16);
    paired_traffic();
    prior = markers_seen;
    core_wait(3000);
    if (markers_seen != prior) begin
      fail($sformatf("%0d migrations with the engine disabled", markers_seen - prior));
    end
    $display("test migrate: engine moves under uneven traffic, WINDOW 16");
    core_write(CONTROL, 16'd1);
    wait_migrations(2, 30000, elapsed);
    $display("test migrate: %0d engine migrations in %0d cycles", markers_seen - prior, elapsed);
    if (markers_seen - prior < 2) begin
      fail("fewer than two engine migrations under uneven traffic");
    end
    engine_off_and_settle();
    lanes_off();
    drain(3000, "engine moves");
  endtask

  task automatic r1_streaming_release();
    int bucket;
    int old_pool;
    int new_pool;
    int second_bucket;
    int prior;
    int m;
    longint zero_before;
    longint accepted_before;
    longint elapsed;
    longint limit;
    bit [47:0] key;
    int background [$];
    $display("test migrate: R1, one initiator streams on lane 0 through a release");
    prebind = 1'b1;
    bucket = $urandom_range(BUCKETS - 1);
    key = key_for_bucket(bucket);
    old_pool = effective_owner(bucket);
    new_pool = other_pool(old_pool, 1'b1);
    lane_stream(0, 100, key);

    // Keep other traffic off the new pool's responder, so that only credits can slow the release
    for (int i = 0; i < 64; i++) begin
      do begin
        second_bucket = bucket_off_responder(new_pool % RESPONDERS);
      end while (second_bucket == bucket);
      background.push_back(second_bucket);
    end
    for (int n = 1; n < LANES; n++) begin
      lane_buckets(n, 50, background);
    end
    @(negedge core_clk);
    marker_hold[old_pool % RESPONDERS] = 1'b1;
    prior = markers_seen;
    command_move(bucket, new_pool, 1'b1);
    wait_marker(prior, 2000, "R1 move");
    m = migration_count - 1;
    do begin
      second_bucket = $urandom_range(BUCKETS - 1);
    end while (second_bucket == bucket);
    command_move(second_bucket, other_pool(effective_owner(second_bucket), 1'b0), 1'b1);
    core_expect(MOVE_STATUS, 16'h0007, 16'h0001, "MOVE_STATUS with a move queued behind PARK");
    zero_before = zero_credit_cycles[new_pool % RESPONDERS];
    accepted_before = lane_accepted[0];
    release_markers(old_pool % RESPONDERS);
    wait_marker(prior + 1, 3000, "R1 next commanded move");
    elapsed = mig_marker_cycle[migration_count - 1] - mig_return_cycle[m];
    limit = PARK_DEPTH + 64 + zero_credit_cycles[new_pool % RESPONDERS] - zero_before;
    $display("test migrate: R1 lane 0 took %0d requests during the release, next move out %0d cycles after the return",
             lane_accepted[0] - accepted_before, elapsed);
    if (elapsed > limit) begin
      fail($sformatf("R1: next move started %0d cycles after the marker return, limit %0d", elapsed, limit));
    end
    accepted_before = lane_accepted[0];
    wait_returned(1000);
    core_wait(200);
    if (lane_accepted[0] - accepted_before < 100) begin
      fail("R1: lane 0 stopped after the release");
    end
    drain(3000, "R1");
    check_counters("R1");
  endtask

  task automatic r2_release_gaps();
    int bucket;
    int old_pool;
    int prior;
    int hold;
    bit [47:0] key0;
    bit [47:0] key1;
    $display("test migrate: R2, random gaps around the end of a release");
    prebind = 1'b1;
    bucket = $urandom_range(BUCKETS - 1);
    key0 = key_for_bucket(bucket);
    key1 = key_for_bucket(bucket);
    lane_random(2, 40, 128);
    lane_random(3, 40, 128);
    for (int it = 0; it < 8; it++) begin
      old_pool = effective_owner(bucket);
      lane_stream(0, $urandom_range(100, 20), key0);
      lane_stream(1, $urandom_range(80), key1);
      hold = $urandom_range(40);
      @(negedge core_clk);
      marker_hold[old_pool % RESPONDERS] = hold > 0;
      prior = markers_seen;
      command_move(bucket, other_pool(old_pool, it % 2), 1'b1);
      wait_marker(prior, 3000, "R2 move");
      core_wait(hold);
      release_markers(old_pool % RESPONDERS);
      for (int j = 0; j < 16; j++) begin
        core_wait($urandom_range(8, 1));
        lane_rate[0] = $urandom_range(100);
        lane_rate[1] = $urandom_range(100);
        lane_shuffle[0] = $urandom_range(1);
      end
      wait_returned(1000);
      core_wait($urandom_range(50));
    end
    drain(3000, "R2");
  endtask

  task automatic pending_move();
    int bucket;
    int old_pool;
    int first_pool;
    int second_pool;
    int prior;
    $display("test migrate: ring move of a bucket still in migration is held pending");
    prebind = 1'b1;
    bucket = $urandom_range(BUCKETS - 1);
    old_pool = effective_owner(bucket);
    first_pool = other_pool(old_pool, 1'b1);
    do begin
      second_pool = other_pool(first_pool, 1'b1);
    end while (second_pool == old_pool);
    lane_stream(0, 60, key_for_bucket(bucket));
    lane_stream(1, 30, key_for_bucket(bucket));
    lane_random(2, 40, 128);
    @(negedge core_clk);
    marker_hold[old_pool % RESPONDERS] = 1'b1;
    prior = markers_seen;
    command_move(bucket, first_pool, 1'b1);
    wait_marker(prior, 2000, "first move");
    command_move(bucket, second_pool, 1'b1);
    core_expect(MOVE_STATUS, 16'h0007, 16'h0001, "MOVE_STATUS with a move of a migrating bucket");
    core_wait(100);
    if (markers_seen != prior + 1) begin
      fail("second move of a bucket started while its first was in PARK");
    end
    release_markers(old_pool % RESPONDERS);
    wait_marker(prior + 1, 3000, "pending move");
    wait_returned(1000);
    core_wait(100);
    core_expect(MOVE_STATUS, 16'h0007, 16'h0000, "MOVE_STATUS after the pending move");
    core_wait(200);
    drain(3000, "pending move");
  endtask

  task automatic r3_hot_after_move();
    int bucket;
    bit [15:0] value;
    $display("test migrate: R3, a bucket stays hot after its move while the engine runs");
    prebind = 1'b0;
    bucket = $urandom_range(BUCKETS - 1);
    lane_stream(0, 70, key_for_bucket(bucket));
    lane_stream(1, 70, key_for_bucket(bucket));
    lane_random(2, 50, 64);
    lane_random(3, 50, 64);
    engine(1'b1, 16);
    core_wait(300);
    command_move(bucket, other_pool(effective_owner(bucket), 1'b1), 1'b0);
    value = 16'h0001;
    for (int i = 0; i < 100 && value[0]; i++) begin
      core_wait(100);
      core_read(MOVE_STATUS, value);
    end
    if (value[0]) begin
      fail("R3: commanded move still pending with the engine running");
    end
    core_wait(1000);
    $display("test migrate: R3 bucket %0d moved %0d times, %0d migrations in all", bucket, moves_of(bucket),
             markers_seen);
    engine_off_and_settle();
    drain(3000, "R3");
  endtask

  task automatic r9_dominant_bucket();
    int bucket;
    int second;
    int prior;
    int elapsed;
    $display("test migrate: R9, one dominant bucket moves at most once");
    lanes_off();
    drain(3000, "R9 start");
    core_reset_pulse(10);
    @(negedge core_clk);
    for (int r = 0; r < RESPONDERS; r++) begin
      marker_hold[r] = 1'b0;
    end
    wait_lanes_ready();
    prebind = 1'b0;
    bucket = $urandom_range(BUCKETS - 1);
    do begin
      second = bucket_on_pool(owner[bucket]);
    end while (second == bucket);
    core_write(WINDOW, 16'd64);
    prior = markers_seen;
    // Keep the second bucket light, so that its sampled load stays well under the dominant one's
    lane_stream(0, 100, key_for_bucket(bucket));
    lane_stream(1, 10, key_for_bucket(second));
    wait_migrations(1, 30000, elapsed);
    if (markers_seen == prior) begin
      fail("R9: the engine never moved the dominant bucket or its neighbour");
    end
    core_wait(3 * elapsed + 2000);
    $display("test migrate: R9 bucket %0d moved %0d times, bucket %0d of the same pool %0d times", bucket,
             moves_of(bucket), second, moves_of(second));
    for (int i = 0; i < migration_count; i++) begin
      $display("test migrate: R9 migration %0d from pool %0d to pool %0d, bucket %0d", i, mig_old[i], mig_new[i],
               mig_bucket[i]);
    end
    if (moves_of(bucket) > 1) begin
      fail($sformatf("R9: dominant bucket %0d moved %0d times", bucket, moves_of(bucket)));
    end
    if (moves_of(second) > 0) begin
      fail($sformatf("R9: bucket %0d moved instead of the larger bucket %0d of its pool", second, bucket));
    end
    engine_off_and_settle();
    drain(3000, "R9");
  endtask

  // Each lane sends to two responders of its own, so that no lane ever stalls and L2 never empties
  task automatic saturated_lanes(int bucket);
    int lane_list [$];
    for (int n = 0; n < LANES; n++) begin
      lane_list.delete();
      for (int i = 0; i < 16; i++) begin
        lane_list.push_back(bucket_on_responder(2 * n + i % 2));
      end
      if (n == 1) begin
        lane_list.push_back(bucket);
        lane_list.push_back(bucket);
      end
      lane_buckets(n, 100, lane_list);
    end
  endtask

  task automatic writeback_saturated();
    int bucket;
    int pool;
    int prior;
    longint accepted_before;
    longint start;
    longint elapsed;
    $display("test migrate: table write-back with every lane valid in every cycle");
    prebind = 1'b1;
    lanes_off();
    drain(3000, "write-back start");
    set_credit_delays(1, 3);
    marker_delay_max = 8;
    bucket = bucket_on_responder(2);
    saturated_lanes(bucket);
    core_wait(200);
    for (int k = 0; k < 2; k++) begin
      pool = other_pool(effective_owner(bucket), 1'b0);
      while (pool % RESPONDERS != 2 + (k + 1) % 2) begin
        pool = other_pool(effective_owner(bucket), 1'b0);
      end
      accepted_before = lane_accepted[1];
      start = cycle;
      prior = markers_seen;
      command_move(bucket, pool, 1'b1);
      wait_marker(prior, 2000, "saturated move");
      wait_returned(2000);
      wait_entries_free(WRITEBACK_LIMIT, "saturated move", elapsed);
      $display("test migrate: move %0d of bucket %0d to pool %0d, entries free %0d cycles after the return", k, bucket,
               pool, elapsed);
      $display("test migrate: lane 1 took %0d requests in %0d cycles", lane_accepted[1] - accepted_before,
               cycle - start);
    end
    lanes_off();
    drain(3000, "saturated moves");
    check_counters("saturated moves");
  endtask

  // The engine must move the largest bucket of the hot pool, with load in four counter macros
  task automatic engine_candidate();
    int hot_pool;
    int hot;
    int light [$];
    int bucket;
    int prior;
    int elapsed;
    int m;
    $display("test migrate: engine candidate with loads in four counter macros, WINDOW %0d", LONG_WINDOW);
    prebind = 1'b1;
    lanes_off();
    drain(3000, "engine candidate start");
    core_write(CONTROL, 16'd0);
    core_write(WINDOW, 16'(LONG_WINDOW));
    do begin
      hot_pool = $urandom_range(pools - 1);
    end while (hot_pool % RESPONDERS != 4);
    do begin
      hot = bucket_on_pool(hot_pool);
    end while (hot % 8 != 4);

    // Three lighter buckets of other counter macros join the hot pool
    for (int i = 0; i < 3; i++) begin
      do begin
        bucket = $urandom_range(BUCKETS - 1);
      end while (bucket % 8 != 1 + 2 * i || effective_owner(bucket) == hot_pool || !bucket_settled(bucket));
      light.push_back(bucket);
      move_and_wait(bucket, hot_pool, "engine candidate set-up");
    end
    drain(3000, "engine candidate set-up");
    prebind = 1'b0;

    // The hot pool stays below one request per cycle, so that no lane stalls
    lane_stream(0, 30, key_for_bucket(hot));
    lane_stream(1, 30, key_for_bucket(hot));
    lane_buckets(2, 15, light);
    core_wait(4 * LONG_WINDOW + 200);
    prior = markers_seen;
    core_write(CONTROL, 16'd1);
    wait_migrations(1, ENGINE_LIMIT, elapsed);
    if (markers_seen == prior) begin
      fail($sformatf("engine candidate: no migration within %0d cycles at WINDOW %0d", ENGINE_LIMIT, LONG_WINDOW));
    end else begin
      m = prior;
      for (int i = 0; i < 100 && !mig_bound[m]; i++) begin
        core_wait(10);
      end
      $display("test migrate: engine moved bucket %0d from pool %0d to pool %0d after %0d cycles (hot bucket %0d)",
               mig_bucket[m], mig_old[m], mig_new[m], elapsed, hot);
      if (mig_old[m] != hot_pool || mig_bucket[m] != hot) begin
        fail($sformatf("engine candidate: moved bucket %0d of pool %0d, the rule names bucket %0d of pool %0d",
                       mig_bucket[m], mig_old[m], hot, hot_pool));
      end
      // Every other pool is idle, so the tie goes to pool 0
      if (mig_new[m] != 0) begin
        fail($sformatf("engine candidate: moved to pool %0d, the coldest pool is 0", mig_new[m]));
      end
    end
    engine_off_and_settle();
    drain(3000, "engine candidate");
  endtask

  // Start a window with empty load counters and the owners of a core reset
  task automatic fresh_window(string what);
    lanes_off();
    drain(3000, what);
    core_reset_pulse(10);
    @(negedge core_clk);
    for (int r = 0; r < RESPONDERS; r++) begin
      marker_hold[r] = 1'b0;
    end
    wait_lanes_ready();
    core_write(WINDOW, 16'(MOVE_WINDOW));
  endtask

  // Poll STATE bit 9 until it reads as wanted
  task automatic wait_pass_state(bit running, string what);
    bit [15:0] value;
    value = {6'd0, !running, 9'd0};
    for (int i = 0; i < ENGINE_LIMIT / 100 && value[9] != running; i++) begin
      core_wait(40);
      core_read(STATE, value);
    end
    if (value[9] != running) begin
      fail($sformatf("%s: STATE bit 9 still %0d after %0d cycles", what, !running, ENGINE_LIMIT));
    end
  endtask

  // Check that the pass that ends the window moves bucket from old_pool to pool 0
  task automatic expect_engine_move(int prior, int bucket, int old_pool, string what);
    wait_pass_state(1'b0, what);
    if (markers_seen != prior + 1) begin
      fail($sformatf("%s: %0d engine moves in the pass after the window, the stated loads give one", what,
                     markers_seen - prior));
      return;
    end
    for (int i = 0; i < 100 && !mig_bound[prior]; i++) begin
      core_wait(10);
    end
    $display("test migrate: %s, engine moved bucket %0d from pool %0d to pool %0d", what, mig_bucket[prior],
             mig_old[prior], mig_new[prior]);
    if (mig_old[prior] != old_pool || mig_bucket[prior] != bucket || mig_new[prior] != 0) begin
      fail($sformatf("%s: the stated loads name bucket %0d of pool %0d to pool 0", what, bucket, old_pool));
    end
  endtask

  // Samples taken before a commanded move stay on the old pool, and the moved bucket leaves its candidates
  task automatic window_move_out();
    int hot_pool;
    int target;
    int moved;
    int staying;
    int prior;
    $display("test migrate: a bucket moved out of the hot pool in mid-window, WINDOW %0d", MOVE_WINDOW);
    fresh_window("move out start");
    hot_pool = $urandom_range(pools - 1, 1);
    do begin
      target = other_pool(hot_pool, 1'b1);
    end while (target == 0);
    moved = bucket_on_pool(hot_pool);
    do begin
      staying = bucket_on_pool(hot_pool);
    end while (staying == moved);

    // Take about three quarters of the window on the bucket that moves, then stop it
    lane_stream(0, 100, key_for_bucket(moved));
    core_wait(12 * MOVE_WINDOW);
    lanes_off();
    core_wait(20);
    prebind = 1'b1;
    move_and_wait(moved, target, "move out");
    prebind = 1'b0;

    // The bucket that stays fills the window, so every sample counts towards the hot pool and the lighter bucket moves
    prior = markers_seen;
    lane_stream(1, 100, key_for_bucket(staying));
    lane_stream(2, 100, key_for_bucket(staying));
    wait_pass_state(1'b1, "move out");
    expect_engine_move(prior, staying, hot_pool, "move out");
    engine_off_and_settle();
    drain(3000, "move out");
  endtask

  // Samples of a parked bucket count towards its new pool, and a bucket in migration is no candidate
  task automatic window_move_parked();
    int old_pool;
    int new_pool;
    int moved;
    int resident;
    int prior;
    $display("test migrate: a parked bucket joins a pool in mid-window, WINDOW %0d", MOVE_WINDOW);
    fresh_window("parked move start");
    old_pool = $urandom_range(pools - 1);
    do begin
      new_pool = other_pool(old_pool, 1'b1);
    end while (new_pool == 0);
    moved = bucket_on_pool(old_pool);
    resident = bucket_on_pool(new_pool);

    // Hold the marker, so that every request of the moved bucket in the window is parked
    @(negedge core_clk);
    marker_hold[old_pool % RESPONDERS] = 1'b1;
    prebind = 1'b1;
    prior = markers_seen;
    command_move(moved, new_pool, 1'b1);
    wait_marker(prior, 2000, "parked move");
    prebind = 1'b0;
    lane_stream(0, 100, key_for_bucket(moved));
    lane_stream(1, 100, key_for_bucket(resident));
    lane_stream(2, 100, key_for_bucket(resident));

    // Release the marker once the window has ended and its pass runs
    wait_pass_state(1'b1, "parked move");
    prior = markers_seen;
    release_markers(old_pool % RESPONDERS);
    expect_engine_move(prior, resident, new_pool, "parked move");
    engine_off_and_settle();
    drain(3000, "parked move");
  endtask

  task automatic test_migrate();
    engine(1'b0, 16);
    prebind = 1'b1;
    commanded_moves();
    r1_streaming_release();
    r2_release_gaps();
    pending_move();
    writeback_saturated();
    engine_moves();
    r3_hot_after_move();
    r9_dominant_bucket();
    engine_candidate();
    window_move_out();
    window_move_parked();
  endtask

  // ------------------------------------------------------------------
  // Ring and registers

  task automatic test_ring();
    bit [15:0] value;
    bit [15:0] status;
    int bucket;
    int pool;
    int prior;
    int second;
    int third;
    longint command_cycle;
    bit [7:0] address;
    bit [1:0] operation;
    bit [5:0] node;

    $display("test ring: ring registers after reset");
    ring_expect(RING_ID, 16'hFFFF, RING_ID_VALUE, "RING_ID");
    ring_expect(STATUS, 16'hFFFF, 16'h0000, "STATUS");
    ring_expect(WDATA, 16'hFFFF, 16'h0000, "WDATA");
    ring_expect(RDATA, 16'hFFFF, 16'(pools), "RDATA after the POOLS read");
    for (int i = 0; i < 6; i++) begin
      address = (i == 0) ? 8'h05 : (i == 1) ? 8'h06 : (i == 2) ? 8'h10 : (i == 3) ? 8'h7F : (i == 4) ? 8'h80 : 8'hFF;
      ring_expect(address, 16'hFFFF, 16'h0000, $sformatf("ring 0x%02h", address));
    end

    $display("test ring: ring register access");
    ring_write(WDATA, 16'hA5C3);
    ring_expect(WDATA, 16'hFFFF, 16'hA5C3, "WDATA");
    ring_write(RING_ID, 16'h1234);
    ring_expect(RING_ID, 16'hFFFF, RING_ID_VALUE, "RING_ID after a write");
    ring_write(STATUS, 16'hFFFF);
    ring_expect(STATUS, 16'hFFFF, 16'h0000, "STATUS after a write");
    ring_write(RDATA, 16'h4321);
    ring_expect(RDATA, 16'hFFFF, 16'(pools), "RDATA after a write");
    ring_write(8'h05, 16'h1234);
    ring_expect(8'h05, 16'hFFFF, 16'h0000, "ring 0x05 after a write");
    ring_expect(WDATA, 16'hFFFF, 16'hA5C3, "WDATA after other writes");

    $display("test ring: core registers after reset");
    core_expect(CONTROL, 16'hFFFF, 16'h0001, "CONTROL");
    core_expect(WINDOW, 16'hFFFF, 16'd1024, "WINDOW");
    core_expect(MOVE_BUCKET, 16'hFFFF, 16'h0000, "MOVE_BUCKET");
    core_expect(MOVE_POOL, 16'hFFFF, 16'h0000, "MOVE_POOL");
    core_expect(MOVE_STATUS, 16'hFFFF, 16'h0000, "MOVE_STATUS");
    core_expect(MIGRATIONS, 16'hFFFF, 16'h0000, "MIGRATIONS");
    core_expect(MARKER_DROPS, 16'hFFFF, 16'h0000, "MARKER_DROPS");
    core_expect(STATE, 16'h033F, 16'h0100, "STATE");
    core_expect(POOLS_REG, 16'hFFFF, 16'(pools), "POOLS");
    core_expect(MIN_GAP, 16'hFFFF, 16'h0000, "MIN_GAP");
    for (int i = 0; i < 4; i++) begin
      address = (i == 0) ? 8'h0A : (i == 1) ? 8'h0F : (i == 2) ? 8'h80 : 8'hFF;
      core_expect(address, 16'hFFFF, 16'h0000, $sformatf("core 0x%02h", address));
    end

    $display("test ring: core register access");
    core_write(CONTROL, 16'h0000);
    core_expect(CONTROL, 16'h0001, 16'h0000, "CONTROL after clearing bit 0");
    core_write(CONTROL, 16'h0001);
    core_expect(CONTROL, 16'h0001, 16'h0001, "CONTROL after setting bit 0");
    core_write(CONTROL, 16'h0000);
    core_write(WINDOW, 16'h0203);
    core_expect(WINDOW, 16'hFFFF, 16'h0203, "WINDOW");
    core_write(MOVE_BUCKET, 16'hFABC);
    core_expect(MOVE_BUCKET, 16'h0FFF, 16'h0ABC, "MOVE_BUCKET");
    core_write(MIN_GAP, 16'h5555);
    core_expect(MIN_GAP, 16'hFFFF, 16'h5555, "MIN_GAP");
    core_write(MIN_GAP, 16'hAAAA);
    core_expect(MIN_GAP, 16'hFFFF, 16'hAAAA, "MIN_GAP");
    core_write(MIN_GAP, 16'h0000);
    core_expect(MIN_GAP, 16'hFFFF, 16'h0000, "MIN_GAP after clearing it");
    core_write(8'h0A, 16'h5555);
    core_expect(8'h0A, 16'hFFFF, 16'h0000, "core 0x0A after a write");
    core_write(MIGRATIONS, 16'h1234);
    core_expect(MIGRATIONS, 16'hFFFF, 16'h0000, "MIGRATIONS after a write");
    core_write(MARKER_DROPS, 16'h1234);
    core_expect(MARKER_DROPS, 16'hFFFF, 16'h0000, "MARKER_DROPS after a write");
    core_write(MOVE_STATUS, 16'h0007);
    core_expect(MOVE_STATUS, 16'hFFFF, 16'h0000, "MOVE_STATUS after a write");
    core_write(POOLS_REG, 16'h0005);
    core_expect(POOLS_REG, 16'hFFFF, 16'(pools), "POOLS after a write");
    core_write(STATE, 16'h0000);
    core_expect(STATE, 16'h0100, 16'h0100, "STATE after a write");

    $display("test ring: refused move to pool %0d", pools);
    prebind = 1'b1;
    bucket = $urandom_range(BUCKETS - 1);
    lane_stream(0, 50, key_for_bucket(bucket));
    lane_random(1, 50, 128);
    prior = markers_seen;
    core_write(MOVE_BUCKET, 16'(bucket));
    core_write(MOVE_POOL, 16'(pools));
    core_expect(MOVE_STATUS, 16'h0007, 16'h0002, "MOVE_STATUS after a move to pool POOLS");
    core_write(MOVE_POOL, 16'd63);
    core_expect(MOVE_STATUS, 16'h0007, 16'h0002, "MOVE_STATUS after a move to pool 63");
    core_expect(MOVE_POOL, 16'h003F, 16'd63, "MOVE_POOL");
    core_wait(200);
    if (markers_seen != prior) begin
      fail("a refused move started a migration");
    end
    move_and_wait(bucket, other_pool(effective_owner(bucket), 1'b1), "move after a refusal");
    core_expect(MOVE_STATUS, 16'h0007, 16'h0000, "MOVE_STATUS after a good move");

    $display("test ring: busy refusal");
    pool = effective_owner(bucket);
    @(negedge core_clk);
    marker_hold[pool % RESPONDERS] = 1'b1;
    prior = markers_seen;
    command_move(bucket, other_pool(pool, 1'b1), 1'b1);
    wait_marker(prior, 2000, "move held in PARK");
    do begin
      second = $urandom_range(BUCKETS - 1);
    end while (second == bucket);
    command_move(second, other_pool(effective_owner(second), 1'b0), 1'b1);
    core_expect(MOVE_STATUS, 16'h0007, 16'h0001, "MOVE_STATUS with a move pending");
    do begin
      third = $urandom_range(BUCKETS - 1);
    end while (third == bucket || third == second);
    command_move(third, other_pool(effective_owner(third), 1'b0), 1'b0);
    core_expect(MOVE_STATUS, 16'h0007, 16'h0005, "MOVE_STATUS after a move while one is pending");
    release_markers(pool % RESPONDERS);
    wait_marker(prior + 1, 3000, "pending move");
    wait_returned(1000);
    core_wait(300);
    core_expect(MOVE_STATUS, 16'h0007, 16'h0004, "MOVE_STATUS once the pending move started");
    if (markers_seen != prior + 2) begin
      fail("the refused busy move was carried out");
    end

    $display("test ring: move to the owning pool");
    prior = markers_seen;
    do begin
      second = $urandom_range(BUCKETS - 1);
    end while (!bucket_settled(second));
    command_move(second, effective_owner(second), 1'b0);
    core_expect(MOVE_STATUS, 16'h0007, 16'h0000, "MOVE_STATUS after a move to the owner");
    core_wait(200);
    if (markers_seen != prior) begin
      fail("a move to the owning pool started a migration");
    end

    $display("test ring: frames for other nodes and other operations pass unchanged");
    ring_write(WDATA, 16'h0F0F);
    ring_send(ring_header(OP_READ, 6'h06, RING_ID), 16'h1357);
    ring_send(ring_header(OP_WRITE, 6'h06, WDATA), 16'h2468);
    ring_send(ring_header(OP_WRITE, 6'h25, WDATA), 16'h2469);
    ring_send(ring_header(OP_WRITE, 6'h04, WDATA), 16'h246A);
    ring_send(ring_header(2'b10, NODE, WDATA), 16'h3579);
    ring_send(ring_header(2'b11, NODE, WDATA), 16'h4680);
    ring_send(ring_header(2'b10, NODE, RING_ID), 16'h1111);
    ring_send(ring_header(2'b11, NODE, STATUS), 16'h2222);
    for (int i = 0; i < 16; i++) begin
      operation = 2'($urandom);
      node = 6'($urandom);
      if (operation < 2'b10 && node == NODE) begin
        node = node ^ 6'(1 << (i % 6));
      end
      ring_send(ring_header(operation, node, 8'($urandom)), 16'($urandom));
      if (i % 3 == 0) begin
        ring_wait($urandom_range(3));
      end
    end
    ring_expect(WDATA, 16'hFFFF, 16'h0F0F, "WDATA after frames for others");
    core_expect(CONTROL, 16'h0001, 16'h0000, "CONTROL after frames for others");

    $display("test ring: CMD while a core access is under way");
    ring_write(WDATA, 16'h0155);
    ring_write(CMD, 16'(POOLS_REG));
    command_cycle = last_header_cycle;
    ring_write(CMD, 16'h8000 | 16'(WINDOW));
    wait_core_idle(command_cycle, status);
    if (!status[1]) begin
      fail($sformatf("STATUS %04h without overrun after a CMD while busy", status));
    end
    ring_expect(RDATA, 16'hFFFF, 16'(pools), "RDATA after the overrun");
    core_expect(WINDOW, 16'hFFFF, 16'h0203, "WINDOW after an ignored write");

    $display("test ring: ring reset clears the ring registers only");
    ring_write(WDATA, 16'h5A5A);
    @(negedge ring_clk);
    #($urandom_range(3000) * 1ps);
    ring_reset_pulse(8);
    ring_wait(8);
    wait_ring_idle();
    ring_expect(WDATA, 16'hFFFF, 16'h0000, "WDATA after the ring reset");
    ring_expect(RDATA, 16'hFFFF, 16'h0000, "RDATA after the ring reset");
    ring_expect(STATUS, 16'hFFFF, 16'h0000, "STATUS after the ring reset");
    ring_expect(RING_ID, 16'hFFFF, RING_ID_VALUE, "RING_ID after the ring reset");
    core_expect(WINDOW, 16'hFFFF, 16'h0203, "WINDOW after the ring reset");
    drain(3000, "ring");
  endtask

  // ------------------------------------------------------------------
  // Markers

  // Lanes 0 to 2 stall on a responder without credits, which holds every table write-back, so that
  // each commanded move keeps its redirect entry
  task automatic entry_burst();
    int r;
    int bucket;
    int pool;
    int live;
    int first;
    int stalled [$];
    int moved [$];
    bit tag_seen [REDIRECT_ENTRIES];
    int tag_count;
    longint elapsed;
    $display("test markers: %0d redirect entries live at once", REDIRECT_ENTRIES);
    prebind = 1'b1;
    lanes_off();
    drain(3000, "entry burst start");
    r = $urandom_range(RESPONDERS - 1);
    for (int i = 0; i < 8; i++) begin
      stalled.push_back(bucket_on_responder(r));
    end
    @(negedge core_clk);
    credit_hold[r] = 1'b1;
    for (int n = 0; n < 3; n++) begin
      lane_buckets(n, 100, stalled);
    end
    core_wait(150);
    first = migration_count;
    for (int i = 0; i < REDIRECT_ENTRIES; i++) begin
      do begin
        bucket = bucket_off_responder(r);
      end while (bucket inside {moved});
      do begin
        pool = other_pool(effective_owner(bucket), 1'b0);
      end while (pool % RESPONDERS == r);
      move_and_wait(bucket, pool, "entry burst");
      moved.push_back(bucket);

      // Lane 3 keeps sending every moved bucket, through PARK and then through the redirect match
      lane_buckets(3, 100, moved);
    end
    core_wait(200);
    read_live(live);
    tag_count = 0;
    for (int i = 0; i < REDIRECT_ENTRIES; i++) begin
      tag_seen[i] = 1'b0;
    end
    for (int i = first; i < migration_count; i++) begin
      if (!tag_seen[mig_tag[i]]) begin
        tag_count++;
      end
      tag_seen[mig_tag[i]] = 1'b1;
    end
    $display("test markers: %0d moves with lanes 0 to 2 stalled, %0d entries live, %0d distinct tags",
             migration_count - first, live, tag_count);
    if (live != REDIRECT_ENTRIES) begin
      fail($sformatf("entry burst: STATE shows %0d live entries with %0d moves held in REDIRECT", live,
                     REDIRECT_ENTRIES));
    end
    if (tag_count != migration_count - first) begin
      fail($sformatf("entry burst: %0d markers of entries live at once carry only %0d distinct tags",
                     migration_count - first, tag_count));
    end
    @(negedge core_clk);
    credit_hold[r] = 1'b0;
    for (int n = 0; n < 3; n++) begin
      lane_buckets(n, 100, moved);
    end
    core_wait(300);
    lanes_off();
    wait_entries_free(2000, "entry burst", elapsed);
    $display("test markers: every entry free %0d cycles after the lanes stopped", elapsed);
    drain(3000, "entry burst");
    check_counters("entry burst");
  endtask

  task automatic test_markers();
    int bucket;
    int old_pool;
    int prior;
    int tag;
    int r;
    int buckets [$];
    bit [15:0] value;

    $display("test markers: unexpected tag, wrong responder and second return");
    engine(1'b0, 1024);
    prebind = 1'b1;
    bucket = $urandom_range(BUCKETS - 1);
    old_pool = effective_owner(bucket);
    lane_stream(0, 50, key_for_bucket(bucket));
    lane_stream(1, 50, key_for_bucket(bucket));
    lane_random(2, 40, 128);
    lane_random(3, 40, 128);
    @(negedge core_clk);
    marker_hold[old_pool % RESPONDERS] = 1'b1;
    prior = markers_seen;
    command_move(bucket, other_pool(old_pool, 1'b1), 1'b1);
    wait_marker(prior, 2000, "marker test move");
    tag = mig_tag[migration_count - 1];
    inject_return((old_pool + 1) % RESPONDERS, tag);
    inject_return(old_pool % RESPONDERS, (tag + 1) % 32);
    inject_return((old_pool + 3) % RESPONDERS, (tag + 5) % 32);
    core_wait(100);
    if (open_migration < 0) begin
      fail("bench took a stray return as the right one");
    end
    core_expect(MARKER_DROPS, 16'hFFFF, 16'd3, "MARKER_DROPS after three stray returns");
    core_expect(MIGRATIONS, 16'hFFFF, 16'd0, "MIGRATIONS while the marker is out");
    release_markers(old_pool % RESPONDERS);
    wait_returned(500);
    core_wait(100);
    inject_return(old_pool % RESPONDERS, tag);
    core_wait(50);
    check_counters("stray returns");

    $display("test markers: a marker takes a credit that comes back apart from its return");
    lanes_off();
    drain(2000, "marker credit");
    r = $urandom_range(RESPONDERS - 1);
    bucket = bucket_on_responder(r);
    for (int i = 0; i < 8; i++) begin
      buckets.push_back(bucket_on_responder(r));
    end
    @(negedge core_clk);
    credit_hold[r] = 1'b1;
    marker_hold[r] = 1'b1;
    prior = responder_sent[r];
    lane_buckets(2, 100, buckets);
    lane_stream(3, 30, key_for_bucket(bucket));
    core_wait(100);
    if (responder_sent[r] - prior != CREDITS) begin
      fail($sformatf("responder %0d sent %0d transfers on %0d credits", r, responder_sent[r] - prior, CREDITS));
    end
    prior = markers_seen;
    command_move(bucket, other_pool(effective_owner(bucket), 1'b1), 1'b1);
    core_wait(50);
    for (int k = 0; k < 60 && markers_seen == prior; k++) begin
      @(negedge core_clk);
      credit_release[r] = 1;
      core_wait(6);
    end
    if (markers_seen == prior) begin
      fail("marker did not leave as credits came back");
    end else begin
      tag = mig_tag[migration_count - 1];
      inject_return(r, tag);
      wait_returned(100);
      prior = responder_sent[r];
      core_wait(80);
      $display("test markers: marker returned, its credit held, %0d transfers since", responder_sent[r] - prior);
    end
    @(negedge core_clk);
    marker_hold[r] = 1'b0;
    credit_hold[r] = 1'b0;
    credit_exact(r, "marker credit");

    $display("test markers: twenty migrations out of one responder");
    r = $urandom_range(RESPONDERS - 1);
    lane_random(2, 30, 128);
    lane_random(3, 30, 128);
    for (int i = 0; i < 20; i++) begin
      bucket = bucket_on_responder(r);
      move_and_wait(bucket, other_pool(effective_owner(bucket), 1'b1), "migration out of one responder");
    end
    credit_exact(r, "twenty migrations");
    check_counters("twenty migrations");
    entry_burst();

    $display("test markers: returns during and just after a core reset");
    bucket = $urandom_range(BUCKETS - 1);
    old_pool = effective_owner(bucket);
    lane_stream(0, 50, key_for_bucket(bucket));
    @(negedge core_clk);
    marker_hold[old_pool % RESPONDERS] = 1'b1;
    prior = markers_seen;
    command_move(bucket, other_pool(old_pool, 1'b1), 1'b1);
    wait_marker(prior, 2000, "move before the core reset");
    tag = mig_tag[migration_count - 1];
    @(negedge core_clk);
    #($urandom_range(400, 20) * 1ps);
    core_rst_n = 1'b0;
    core_wait(12);
    inject_return(old_pool % RESPONDERS, tag);
    core_wait(12);
    #($urandom_range(400, 20) * 1ps);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    for (int i = 0; i < RESPONDERS; i++) begin
      marker_hold[i] = 1'b0;
    end
    core_wait(40);
    inject_return(old_pool % RESPONDERS, tag);
    wait_lanes_ready();
    core_expect(MARKER_DROPS, 16'hFFFF, 16'd1, "MARKER_DROPS after returns in and after a core reset");
    core_expect(MIGRATIONS, 16'hFFFF, 16'd0, "MIGRATIONS after the core reset");
    engine(1'b0, 1024);
    move_and_wait(bucket, other_pool(effective_owner(bucket), 1'b1), "move after the core reset");
    check_counters("core reset");
    drain(3000, "markers");
  endtask

  // ------------------------------------------------------------------
  // Core reset

  task automatic test_core_reset();
    int bucket;
    int old_pool;
    int prior;
    bit [15:0] value;
    bit [15:0] status;
    longint command_cycle;

    $display("test core_reset: core reset in mid-traffic and mid-migration");
    engine(1'b0, 16'h0155);
    prebind = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      lane_random(n, 70, 256);
    end
    @(negedge core_clk);
    lane_shuffle[3] = 1'b1;
    bucket = $urandom_range(BUCKETS - 1);
    old_pool = effective_owner(bucket);
    lane_stream(0, 60, key_for_bucket(bucket));
    @(negedge core_clk);
    marker_hold[old_pool % RESPONDERS] = 1'b1;
    prior = markers_seen;
    command_move(bucket, other_pool(old_pool, 1'b1), 1'b1);
    wait_marker(prior, 2000, "move before the core reset");
    ring_write(WDATA, 16'h7E57);
    core_wait(40);

    // Send each lane to one responder, so that no lane blocks another before its responder runs dry
    for (int n = 0; n < LANES; n++) begin
      lane_responder(n, n);
    end
    core_reset_pulse(20);
    @(negedge core_clk);
    for (int r = 0; r < RESPONDERS; r++) begin
      marker_hold[r] = 1'b0;
      credit_hold[r] = 1'b1;
    end
    wait_lanes_ready();
    ring_expect(WDATA, 16'hFFFF, 16'h7E57, "WDATA after the core reset");
    core_expect(CONTROL, 16'hFFFF, 16'h0001, "CONTROL after the core reset");
    core_expect(WINDOW, 16'hFFFF, 16'd1024, "WINDOW after the core reset");
    core_expect(MOVE_BUCKET, 16'hFFFF, 16'h0000, "MOVE_BUCKET after the core reset");
    core_expect(MOVE_POOL, 16'hFFFF, 16'h0000, "MOVE_POOL after the core reset");
    core_expect(MOVE_STATUS, 16'hFFFF, 16'h0000, "MOVE_STATUS after the core reset");
    core_expect(MIGRATIONS, 16'hFFFF, 16'h0000, "MIGRATIONS after the core reset");
    core_expect(MARKER_DROPS, 16'hFFFF, 16'h0000, "MARKER_DROPS after the core reset");
    core_expect(STATE, 16'h013F, 16'h0100, "STATE after the core reset");

    $display("test core_reset: responder credits restart at 16");
    for (int r = 0; r < LANES; r++) begin
      if (responder_sent[r] != CREDITS) begin
        fail($sformatf("responder %0d sent %0d transfers after the core reset with credits held", r, responder_sent[r]));
      end
    end
    @(negedge core_clk);
    for (int r = 0; r < LANES; r++) begin
      credit_hold[r] = 1'b0;
    end
    for (int n = 0; n < LANES; n++) begin
      lane_responder(n, n + LANES);
    end
    core_wait(300);
    for (int r = LANES; r < RESPONDERS; r++) begin
      if (responder_sent[r] != CREDITS) begin
        fail($sformatf("responder %0d sent %0d transfers after the core reset with credits held", r, responder_sent[r]));
      end
    end
    @(negedge core_clk);
    for (int r = 0; r < RESPONDERS; r++) begin
      credit_hold[r] = 1'b0;
    end
    engine(1'b0, 1024);
    core_wait(300);

    $display("test core_reset: requests in the first cycle after the core reset");
    for (int n = 0; n < LANES; n++) begin
      lane_random(n, 100, 256);
    end
    core_reset_pulse(12);
    wait_lanes_ready();
    core_wait(2);
    if (first_ready_checked != 4'hF || first_ready_taken != 4'hF) begin
      fail($sformatf("first ready cycle after the core reset: seen %b, taken %b", first_ready_checked,
                     first_ready_taken));
    end
    core_wait(200);

    $display("test core_reset: core reset during a ring access");
    for (int n = 0; n < LANES; n++) begin
      lane_random(n, 40, 256);
    end
    @(negedge core_clk);
    #($urandom_range(400, 20) * 1ps);
    core_rst_n = 1'b0;
    core_wait(8);
    core_write(WINDOW, 16'h0077, 1);
    core_read(POOLS_REG, value, 1);
    #($urandom_range(400, 20) * 1ps);
    core_rst_n = 1'b1;
    wait_lanes_ready();
    core_expect(WINDOW, 16'hFFFF, 16'd1024, "WINDOW after a write during the core reset");
    core_read(POOLS_REG, value, 0);
    if (value != 16'(pools)) begin
      fail($sformatf("POOLS reads %0d after the core reset", value));
    end

    $display("test core_reset: core reset swept over a ring write");
    for (int offset = 0; offset < 60; offset += 4) begin
      ring_write(WDATA, 16'h0300 + 16'(offset));
      ring_write(CMD, 16'h8000 | 16'(WINDOW));
      command_cycle = last_header_cycle;
      core_wait(offset);
      core_reset_pulse(8);
      ring_timing_check = 1'b0;
      wait_core_idle(command_cycle, status);
      ring_timing_check = 1'b1;
      wait_lanes_ready();
      core_read(WINDOW, value);
      if (value != 16'd1024 && (status[2] || value != 16'h0300 + 16'(offset))) begin
        fail($sformatf("WINDOW %04h after a write cut by the core reset (STATUS %04h)", value, status));
      end
      core_read(POOLS_REG, value);
      if (value != 16'(pools)) begin
        fail($sformatf("POOLS reads %0d after a core reset at offset %0d", value, offset));
      end
      core_write(MOVE_BUCKET, 16'h0100 + 16'(offset));
      core_expect(MOVE_BUCKET, 16'hFFFF, 16'h0100 + 16'(offset), "MOVE_BUCKET after the sweep step");
    end
    drain(3000, "core reset");
  endtask

  // ------------------------------------------------------------------
  // Ring reset

  task automatic test_ring_reset();
    int bucket;
    int old_pool;
    int prior;
    bit [15:0] value;
    bit [15:0] last_bucket;
    bit answered;
    longint accepted_before;

    $display("test ring_reset: ring reset in mid-traffic and mid-migration");
    engine(1'b0, 16'h0123);
    prebind = 1'b1;
    for (int n = 1; n < LANES; n++) begin
      lane_random(n, 60, 256);
    end
    bucket = $urandom_range(BUCKETS - 1);
    old_pool = effective_owner(bucket);
    lane_stream(0, 60, key_for_bucket(bucket));
    @(negedge core_clk);
    marker_hold[old_pool % RESPONDERS] = 1'b1;
    prior = markers_seen;
    command_move(bucket, other_pool(old_pool, 1'b1), 1'b1);
    wait_marker(prior, 2000, "move before the ring reset");
    ring_write(WDATA, 16'hBEEF);
    accepted_before = accepted_total;
    @(negedge ring_clk);
    #($urandom_range(3000) * 1ps);
    ring_reset_pulse(8);
    if (accepted_total - accepted_before < 20) begin
      fail("lanes stopped during the ring reset");
    end
    ring_wait(6);
    release_markers(old_pool % RESPONDERS);
    wait_returned(1000);
    wait_ring_idle();
    ring_expect(WDATA, 16'hFFFF, 16'h0000, "WDATA after the ring reset");
    ring_expect(RDATA, 16'hFFFF, 16'h0000, "RDATA after the ring reset");
    ring_expect(STATUS, 16'hFFFF, 16'h0000, "STATUS after the ring reset");
    core_expect(WINDOW, 16'hFFFF, 16'h0123, "WINDOW after the ring reset");
    core_expect(CONTROL, 16'h0001, 16'h0000, "CONTROL after the ring reset");
    check_counters("ring reset");

    $display("test ring_reset: frames right after the ring reset");
    for (int offset = 0; offset < 6; offset++) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_wait(8);
      ring_rst_n = 1'b1;
      ring_wait(offset);
      if (offset % 2 == 0) begin
        ring_write(WDATA, 16'h0A00 + 16'(offset));
        ring_wait(10);
        ring_read(WDATA, value);
        if (value != 16'h0A00 + 16'(offset) && (offset >= 3 || value != 16'h0000)) begin
          fail($sformatf("WDATA %04h after a write %0d ring cycles after the ring reset", value, offset));
        end
      end else begin
        ring_try_read(RING_ID, value, answered);
        if ((answered || offset >= 3) && value != RING_ID_VALUE) begin
          fail($sformatf("RING_ID read %0d ring cycles after the ring reset gave %04h (answered %0b)", offset,
                         value, answered));
        end
        ring_wait(10);
      end
      wait_ring_idle();
    end

    $display("test ring_reset: ring reset swept over a core access");
    core_read(MOVE_BUCKET, last_bucket);
    for (int offset = 0; offset < 61; offset++) begin
      fork
        begin
          if (offset % 2 == 0) begin
            ring_write(WDATA, 16'h0200 + 16'(offset));
            ring_write(CMD, 16'h8000 | 16'(MOVE_BUCKET));
          end else begin
            ring_write(CMD, 16'(POOLS_REG));
          end
        end
        begin
          if (offset % 2 == 0) begin
            repeat (3) @(negedge ring_clk);
          end
          @(negedge ring_clk);
          #(offset * core_period_ps * 1ps);
          ring_reset_pulse(8);
        end
      join
      ring_wait(4);
      wait_ring_idle();
      ring_expect(WDATA, 16'hFFFF, 16'h0000, "WDATA after the ring reset");
      core_expect(WINDOW, 16'hFFFF, 16'h0123, "WINDOW read after the cut access");
      core_read(MOVE_BUCKET, value);
      if (value != last_bucket && !(offset % 2 == 0 && value == 16'h0200 + 16'(offset))) begin
        fail($sformatf("MOVE_BUCKET %04h after a cut access at offset %0d", value, offset));
      end
      last_bucket = value;
    end
    drain(3000, "ring reset");
  endtask

  // ------------------------------------------------------------------
  // Resets at their minimum length

  task automatic test_resets_min();
    int kind;
    int bucket;
    bit held;
    bit [15:0] value;
    bit [15:0] window;
    string names [3];
    names[0] = "core";
    names[1] = "ring";
    names[2] = "core and ring";
    prebind = 1'b0;
    for (int it = 0; it < 12; it++) begin
      kind = (it + seed) % 3;
      for (int n = 0; n < LANES; n++) begin
        lane_random(n, $urandom_range(100), 256);
        lane_shuffle[n] = $urandom_range(1);
      end
      held = 1'b0;
      if (it % 2 == 0) begin
        bucket = $urandom_range(BUCKETS - 1);
        @(negedge core_clk);
        held = $urandom_range(1);
        marker_hold[effective_owner(bucket) % RESPONDERS] = held;
        command_move(bucket, other_pool(effective_owner(bucket), 1'b0), 1'b0);
      end
      core_wait($urandom_range(400, 30));
      $display("test resets_min: %s reset of minimum length at cycle %0d", names[kind], cycle);
      case (kind)
        0: core_reset_pulse(8);
        1: begin
          #($urandom_range(4000) * 1ps);
          ring_reset_pulse(8);
        end
        default: begin
          fork
            core_reset_pulse(8);
            begin
              #($urandom_range(40 * core_period_ps) * 1ps);
              ring_reset_pulse(8);
            end
          join
        end
      endcase
      @(negedge core_clk);
      for (int r = 0; r < RESPONDERS; r++) begin
        marker_hold[r] = 1'b0;
      end
      release_all_markers();
      if (kind != 1) begin
        wait_lanes_ready();
      end
      ring_wait(8);
      wait_ring_idle();
      ring_expect(RING_ID, 16'hFFFF, RING_ID_VALUE, "RING_ID after the reset");
      core_read(POOLS_REG, value);
      if (value != 16'(pools)) begin
        fail($sformatf("POOLS reads %0d after the reset", value));
      end
      window = 16'($urandom_range(1000, 100));
      core_write(WINDOW, window);
      core_expect(WINDOW, 16'hFFFF, window, "WINDOW after the reset");
    end
    drain(3000, "resets");
  endtask

  // ------------------------------------------------------------------
  // Stalls

  // Credits come back one at a time, so that every pool of the responder stays backlogged
  task automatic responder_fairness();
    int r;
    int members [$];
    int lane_list [LANES][$];
    int last;
    $display("test stalls: the pools of responder %0d are served in turn", RESPONDERS - 1);
    r = RESPONDERS - 1;
    for (int p = r; p < pools; p += RESPONDERS) begin
      members.push_back(p);
    end
    foreach (members[i]) begin
      lane_list[i % LANES].push_back(bucket_on_pool(members[i]));
    end
    @(negedge core_clk);
    credit_hold[r] = 1'b1;
    credit_release[r] = 0;
    for (int n = 0; n < LANES; n++) begin
      lane_sequence(n, lane_list[n]);
    end
    core_wait(200);
    @(negedge core_clk);
    watch_pools.delete();
    watch_responder = r;
    for (int i = 0; i < 12 * members.size(); i++) begin
      credit_release[r]++;
      core_wait(8);
    end
    @(negedge core_clk);
    watch_responder = -1;
    $display("test stalls: responder %0d served pools %p", r, watch_pools);
    if (watch_pools.size() < 10 * members.size()) begin
      fail($sformatf("responder %0d sent %0d transfers on %0d paced credits", r, watch_pools.size(),
                     12 * members.size()));
    end
    foreach (members[k]) begin
      last = -1;
      for (int i = 0; i <= watch_pools.size(); i++) begin
        if (i == watch_pools.size() || watch_pools[i] == members[k]) begin
          if (i - last - 1 >= members.size()) begin
            fail($sformatf("pool %0d of responder %0d waited %0d transfers while backlogged (from transfer %0d)",
                           members[k], r, i - last - 1, last + 1));
            break;
          end
          last = i;
        end
      end
    end
    drain(3000, "responder fairness");
  endtask

  // Credits come back one or two at a time to a responder whose pools hold requests
  task automatic credit_timing();
    int r;
    int buckets [$];
    int returned;
    int step;
    r = $urandom_range(RESPONDERS - 1);
    $display("test stalls: credit returns to responder %0d without credits", r);
    for (int i = 0; i < 8; i++) begin
      buckets.push_back(bucket_on_responder(r));
    end
    @(negedge core_clk);
    credit_hold[r] = 1'b1;
    credit_release[r] = 0;
    lane_buckets(0, 100, buckets);
    lane_buckets(1, 100, buckets);
    core_wait(200);
    if (credits[r] != 0) begin
      fail($sformatf("credit timing: responder %0d holds %0d credits after its burst", r, credits[r]));
    end

    @(negedge core_clk);
    probe_credits.delete();
    probe_transfers = 0;
    probe_responder = r;
    returned = 0;
    for (int i = 0; i < 12; i++) begin
      step = (i % 4 == 3) ? 2 : 1;
      credit_release[r] += step;
      returned += step;
      core_wait($urandom_range(12, 5));
    end
    core_wait(8);
    probe_responder = -1;
    $display("test stalls: %0d credit returns, %0d transfers", returned, probe_transfers);
    if (probe_transfers != returned || probe_credits.size() != 0) begin
      fail($sformatf("credit timing: %0d transfers on %0d returned credits", probe_transfers, returned));
    end
    lanes_off();
    drain(3000, "credit timing");
  endtask

  task automatic test_stalls();
    int r;
    int pool;
    int bucket;
    int old_pool;
    int prior;
    int pool_buckets [$];
    int other_buckets [$];
    longint sent;
    longint first [4];
    longint count [4];
    longint accepted_before;

    engine(1'b0, 1024);
    prebind = 1'b1;

    $display("test stalls: a responder without credits");
    r = $urandom_range(RESPONDERS - 1);
    @(negedge core_clk);
    credit_hold[r] = 1'b1;
    sent = responder_sent[r];
    for (int n = 0; n < LANES; n++) begin
      lane_random(n, 100, 512);
    end
    core_wait(400);
    if (responder_sent[r] - sent != CREDITS) begin
      fail($sformatf("responder %0d sent %0d transfers with its credits held", r, responder_sent[r] - sent));
    end
    for (int n = 0; n < LANES; n++) begin
      if (ready_low_run[n] < 100) begin
        fail($sformatf("lane %0d still taking requests with responder %0d out of credits", n, r));
      end
      first[n] = lane_accepted[n];
    end
    @(negedge core_clk);
    credit_hold[r] = 1'b0;
    core_wait(300);
    for (int n = 0; n < LANES; n++) begin
      if (lane_accepted[n] - first[n] < 100) begin
        fail($sformatf("lane %0d did not resume after the credits came back", n));
      end
    end
    drain(3000, "responder without credits");
    credit_timing();

    $display("test stalls: credit returns beyond 16 are ignored");
    r = $urandom_range(RESPONDERS - 1);
    @(negedge core_clk);
    inject_credits[r] = 12;
    core_wait(30);
    credit_exact(r, "extra credits");

    $display("test stalls: a full pool FIFO stops its lane while another lane goes on");
    pool = $urandom_range(pools - 1);
    r = pool % RESPONDERS;
    for (int i = 0; i < 8; i++) begin
      pool_buckets.push_back(bucket_on_pool(pool));
      other_buckets.push_back(bucket_off_responder(r));
    end
    @(negedge core_clk);
    credit_hold[r] = 1'b1;
    lane_buckets(0, 100, pool_buckets);
    lane_buckets(1, 100, other_buckets);
    core_wait(300);
    first[0] = lane_accepted[0];
    first[1] = lane_accepted[1];
    core_wait(200);
    if (lane_accepted[0] != first[0]) begin
      fail("lane 0 kept taking requests for a full pool");
    end
    if (lane_accepted[1] - first[1] < 180) begin
      fail($sformatf("lane 1 took %0d requests in 200 cycles beside a full pool", lane_accepted[1] - first[1]));
    end
    drain(3000, "full pool");

    $display("test stalls: a full park buffer stops its lane");
    bucket = $urandom_range(BUCKETS - 1);
    old_pool = effective_owner(bucket);
    for (int n = 1; n < LANES; n++) begin
      lane_random(n, 50, 256);
    end
    @(negedge core_clk);
    marker_hold[old_pool % RESPONDERS] = 1'b1;
    prior = markers_seen;
    command_move(bucket, other_pool(old_pool, 1'b1), 1'b1);
    wait_marker(prior, 2000, "park buffer move");
    accepted_before = lane_accepted[0];
    lane_stream(0, 100, key_for_bucket(bucket));
    for (int i = 0; i < 800 && ready_low_run[0] < 20; i++) begin
      @(negedge core_clk);
    end
    sent = lane_accepted[0] - accepted_before;
    $display("test stalls: lane 0 took %0d requests for the parked bucket before it stopped", sent);
    if (ready_low_run[0] < 20 || sent < PARK_DEPTH || sent > PARK_DEPTH + 16) begin
      fail($sformatf("lane 0 took %0d requests into a park buffer of %0d", sent, PARK_DEPTH));
    end
    first[1] = lane_accepted[1];
    core_wait(100);
    if (lane_accepted[1] - first[1] < 25) begin
      fail("lane 1 stopped while lane 0's park buffer was full");
    end
    release_markers(old_pool % RESPONDERS);
    wait_returned(1000);
    first[0] = lane_accepted[0];
    core_wait(600);
    if (lane_accepted[0] - first[0] < 100) begin
      fail("lane 0 did not resume after the park buffer released");
    end
    drain(3000, "park buffer");

    $display("test stalls: two lanes send to one pool in every cycle");
    pool = $urandom_range(pools - 1);
    lane_stream(0, 100, key_for_bucket(bucket_on_pool(pool)));
    lane_stream(1, 100, key_for_bucket(bucket_on_pool(pool)));
    core_wait(100);
    first[0] = lane_accepted[0];
    first[1] = lane_accepted[1];
    core_wait(1000);
    count[0] = lane_accepted[0] - first[0];
    count[1] = lane_accepted[1] - first[1];
    $display("test stalls: lanes 0 and 1 took %0d and %0d requests for pool %0d in 1000 cycles", count[0], count[1],
             pool);
    if (count[0] + count[1] < 900 || count[0] < 400 || count[1] < 400) begin
      fail("pool arbiter does not serve two lanes in turn at one request per cycle");
    end
    drain(3000, "two lanes");
    responder_fairness();
  endtask

  // ------------------------------------------------------------------
  // Minimum load gap

  int gap_used [$];
  int gap_buckets [$];

  // One window of lane traffic and the pass after it
  function automatic int gap_round();
    return pools + 4101 + 4 * GAP_WINDOW * 100 / GAP_RATE + 400;
  endfunction

  // A pool that no earlier traffic or migration of the run has touched, and not pool 0
  function automatic int fresh_pool();
    int pool;
    bit taken;
    do begin
      pool = $urandom_range(pools - 1, 1);
      taken = 1'b0;
      foreach (gap_used[i]) begin
        taken |= gap_used[i] == pool;
      end
      for (int m = 0; m < migration_count; m++) begin
        taken |= mig_old[m] == pool || mig_new[m] == pool;
      end
    end while (taken);
    return pool;
  endfunction

  // Send every request to three buckets of one pool, so that a window's gap is its sample count
  task automatic gap_traffic(int pool);
    int bucket;
    gap_used.push_back(pool);
    gap_buckets.delete();
    while (gap_buckets.size() < 3) begin
      bucket = bucket_on_pool(pool);
      if (!(bucket inside {gap_buckets})) begin
        gap_buckets.push_back(bucket);
      end
    end
    for (int n = 0; n < LANES; n++) begin
      lane_buckets(n, GAP_RATE, gap_buckets);
    end
    $display("test min_gap: traffic on buckets %0d, %0d and %0d of pool %0d", gap_buckets[0], gap_buckets[1],
             gap_buckets[2], pool);
  endtask

  // Check that the next engine move takes a loaded bucket of the hot pool to pool 0
  task automatic expect_gap_move(int prior, int hot_pool, string what);
    wait_marker(prior, 4 * gap_round(), what);
    if (markers_seen <= prior) begin
      return;
    end
    for (int i = 0; i < 100 && !mig_bound[prior]; i++) begin
      core_wait(10);
    end
    $display("test min_gap: %s moved bucket %0d from pool %0d to pool %0d", what, mig_bucket[prior], mig_old[prior],
             mig_new[prior]);
    if (mig_old[prior] != hot_pool) begin
      fail($sformatf("%s: the move left pool %0d, all traffic is on pool %0d", what, mig_old[prior], hot_pool));
    end else if (!mig_bound[prior]) begin
      fail($sformatf("%s: no request of the moved bucket left on its new pool", what));
    end else begin
      if (!(mig_bucket[prior] inside {gap_buckets})) begin
        fail($sformatf("%s: moved bucket %0d, which had no load", what, mig_bucket[prior]));
      end
      if (mig_new[prior] != 0) begin
        fail($sformatf("%s: moved to pool %0d, the coldest pool is 0", what, mig_new[prior]));
      end
    end

    // MIGRATIONS must follow the markers once the release is over
    check_counters(what);
  endtask

  // A pass that decides while the write is on its way may still use the old value
  task automatic write_gap_running(bit [15:0] value, string what);
    int prior;
    prior = markers_seen;
    core_write(MIN_GAP, value);
    core_expect(MIN_GAP, 16'hFFFF, value, "MIN_GAP");
    core_wait(pools + 4101 + 1000);
    $display("test min_gap: %0d moves after the write of MIN_GAP %0d", markers_seen - prior, value);
    if (markers_seen - prior > 1) begin
      fail($sformatf("%s: %0d moves after the write of MIN_GAP %0d, at most one pass can use the old value", what,
                     markers_seen - prior, value));
    end
  endtask

  // Passes go on but move nothing, as seen at the responders and in MIGRATIONS and STATE
  task automatic expect_no_moves(int rounds, string what);
    bit [15:0] value;
    bit [15:0] held;
    longint elapsed;
    longint start;
    int prior;
    bit pass_seen;
    check_counters(what);
    wait_entries_free(2000, what, elapsed);
    core_read(MIGRATIONS, held);
    prior = markers_seen;
    pass_seen = 1'b0;
    start = cycle;
    while (cycle - start < rounds * gap_round()) begin
      core_read(STATE, value);
      pass_seen |= value[9];
      if (value[5:0] != 0) begin
        fail($sformatf("%s: STATE reads %04h, %0d live redirect entries", what, value, value[5:0]));
      end
      core_wait(100);
    end
    if (markers_seen != prior) begin
      fail($sformatf("%s: %0d markers in %0d cycles", what, markers_seen - prior, cycle - start));
    end
    core_expect(MIGRATIONS, 16'hFFFF, held, "MIGRATIONS with moves held off");
    if (!pass_seen) begin
      fail($sformatf("%s: STATE bit 9 never high, no pass ran", what));
    end
  endtask

  task automatic test_min_gap();
    int hot_pool;
    int prior;
    int bucket;
    int target;
    int below;

    $display("test min_gap: reset value and access");
    core_expect(MIN_GAP, 16'hFFFF, 16'h0000, "MIN_GAP after reset");
    core_write(MIN_GAP, 16'hFFFF);
    core_expect(MIN_GAP, 16'hFFFF, 16'hFFFF, "MIN_GAP");
    core_write(MIN_GAP, 16'h5A5A);
    core_expect(MIN_GAP, 16'hFFFF, 16'h5A5A, "MIN_GAP");
    core_write(MIN_GAP, 16'hA5A5);
    core_expect(MIN_GAP, 16'hFFFF, 16'hA5A5, "MIN_GAP");
    core_write(MIN_GAP, 16'h0000);
    core_expect(MIN_GAP, 16'hFFFF, 16'h0000, "MIN_GAP");

    $display("test min_gap: engine moves at MIN_GAP 0, WINDOW %0d", GAP_WINDOW);
    prebind = 1'b0;
    engine(1'b0, GAP_WINDOW);
    hot_pool = fresh_pool();
    gap_traffic(hot_pool);
    core_wait(gap_round());
    prior = markers_seen;
    core_write(CONTROL, 16'd1);
    expect_gap_move(prior, hot_pool, "MIN_GAP 0");

    $display("test min_gap: MIN_GAP %0d, one above the gap, written in mid-traffic", GAP_WINDOW + 1);
    write_gap_running(16'(GAP_WINDOW + 1), "MIN_GAP above the gap");
    hot_pool = fresh_pool();
    gap_traffic(hot_pool);
    expect_no_moves(4, "MIN_GAP above the gap");

    $display("test min_gap: MIN_GAP %0d, equal to the gap", GAP_WINDOW);
    prior = markers_seen;
    core_write(MIN_GAP, 16'(GAP_WINDOW));
    expect_gap_move(prior, hot_pool, "MIN_GAP equal to the gap");

    below = $urandom_range(GAP_WINDOW - 1, 1);
    $display("test min_gap: MIN_GAP %0d, below the gap", below);
    write_gap_running(16'(GAP_WINDOW + 1), "MIN_GAP above the gap again");
    hot_pool = fresh_pool();
    gap_traffic(hot_pool);
    expect_no_moves(2, "MIN_GAP above the gap again");
    prior = markers_seen;
    core_write(MIN_GAP, 16'(below));
    expect_gap_move(prior, hot_pool, "MIN_GAP below the gap");

    $display("test min_gap: commanded move at MIN_GAP 0xFFFF");
    write_gap_running(16'hFFFF, "MIN_GAP 0xFFFF");
    hot_pool = fresh_pool();
    gap_traffic(hot_pool);
    expect_no_moves(1, "MIN_GAP 0xFFFF");
    prebind = 1'b1;
    bucket = gap_buckets[$urandom_range(2)];
    do begin
      target = other_pool(hot_pool, 1'b1);
    end while (target == 0);
    prior = markers_seen;
    command_move(bucket, target, 1'b1);

    // Allow for a running pass, because the specification does not bound the start of a commanded move
    wait_marker(prior, gap_round() + 2000, "commanded move at MIN_GAP 0xFFFF");
    wait_returned(2000);
    prebind = 1'b0;
    expect_no_moves(1, "after the commanded move at MIN_GAP 0xFFFF");
    core_expect(MOVE_STATUS, 16'h0007, 16'h0000, "MOVE_STATUS after the commanded move");
    core_expect(MIN_GAP, 16'hFFFF, 16'hFFFF, "MIN_GAP after the commanded move");

    // The moved bucket's samples now count towards its new pool, so the gap of every window stays below its samples
    $display("test min_gap: MIN_GAP %0d with bucket %0d of the traffic moved to pool %0d", GAP_WINDOW, bucket, target);
    core_write(MIN_GAP, 16'(GAP_WINDOW));
    expect_no_moves(2, "MIN_GAP equal to the window after the commanded move");
    prior = markers_seen;
    core_write(MIN_GAP, 16'h0000);
    expect_gap_move(prior, hot_pool, "MIN_GAP 0 after the commanded move");
    if (markers_seen > prior && mig_bucket[prior] == bucket) begin
      fail($sformatf("MIN_GAP 0 after the commanded move: moved bucket %0d, which pool %0d owns", bucket, target));
    end

    $display("test min_gap: core reset returns MIN_GAP to 0");
    drain(3000, "before the core reset");
    core_reset_pulse(20);
    wait_lanes_ready();
    core_expect(MIN_GAP, 16'hFFFF, 16'h0000, "MIN_GAP after the core reset");
    core_expect(CONTROL, 16'hFFFF, 16'h0001, "CONTROL after the core reset");
    gap_used.delete();
    core_write(WINDOW, 16'(GAP_WINDOW));
    hot_pool = fresh_pool();
    prior = markers_seen;
    gap_traffic(hot_pool);
    expect_gap_move(prior, hot_pool, "MIN_GAP 0 after the core reset");
    engine_off_and_settle();
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    real period_ns;

    // Settings
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = (core_period_ps + 1) / 2;
    ring_period_ps = 4000;
    void'($urandom(seed));

    // Bench state
    errors = 0;
    cycle = 0;
    pools = 0;
    checks_on = 1'b0;
    core_low_samples = 0;
    core_high_samples = 0;
    flushed = 1'b0;
    ready_seen = 4'b0;
    first_ready_taken = 4'b0;
    first_ready_checked = 4'b0;
    next_handle = 16'(seed * 7919);
    accepted_total = 0;
    accepted_now = 4'b0;
    latency_max = 0;
    latency_min = 1000;
    last_latency = 0;
    prebind = 1'b0;
    credit_delay_min = 1;
    credit_delay_max = 3;
    marker_delay_min = 1;
    marker_delay_max = 8;
    watchdog_cycles = 200000;
    watch_responder = -1;
    probe_responder = -1;
    probe_transfers = 0;
    for (int n = 0; n < LANES; n++) begin
      lane_rate[n] = 0;
      lane_shuffle[n] = 1'b0;
      lane_in_order[n] = 1'b0;
      lane_next[n] = 0;
      oneshot_pending[n] = 1'b0;
      oneshot_key[n] = 48'd0;
      lane_accepted[n] = 0;
      ready_low_run[n] = 0;
    end
    for (int r = 0; r < RESPONDERS; r++) begin
      credit_hold[r] = 1'b0;
      credit_release[r] = 0;
      marker_hold[r] = 1'b0;
      inject_credits[r] = 0;
      inject_tags[r].delete();
      zero_credit_cycles[r] = 0;
    end
    flush();
    build_key_inverse();
    ring_cycle = 0;
    ring_checks_on = 1'b0;
    ring_low_samples = 0;
    ring_high_samples = 0;
    for (int i = 0; i < 3; i++) begin
      hist_valid[i] = 1'b0;
      hist_data[i] = 16'd0;
      hist_replace[i] = 1'b0;
    end
    ring_prev_valid = 1'b0;
    ring_prev_header = 1'b0;
    ring_prev_read_here = 1'b0;
    ring_read_count = 0;
    ring_read_value = 16'd0;
    ring_forwarded = 0;
    last_header_cycle = 0;
    ring_timing_check = 1'b1;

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
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "migrate": test_migrate();
      "ring": test_ring();
      "markers": test_markers();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets_min": test_resets_min();
      "stalls": test_stalls();
      "min_gap": test_min_gap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule

`undef PLB_TB_LANE
`undef PLB_TB_RESPONDER
