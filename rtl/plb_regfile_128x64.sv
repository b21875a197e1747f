// Load counter register file wrapper

module plb_regfile_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clock_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  // Gate the read and write clocks
  plb_clock_gate #(
    .DRIVE (8)
  ) u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_mode),
    .gclk        (read_clock)
  );

  plb_clock_gate #(
    .DRIVE (8)
  ) u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_mode),
    .gclk        (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // Check that each gate is open at every access
  assert property (@(posedge clk) read_enable |-> read_clock_enable || test_mode)
    else $error("macro read with its clock gated off");
  assert property (@(posedge clk) write_enable |-> write_clock_enable || test_mode)
    else $error("macro write with its clock gated off");

endmodule
