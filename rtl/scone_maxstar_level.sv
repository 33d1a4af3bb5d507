// Registered max* level

module scone_maxstar_level #(
    parameter int PAIRS = 32,
    parameter int WIDTH = 10,
    parameter int PASS_WIDTH = 3
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   scan_en,
    input  logic                   in_valid,
    input  logic [PAIRS*WIDTH-1:0] in_left,
    input  logic [PAIRS*WIDTH-1:0] in_right,
    input  logic [PASS_WIDTH-1:0]  in_pass,
    output logic                   out_valid,
    output logic [PAIRS*WIDTH-1:0] out_value,
    output logic [PASS_WIDTH-1:0]  out_pass
);

  logic gated_clk;
  logic [PAIRS*WIDTH-1:0] result;
  logic [PAIRS*WIDTH-1:0] value_q;
  logic [PASS_WIDTH-1:0] pass_q;
  logic valid_q;

  scone_clock_gate u_gate (
      .clk      (clk),
      .enable   (in_valid),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
  );

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    scone_maxstar #(
        .WIDTH(WIDTH)
    ) u_maxstar (
        .u     (in_left[pair*WIDTH+:WIDTH]),
        .v     (in_right[pair*WIDTH+:WIDTH]),
        .result(result[pair*WIDTH+:WIDTH])
    );
  end

  always_ff @(posedge gated_clk) begin
    value_q <= result;
    pass_q <= in_pass;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  assign out_valid = valid_q;
  assign out_value = value_q;
  assign out_pass = pass_q;

endmodule
