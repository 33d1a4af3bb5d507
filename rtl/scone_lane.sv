// LLR lane

module scone_lane #(
    parameter int NUM_CLASSES = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         s2_valid,
    input  logic [5:0]   s2_region,
    input  logic [31:0]  s2_prior,
    input  logic [1:0]   s2_shift,
    input  logic         s2_last,
    input  logic         metric_write_enable,
    input  logic [5:0]   metric_write_address,
    input  logic [511:0] metric_write_data,
    output logic         s3_valid,
    output logic [19:0]  llr,
    output logic         llr_valid,
    output logic         llr_last
);

  localparam int PRIOR_WIDTH = 8 * NUM_CLASSES;

  // Read the metric memories at stage 3

  logic [255:0] metric_a_data;
  logic [255:0] metric_b_data;
  logic stage3_clk;
  logic s3_valid_q;
  logic [PRIOR_WIDTH-1:0] s3_prior_q;
  logic [2:0] s3_pass_q;

  scone_metric_ram u_metric_a (
      .clk          (clk),
      .write_enable (metric_write_enable),
      .write_address(metric_write_address),
      .write_data   (metric_write_data[255:0]),
      .read_enable  (s2_valid),
      .read_address (s2_region),
      .read_data    (metric_a_data)
  );

  scone_metric_ram u_metric_b (
      .clk          (clk),
      .write_enable (metric_write_enable),
      .write_address(metric_write_address),
      .write_data   (metric_write_data[511:256]),
      .read_enable  (s2_valid),
      .read_address (s2_region),
      .read_data    (metric_b_data)
  );

  scone_clock_gate u_stage3_gate (
      .clk      (clk),
      .enable   (s2_valid),
      .scan_en  (scan_en),
      .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_prior_q <= s2_prior[PRIOR_WIDTH-1:0];
    s3_pass_q <= {s2_last, s2_shift};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid;
    end
  end

  assign s3_valid = s3_valid_q;

  // Keep the unread fourth class quiet in lint
  if (NUM_CLASSES < 4) begin : g_unused_prior
    logic unused_prior;

    assign unused_prior = ^s2_prior[31:PRIOR_WIDTH];
  end

  // Capture the read data at stage 4
  // Each half has its own gate so that the capture flops can sit at the pins
  // of their memory.

  logic stage4_a_clk;
  logic stage4_b_clk;
  logic s4_valid_q;
  logic [255:0] s4_metric_a_q;
  logic [255:0] s4_metric_b_q;
  logic [PRIOR_WIDTH-1:0] s4_prior_q;
  logic [2:0] s4_pass_q;

  scone_clock_gate u_stage4_a_gate (
      .clk      (clk),
      .enable   (s3_valid_q),
      .scan_en  (scan_en),
      .gated_clk(stage4_a_clk)
  );

  scone_clock_gate u_stage4_b_gate (
      .clk      (clk),
      .enable   (s3_valid_q),
      .scan_en  (scan_en),
      .gated_clk(stage4_b_clk)
  );

  always_ff @(posedge stage4_a_clk) begin
    s4_metric_a_q <= metric_a_data;
    s4_prior_q <= s3_prior_q;
    s4_pass_q <= s3_pass_q;
  end

  always_ff @(posedge stage4_b_clk) begin
    s4_metric_b_q <= metric_b_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  // Add the priors at stage 5

  logic [511:0] s4_metric;
  logic [16*NUM_CLASSES*9-1:0] score;
  logic stage5_clk;
  logic s5_valid_q;
  logic [16*NUM_CLASSES*9-1:0] s5_score_q;
  logic [2:0] s5_pass_q;

  // State s class c sits at bit 32s + 8c of the two halves together.
  assign s4_metric = {s4_metric_b_q, s4_metric_a_q};

  for (genvar state = 0; state < 16; state++) begin : g_state
    for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_class
      localparam int SCORE = state * NUM_CLASSES + class_index;

      assign score[9*SCORE+:9] = {1'b0, s4_metric[32*state+8*class_index+:8]} +
                                 {1'b0, s4_prior_q[8*class_index+:8]};
    end

    // The fourth score byte of every state is stored and never read.
    if (NUM_CLASSES < 4) begin : g_unused_metric
      logic unused_metric;

      assign unused_metric = ^s4_metric[32*state+8*NUM_CLASSES+:32-8*NUM_CLASSES];
    end
  end

  scone_clock_gate u_stage5_gate (
      .clk      (clk),
      .enable   (s4_valid_q),
      .scan_en  (scan_en),
      .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    s5_score_q <= score;
    s5_pass_q <= s4_pass_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
    end
  end

  // Reduce over classes, then over states

  logic s7_valid;
  logic [16*10-1:0] s7_state_metric;
  logic [2:0] s7_pass;
  logic s10_valid;
  logic [8*10-1:0] s10_page_metric;
  logic [2:0] s10_pass;

  scone_class_lse #(
      .NUM_CLASSES(NUM_CLASSES)
  ) u_class (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .score_valid (s5_valid_q),
      .score       (s5_score_q),
      .score_pass  (s5_pass_q),
      .state_valid (s7_valid),
      .state_metric(s7_state_metric),
      .state_pass  (s7_pass)
  );

  scone_state_lse u_state (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .state_valid (s7_valid),
      .state_metric(s7_state_metric),
      .state_pass  (s7_pass),
      .page_valid  (s10_valid),
      .page_metric (s10_page_metric),
      .page_pass   (s10_pass)
  );

  // Form the LLRs at stage 11

  for (genvar page = 0; page < 4; page++) begin : g_page
    logic signed [10:0] difference;
    logic signed [10:0] scaled;

    assign difference = $signed({1'b0, s10_page_metric[20*page+:10]}) -
                        $signed({1'b0, s10_page_metric[20*page+10+:10]});
    assign scaled = difference >>> s10_pass[1:0];

    assign llr[5*page+:5] = (scaled > 11'sd15)  ? 5'b01111 :
                            (scaled < -11'sd15) ? 5'b10001 :
                            scaled[4:0];
  end

  assign llr_valid = s10_valid;
  assign llr_last = s10_pass[2];

endmodule
