// Reset synchronizers and handshakes

module scone_reset (
  input  logic core_clk,
  input  logic buf_clk,
  input  logic core_rst_n,
  input  logic buf_rst_n,
  input  logic test_mode,

  output logic core_reset,
  output logic core_reset_q,
  output logic stream_reset_core,
  output logic fifo_flush_core,
  output logic power_reset_core,

  output logic stream_reset,
  output logic stream_reset_q,
  output logic core_reset_stream,
  output logic power_reset_stream
);

  logic core_sync_reset;
  logic core_hold;
  logic core_hold_next;
  logic core_hold_q;
  logic core_stop_seen;

  logic core_seen_first;
  logic core_seen_second;
  logic core_seen;
  logic core_stop_next;
  logic core_stop_confirmed;
  logic core_clear_stream;

  logic stream_sync_reset;
  logic stream_hold;
  logic stream_hold_next;
  logic stream_hold_q;
  logic flush_seen;

  logic stream_seen_first;
  logic stream_seen_second;
  logic stream_seen;
  logic flush_delay_1;
  logic flush_delay_2;
  logic flush_delay_3;
  logic flush_done_next;
  logic flush_confirmed;
  logic stream_clear_core;

  // Synchronize the core reset
  scone_rst_sync #(.STAGES(2), .FORCE_VALUE(1'b1)) u_core_sync (
    .clk     (core_clk),
    .force_n (core_rst_n),
    .d       (1'b0),
    .q       (core_sync_reset)
  );

  // Hold the core side until the stream side has stopped for this reset
  // The synchronizer's last stage sets the hold at once; the pin reaches only the
  // synchronizer chains.
  assign core_hold_next = core_hold && (core_sync_reset || !core_stop_seen);

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b1)) u_core_hold (
    .clk     (core_clk),
    .force_n (!core_sync_reset),
    .d       (core_hold_next),
    .q       (core_hold)
  );

  always_ff @(posedge core_clk) begin
    core_hold_q <= core_hold;
  end

  // Pass the core reset to the stream side
  // Only the first stage is set asynchronously, so s_axis_tready falls on a buf_clk edge.
  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b1)) u_core_seen_first (
    .clk     (buf_clk),
    .force_n (core_rst_n),
    .d       (core_hold),
    .q       (core_seen_first)
  );

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b1)) u_core_seen_second (
    .clk     (buf_clk),
    .force_n (1'b1),
    .d       (core_seen_first),
    .q       (core_seen_second)
  );

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b1)) u_core_seen (
    .clk     (buf_clk),
    .force_n (1'b1),
    .d       (core_seen_second),
    .q       (core_seen)
  );

  // Confirm the stop back to the core side
  // Both late stages must be high at an edge after the new assertion. A lone high last
  // stage can be left over from the release of an earlier reset and fall for one cycle,
  // in which a word would be written that the core side never flushes.
  assign core_stop_next = core_seen_second && core_seen;

  // Clear the confirmation from the pin through a two-stage synchronizer on buf_clk,
  // so a confirmation left over from an earlier reset is never passed back.
  scone_rst_sync #(.STAGES(2), .FORCE_VALUE(1'b1)) u_core_clear (
    .clk     (buf_clk),
    .force_n (core_rst_n),
    .d       (1'b0),
    .q       (core_clear_stream)
  );

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b0)) u_core_stop (
    .clk     (buf_clk),
    .force_n (!core_clear_stream),
    .d       (core_stop_next),
    .q       (core_stop_confirmed)
  );

  scone_rst_sync #(.STAGES(3), .FORCE_VALUE(1'b0)) u_core_stop_sync (
    .clk     (core_clk),
    .force_n (core_rst_n),
    .d       (core_stop_confirmed),
    .q       (core_stop_seen)
  );

  // Synchronize the stream reset
  scone_rst_sync #(.STAGES(2), .FORCE_VALUE(1'b1)) u_stream_sync (
    .clk     (buf_clk),
    .force_n (buf_rst_n),
    .d       (1'b0),
    .q       (stream_sync_reset)
  );

  // Hold the stream side until the core side has flushed the FIFO
  assign stream_hold_next = stream_hold && (stream_sync_reset || !flush_seen);

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b1)) u_stream_hold (
    .clk     (buf_clk),
    .force_n (!stream_sync_reset),
    .d       (stream_hold_next),
    .q       (stream_hold)
  );

  always_ff @(posedge buf_clk) begin
    stream_hold_q <= stream_hold;
  end

  // Pass the stream reset to the core side
  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b1)) u_stream_seen_first (
    .clk     (core_clk),
    .force_n (buf_rst_n),
    .d       (stream_hold),
    .q       (stream_seen_first)
  );

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b1)) u_stream_seen_second (
    .clk     (core_clk),
    .force_n (1'b1),
    .d       (stream_seen_first),
    .q       (stream_seen_second)
  );

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b1)) u_stream_seen (
    .clk     (core_clk),
    .force_n (1'b1),
    .d       (stream_seen_second),
    .q       (stream_seen)
  );

  // Time the stream flush
  // The first stage and the confirmation are cleared from the pin through a two-stage
  // synchronizer on core_clk, so a new stream reset restarts the flush even when
  // stream_seen never fell after the previous one.
  scone_rst_sync #(.STAGES(2), .FORCE_VALUE(1'b1)) u_stream_clear (
    .clk     (core_clk),
    .force_n (buf_rst_n),
    .d       (1'b0),
    .q       (stream_clear_core)
  );

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b0)) u_flush_delay_1 (
    .clk     (core_clk),
    .force_n (!stream_clear_core),
    .d       (stream_seen),
    .q       (flush_delay_1)
  );

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b0)) u_flush_delay_2 (
    .clk     (core_clk),
    .force_n (1'b1),
    .d       (flush_delay_1),
    .q       (flush_delay_2)
  );

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b0)) u_flush_delay_3 (
    .clk     (core_clk),
    .force_n (1'b1),
    .d       (flush_delay_2),
    .q       (flush_delay_3)
  );

  // Confirm the flush back to the stream side
  assign flush_done_next = stream_seen && flush_delay_1 && flush_delay_2 && flush_delay_3;

  scone_rst_sync #(.STAGES(1), .FORCE_VALUE(1'b0)) u_flush_done (
    .clk     (core_clk),
    .force_n (!stream_clear_core),
    .d       (flush_done_next),
    .q       (flush_confirmed)
  );

  scone_rst_sync #(.STAGES(3), .FORCE_VALUE(1'b0)) u_flush_sync (
    .clk     (buf_clk),
    .force_n (buf_rst_n),
    .d       (flush_confirmed),
    .q       (flush_seen)
  );

  // Select the reset levels
  // A core reset flushes the FIFO only after the stream side has stopped, so the read
  // pointer never jumps while words are still being written. In test mode the pins
  // drive every level directly.
  always_comb begin
    if (test_mode) begin
      core_reset = !core_rst_n;
      core_reset_q = !core_rst_n;
      stream_reset_core = !buf_rst_n;
      fifo_flush_core = !core_rst_n || !buf_rst_n;
      power_reset_core = !core_rst_n && !buf_rst_n;
      stream_reset = !buf_rst_n;
      stream_reset_q = !buf_rst_n;
      core_reset_stream = !core_rst_n;
      power_reset_stream = !core_rst_n && !buf_rst_n;
    end else begin
      core_reset = core_hold;
      core_reset_q = core_hold_q;
      stream_reset_core = stream_seen;
      fifo_flush_core = (core_hold_q && core_stop_seen) || (stream_seen && !flush_delay_3);
      power_reset_core = core_hold_q && stream_seen;
      stream_reset = stream_hold;
      stream_reset_q = stream_hold_q;
      core_reset_stream = core_seen;
      power_reset_stream = stream_hold_q && core_seen && !core_stop_confirmed;
    end
  end

  // Check the release order
  always @(posedge core_clk) begin
    if (!test_mode && core_hold && !core_hold_next) begin
      assert (core_seen && core_stop_confirmed);
    end
  end

  always @(posedge buf_clk) begin
    if (!test_mode && stream_hold && !stream_hold_next) begin
      assert (stream_seen && flush_delay_3);
    end
  end

endmodule
