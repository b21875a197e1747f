// Core register file

module plb_regs #(
  parameter int POOLS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic        cmd_write,
  input  logic [7:0]  cmd_addr,
  input  logic [15:0] cmd_wdata,
  output logic        ack,
  output logic [15:0] ack_rdata,
  output logic        ack_in_reset,
  output logic        engine_enable,
  output logic [15:0] window,
  output logic [15:0] min_gap,
  output logic        move_valid,
  output logic [11:0] move_bucket,
  output logic [5:0]  move_pool,
  input  logic        move_pending,
  input  logic        move_refused,
  input  logic        move_busy,
  input  logic        migration_done,
  input  logic [3:0]  drop_count,
  input  logic [5:0]  live_count,
  input  logic        fill_done,
  input  logic        pass_running
);

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_WINDOW = 8'h01;
  localparam logic [7:0] REG_MOVE_BUCKET = 8'h02;
  localparam logic [7:0] REG_MOVE_POOL = 8'h03;
  localparam logic [7:0] REG_MOVE_STATUS = 8'h04;
  localparam logic [7:0] REG_MIGRATIONS = 8'h05;
  localparam logic [7:0] REG_MARKER_DROPS = 8'h06;
  localparam logic [7:0] REG_STATE = 8'h07;
  localparam logic [7:0] REG_POOLS = 8'h08;
  localparam logic [7:0] REG_MIN_GAP = 8'h09;

  logic        req_sync;
  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic        register_write;
  logic [15:0] register_value;
  logic [15:0] migrations;
  logic [15:0] marker_drops;

  // Synchronize request
  plb_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Capture held command
  always_ff @(posedge clk) begin
    if (req_sync && !ack && !access_pending) begin
      access_write <= cmd_write;
      access_addr <= cmd_addr;
      access_wdata <= cmd_wdata;
    end
  end

  // Run handshake
  // These flops take no reset and follow the synchronized request also during a core reset, so an access is answered once and a new ring command never meets an old acknowledge.
  always_ff @(posedge clk) begin
    access_pending <= req_sync && !ack && !access_pending;
    ack <= req_sync && (ack || access_pending);
  end

  // Answer access
  always_ff @(posedge clk) begin
    if (access_pending) begin
      ack_rdata <= rst ? '0 : register_value;
      ack_in_reset <= rst;
    end
  end

  assign register_write = access_pending && access_write && !rst;

  // Write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_enable <= 1'b1;
      window <= 16'd1024;
      move_bucket <= '0;
      move_pool <= '0;
      move_valid <= 1'b0;
      min_gap <= '0;
    end else begin
      move_valid <= register_write && access_addr == REG_MOVE_POOL;
      if (register_write && access_addr == REG_CONTROL) begin
        engine_enable <= access_wdata[0];
      end
      if (register_write && access_addr == REG_WINDOW) begin
        window <= access_wdata == '0 ? 16'd1 : access_wdata;
      end
      if (register_write && access_addr == REG_MOVE_BUCKET) begin
        move_bucket <= access_wdata[11:0];
      end
      // Store a pool of 64 or more as 63 so that the engine refuses it
      if (register_write && access_addr == REG_MOVE_POOL) begin
        move_pool <= access_wdata[15:6] != '0 ? 6'h3F : access_wdata[5:0];
      end
      if (register_write && access_addr == REG_MIN_GAP) begin
        min_gap <= access_wdata;
      end
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (rst) begin
      migrations <= '0;
      marker_drops <= '0;
    end else begin
      migrations <= migrations + 16'(migration_done);
      marker_drops <= marker_drops + 16'(drop_count);
    end
  end

  // Select read value
  always_comb begin
    case (access_addr)
      REG_CONTROL: register_value = {15'b0, engine_enable};
      REG_WINDOW: register_value = window;
      REG_MOVE_BUCKET: register_value = {4'b0, move_bucket};
      REG_MOVE_POOL: register_value = {10'b0, move_pool};
      REG_MOVE_STATUS: register_value = {13'b0, move_busy, move_refused, move_pending};
      REG_MIGRATIONS: register_value = migrations;
      REG_MARKER_DROPS: register_value = marker_drops;
      REG_STATE: register_value = {6'b0, pass_running, fill_done, 2'b0, live_count};
      REG_POOLS: register_value = 16'(POOLS);
      REG_MIN_GAP: register_value = min_gap;
      default: register_value = '0;
    endcase
  end

endmodule
