// Class max* levels

module scone_class_lse #(
    parameter int NUM_CLASSES = 4
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_en,
    input  logic                        score_valid,
    input  logic [16*NUM_CLASSES*9-1:0] score,
    input  logic [2:0]                  score_pass,
    output logic                        state_valid,
    output logic [16*10-1:0]            state_metric,
    output logic [2:0]                  state_pass
);

  logic [16*10-1:0] pair_left;
  logic [16*10-1:0] pair_right;

  if (NUM_CLASSES == 4) begin : g_four
    logic [32*10-1:0] class_left;
    logic [32*10-1:0] class_right;
    logic class_valid;
    logic [32*10-1:0] class_metric;
    logic [2:0] class_pass;

    // Pair classes 0 with 1 and 2 with 3
    for (genvar state = 0; state < 16; state++) begin : g_state
      assign class_left[20*state+:10] = {1'b0, score[36*state+:9]};
      assign class_right[20*state+:10] = {1'b0, score[36*state+9+:9]};
      assign class_left[20*state+10+:10] = {1'b0, score[36*state+18+:9]};
      assign class_right[20*state+10+:10] = {1'b0, score[36*state+27+:9]};
      assign pair_left[10*state+:10] = class_metric[20*state+:10];
      assign pair_right[10*state+:10] = class_metric[20*state+10+:10];
    end

    scone_maxstar_level #(
        .PAIRS     (32),
        .PASS_WIDTH(3)
    ) u_stage6 (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .in_valid (score_valid),
        .in_left  (class_left),
        .in_right (class_right),
        .in_pass  (score_pass),
        .out_valid(class_valid),
        .out_value(class_metric),
        .out_pass (class_pass)
    );

    scone_maxstar_level #(
        .PAIRS     (16),
        .PASS_WIDTH(3)
    ) u_stage7 (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .in_valid (class_valid),
        .in_left  (pair_left),
        .in_right (pair_right),
        .in_pass  (class_pass),
        .out_valid(state_valid),
        .out_value(state_metric),
        .out_pass (state_pass)
    );
  end else begin : g_three
    logic [16*10-1:0] class_left;
    logic [16*10-1:0] class_right;
    logic [16*9+3-1:0] class_pass_in;
    logic class_valid;
    logic [16*10-1:0] class_metric;
    logic [16*9+3-1:0] class_pass;

    // Pair classes 0 with 1 and carry class 2 alongside
    for (genvar state = 0; state < 16; state++) begin : g_state
      assign class_left[10*state+:10] = {1'b0, score[27*state+:9]};
      assign class_right[10*state+:10] = {1'b0, score[27*state+9+:9]};
      assign class_pass_in[3+9*state+:9] = score[27*state+18+:9];
      assign pair_right[10*state+:10] = {1'b0, class_pass[3+9*state+:9]};
    end
    assign class_pass_in[2:0] = score_pass;
    assign pair_left = class_metric;

    scone_maxstar_level #(
        .PAIRS     (16),
        .PASS_WIDTH(16*9+3)
    ) u_stage6 (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .in_valid (score_valid),
        .in_left  (class_left),
        .in_right (class_right),
        .in_pass  (class_pass_in),
        .out_valid(class_valid),
        .out_value(class_metric),
        .out_pass (class_pass)
    );

    scone_maxstar_level #(
        .PAIRS     (16),
        .PASS_WIDTH(3)
    ) u_stage7 (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .in_valid (class_valid),
        .in_left  (pair_left),
        .in_right (pair_right),
        .in_pass  (class_pass[2:0]),
        .out_valid(state_valid),
        .out_value(state_metric),
        .out_pass (state_pass)
    );
  end

endmodule
