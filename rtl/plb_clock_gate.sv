// Clock gate

module plb_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Pick the cell by drive
  // DRIVE 8 is for a single macro clock pin of about 25 fF, which the x1 cell drives with about 300 ps of transition.
  if (DRIVE == 8) begin : g_x8
    ICGx8DC_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end

endmodule
