// Twinspot-PLB testbench package

package plb_tb_pkg;

  localparam int LANES = 4;
  localparam int RESPONDERS = 8;
  localparam int BUCKETS = 4096;
  localparam int CREDITS = 16;
  localparam int PARK_DEPTH = 256;
  localparam int REDIRECT_ENTRIES = 32;
  localparam int FILL_CYCLES = 256;
  localparam int LATENCY = 6;
  localparam int LATENCY_LIMIT = 12;
  localparam int RING_ACCESS_CYCLES = 12;

  // Bench bounds
  localparam int WRITEBACK_LIMIT = 600;
  localparam int LONG_WINDOW = 200;
  localparam int ENGINE_LIMIT = 30000;
  localparam int MOVE_WINDOW = 128;
  localparam int GAP_WINDOW = 32;
  localparam int GAP_RATE = 20;

  // Throughput requirement, stated at 32 pools
  localparam real REQUIRED_RATE = 3.6;
  localparam int REQUIRED_POOLS = 32;

  localparam logic [5:0] NODE = 6'h05;

  // Ring registers
  localparam logic [7:0] RING_ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] WDATA = 8'h02;
  localparam logic [7:0] RDATA = 8'h03;
  localparam logic [7:0] CMD = 8'h04;

  localparam logic [15:0] RING_ID_VALUE = 16'h504C;

  // Core registers
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] WINDOW = 8'h01;
  localparam logic [7:0] MOVE_BUCKET = 8'h02;
  localparam logic [7:0] MOVE_POOL = 8'h03;
  localparam logic [7:0] MOVE_STATUS = 8'h04;
  localparam logic [7:0] MIGRATIONS = 8'h05;
  localparam logic [7:0] MARKER_DROPS = 8'h06;
  localparam logic [7:0] STATE = 8'h07;
  localparam logic [7:0] POOLS_REG = 8'h08;
  localparam logic [7:0] MIN_GAP = 8'h09;

  // Frame operations
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;

  function automatic logic [15:0] ring_header(logic [1:0] operation, logic [5:0] node, logic [7:0] address);
    return {operation, node, address};
  endfunction

  // CRC-32 of the six key bytes, least significant byte first
  function automatic logic [31:0] crc32_key(logic [47:0] key);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 6; i++) begin
      crc = crc ^ {24'd0, key[8*i +: 8]};
      for (int j = 0; j < 8; j++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Reference model throughput, 0 where the model gives no figure
  function automatic real model_rate(int pools);
    case (pools)
      12: return 3.51;
      16: return 3.63;
      24: return 3.75;
      32: return 3.81;
      40: return 3.85;
      default: return 0.0;
    endcase
  endfunction

  // Scale the requirement with the model figures, to the hundredth
  function automatic real required_rate(int pools);
    real scaled;
    scaled = REQUIRED_RATE * model_rate(pools) / model_rate(REQUIRED_POOLS);
    return real'($rtoi(scaled * 100.0 + 0.5)) / 100.0;
  endfunction

  function automatic int bucket_of(logic [47:0] key);
    logic [31:0] crc;
    crc = crc32_key(key);
    return int'(crc[11:0]);
  endfunction

endpackage
