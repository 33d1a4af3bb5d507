// State max* levels

module scone_state_lse (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             state_valid,
    input  logic [16*10-1:0] state_metric,
    input  logic [2:0]       state_pass,
    output logic             page_valid,
    output logic [8*10-1:0]  page_metric,
    output logic [2:0]       page_pass
);

  // Find the state at a position among those whose Gray code bit matches
  function automatic int member(input int page, input int bit_value, input int position);
    int count;
    member = 0;
    count = 0;
    for (int state = 0; state < 16; state++) begin
      if ((((state ^ (state >> 1)) >> page) & 1) == bit_value) begin
        if (count == position) begin
          member = state;
        end
        count++;
      end
    end
  endfunction

  logic [32*10-1:0] leaf_left;
  logic [32*10-1:0] leaf_right;
  logic leaf_valid;
  logic [32*10-1:0] leaf_metric;
  logic [2:0] leaf_pass;
  logic branch_valid;
  logic [16*10-1:0] branch_metric;
  logic [2:0] branch_pass;

  // Pair neighbouring states of each set in increasing order
  // Set 2p + b holds the states whose code bit p equals b, so the last level
  // leaves A of page p at position 2p and B at 2p + 1.
  for (genvar page = 0; page < 4; page++) begin : g_page
    for (genvar bit_value = 0; bit_value < 2; bit_value++) begin : g_side
      for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        localparam int INDEX = (2 * page + bit_value) * 4 + pair;
        localparam int LEFT = member(page, bit_value, 2 * pair);
        localparam int RIGHT = member(page, bit_value, 2 * pair + 1);

        assign leaf_left[10*INDEX+:10] = state_metric[10*LEFT+:10];
        assign leaf_right[10*INDEX+:10] = state_metric[10*RIGHT+:10];
      end
    end
  end

  scone_maxstar_level #(
      .PAIRS     (32),
      .PASS_WIDTH(3)
  ) u_stage8 (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .in_valid (state_valid),
      .in_left  (leaf_left),
      .in_right (leaf_right),
      .in_pass  (state_pass),
      .out_valid(leaf_valid),
      .out_value(leaf_metric),
      .out_pass (leaf_pass)
  );

  logic [16*10-1:0] leaf_even;
  logic [16*10-1:0] leaf_odd;
  logic [8*10-1:0] branch_even;
  logic [8*10-1:0] branch_odd;

  // Pair adjacent results of the level before
  for (genvar pair = 0; pair < 16; pair++) begin : g_leaf
    assign leaf_even[10*pair+:10] = leaf_metric[20*pair+:10];
    assign leaf_odd[10*pair+:10] = leaf_metric[20*pair+10+:10];
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_branch
    assign branch_even[10*pair+:10] = branch_metric[20*pair+:10];
    assign branch_odd[10*pair+:10] = branch_metric[20*pair+10+:10];
  end

  scone_maxstar_level #(
      .PAIRS     (16),
      .PASS_WIDTH(3)
  ) u_stage9 (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .in_valid (leaf_valid),
      .in_left  (leaf_even),
      .in_right (leaf_odd),
      .in_pass  (leaf_pass),
      .out_valid(branch_valid),
      .out_value(branch_metric),
      .out_pass (branch_pass)
  );

  scone_maxstar_level #(
      .PAIRS     (8),
      .PASS_WIDTH(3)
  ) u_stage10 (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .in_valid (branch_valid),
      .in_left  (branch_even),
      .in_right (branch_odd),
      .in_pass  (branch_pass),
      .out_valid(page_valid),
      .out_value(page_metric),
      .out_pass (page_pass)
  );

endmodule
