// Bucket ownership table

module plb_owner_table #(
  parameter int POOLS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // lane read and resolve
  input  logic        read_valid,
  input  logic [8:0]  read_word,
  input  logic [3:0]  entry_index,
  input  logic        entry_stall,
  output logic [5:0]  entry_pool,
  input  logic        slot_free,
  output logic        block_read,

  // write-back of a moved bucket
  input  logic        writeback_valid,
  input  logic [11:0] writeback_bucket,
  input  logic [5:0]  writeback_pool,
  output logic        writeback_ready,
  output logic        writeback_done,

  output logic        filled
);

  localparam logic [5:0] UPPER_HALF_START = 6'(2048 % POOLS);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WRITE
  } writeback_state_t;

  writeback_state_t   state;
  logic [5:0]         wait_count;
  logic               wait_expired;
  logic               writeback_read;
  logic [11:0]        target_bucket;
  logic [5:0]         target_pool;

  logic [7:0]         fill_word;
  logic [5:0]         fill_base [2];
  logic [127:0]       fill_data [2];

  logic [127:0]       read_data [2];
  logic [127:0]       merged_word;
  logic [5:0]         selected_pool;
  logic [5:0]         held_pool;
  logic               held;

  logic [1:0]         ram_enable;
  logic [1:0]         ram_write;
  logic [7:0]         ram_address;
  logic [127:0]       ram_write_data [2];

  // Fill every word with bucket mod POOLS after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= 1'b0;
      fill_word <= 8'd0;
      fill_base[0] <= 6'd0;
      fill_base[1] <= UPPER_HALF_START;
    end else if (!filled) begin
      fill_word <= fill_word + 8'd1;
      filled <= (fill_word == 8'd255);
      for (int m = 0; m < 2; m++) begin
        fill_base[m] <= (fill_base[m] + 6'd8 >= 6'(POOLS)) ? fill_base[m] + 6'd8 - 6'(POOLS) : fill_base[m] + 6'd8;
      end
    end
  end

  // Build the fill word, eight consecutive buckets
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      fill_data[m] = '0;
      for (int k = 0; k < 8; k++) begin
        fill_data[m][16 * k +: 6] = (fill_base[m] + 6'(k) >= 6'(POOLS)) ? fill_base[m] + 6'(k) - 6'(POOLS) : fill_base[m] + 6'(k);
      end
    end
  end

  // Wait for a free slot, then read and write the word back
  assign wait_expired = (wait_count == 6'd63);
  assign writeback_read = (state == WAIT) && slot_free && !read_valid;
  assign writeback_ready = filled && (state == IDLE);
  assign writeback_done = (state == WRITE);
  assign block_read = !filled || (state == WRITE) || ((state == WAIT) && wait_expired);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= 6'd0;
          if (writeback_valid && writeback_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (writeback_read) begin
            state <= WRITE;
          end else if (!wait_expired) begin
            wait_count <= wait_count + 6'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid && writeback_ready) begin
      target_bucket <= writeback_bucket;
      target_pool <= writeback_pool;
    end
  end

  // Replace one entry of the word just read
  // Constant slices only: synthesis turns a variable slice on the left into a
  // select with a negative offset, which the simulator reads back as zero.
  always_comb begin
    merged_word = read_data[target_bucket[11]];
    for (int k = 0; k < 8; k++) begin
      if (target_bucket[2:0] == 3'(k)) begin
        merged_word[16 * k +: 16] = {10'd0, target_pool};
      end
    end
  end

  // Drive the macro ports
  always_comb begin
    if (!filled) begin
      ram_enable = 2'b11;
      ram_write = 2'b11;
      ram_address = fill_word;
    end else if (state == WRITE) begin
      ram_enable = {target_bucket[11], !target_bucket[11]};
      ram_write = ram_enable;
      ram_address = target_bucket[10:3];
    end else if (writeback_read) begin
      ram_enable = {target_bucket[11], !target_bucket[11]};
      ram_write = 2'b00;
      ram_address = target_bucket[10:3];
    end else begin
      ram_enable = {read_valid && read_word[8], read_valid && !read_word[8]};
      ram_write = 2'b00;
      ram_address = read_word[7:0];
    end
    for (int m = 0; m < 2; m++) begin
      ram_write_data[m] = filled ? merged_word : fill_data[m];
    end
  end

  plb_sram_256x128 u_ram0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (ram_enable[0]),
    .enable       (ram_enable[0]),
    .write        (ram_write[0]),
    .address      (ram_address),
    .write_data   (ram_write_data[0]),
    .read_data    (read_data[0])
  );

  plb_sram_256x128 u_ram1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (ram_enable[1]),
    .enable       (ram_enable[1]),
    .write        (ram_write[1]),
    .address      (ram_address),
    .write_data   (ram_write_data[1]),
    .read_data    (read_data[1])
  );

  // Select the entry of the request in resolve
  assign selected_pool = read_data[entry_index[3]][16 * entry_index[2:0] +: 6];

  // Keep the entry of a stalled request, because a write-back may read the macro later
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= entry_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_stall && !held) begin
      held_pool <= selected_pool;
    end
  end

  assign entry_pool = held ? held_pool : selected_pool;

endmodule
