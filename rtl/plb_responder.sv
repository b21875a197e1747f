// Responder output

module plb_responder #(
  parameter int POOLS = 32,
  parameter int INDEX = 0,
  parameter int COUNT = (POOLS - INDEX + 7) / 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // pool queues INDEX, INDEX + 8, ...
  input  logic [COUNT-1:0]       head_valid,
  input  logic [COUNT-1:0][63:0] head_desc,
  input  logic [COUNT-1:0]       head_marker,
  output logic [COUNT-1:0]       pop,

  // east port
  input  logic                   credit,
  output logic                   rsp_valid,
  output logic [63:0]            rsp_desc,
  output logic [5:0]             rsp_pool,
  output logic                   rsp_marker
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic [4:0]       credits;
  logic             credit_returned;
  logic             send;
  logic [COUNT-1:0] select;
  logic [63:0]      selected_desc;
  logic [5:0]       selected_pool;
  logic             selected_marker;

  // Pick one pool with a request
  plb_round_robin #(
    .WIDTH (COUNT)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (head_valid),
    .advance (send),
    .grant   (select)
  );

  assign send = (credits != 5'd0) && (head_valid != '0);
  assign pop = send ? select : '0;

  always_comb begin
    selected_desc = '0;
    selected_pool = '0;
    selected_marker = 1'b0;
    for (int k = 0; k < COUNT; k++) begin
      selected_desc = selected_desc | (select[k] ? head_desc[k] : 64'd0);
      selected_pool = selected_pool | (select[k] ? 6'(INDEX + 8 * k) : 6'd0);
      selected_marker = selected_marker | (select[k] && head_marker[k]);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_marker <= 1'b0;
    end else begin
      rsp_valid <= send;
      if (send) begin
        rsp_marker <= selected_marker;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rsp_desc <= selected_desc;
      rsp_pool <= selected_pool;
    end
  end

  // Register the credit return at the port
  // The port's 0 ps minimum delay puts hold buffers on its path, which would otherwise sit in front of the
  // count's adder on the slowest input path of the block.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= credit;
    end
  end

  // Credits, one a cycle back, capped at the reset value
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else if (credit_returned && !send && (credits == CREDITS)) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + 5'(credit_returned) - 5'(send);
    end
  end

endmodule
