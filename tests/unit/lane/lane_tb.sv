// Lane unit testbench

`timescale 1ns / 1ps

module lane_tb;

  parameter int NUM_CLASSES = 4;
  parameter int CYCLES = 16;

  // Stimulus line layout, one line per cycle
  localparam int LINE_WIDTH = 562;

  logic clk = 1'b0;
  logic reset;
  logic scan_en = 1'b0;
  logic s2_valid;
  logic [5:0] s2_region;
  logic [31:0] s2_prior;
  logic [1:0] s2_shift;
  logic s2_last;
  logic metric_write_enable;
  logic [5:0] metric_write_address;
  logic [511:0] metric_write_data;
  logic s3_valid;
  logic [19:0] llr;
  logic llr_valid;
  logic llr_last;

  logic [LINE_WIDTH-1:0] stimulus [CYCLES];
  string stimulus_file;
  string output_file;
  int output_handle;
  int beats;

  scone_lane #(
      .NUM_CLASSES(NUM_CLASSES)
  ) u_dut (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .s2_valid            (s2_valid),
      .s2_region           (s2_region),
      .s2_prior            (s2_prior),
      .s2_shift            (s2_shift),
      .s2_last             (s2_last),
      .metric_write_enable (metric_write_enable),
      .metric_write_address(metric_write_address),
      .metric_write_data   (metric_write_data),
      .s3_valid            (s3_valid),
      .llr                 (llr),
      .llr_valid           (llr_valid),
      .llr_last            (llr_last)
  );

  always #0.5 clk = ~clk;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("output=%s", output_file)) begin
      $fatal(1, "lane_tb: +stimulus and +output are required");
    end
    $readmemh(stimulus_file, stimulus);
    output_handle = $fopen(output_file, "w");
    if (output_handle == 0) begin
      $fatal(1, "lane_tb: cannot open %s", output_file);
    end
    $display("lane_tb: NUM_CLASSES %0d, %0d cycles from %s", NUM_CLASSES, CYCLES, stimulus_file);

    // Apply a line at every falling edge and log the beat seen there
    beats = 0;
    {reset, metric_write_enable, s2_valid, s2_last, s2_shift, s2_region,
     metric_write_address, s2_prior, metric_write_data} = stimulus[0];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (llr_valid === 1'b1) begin
        $fwrite(output_handle, "%0d %05h %0d\n", cycle, llr, llr_last);
        beats++;
      end else if (llr_valid !== 1'b0) begin
        $fwrite(output_handle, "%0d unknown\n", cycle);
      end
      {reset, metric_write_enable, s2_valid, s2_last, s2_shift, s2_region,
       metric_write_address, s2_prior, metric_write_data} = stimulus[cycle];
      if (cycle % 1000 == 0) begin
        $display("lane_tb: cycle %0d, %0d beats so far", cycle, beats);
      end
    end

    $fclose(output_handle);
    $display("lane_tb: done, %0d beats", beats);
    $finish;
  end

endmodule
