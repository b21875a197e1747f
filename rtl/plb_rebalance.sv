// Rebalance engine

module plb_rebalance #(
  parameter int POOLS = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic [3:0]        sample_valid,
  input  logic [3:0][11:0]  sample_bucket,
  input  logic [3:0][5:0]   sample_pool,
  output logic              install_valid,
  output logic [11:0]       install_bucket,
  output logic [5:0]        install_old,
  output logic [5:0]        install_new,
  input  logic              install_ready,
  input  logic [31:0]       entry_live,
  input  logic [31:0][11:0] entry_bucket,
  input  logic              engine_enable,
  input  logic [15:0]       window,
  input  logic [15:0]       min_gap,
  input  logic              move_valid,
  input  logic [11:0]       move_bucket,
  input  logic [5:0]        move_pool,
  output logic              move_pending,
  output logic              move_refused,
  output logic              move_busy,
  output logic              pass_running,
  output logic              counters_ready
);

  typedef enum logic [3:0] {
    FILL,
    IDLE,
    HOT_SCAN,
    HOT_DRAIN,
    THRESHOLD,
    FIELD_SCAN,
    FIELD_DRAIN,
    INSTALL,
    OWNER_WRITE,
    CLEAR,
    MOVE_READ,
    MOVE_WAIT
  } engine_state_t;

  typedef enum logic [1:0] {
    WRITE_FILL,
    WRITE_LOAD,
    WRITE_OWNER,
    WRITE_CLEAR
  } write_kind_t;

  localparam logic [5:0] LAST_POOL = 6'(POOLS - 1);
  localparam logic [5:0] FILL_STEP = 6'(32 % POOLS);
  localparam logic [9:0] LOAD_MAX = 10'h3FF;
  localparam logic [63:0] LOAD_BITS = {4{16'h03FF}};

  engine_state_t state;
  logic [11:0]   index;
  logic [5:0]    fill_base;
  logic [6:0]    fill_sum;
  logic [6:0]    word;
  logic          scanning;
  logic          pipeline_empty;
  logic          window_end;
  logic          move_go;
  logic          start_move;
  logic          start_pass;

  logic [3:0]    sample_tick;
  logic [1:0]    sample_lane;
  logic          sample_allowed;
  logic          sample_slot;
  logic          sample_take;
  logic          sample_stage_valid;
  logic [11:0]   sample_stage_bucket;
  logic [5:0]    sample_stage_pool;
  logic          pool_update;
  logic [15:0]   sample_count;

  logic          read_request;
  logic [11:0]   read_bucket;
  logic [7:0]    read_enables;
  logic [63:0]   read_words [8];
  logic          fetch_valid;
  logic [11:0]   fetch_bucket;
  logic [63:0]   fetch_word;
  logic          field_valid;
  logic [11:0]   field_bucket;
  logic [15:0]   field;
  logic [9:0]    field_load;
  logic [5:0]    field_owner;

  logic          engine_clock;
  logic          engine_clock_enable;
  logic [15:0]   pool_load [POOLS];
  logic [5:0]    pool_select;
  logic [15:0]   pool_value;
  logic [15:0]   pool_read;
  logic          scan_valid;
  logic [5:0]    scan_pool;
  logic [15:0]   hot_load;
  logic [5:0]    hot_pool;
  logic [15:0]   cold_load;
  logic [5:0]    cold_pool;
  logic [15:0]   threshold;
  logic [11:0]   live_bucket;
  logic          live_match;
  logic          candidate_valid;
  logic [9:0]    candidate_load;
  logic [11:0]   candidate_bucket;
  logic [9:0]    best_load;
  logic [11:0]   best_bucket;

  logic [11:0]   move_target_bucket;
  logic [5:0]    move_target_pool;
  logic          move_ready;
  logic          move_done;
  logic          install_move;

  logic          write_clock;
  logic          write_clock_enable;
  logic [7:0]    write_enable;
  logic [7:0]    write_enable_next;
  logic [6:0]    write_address;
  logic [6:0]    write_address_next;
  write_kind_t   write_kind;
  write_kind_t   write_kind_next;
  logic [1:0]    write_field;
  logic [1:0]    write_field_next;
  logic [15:0]   write_value;
  logic [15:0]   write_value_next;
  logic [5:0]    write_base;
  logic [63:0]   write_mask;
  logic [63:0]   write_words [8];

  // Decode engine conditions
  assign word = index[6:0];
  assign scanning = state == FIELD_SCAN || state == FIELD_DRAIN;
  assign pipeline_empty = !sample_stage_valid && !pool_update && !fetch_valid && !field_valid && write_enable == '0;
  assign window_end = sample_count >= window;
  assign move_go = move_pending && move_ready;
  assign start_move = state == IDLE && move_go && pipeline_empty;
  assign start_pass = state == IDLE && !move_pending && window_end && pipeline_empty;
  assign counters_ready = state != FILL;
  assign fill_sum = {1'b0, fill_base} + {1'b0, FILL_STEP};
  assign install_valid = state == INSTALL;
  assign move_done = state == MOVE_WAIT && field_valid && field_owner == move_target_pool;

  // Step engine state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FILL;
      index <= '0;
      fill_base <= '0;
      pass_running <= 1'b0;
    end else begin
      case (state)
        FILL: begin
          index <= index + 1'b1;
          fill_base <= fill_sum >= 7'(POOLS) ? 6'(fill_sum - 7'(POOLS)) : fill_sum[5:0];
          if (word == 7'd127) begin
            state <= IDLE;
            index <= '0;
          end
        end
        IDLE: begin
          if (start_move) begin
            state <= MOVE_READ;
          end else if (start_pass) begin
            state <= engine_enable ? HOT_SCAN : CLEAR;
            pass_running <= 1'b1;
          end
        end
        HOT_SCAN: begin
          index <= index + 1'b1;
          if (index[5:0] == LAST_POOL) begin
            state <= HOT_DRAIN;
            index <= '0;
          end
        end
        HOT_DRAIN: begin
          state <= THRESHOLD;
        end
        THRESHOLD: begin
          state <= FIELD_SCAN;
        end
        FIELD_SCAN: begin
          index <= index + 1'b1;
          if (index == 12'hFFF) begin
            state <= FIELD_DRAIN;
          end
        end
        // Move only at a load gap of min_gap or more
        // The gap is compared here, against the registered threshold, and not where it is formed, because the
        // subtraction and a compare in one cycle would not meet the clock.
        FIELD_DRAIN: begin
          if (!fetch_valid && !field_valid && !candidate_valid) begin
            state <= best_load != '0 && threshold >= min_gap ? INSTALL : CLEAR;
          end
        end
        INSTALL: begin
          if (install_ready) begin
            state <= OWNER_WRITE;
          end
        end
        OWNER_WRITE: begin
          state <= install_move ? IDLE : CLEAR;
        end
        CLEAR: begin
          index <= index + 1'b1;
          if (word == 7'd127) begin
            state <= IDLE;
            index <= '0;
            pass_running <= 1'b0;
          end
        end
        MOVE_READ: begin
          state <= MOVE_WAIT;
        end
        MOVE_WAIT: begin
          if (move_done) begin
            state <= IDLE;
          end else if (field_valid) begin
            state <= INSTALL;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load install request
  always_ff @(posedge clk) begin
    if (state == FIELD_DRAIN) begin
      install_bucket <= best_bucket;
      install_old <= hot_pool;
      install_new <= cold_pool;
      install_move <= 1'b0;
    end else if (state == MOVE_WAIT) begin
      install_bucket <= move_target_bucket;
      install_old <= field_owner;
      install_new <= move_target_pool;
      install_move <= 1'b1;
    end
  end

  // Take commanded moves
  always_ff @(posedge clk) begin
    if (rst) begin
      move_pending <= 1'b0;
      move_refused <= 1'b0;
      move_busy <= 1'b0;
    end else begin
      if (move_done || (install_valid && install_ready && install_move)) begin
        move_pending <= 1'b0;
      end
      if (move_valid) begin
        move_busy <= move_pending;
        move_refused <= move_pool >= 6'(POOLS);
      end
      if (move_valid && !move_pending && move_pool < 6'(POOLS)) begin
        move_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_valid && !move_pending) begin
      move_target_bucket <= move_bucket;
      move_target_pool <= move_pool;
    end
  end

  // Check live entries
  // A move waits while its bucket is in a live entry. The check is registered, and the cycle after a move is taken always reads as not ready, so a new bucket is never started on an old result.
  assign live_bucket = scanning ? field_bucket : move_target_bucket;

  always_comb begin
    live_match = 1'b0;
    for (int entry = 0; entry < 32; entry++) begin
      if (entry_live[entry] && entry_bucket[entry] == live_bucket) begin
        live_match = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    move_ready <= move_pending && !live_match;
  end

  // Sample lanes in turn
  assign sample_lane = sample_tick[3:2];
  assign sample_allowed = state == IDLE && !window_end && !move_go;
  assign sample_slot = sample_tick[1:0] == 2'd0;
  assign sample_take = sample_allowed && sample_slot && sample_valid[sample_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_tick <= '0;
      sample_stage_valid <= 1'b0;
      pool_update <= 1'b0;
      sample_count <= '0;
    end else begin
      sample_tick <= sample_tick + 1'b1;
      sample_stage_valid <= sample_take;
      pool_update <= sample_stage_valid;
      if (state == CLEAR) begin
        sample_count <= '0;
      end else if (sample_stage_valid) begin
        sample_count <= sample_count + 1'b1;
      end
    end
  end

  // Load the lane in turn on every slot
  // Only sample_stage_valid depends on sample_valid, which comes late from the lane's L4 stage. The count lags one cycle, which is safe because slots are four cycles apart.
  always_ff @(posedge clk) begin
    if (sample_slot) begin
      sample_stage_bucket <= sample_bucket[sample_lane];
      sample_stage_pool <= sample_pool[sample_lane];
    end
  end

  // Read load counters
  assign read_request = (state == IDLE && sample_stage_valid) || state == FIELD_SCAN || state == MOVE_READ;

  always_comb begin
    if (state == FIELD_SCAN) begin
      read_bucket = index;
    end else if (state == MOVE_READ) begin
      read_bucket = move_target_bucket;
    end else begin
      read_bucket = sample_stage_bucket;
    end
  end

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      read_enables[macro] = read_request && read_bucket[2:0] == 3'(macro);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      field_valid <= 1'b0;
    end else begin
      fetch_valid <= read_request;
      field_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      fetch_bucket <= read_bucket;
    end
  end

  // Select field of fetched word
  assign fetch_word = read_words[fetch_bucket[2:0]];

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      field <= fetch_word[16 * fetch_bucket[4:3] +: 16];
      field_bucket <= fetch_bucket;
    end
  end

  assign field_load = field[9:0];
  assign field_owner = field[15:10];

  // Read pool load
  assign pool_select = state == HOT_SCAN ? index[5:0] : sample_stage_pool;

  always_comb begin
    pool_value = '0;
    for (int pool = 0; pool < POOLS; pool++) begin
      if (pool_select == 6'(pool)) begin
        pool_value = pool_load[pool];
      end
    end
  end

  always_ff @(posedge clk) begin
    pool_read <= pool_value;
    scan_pool <= index[5:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= state == HOT_SCAN;
    end
  end

  // Gate engine registers
  assign engine_clock_enable = rst || pool_update || start_pass || pass_running;

  plb_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_clock_enable),
    .test_enable (test_mode),
    .gclk        (engine_clock)
  );

  // Count pool loads
  // A window holds at most 65,535 samples, so a pool load cannot overflow and needs no saturation.
  always_ff @(posedge engine_clock) begin
    for (int pool = 0; pool < POOLS; pool++) begin
      if (rst || state == CLEAR) begin
        pool_load[pool] <= '0;
      end else if (pool_update && sample_stage_pool == 6'(pool)) begin
        pool_load[pool] <= pool_read + 1'b1;
      end
    end
  end

  // Find hottest and coldest pool
  always_ff @(posedge engine_clock) begin
    if (start_pass) begin
      hot_load <= '0;
      hot_pool <= '0;
      cold_load <= '1;
      cold_pool <= '0;
    end else if (scan_valid) begin
      if (pool_read > hot_load) begin
        hot_load <= pool_read;
        hot_pool <= scan_pool;
      end
      if (pool_read < cold_load) begin
        cold_load <= pool_read;
        cold_pool <= scan_pool;
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    if (state == THRESHOLD) begin
      threshold <= hot_load - cold_load;
    end
  end

  // Qualify buckets of the hottest pool
  always_ff @(posedge engine_clock) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= field_valid && scanning && field_owner == hot_pool && field_load != '0 && 16'(field_load) < threshold && !live_match;
    end
  end

  always_ff @(posedge engine_clock) begin
    candidate_load <= field_load;
    candidate_bucket <= field_bucket;
  end

  // Keep largest candidate
  always_ff @(posedge engine_clock) begin
    if (start_pass) begin
      best_load <= '0;
    end else if (candidate_valid && candidate_load > best_load) begin
      best_load <= candidate_load;
      best_bucket <= candidate_bucket;
    end
  end

  // Set up counter writes
  always_comb begin
    write_enable_next = '0;
    write_address_next = write_address;
    write_kind_next = write_kind;
    write_field_next = write_field;
    write_value_next = write_value;
    if (state == FILL || state == CLEAR) begin
      write_enable_next = '1;
      write_address_next = word;
      write_kind_next = state == FILL ? WRITE_FILL : WRITE_CLEAR;
      write_value_next = '0;
    end else if (state == IDLE && field_valid) begin
      write_enable_next[field_bucket[2:0]] = 1'b1;
      write_address_next = field_bucket[11:5];
      write_kind_next = WRITE_LOAD;
      write_field_next = field_bucket[4:3];
      write_value_next = {6'b0, field_load == LOAD_MAX ? LOAD_MAX : field_load + 1'b1};
    end else if (state == OWNER_WRITE) begin
      write_enable_next[install_bucket[2:0]] = 1'b1;
      write_address_next = install_bucket[11:5];
      write_kind_next = WRITE_OWNER;
      write_field_next = install_bucket[4:3];
      write_value_next = {install_new, 10'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      write_enable <= write_enable_next;
    end
  end

  assign write_clock_enable = rst || write_enable_next != '0;

  plb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_mode),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= write_address_next;
    write_kind <= write_kind_next;
    write_field <= write_field_next;
    write_value <= write_value_next;
    write_base <= fill_base;
  end

  // Form write mask
  always_comb begin
    case (write_kind)
      WRITE_FILL: write_mask = '1;
      WRITE_LOAD: write_mask = 64'h03FF << (16 * write_field);
      WRITE_OWNER: write_mask = 64'hFC00 << (16 * write_field);
      default: write_mask = LOAD_BITS;
    endcase
  end

  // Form write data
  // Fill words hold bucket mod POOLS in every owner field. The owner of bucket word * 32 + offset is write_base plus offset mod POOLS, wrapped once.
  for (genvar macro = 0; macro < 8; macro++) begin : g_word
    logic [63:0] fill_word;

    for (genvar slot = 0; slot < 4; slot++) begin : g_field
      localparam logic [6:0] OFFSET = 7'((slot * 8 + macro) % POOLS);
      logic [6:0] sum;

      assign sum = {1'b0, write_base} + OFFSET;
      assign fill_word[16 * slot +: 16] = {sum >= 7'(POOLS) ? 6'(sum - 7'(POOLS)) : sum[5:0], 10'b0};
    end

    assign write_words[macro] = write_kind == WRITE_FILL ? fill_word : {4{write_value}};
  end

  // Instance load counter macros
  plb_regfile_128x64 u_count0 (
    .clk                (clk),
    .test_mode          (test_mode),
    .read_clock_enable  (read_enables[0]),
    .read_enable        (read_enables[0]),
    .read_address       (read_bucket[11:5]),
    .read_data          (read_words[0]),
    .write_clock_enable (write_enable[0]),
    .write_enable       (write_enable[0]),
    .write_address      (write_address),
    .write_data         (write_words[0]),
    .write_mask         (write_mask)
  );

  plb_regfile_128x64 u_count1 (
    .clk                (clk),
    .test_mode          (test_mode),
    .read_clock_enable  (read_enables[1]),
    .read_enable        (read_enables[1]),
    .read_address       (read_bucket[11:5]),
    .read_data          (read_words[1]),
    .write_clock_enable (write_enable[1]),
    .write_enable       (write_enable[1]),
    .write_address      (write_address),
    .write_data         (write_words[1]),
    .write_mask         (write_mask)
  );

  plb_regfile_128x64 u_count2 (
    .clk                (clk),
    .test_mode          (test_mode),
    .read_clock_enable  (read_enables[2]),
    .read_enable        (read_enables[2]),
    .read_address       (read_bucket[11:5]),
    .read_data          (read_words[2]),
    .write_clock_enable (write_enable[2]),
    .write_enable       (write_enable[2]),
    .write_address      (write_address),
    .write_data         (write_words[2]),
    .write_mask         (write_mask)
  );

  plb_regfile_128x64 u_count3 (
    .clk                (clk),
    .test_mode          (test_mode),
    .read_clock_enable  (read_enables[3]),
    .read_enable        (read_enables[3]),
    .read_address       (read_bucket[11:5]),
    .read_data          (read_words[3]),
    .write_clock_enable (write_enable[3]),
    .write_enable       (write_enable[3]),
    .write_address      (write_address),
    .write_data         (write_words[3]),
    .write_mask         (write_mask)
  );

  plb_regfile_128x64 u_count4 (
    .clk                (clk),
    .test_mode          (test_mode),
    .read_clock_enable  (read_enables[4]),
    .read_enable        (read_enables[4]),
    .read_address       (read_bucket[11:5]),
    .read_data          (read_words[4]),
    .write_clock_enable (write_enable[4]),
    .write_enable       (write_enable[4]),
    .write_address      (write_address),
    .write_data         (write_words[4]),
    .write_mask         (write_mask)
  );

  plb_regfile_128x64 u_count5 (
    .clk                (clk),
    .test_mode          (test_mode),
    .read_clock_enable  (read_enables[5]),
    .read_enable        (read_enables[5]),
    .read_address       (read_bucket[11:5]),
    .read_data          (read_words[5]),
    .write_clock_enable (write_enable[5]),
    .write_enable       (write_enable[5]),
    .write_address      (write_address),
    .write_data         (write_words[5]),
    .write_mask         (write_mask)
  );

  plb_regfile_128x64 u_count6 (
    .clk                (clk),
    .test_mode          (test_mode),
    .read_clock_enable  (read_enables[6]),
    .read_enable        (read_enables[6]),
    .read_address       (read_bucket[11:5]),
    .read_data          (read_words[6]),
    .write_clock_enable (write_enable[6]),
    .write_enable       (write_enable[6]),
    .write_address      (write_address),
    .write_data         (write_words[6]),
    .write_mask         (write_mask)
  );

  plb_regfile_128x64 u_count7 (
    .clk                (clk),
    .test_mode          (test_mode),
    .read_clock_enable  (read_enables[7]),
    .read_enable        (read_enables[7]),
    .read_address       (read_bucket[11:5]),
    .read_data          (read_words[7]),
    .write_clock_enable (write_enable[7]),
    .write_enable       (write_enable[7]),
    .write_address      (write_address),
    .write_data         (write_words[7]),
    .write_mask         (write_mask)
  );

  // Check invariants
  sampled_pool_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) !sample_take || sample_pool[sample_lane] < 6'(POOLS));
  install_held: assert property (@(posedge clk) disable iff (rst !== 1'b0) !($past(install_valid) && !$past(install_ready)) || (install_valid && install_bucket == $past(install_bucket) && install_new == $past(install_new)));
  install_meets_gap: assert property (@(posedge clk) disable iff (rst !== 1'b0) !($past(state) == FIELD_DRAIN && state == INSTALL) || threshold >= $past(min_gap));
  install_changes_owner: assert property (@(posedge clk) disable iff (rst !== 1'b0) state != OWNER_WRITE || install_old != install_new);

endmodule
