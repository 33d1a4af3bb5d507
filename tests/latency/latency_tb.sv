// Datapath latency testbench

`timescale 1ns / 1ps

module scone_latency_tb #(
  parameter int NUM_CLASSES = 3
);

  localparam int PAIRS = 32;
  localparam int PAIR_BASE = 32 + 8 + 1 + 512;
  localparam int BEAT_BASE = PAIR_BASE + PAIRS;
  localparam int WATCHDOG_CYCLES = 5000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic core_reset = 1'b1;

  logic        s0_valid = 1'b0;
  logic [31:0] s0_cells = '0;
  logic        s0_last = 1'b0;

  logic        shadow_write_enable = 1'b0;
  logic [1:0]  shadow_write_table = '0;
  logic [4:0]  shadow_write_index = '0;
  logic [63:0] shadow_write_data = '0;
  logic        apply_region = 1'b0;
  logic        apply_prior = 1'b0;
  logic        apply_control = 1'b0;

  logic         metric_write_enable = 1'b0;
  logic [5:0]   metric_write_address = '0;
  logic [511:0] metric_write_data = '0;

  logic        lookup_last_now;
  logic        decode_busy;
  logic [1:0]  lane_s3_valid;
  logic        s2_valid [2];
  logic [5:0]  s2_region [2];
  logic [31:0] s2_prior [2];
  logic [1:0]  s2_shift [2];
  logic        s2_last [2];
  logic [19:0] lane_llr [2];
  logic        lane_valid [2];
  logic        lane_last [2];

  logic        can_issue;
  logic [39:0] llr_data;
  logic        llr_valid;
  logic        llr_last;
  logic        llr_ready = 1'b1;

  logic [63:0] vectors [0:BEAT_BASE + PAIRS - 1];
  string vectors_file;

  always #0.5 clk = ~clk;

  // Design under test
  scone_decode u_decode (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .s0_valid            (s0_valid),
    .s0_cells            (s0_cells),
    .s0_last             (s0_last),
    .shadow_write_enable (shadow_write_enable),
    .shadow_write_table  (shadow_write_table),
    .shadow_write_index  (shadow_write_index),
    .shadow_write_data   (shadow_write_data),
    .apply_region        (apply_region),
    .apply_prior         (apply_prior),
    .apply_control       (apply_control),
    .lookup_last_now     (lookup_last_now),
    .pipe_busy           (decode_busy),
    .lane0_s2_valid      (s2_valid[0]),
    .lane0_s2_region     (s2_region[0]),
    .lane0_s2_prior      (s2_prior[0]),
    .lane0_s2_shift      (s2_shift[0]),
    .lane0_s2_last       (s2_last[0]),
    .lane1_s2_valid      (s2_valid[1]),
    .lane1_s2_region     (s2_region[1]),
    .lane1_s2_prior      (s2_prior[1]),
    .lane1_s2_shift      (s2_shift[1]),
    .lane1_s2_last       (s2_last[1])
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    scone_lane #(
      .NUM_CLASSES (NUM_CLASSES)
    ) u_lane (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (1'b0),
      .s2_valid             (s2_valid[lane]),
      .s2_region            (s2_region[lane]),
      .s2_prior             (s2_prior[lane]),
      .s2_shift             (s2_shift[lane]),
      .s2_last              (s2_last[lane]),
      .metric_write_enable  (metric_write_enable),
      .metric_write_address (metric_write_address),
      .metric_write_data    (metric_write_data),
      .s3_valid             (lane_s3_valid[lane]),
      .llr                  (lane_llr[lane]),
      .llr_valid            (lane_valid[lane]),
      .llr_last             (lane_last[lane])
    );
  end

  scone_output u_output (
    .clk         (clk),
    .reset       (reset),
    .core_reset  (core_reset),
    .scan_en     (1'b0),
    .issue       (s0_valid),
    .can_issue   (can_issue),
    .lane0_valid (lane_valid[0]),
    .lane0_last  (lane_last[0]),
    .lane0_llr   (lane_llr[0]),
    .lane1_valid (lane_valid[1]),
    .lane1_last  (lane_last[1]),
    .lane1_llr   (lane_llr[1]),
    .llr_data    (llr_data),
    .llr_valid   (llr_valid),
    .llr_last    (llr_last),
    .llr_ready   (llr_ready)
  );

  // Count edges, note when stage 1 takes the first pair, stop a hung run
  // Inputs change on the falling edge and outputs are read there, so no
  // sample races the rising edge.
  int edge_count = 0;
  int first_edge = -1;
  int arrival_edge = -1;
  always @(posedge clk) begin
    edge_count++;
    if (s0_valid && first_edge < 0) first_edge = edge_count;
    if (edge_count > WATCHDOG_CYCLES) begin
      $display("latency: FAIL, watchdog after %0d cycles", edge_count);
      $fatal(1, "watchdog");
    end
  end

  // Note the edge that raised llr_valid
  always @(negedge clk) begin
    if (llr_valid && arrival_edge < 0) arrival_edge = edge_count;
  end

  // Check every beat against the model
  int beats = 0;
  int errors = 0;
  always @(negedge clk) begin
    if (!reset && llr_valid && llr_ready) begin
      if (beats >= PAIRS) begin
        $display("latency: unexpected beat %0d", beats);
        errors++;
      end else if ({llr_last, llr_data} != vectors[BEAT_BASE + beats][40:0]) begin
        $display("latency: beat %0d is %011h, expected %011h", beats, {llr_last, llr_data},
                 vectors[BEAT_BASE + beats][40:0]);
        errors++;
      end
      beats++;
    end
  end

  task automatic write_shadow(input int table_id, input int index, input logic [63:0] data);
    shadow_write_enable = 1'b1;
    shadow_write_table = 2'(table_id);
    shadow_write_index = 5'(index);
    shadow_write_data = data;
    @(negedge clk);
  endtask

  task automatic issue_pair(input int m);
    while (!can_issue) @(negedge clk);
    s0_valid = 1'b1;
    s0_cells = vectors[PAIR_BASE + m][31:0];
    s0_last = (m == PAIRS - 1);
    @(negedge clk);
    s0_valid = 1'b0;
    s0_last = 1'b0;
  endtask

  int limit = 12;
  int latency;

  initial begin
    void'($value$plusargs("latency_limit=%d", limit));
    if (!$value$plusargs("vectors=%s", vectors_file)) begin
      $display("latency: FAIL, no +vectors=<file>");
      $fatal(1, "no vectors");
    end
    $readmemh(vectors_file, vectors);

    // reset the datapath
    repeat (5) @(negedge clk);
    reset = 1'b0;
    core_reset = 1'b0;
    @(negedge clk);

    // load region, prior and control shadows
    $display("latency: loading tables");
    for (int w = 0; w < 32; w++) write_shadow(0, w, vectors[w]);
    for (int w = 0; w < 8; w++) write_shadow(1, w, vectors[32 + w]);
    write_shadow(2, 0, vectors[40]);
    shadow_write_enable = 1'b0;

    // apply the shadows in one cycle
    apply_region = 1'b1;
    apply_prior = 1'b1;
    apply_control = 1'b1;
    @(negedge clk);
    apply_region = 1'b0;
    apply_prior = 1'b0;
    apply_control = 1'b0;

    // write the metric rows into both lanes
    for (int r = 0; r < 64; r++) begin
      metric_write_enable = 1'b1;
      metric_write_address = 6'(r);
      for (int j = 0; j < 8; j++) metric_write_data[64 * j +: 64] = vectors[41 + 8 * r + j];
      @(negedge clk);
    end
    metric_write_enable = 1'b0;
    repeat (4) @(negedge clk);

    // time one pair through an empty pipeline
    if (llr_valid) begin
      $display("latency: FAIL, llr_valid high before any pair");
      $fatal(1, "early llr_valid");
    end
    issue_pair(0);
    while (arrival_edge < 0) @(negedge clk);
    latency = arrival_edge - first_edge + 1;
    $display("latency_cycles %0d", latency);

    // stream the other pairs back to back
    for (int m = 1; m < PAIRS; m++) issue_pair(m);
    while (beats < PAIRS) @(negedge clk);
    repeat (20) @(negedge clk);

    if (latency > limit) begin
      $display("latency: FAIL, %0d cycles from stage 0 to llr_valid, limit %0d", latency, limit);
      $fatal(1, "latency");
    end
    if (errors != 0 || beats != PAIRS) begin
      $display("latency: FAIL, %0d of %0d beats wrong or missing", errors + PAIRS - beats, PAIRS);
      $fatal(1, "beats");
    end
    $display("latency: PASS, %0d cycles, %0d beats match the model", latency, beats);
    $finish;
  end

endmodule
