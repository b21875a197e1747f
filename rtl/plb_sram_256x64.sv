// Park buffer SRAM wrapper

module plb_sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         clock_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic macro_clock;

  // Gate the macro clock
  plb_clock_gate #(
    .DRIVE (8)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Check that the gate is open at every access
  assert property (@(posedge clk) enable |-> clock_enable || test_mode)
    else $error("macro access with its clock gated off");

endmodule
