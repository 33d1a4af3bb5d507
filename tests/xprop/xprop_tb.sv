// Four-state reset simulation of the top

`timescale 1ns / 1ps

module scone_xprop_tb;

  localparam real CORE_HALF = 0.5;
  localparam real BUF_HALF = 0.8335;
  localparam real RESET_LENGTH = 10.0;
  localparam int STREAM_WORDS = 8192;
  localparam int INFO_WORDS = 64;
  localparam real TIME_LIMIT = 20000.0;

  logic        buf_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        buf_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [39:0] llr_data;
  logic        llr_valid;
  logic        llr_last;
  logic        llr_ready = 1'b1;
  logic        err_packet;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic [64:0] stream [0:STREAM_WORDS - 1];
  logic [31:0] info [0:INFO_WORDS - 1];
  string       case_dir;

  // Clocks with an offset between the domains
  initial begin
    #0.23;
    forever #BUF_HALF buf_clk = ~buf_clk;
  end
  always #CORE_HALF core_clk = ~core_clk;

  scone_sdm dut (
    .buf_clk       (buf_clk),
    .buf_rst_n     (buf_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .err_packet    (err_packet),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Unknown checks on every edge of both clocks once the power-on reset is released
  bit checking = 1'b0;
  int unknown_count = 0;
  int checked_edges = 0;

  task automatic check_outputs(input string clock_name);
    if (!checking) return;
    checked_edges++;
    // Reduce to one bit because Icarus misreads $isunknown of a concatenation.
    if ((^{s_axis_tready, llr_valid, llr_last, err_packet, scan_out}) === 1'bx ||
        (llr_valid === 1'b1 && (^llr_data) === 1'bx)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("xprop: unknown output at %0.3f ns (%s edge): tready=%b valid=%b last=%b err=%b scan_out=%b data=%h",
                 $realtime, clock_name, s_axis_tready, llr_valid, llr_last, err_packet, scan_out, llr_data);
    end
  endtask

  always @(posedge core_clk) check_outputs("core_clk");
  always @(posedge buf_clk) check_outputs("buf_clk");

  // LLR port activity
  int beats = 0;
  int segments_out = 0;
  int errors_seen = 0;
  always @(posedge core_clk) begin
    if (llr_valid === 1'b1 && llr_ready) begin
      beats++;
      if (llr_last === 1'b1) segments_out++;
    end
    if (err_packet === 1'b1) errors_seen++;
  end

  // Send stream words first to last; the word offered at a ready edge is taken
  task automatic send(input int first, input int last);
    int index = first;
    while (index <= last) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= stream[index][63:0];
      s_axis_tlast <= stream[index][64];
      @(posedge buf_clk);
      if (s_axis_tready === 1'b1) index++;
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic wait_idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  int segment_header [3];

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      $display("xprop: FAIL, no +cases=<folder>");
      $fatal(1, "no cases");
    end
    $readmemh({case_dir, "/workload.stream.hex"}, stream);
    $readmemh({case_dir, "/workload.info.hex"}, info);
    if (info[0] > STREAM_WORDS || info[3] < 3 || (^info[5]) === 1'bx) begin
      $display("xprop: FAIL, workload vectors do not match this bench");
      $fatal(1, "vectors");
    end
    for (int k = 0; k < 3; k++) segment_header[k] = info[5 + 3 * k];

    // Every register and memory starts unknown, and nothing is forced or deposited
    #1.0;

    // power-on reset with both resets together at the minimum length
    buf_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #RESET_LENGTH;
    buf_rst_n = 1'b1;
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop: power-on reset released at %0.3f ns", $realtime);

    // tables and the first segment
    send(0, segment_header[0] + 512);
    wait (segments_out == 1);
    $display("xprop: first segment delivered at %0.3f ns", $realtime);

    // core reset alone in the middle of the second segment
    fork
      send(segment_header[1], segment_header[1] + 512);
      begin
        repeat (200) @(posedge buf_clk);
        #0.37;
        core_rst_n = 1'b0;
        #RESET_LENGTH;
        core_rst_n = 1'b1;
        $display("xprop: core reset pulse ended at %0.3f ns", $realtime);
      end
    join
    wait_idle(200);

    // stream reset alone between packets, then a third segment
    #0.61;
    buf_rst_n = 1'b0;
    #RESET_LENGTH;
    buf_rst_n = 1'b1;
    $display("xprop: stream reset pulse ended at %0.3f ns", $realtime);
    send(segment_header[2], segment_header[2] + 512);
    wait (segments_out == 2);
    wait_idle(50);
    finish_run();
  end

  task automatic finish_run();
    $display("xprop: %0d edges checked, %0d with unknown outputs, %0d beats, %0d segments, %0d err pulses",
             checked_edges, unknown_count, beats, segments_out, errors_seen);
    if (unknown_count == 0 && segments_out == 2 && beats == 2048 && errors_seen == 0) begin
      $display("xprop: PASS");
      $finish;
    end
    $display("xprop: FAIL");
    $fatal(1, "xprop");
  endtask

  // Watchdog
  initial begin
    #TIME_LIMIT;
    $display("xprop: watchdog at %0.3f ns", $realtime);
    finish_run();
  end

endmodule
