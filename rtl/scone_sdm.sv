// SCONE-SDM LLR demapper

module scone_sdm #(
  parameter int NUM_CLASSES = 3
) (
  input  logic        buf_clk,
  input  logic        buf_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [39:0] llr_data,
  output logic        llr_valid,
  output logic        llr_last,
  input  logic        llr_ready,

  output logic        err_packet,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset levels
  logic core_reset;
  logic core_reset_q;
  logic stream_reset_core;
  logic fifo_flush_core;
  logic power_reset_core;
  logic stream_reset;
  logic stream_reset_q;
  logic core_reset_stream;
  logic power_reset_stream;

  scone_reset u_reset (
    .core_clk           (core_clk),
    .buf_clk            (buf_clk),
    .core_rst_n         (core_rst_n),
    .buf_rst_n          (buf_rst_n),
    .test_mode          (test_mode),
    .core_reset         (core_reset),
    .core_reset_q       (core_reset_q),
    .stream_reset_core  (stream_reset_core),
    .fifo_flush_core    (fifo_flush_core),
    .power_reset_core   (power_reset_core),
    .stream_reset       (stream_reset),
    .stream_reset_q     (stream_reset_q),
    .core_reset_stream  (core_reset_stream),
    .power_reset_stream (power_reset_stream)
  );

  // Input FIFO
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_pop;

  scone_ingest u_ingest (
    .buf_clk            (buf_clk),
    .core_clk           (core_clk),
    .scan_en            (scan_en),
    .stream_reset       (stream_reset),
    .stream_reset_q     (stream_reset_q),
    .core_reset_stream  (core_reset_stream),
    .power_reset_stream (power_reset_stream),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .core_reset_q       (core_reset_q),
    .stream_reset_core  (stream_reset_core),
    .fifo_flush_core    (fifo_flush_core),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_last          (fifo_last),
    .fifo_pop           (fifo_pop)
  );

  // Packet decoder
  logic        lb_write_enable;
  logic        lb_write_pair;
  logic        lb_write_half;
  logic [7:0]  lb_write_address;
  logic [63:0] lb_write_data;
  logic        job_valid;
  logic        job_metric;
  logic        job_pair;
  logic        job_take;
  logic        pair_release;
  logic        pair_release_id;
  logic        metric_copy_done;
  logic        shadow_write_enable;
  logic [1:0]  shadow_write_table;
  logic [4:0]  shadow_write_index;
  logic [63:0] shadow_write_data;
  logic        apply_region;
  logic        apply_prior;
  logic        apply_control;
  logic        lookup_last_now;

  scone_packet_decoder u_packet (
    .clk                 (core_clk),
    .scan_en             (scan_en),
    .core_reset_q        (core_reset_q),
    .power_reset_core    (power_reset_core),
    .stream_reset_core   (stream_reset_core),
    .fifo_valid          (fifo_valid),
    .fifo_data           (fifo_data),
    .fifo_last           (fifo_last),
    .fifo_pop            (fifo_pop),
    .err_packet          (err_packet),
    .lb_write_enable     (lb_write_enable),
    .lb_write_pair       (lb_write_pair),
    .lb_write_half       (lb_write_half),
    .lb_write_address    (lb_write_address),
    .lb_write_data       (lb_write_data),
    .job_valid           (job_valid),
    .job_metric          (job_metric),
    .job_pair            (job_pair),
    .job_take            (job_take),
    .pair_release        (pair_release),
    .pair_release_id     (pair_release_id),
    .metric_copy_done    (metric_copy_done),
    .shadow_write_enable (shadow_write_enable),
    .shadow_write_table  (shadow_write_table),
    .shadow_write_index  (shadow_write_index),
    .shadow_write_data   (shadow_write_data),
    .apply_region        (apply_region),
    .apply_prior         (apply_prior),
    .apply_control       (apply_control),
    .lookup_last_now     (lookup_last_now)
  );

  // Line buffers
  // LB0 and LB1 hold planes 0 to 7 of pairs 0 and 1, LB2 and LB3 planes 8 to 15.
  logic [3:0]  lb_write_select;
  logic [3:0]  lb_read_enable;
  logic [7:0]  lb_read_address;
  logic [63:0] lb_read_data [4];

  assign lb_write_select[0] = lb_write_enable && !lb_write_half && !lb_write_pair;
  assign lb_write_select[1] = lb_write_enable && !lb_write_half && lb_write_pair;
  assign lb_write_select[2] = lb_write_enable && lb_write_half && !lb_write_pair;
  assign lb_write_select[3] = lb_write_enable && lb_write_half && lb_write_pair;

  scone_lb_ram u_lb0 (
    .clk           (core_clk),
    .write_enable  (lb_write_select[0]),
    .write_address (lb_write_address),
    .write_data    (lb_write_data),
    .read_enable   (lb_read_enable[0]),
    .read_address  (lb_read_address),
    .read_data     (lb_read_data[0])
  );

  scone_lb_ram u_lb1 (
    .clk           (core_clk),
    .write_enable  (lb_write_select[1]),
    .write_address (lb_write_address),
    .write_data    (lb_write_data),
    .read_enable   (lb_read_enable[1]),
    .read_address  (lb_read_address),
    .read_data     (lb_read_data[1])
  );

  scone_lb_ram u_lb2 (
    .clk           (core_clk),
    .write_enable  (lb_write_select[2]),
    .write_address (lb_write_address),
    .write_data    (lb_write_data),
    .read_enable   (lb_read_enable[2]),
    .read_address  (lb_read_address),
    .read_data     (lb_read_data[2])
  );

  scone_lb_ram u_lb3 (
    .clk           (core_clk),
    .write_enable  (lb_write_select[3]),
    .write_address (lb_write_address),
    .write_data    (lb_write_data),
    .read_enable   (lb_read_enable[3]),
    .read_address  (lb_read_address),
    .read_data     (lb_read_data[3])
  );

  // Transpose
  logic         can_issue;
  logic         issue;
  logic         s0_valid;
  logic [31:0]  s0_cells;
  logic         s0_last;
  logic         pipe_busy;
  logic         metric_write_enable;
  logic [5:0]   metric_write_address;
  logic [511:0] metric_write_data;

  scone_transpose u_transpose (
    .clk                  (core_clk),
    .reset                (core_reset_q),
    .scan_en              (scan_en),
    .job_valid            (job_valid),
    .job_metric           (job_metric),
    .job_pair             (job_pair),
    .job_take             (job_take),
    .pair_release         (pair_release),
    .pair_release_id      (pair_release_id),
    .metric_copy_done     (metric_copy_done),
    .lb_read_enable       (lb_read_enable),
    .lb_read_address      (lb_read_address),
    .lb0_read_data        (lb_read_data[0]),
    .lb1_read_data        (lb_read_data[1]),
    .lb2_read_data        (lb_read_data[2]),
    .lb3_read_data        (lb_read_data[3]),
    .can_issue            (can_issue),
    .issue                (issue),
    .s0_valid             (s0_valid),
    .s0_cells             (s0_cells),
    .s0_last              (s0_last),
    .pipe_busy            (pipe_busy),
    .metric_write_enable  (metric_write_enable),
    .metric_write_address (metric_write_address),
    .metric_write_data    (metric_write_data)
  );

  // Decode
  logic        decode_busy;
  logic        s2_valid [2];
  logic [5:0]  s2_region [2];
  logic [31:0] s2_prior [2];
  logic [1:0]  s2_shift [2];
  logic        s2_last [2];

  scone_decode u_decode (
    .clk                 (core_clk),
    .reset               (core_reset_q),
    .scan_en             (scan_en),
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

  // Lanes
  logic        lane_s3_valid [2];
  logic [19:0] lane_llr [2];
  logic        lane_valid [2];
  logic        lane_last [2];

  scone_lane #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_lane0 (
    .clk                  (core_clk),
    .reset                (core_reset_q),
    .scan_en              (scan_en),
    .s2_valid             (s2_valid[0]),
    .s2_region            (s2_region[0]),
    .s2_prior             (s2_prior[0]),
    .s2_shift             (s2_shift[0]),
    .s2_last              (s2_last[0]),
    .metric_write_enable  (metric_write_enable),
    .metric_write_address (metric_write_address),
    .metric_write_data    (metric_write_data),
    .s3_valid             (lane_s3_valid[0]),
    .llr                  (lane_llr[0]),
    .llr_valid            (lane_valid[0]),
    .llr_last             (lane_last[0])
  );

  scone_lane #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_lane1 (
    .clk                  (core_clk),
    .reset                (core_reset_q),
    .scan_en              (scan_en),
    .s2_valid             (s2_valid[1]),
    .s2_region            (s2_region[1]),
    .s2_prior             (s2_prior[1]),
    .s2_shift             (s2_shift[1]),
    .s2_last              (s2_last[1]),
    .metric_write_enable  (metric_write_enable),
    .metric_write_address (metric_write_address),
    .metric_write_data    (metric_write_data),
    .s3_valid             (lane_s3_valid[1]),
    .llr                  (lane_llr[1]),
    .llr_valid            (lane_valid[1]),
    .llr_last             (lane_last[1])
  );

  assign pipe_busy = decode_busy || lane_s3_valid[0] || lane_s3_valid[1];

  // Output FIFO
  scone_output u_output (
    .clk         (core_clk),
    .reset       (core_reset_q),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .issue       (issue),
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

  // Scan boundary
  // The chains are stitched by the flow between scan_in_gated and scan_chain_end.
  // Until then the two are joined, and keep holds both AND gates in place.
  (* keep *) logic [7:0] scan_in_gated;
  (* keep *) logic [7:0] scan_chain_end;

  assign scan_in_gated = scan_in & {8{test_mode}};
  assign scan_chain_end = scan_in_gated;
  assign scan_out = scan_chain_end & {8{test_mode}};

  // Check memory port collisions
  // The check waits for the core reset to act, because the enables start random.
  always @(posedge core_clk) begin
    if (!core_reset && !core_reset_q) begin
      assert ((lb_write_select & lb_read_enable) == 4'b0000);
      assert (!(metric_write_enable && (s2_valid[0] || s2_valid[1])));
    end
  end

endmodule
