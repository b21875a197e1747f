// Redirect table and park buffers

module plb_redirect (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   tables_filled,

  // lane match ports
  input  logic [3:0][11:0]       match_next,
  input  logic [3:0]             match_hold,
  input  logic [3:0]             match_valid,
  input  logic [3:0][11:0]       match_bucket,
  output logic [3:0]             match_hit,
  output logic [3:0]             match_park,
  output logic [3:0]             match_release,
  output logic [3:0][5:0]        match_pool,

  // install from the rebalance engine
  input  logic                   install_valid,
  input  logic [11:0]            install_bucket,
  input  logic [5:0]             install_old,
  input  logic [5:0]             install_new,
  output logic                   install_ready,

  // drain check and marker
  output logic [11:0]            drain_bucket,
  input  logic [3:0]             drain_busy,
  output logic                   marker_valid,
  output logic [5:0]             marker_pool,
  output logic [4:0]             marker_index,
  input  logic                   marker_grant,
  input  logic [7:0]             marker_out,
  input  logic [7:0]             mret_valid,
  input  logic [7:0][4:0]        mret_tag,

  // park writes from the lanes
  input  logic [3:0]             park_valid,
  input  logic [3:0][63:0]       park_desc,
  output logic [3:0]             park_taken,
  input  logic [3:0]             park_pending,

  // release into the lane ports
  output logic [3:0]             release_valid,
  output logic [3:0][63:0]       release_desc,
  output logic [5:0]             release_pool,
  output logic [3:0]             release_open,
  input  logic [3:0]             release_taken,

  // table write-back
  output logic [3:0]             writeback_valid,
  output logic [3:0][11:0]       writeback_bucket,
  output logic [3:0][5:0]        writeback_pool,
  input  logic [3:0]             writeback_ready,
  input  logic [3:0]             writeback_done,

  // status
  output logic                   migration_done,
  output logic [3:0]             drop_count,
  output logic [5:0]             live_count,
  output logic [31:0]            entry_live,
  output logic [31:0][11:0]      entry_bucket
);

  // entries
  logic [31:0]            entry_waiting;
  logic [31:0][5:0]       entry_new;
  logic [31:0][3:0]       entry_pending;
  logic [31:0][3:0]       pending_next;
  logic [31:0]            free_entries;
  logic [31:0]            install_select;
  logic                   install;

  // entry in PARK or RELEASE
  logic                   active_valid;
  logic                   active_release;
  logic [4:0]             active_index;
  logic [31:0]            active_select;
  logic [11:0]            active_bucket;
  logic [5:0]             active_old;
  logic [5:0]             active_new;
  logic                   marker_granted;
  logic                   marker_sent;
  logic                   marker_left;
  logic                   drained;
  logic [7:0]             return_valid;
  logic [7:0][4:0]        return_tag;
  logic                   return_taken;
  logic [7:0]             return_dropped;
  logic [3:0]             drops;
  logic                   release_end;
  logic                   installed;

  // park buffers
  logic [3:0][8:0]        park_count;
  logic [3:0][7:0]        write_pointer;
  logic [3:0][7:0]        read_pointer;
  logic [3:0]             read_pending;
  logic [3:0]             read_move;
  logic [3:0]             port_free;
  logic [3:0]             read_issue;
  logic [3:0]             release_complete;
  logic [3:0]             park_enable;
  logic [3:0]             park_clock_enable;
  logic [3:0][7:0]        park_address;
  logic [3:0][63:0]       park_read_data;

  // write-back
  logic [3:0][31:0]       writeback_candidates;
  logic [3:0][31:0]       writeback_select;
  logic [3:0]             writeback_busy;
  logic [3:0][31:0]       writeback_entry;

  // match
  logic [3:0][11:0]       compare_bucket;
  logic [3:0][31:0]       hit;
  logic [3:0][31:0]       registered_hit;
  logic [3:0][31:0]       live_hit;
  logic [3:0]             bypass_hit;
  logic [3:0]             active_hit;

  // Compare the bucket that L3 holds after the edge
  // A request waiting in L3 is compared again at every edge, so an install or a free during its
  // wait reaches it.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      compare_bucket[l] = match_hold[l] ? match_bucket[l] : match_next[l];
      for (int e = 0; e < 32; e++) begin
        hit[l][e] = entry_live[e] && (entry_bucket[e] == compare_bucket[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    registered_hit <= hit;
  end

  // Resolve in L3 from the registered hit
  // An entry freed at the last edge is masked by its liveness. The entry installed at that edge
  // is the active one in PARK, and its bypass compare joins after the OR trees to keep it off
  // their path.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      live_hit[l] = registered_hit[l] & entry_live;
      bypass_hit[l] = installed && (match_bucket[l] == active_bucket);
      match_hit[l] = (live_hit[l] != 32'd0) || bypass_hit[l];
      match_pool[l] = bypass_hit[l] ? active_new : 6'd0;
      for (int e = 0; e < 32; e++) begin
        match_pool[l] = match_pool[l] | (live_hit[l][e] ? entry_new[e] : 6'd0);
      end
      active_hit[l] = ((live_hit[l] & active_select) != 32'd0) || bypass_hit[l];
      match_park[l] = active_valid && !active_release && active_hit[l];
      match_release[l] = active_valid && active_release && active_hit[l];
    end
  end

  // Install into the lowest free entry
  assign free_entries = ~entry_live;
  assign install_select = free_entries & (~free_entries + 32'd1);
  assign install_ready = tables_filled && !active_valid && (free_entries != 32'd0);
  assign install = install_valid && install_ready;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      for (int l = 0; l < 4; l++) begin
        pending_next[e][l] = entry_pending[e][l] && !(writeback_done[l] && writeback_entry[l][e]);
      end
    end
  end

  // Free a waiting entry at the edge that ends its last table write
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_live <= 32'd0;
      entry_waiting <= 32'd0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (install && install_select[e]) begin
          entry_live[e] <= 1'b1;
        end else if (entry_waiting[e] && (pending_next[e] == 4'd0)) begin
          entry_live[e] <= 1'b0;
          entry_waiting[e] <= 1'b0;
        end else if (release_end && (active_index == 5'(e))) begin
          entry_waiting[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (install && install_select[e]) begin
        entry_bucket[e] <= install_bucket;
        entry_new[e] <= install_new;
      end
      if (release_end && (active_index == 5'(e))) begin
        entry_pending[e] <= 4'hF;
      end else begin
        entry_pending[e] <= pending_next[e];
      end
    end
  end

  always_comb begin
    live_count = 6'd0;
    for (int e = 0; e < 32; e++) begin
      live_count = live_count + 6'(entry_live[e]);
    end
  end

  // Track the entry in PARK or RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_release <= 1'b0;
      marker_granted <= 1'b0;
      marker_sent <= 1'b0;
      marker_left <= 1'b0;
      drained <= 1'b0;
      migration_done <= 1'b0;
      installed <= 1'b0;
    end else begin
      migration_done <= release_end;
      installed <= install;
      if (install) begin
        active_valid <= 1'b1;
        active_release <= 1'b0;
        marker_granted <= 1'b0;
        marker_sent <= 1'b0;
        marker_left <= 1'b0;
        drained <= 1'b0;
      end else begin
        if (active_valid && (drain_busy == 4'd0)) begin
          drained <= 1'b1;
        end
        if (marker_valid && marker_grant) begin
          marker_granted <= 1'b1;
        end
        if (marker_granted && marker_out[active_old[2:0]]) begin
          marker_sent <= 1'b1;
        end
        if (marker_sent) begin
          marker_left <= 1'b1;
        end
        if (return_taken) begin
          active_release <= 1'b1;
        end
        if (release_end) begin
          active_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (install) begin
      active_bucket <= install_bucket;
      active_old <= install_old;
      active_new <= install_new;
      active_select <= install_select;
      for (int e = 0; e < 32; e++) begin
        if (install_select[e]) begin
          active_index <= 5'(e);
        end
      end
    end
  end

  // Send the marker once no request for the bucket is left in L4 on its way to the old pool
  // The drain check is registered to keep the L4 compare out of the arbiters' grant path. It
  // stays true once seen, because every request resolved after the install is bound for a park buffer.
  assign drain_bucket = active_bucket;
  assign marker_valid = active_valid && !active_release && !marker_granted && drained;
  assign marker_pool = active_old;
  assign marker_index = active_index;

  // Register marker returns, dropped while in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 8'd0;
    end else begin
      return_valid <= mret_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= mret_tag;
  end

  // Take only the awaited tag on the old pool's responder, once the marker has left
  // The marker can wait in the old pool's FIFO while its responder has no credits, so the grant into the FIFO
  // does not allow a return. marker_left rises one edge after marker_sent, so a return registered from the
  // cycle of the marker's own transfer is still dropped.
  assign return_taken = active_valid && !active_release && marker_left
                     && return_valid[active_old[2:0]] && (return_tag[active_old[2:0]] == active_index);

  always_comb begin
    drops = 4'd0;
    for (int r = 0; r < 8; r++) begin
      return_dropped[r] = return_valid[r] && !(return_taken && (active_old[2:0] == 3'(r)));
      drops = drops + 4'(return_dropped[r]);
    end
  end

  // Pass on the count of each cycle's drops, up to eight
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 4'd0;
    end else begin
      drop_count <= drops;
    end
  end

  // Park buffers, one write or one read a cycle
  // The park clock runs while L4 holds a park request or the release is open. Both come from flops, while
  // park_taken waits for the crossbar grant late in the cycle, too late for the clock gate's setup.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      read_move[l] = read_pending[l] && (!release_valid[l] || release_taken[l]);
      port_free[l] = !read_pending[l] || read_move[l];
      park_taken[l] = park_valid[l] && port_free[l] && (park_count[l] != 9'd256);
      read_issue[l] = release_open[l] && port_free[l] && !park_taken[l] && (park_count[l] != 9'd0);
      park_enable[l] = park_taken[l] || read_issue[l];
      park_clock_enable[l] = park_valid[l] || release_open[l];
      park_address[l] = park_taken[l] ? write_pointer[l] : read_pointer[l];
      release_complete[l] = (park_count[l] == 9'd0) && !park_pending[l] && !read_pending[l] && !release_valid[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      park_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 4'd0;
      release_valid <= 4'd0;
      release_open <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        park_count[l] <= park_count[l] + 9'(park_taken[l]) - 9'(read_issue[l]);
        if (park_taken[l]) begin
          write_pointer[l] <= write_pointer[l] + 8'd1;
        end
        if (read_issue[l]) begin
          read_pointer[l] <= read_pointer[l] + 8'd1;
        end
        read_pending[l] <= read_issue[l] || (read_pending[l] && !read_move[l]);
        if (read_move[l]) begin
          release_valid[l] <= 1'b1;
        end else if (release_taken[l]) begin
          release_valid[l] <= 1'b0;
        end
        if (return_taken) begin
          release_open[l] <= 1'b1;
        end else if (release_complete[l]) begin
          release_open[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (read_move[l]) begin
        release_desc[l] <= park_read_data[l];
      end
    end
  end

  assign release_pool = active_new;

  // Leave RELEASE once every lane has released
  assign release_end = active_valid && active_release && (release_open == 4'd0);

  plb_sram_256x64 u_park0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (park_clock_enable[0]),
    .enable       (park_enable[0]),
    .write        (park_taken[0]),
    .address      (park_address[0]),
    .write_data   (park_desc[0]),
    .read_data    (park_read_data[0])
  );

  plb_sram_256x64 u_park1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (park_clock_enable[1]),
    .enable       (park_enable[1]),
    .write        (park_taken[1]),
    .address      (park_address[1]),
    .write_data   (park_desc[1]),
    .read_data    (park_read_data[1])
  );

  plb_sram_256x64 u_park2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (park_clock_enable[2]),
    .enable       (park_enable[2]),
    .write        (park_taken[2]),
    .address      (park_address[2]),
    .write_data   (park_desc[2]),
    .read_data    (park_read_data[2])
  );

  plb_sram_256x64 u_park3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (park_clock_enable[3]),
    .enable       (park_enable[3]),
    .write        (park_taken[3]),
    .address      (park_address[3]),
    .write_data   (park_desc[3]),
    .read_data    (park_read_data[3])
  );

  // Write each waiting entry into the four tables, one at a time per lane
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int e = 0; e < 32; e++) begin
        writeback_candidates[l][e] = entry_waiting[e] && entry_pending[e][l];
      end
      writeback_select[l] = writeback_candidates[l] & (~writeback_candidates[l] + 32'd1);
      writeback_valid[l] = !writeback_busy[l] && (writeback_candidates[l] != 32'd0);
      writeback_bucket[l] = 12'd0;
      writeback_pool[l] = 6'd0;
      for (int e = 0; e < 32; e++) begin
        writeback_bucket[l] = writeback_bucket[l] | (writeback_select[l][e] ? entry_bucket[e] : 12'd0);
        writeback_pool[l] = writeback_pool[l] | (writeback_select[l][e] ? entry_new[e] : 6'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_busy <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (writeback_valid[l] && writeback_ready[l]) begin
          writeback_busy[l] <= 1'b1;
        end else if (writeback_done[l]) begin
          writeback_busy[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (writeback_valid[l] && writeback_ready[l]) begin
        writeback_entry[l] <= writeback_select[l];
      end
    end
  end

  // Full compare against the current entries, for the checks
  // The entries are passed as arguments, because an assertion samples the arguments of a
  // function but not the signals that its body reads.
  function automatic logic [31:0] full_hit(input logic [11:0] bucket, input logic [31:0] live,
                                           input logic [31:0][11:0] buckets);
    for (int e = 0; e < 32; e++) begin
      full_hit[e] = live[e] && (buckets[e] == bucket);
    end
  endfunction

  function automatic logic [8:0] full_match(input logic [11:0] bucket, input logic [31:0] live,
                                            input logic [31:0][11:0] buckets, input logic [31:0][5:0] pools,
                                            input logic valid, input logic release_state,
                                            input logic [11:0] moving_bucket);
    logic [31:0] select;
    logic [5:0]  pool;
    select = full_hit(bucket, live, buckets);
    pool = 6'd0;
    for (int e = 0; e < 32; e++) begin
      pool = pool | (select[e] ? pools[e] : 6'd0);
    end
    full_match = {select != 32'd0, pool,
                  valid && !release_state && (bucket == moving_bucket),
                  valid && release_state && (bucket == moving_bucket)};
  endfunction

  // Invariants
  for (genvar l = 0; l < 4; l++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (hit[l] & (hit[l] - 32'd1)) == 32'd0)
      else $error("bucket matches two live entries");
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !park_taken[l] || active_valid)
      else $error("park write without a migration");
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !match_valid[l] || ((live_hit[l] | (bypass_hit[l] ? active_select : 32'd0))
                                         == full_hit(match_bucket[l], entry_live, entry_bucket)))
      else $error("L3 hit set differs from a full compare");
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !match_valid[l] || ({match_hit[l], match_pool[l], match_park[l], match_release[l]}
                                         == full_match(match_bucket[l], entry_live, entry_bucket, entry_new,
                                                       active_valid, active_release, active_bucket)))
      else $error("L3 destination differs from a full compare");
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !active_valid || entry_live[active_index])
    else $error("entry in PARK or RELEASE is not live");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !active_valid || !entry_waiting[active_index])
    else $error("two states for one entry");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (release_open == 4'd0) || (active_valid && active_release))
    else $error("release open outside RELEASE");

endmodule
