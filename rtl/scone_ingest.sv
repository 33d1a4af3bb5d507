// Input stream FIFO

module scone_ingest (
  input  logic        buf_clk,
  input  logic        core_clk,
  input  logic        scan_en,

  input  logic        stream_reset,
  input  logic        stream_reset_q,
  input  logic        core_reset_stream,
  input  logic        power_reset_stream,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        core_reset_q,
  input  logic        stream_reset_core,
  input  logic        fifo_flush_core,

  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic        fifo_last,
  input  logic        fifo_pop
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Stream side state
  logic [4:0]  wr_gray_q;
  logic [4:0]  rd_gray_sync1_q;
  logic [4:0]  rd_gray_sync2_q;
  logic        ready_q;
  logic        in_packet_q;
  logic        drop_q;

  logic [4:0]  write_binary;
  logic [4:0]  write_gray_next;
  logic [4:0]  write_gray_after;
  logic [4:0]  full_match;
  logic        full;
  logic        accept;
  logic        write;

  // Core side state
  logic [4:0]  wr_gray_sync1_q;
  logic [4:0]  wr_gray_sync2_q;
  logic [4:0]  rd_gray_q;
  logic [4:0]  read_binary_q;
  logic        head_valid_q;
  logic [64:0] head_q;

  logic        empty;
  logic        take;
  logic        load;
  logic [4:0]  read_binary_next;
  logic        head_clk;

  // Each entry is written from its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][64:0] fifo_mem_q;
  /* verilator lint_on MULTIDRIVEN */

  // Decode the write pointer
  // Only the Gray code is stored, so an increment changes one flop. When stream_reset
  // rises asynchronously close to an edge that flop can land either way, and both
  // values are valid pointers.
  assign write_binary = gray_to_binary(wr_gray_q);
  assign write_gray_next = binary_to_gray(write_binary + 5'd1);
  assign full_match = {~rd_gray_sync2_q[4:3], rd_gray_sync2_q[2:0]};
  assign full = wr_gray_q == full_match;

  // Port handshake
  // The raw stream_reset gates ready because the read buffer upstream is reset by the same pin.
  assign s_axis_tready = ready_q && !stream_reset && !core_reset_stream;
  assign accept = s_axis_tvalid && s_axis_tready;
  assign write = accept && !drop_q;
  assign write_gray_after = write ? write_gray_next : wr_gray_q;

  // Advance the write pointer
  always_ff @(posedge buf_clk) begin
    if (power_reset_stream) begin
      wr_gray_q <= 5'd0;
    end else if (write) begin
      wr_gray_q <= write_gray_next;
    end
  end

  // Bring the read pointer over
  always_ff @(posedge buf_clk) begin
    rd_gray_sync1_q <= rd_gray_q;
    rd_gray_sync2_q <= rd_gray_sync1_q;
  end

  // Register ready
  // The compare uses the read pointer before this edge, which can only hold ready low
  // one cycle longer than needed.
  always_ff @(posedge buf_clk) begin
    if (stream_reset_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= write_gray_after != full_match;
    end
  end

  // Track packet boundaries
  // After a core reset the rest of the packet in progress is taken from the port and
  // thrown away, so the core side restarts on a header.
  always_ff @(posedge buf_clk) begin
    if (stream_reset_q) begin
      in_packet_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      if (accept) begin
        in_packet_q <= !s_axis_tlast;
      end
      if (accept && s_axis_tlast) begin
        drop_q <= 1'b0;
      end else if (core_reset_stream && in_packet_q) begin
        drop_q <= 1'b1;
      end
    end
  end

  // Store the words
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = write && write_binary[3:0] == 4'(entry);

    scone_clock_gate u_gate (
      .clk       (buf_clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_mem_q[entry] <= {s_axis_tlast, s_axis_tdata};
    end
  end

  // Bring the write pointer over
  always_ff @(posedge core_clk) begin
    wr_gray_sync1_q <= wr_gray_q;
    wr_gray_sync2_q <= wr_gray_sync1_q;
  end

  // Read side moves
  // An entry is read only while the synchronized write pointer is ahead of it.
  assign empty = rd_gray_q == wr_gray_sync2_q;
  assign take = fifo_valid && fifo_pop;
  assign load = !empty && (!head_valid_q || take);
  assign read_binary_next = read_binary_q + 5'd1;

  // Advance or flush the read pointer
  // A flush loads the synchronized write pointer, so the FIFO empties without
  // touching the stream side.
  always_ff @(posedge core_clk) begin
    if (fifo_flush_core) begin
      rd_gray_q <= wr_gray_sync2_q;
      read_binary_q <= gray_to_binary(wr_gray_sync2_q);
      head_valid_q <= 1'b0;
    end else begin
      if (load) begin
        rd_gray_q <= binary_to_gray(read_binary_next);
        read_binary_q <= read_binary_next;
      end
      head_valid_q <= load || (head_valid_q && !take);
    end
  end

  // Head register
  scone_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= fifo_mem_q[read_binary_q[3:0]];
  end

  // Hide the head while either reset is seen
  assign fifo_valid = head_valid_q && !core_reset_q && !stream_reset_core;
  assign fifo_data = head_q[63:0];
  assign fifo_last = head_q[64];

  // Check the pointers
  always @(posedge buf_clk) begin
    if (!stream_reset_q) begin
      assert (!(write && full));
    end
  end

  always @(posedge core_clk) begin
    if (!fifo_flush_core && !core_reset_q && !stream_reset_core) begin
      assert (5'(gray_to_binary(wr_gray_sync2_q) - read_binary_q) <= 5'(DEPTH));
      assert (rd_gray_q == binary_to_gray(read_binary_q));
    end
    if (!fifo_flush_core && load) begin
      assert (!empty);
    end
  end

endmodule
