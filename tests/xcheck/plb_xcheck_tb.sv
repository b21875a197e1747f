// Four-state reset check of the block

`timescale 1ns/100fs

module plb_xcheck_tb;

  localparam int      RESET_CYCLES = 8;
  localparam int      RUN_CYCLES = 600;
  localparam int      REQUESTS = 8;
  localparam int      REPORT_LIMIT = 20;

  logic                  core_clk = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  ring_rst_n = 1'b0;

  logic [3:0]            rx_valid = '0;
  logic [3:0][63:0]      rx_desc = '0;
  logic [3:0]            rx_ready;
  logic [7:0]            rsp_valid;
  logic [7:0][63:0]      rsp_desc;
  logic [7:0][5:0]       rsp_pool;
  logic [7:0]            rsp_marker;
  logic [7:0]            rsp_credit = '0;
  logic [7:0]            rsp_mret_valid = '0;
  logic [7:0][4:0]       rsp_mret_tag = '0;
  logic                  ring_in_valid = 1'b0;
  logic [15:0]           ring_in_data = '0;
  logic                  ring_out_valid;
  logic [15:0]           ring_out_data;
  logic [7:0]            scan_in = '0;
  logic [7:0]            scan_out;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;

  plb u_dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .rx0_valid         (rx_valid[0]),
    .rx0_desc          (rx_desc[0]),
    .rx0_ready         (rx_ready[0]),
    .rx1_valid         (rx_valid[1]),
    .rx1_desc          (rx_desc[1]),
    .rx1_ready         (rx_ready[1]),
    .rx2_valid         (rx_valid[2]),
    .rx2_desc          (rx_desc[2]),
    .rx2_ready         (rx_ready[2]),
    .rx3_valid         (rx_valid[3]),
    .rx3_desc          (rx_desc[3]),
    .rx3_ready         (rx_ready[3]),
    .rsp0_valid        (rsp_valid[0]),
    .rsp0_desc         (rsp_desc[0]),
    .rsp0_pool         (rsp_pool[0]),
    .rsp0_marker       (rsp_marker[0]),
    .rsp0_credit       (rsp_credit[0]),
    .rsp0_mret_valid   (rsp_mret_valid[0]),
    .rsp0_mret_tag     (rsp_mret_tag[0]),
    .rsp1_valid        (rsp_valid[1]),
    .rsp1_desc         (rsp_desc[1]),
    .rsp1_pool         (rsp_pool[1]),
    .rsp1_marker       (rsp_marker[1]),
    .rsp1_credit       (rsp_credit[1]),
    .rsp1_mret_valid   (rsp_mret_valid[1]),
    .rsp1_mret_tag     (rsp_mret_tag[1]),
    .rsp2_valid        (rsp_valid[2]),
    .rsp2_desc         (rsp_desc[2]),
    .rsp2_pool         (rsp_pool[2]),
    .rsp2_marker       (rsp_marker[2]),
    .rsp2_credit       (rsp_credit[2]),
    .rsp2_mret_valid   (rsp_mret_valid[2]),
    .rsp2_mret_tag     (rsp_mret_tag[2]),
    .rsp3_valid        (rsp_valid[3]),
    .rsp3_desc         (rsp_desc[3]),
    .rsp3_pool         (rsp_pool[3]),
    .rsp3_marker       (rsp_marker[3]),
    .rsp3_credit       (rsp_credit[3]),
    .rsp3_mret_valid   (rsp_mret_valid[3]),
    .rsp3_mret_tag     (rsp_mret_tag[3]),
    .rsp4_valid        (rsp_valid[4]),
    .rsp4_desc         (rsp_desc[4]),
    .rsp4_pool         (rsp_pool[4]),
    .rsp4_marker       (rsp_marker[4]),
    .rsp4_credit       (rsp_credit[4]),
    .rsp4_mret_valid   (rsp_mret_valid[4]),
    .rsp4_mret_tag     (rsp_mret_tag[4]),
    .rsp5_valid        (rsp_valid[5]),
    .rsp5_desc         (rsp_desc[5]),
    .rsp5_pool         (rsp_pool[5]),
    .rsp5_marker       (rsp_marker[5]),
    .rsp5_credit       (rsp_credit[5]),
    .rsp5_mret_valid   (rsp_mret_valid[5]),
    .rsp5_mret_tag     (rsp_mret_tag[5]),
    .rsp6_valid        (rsp_valid[6]),
    .rsp6_desc         (rsp_desc[6]),
    .rsp6_pool         (rsp_pool[6]),
    .rsp6_marker       (rsp_marker[6]),
    .rsp6_credit       (rsp_credit[6]),
    .rsp6_mret_valid   (rsp_mret_valid[6]),
    .rsp6_mret_tag     (rsp_mret_tag[6]),
    .rsp7_valid        (rsp_valid[7]),
    .rsp7_desc         (rsp_desc[7]),
    .rsp7_pool         (rsp_pool[7]),
    .rsp7_marker       (rsp_marker[7]),
    .rsp7_credit       (rsp_credit[7]),
    .rsp7_mret_valid   (rsp_mret_valid[7]),
    .rsp7_mret_tag     (rsp_mret_tag[7]),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  // Clock periods of design.json, which xcheck.sh hands on as +period_ns (core_clk) and +ring_period_ns (ring_clk)
  real core_period_ns = 0.0;
  real ring_period_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || !(core_period_ns > 0.0)) begin
      $fatal(1, "xcheck: no core_clk period, give +period_ns=NS");
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns) || !(ring_period_ns > 0.0)) begin
      $fatal(1, "xcheck: no ring_clk period, give +ring_period_ns=NS");
    end
    $display("xcheck: core_clk period %0.3f ns, ring_clk period %0.3f ns", core_period_ns, ring_period_ns);
    fork
      forever #(core_period_ns / 2.0) core_clk = !core_clk;
      forever #(ring_period_ns / 2.0) ring_clk = !ring_clk;
    join
  end

  // Checking starts in the last cycle of each reset, when the synchronizers have long passed it on.
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;
  int   unknowns = 0;
  int   core_cycles = 0;
  int   ready_cycle = -1;
  int   transfers = 0;
  int   taken [4] = '{default: 0};

  function automatic void report_unknown(string name, logic value);
    if (unknowns < REPORT_LIMIT) begin
      $display("xcheck: %s is %b at %t", name, value, $realtime);
    end
    unknowns++;
  endfunction

  // Control outputs, core side
  always @(negedge core_clk) begin
    if (core_checking) begin
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(rx_ready[n])) report_unknown($sformatf("rx%0d_ready", n), rx_ready[n]);
      end
      for (int n = 0; n < 8; n++) begin
        if ($isunknown(rsp_valid[n])) report_unknown($sformatf("rsp%0d_valid", n), rsp_valid[n]);
        if ($isunknown(rsp_marker[n])) report_unknown($sformatf("rsp%0d_marker", n), rsp_marker[n]);
      end
    end
  end

  // Control outputs, ring side
  always @(negedge ring_clk) begin
    if (ring_checking && $isunknown(ring_out_valid)) begin
      report_unknown("ring_out_valid", ring_out_valid);
    end
  end

  // Requests once every lane is ready, one new descriptor per acceptance
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_cycles <= core_cycles + 1;
      if (ready_cycle < 0 && rx_ready === 4'hf) begin
        ready_cycle <= core_cycles;
        $display("xcheck: every lane ready %0d cycles after the core reset", core_cycles);
      end
      for (int n = 0; n < 4; n++) begin
        if (rx_valid[n] && rx_ready[n] === 1'b1) taken[n] <= taken[n] + 1;
      end
      // Every transfer, marker or request, returns its credit a cycle later
      for (int n = 0; n < 8; n++) begin
        rsp_credit[n] <= (rsp_valid[n] === 1'b1);
        if (rsp_valid[n] === 1'b1) transfers++;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      rx_valid[n] = (ready_cycle >= 0) && (taken[n] < REQUESTS);
      rx_desc[n] = {16'(taken[n]), 8'(n), 24'(32'h1234 * (taken[n] + 1)), 16'(n * 64 + taken[n])};
    end
  end

  // Core reset
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xcheck: both resets low");
    repeat (RESET_CYCLES - 1) @(negedge core_clk);
    core_checking = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("xcheck: core reset released at %t after %0d cycles", $realtime, RESET_CYCLES);
  end

  // Ring reset
  initial begin
    repeat (RESET_CYCLES - 1) @(negedge ring_clk);
    ring_checking = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("xcheck: ring reset released at %t after %0d cycles", $realtime, RESET_CYCLES);
  end

  // Run, then judge
  initial begin
    wait (core_rst_n && ring_rst_n);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d core cycles run, %0d requests taken, %0d transfers seen",
             RUN_CYCLES, taken[0] + taken[1] + taken[2] + taken[3], transfers);
    if (unknowns != 0) begin
      $error("xcheck: FAIL, %0d unknown control output samples", unknowns);
    end else if (ready_cycle < 0) begin
      $error("xcheck: FAIL, the lanes never became ready");
    end else begin
      $display("xcheck: PASS, no control output unknown after reset");
    end
    $finish;
  end

endmodule
