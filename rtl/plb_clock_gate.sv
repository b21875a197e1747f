// Clock gate

module plb_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Pick the cell by drive: 1 for ICGx1, 8 for ICGx8DC
  // DRIVE 8 is for a single macro clock pin of about 25 fF, which the x1 cell drives with about 300 ps of transition.
  if (DRIVE == 8) begin : g_x8
    ICGx8DC_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end else if (DRIVE == 1) begin : g_x1
    ICGx1_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end else begin : g_unsupported
    // Any other DRIVE stops elaboration. Verilator reports $error only as a warning, which its builds with
    // -Wno-fatal pass over, so the missing module below stops it too.
    $error("plb_clock_gate: DRIVE %0d is not supported, only 1 (ICGx1) and 8 (ICGx8DC)", DRIVE);
    plb_clock_gate_drive_must_be_1_or_8 u_unsupported ();
  end

endmodule
