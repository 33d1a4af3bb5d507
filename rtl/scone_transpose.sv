// Line buffer transpose

module scone_transpose (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         job_valid,
  input  logic         job_metric,
  input  logic         job_pair,
  output logic         job_take,
  output logic         pair_release,
  output logic         pair_release_id,
  output logic         metric_copy_done,

  output logic [3:0]   lb_read_enable,
  output logic [7:0]   lb_read_address,
  input  logic [63:0]  lb0_read_data,
  input  logic [63:0]  lb1_read_data,
  input  logic [63:0]  lb2_read_data,
  input  logic [63:0]  lb3_read_data,

  input  logic         can_issue,
  output logic         issue,
  output logic         s0_valid,
  output logic [31:0]  s0_cells,
  output logic         s0_last,

  input  logic         pipe_busy,
  output logic         metric_write_enable,
  output logic [5:0]   metric_write_address,
  output logic [511:0] metric_write_data
);

  // Reader state
  logic       reader_busy_q;
  logic       reader_metric_q;
  logic       read_pair_q;
  logic       read_active_q;
  logic [3:0] read_enable_q;
  logic [7:0] read_address_q;
  logic       job_take_q;

  // Capture state, one cycle behind the reads
  logic       capture_valid_q;
  logic       capture_metric_q;
  logic       capture_pair_q;
  logic [7:0] capture_address_q;
  logic [2:0] capture_row;

  // Load and shift bank state
  logic       load_full_q;
  logic       load_last_q;
  logic       bank_valid_q;
  logic       bank_last_q;
  logic [4:0] pair_index_q;
  logic       last_pair_q;

  // Metric copy state
  logic       east_phase_q;
  logic       copy_done_q;
  logic       metric_write_enable_q;
  logic [5:0] metric_write_address_q;

  logic       load_idle;
  logic       copy_allowed;
  logic       start_job;
  logic       start_group;
  logic       last_read;
  logic       segment_done;
  logic       transfer;
  logic       bank_select_load;
  logic       bank_enable;
  logic       west_phase;

  // Job start
  assign load_idle = !read_active_q && !capture_valid_q && !load_full_q;
  assign copy_allowed = load_idle && !bank_valid_q && !s0_valid && !pipe_busy;
  assign start_job = !reader_busy_q && job_valid && (!job_metric || copy_allowed);
  assign start_group = reader_busy_q && !reader_metric_q && load_idle;

  // Segment reads stop after plane 7 of a group, metric reads after address 255
  assign last_read = reader_metric_q ? (read_address_q == 8'd255) : (read_address_q[7:5] == 3'd7);
  assign segment_done = read_active_q && last_read && !reader_metric_q && read_address_q[4:0] == 5'd31;

  always_ff @(posedge clk) begin
    if (reset) begin
      reader_busy_q <= 1'b0;
      reader_metric_q <= 1'b0;
      read_pair_q <= 1'b0;
      read_active_q <= 1'b0;
      read_enable_q <= 4'b0000;
      read_address_q <= 8'd0;
      job_take_q <= 1'b0;
    end else begin
      job_take_q <= start_job;

      if (start_job) begin
        reader_busy_q <= 1'b1;
        reader_metric_q <= job_metric;
        read_pair_q <= job_pair;
        read_address_q <= 8'd0;
      end

      // Start a metric copy at once, a segment group once the load bank is empty
      if (start_job && job_metric) begin
        read_active_q <= 1'b1;
        read_enable_q <= job_pair ? 4'b1010 : 4'b0101;
      end else if (start_group) begin
        read_active_q <= 1'b1;
        read_enable_q <= read_pair_q ? 4'b1010 : 4'b0101;
      end else if (read_active_q) begin
        if (last_read) begin
          read_active_q <= 1'b0;
          read_enable_q <= 4'b0000;
        end
        if (reader_metric_q) begin
          read_address_q <= read_address_q + 8'd1;
        end else if (last_read) begin
          read_address_q <= {3'd0, read_address_q[4:0] + 5'd1};
        end else begin
          read_address_q[7:5] <= read_address_q[7:5] + 3'd1;
        end
      end

      // End a segment job on its last read, a metric job when the copy is written
      if (segment_done || copy_done_q) begin
        reader_busy_q <= 1'b0;
      end
    end
  end

  assign lb_read_enable = read_enable_q;
  assign lb_read_address = read_address_q;
  assign job_take = job_take_q;

  // Capture control
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= read_active_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_metric_q <= reader_metric_q;
    capture_pair_q <= read_pair_q;
    capture_address_q <= read_address_q;
  end

  // Segment words go to row plane, metric words to row j of the region
  assign capture_row = capture_metric_q ? capture_address_q[2:0] : capture_address_q[7:5];

  // Load bank
  logic [63:0] west_data;
  logic [63:0] east_data;
  logic [63:0] load_west [8];
  logic [63:0] load_east [8];

  assign west_data = capture_pair_q ? lb1_read_data : lb0_read_data;
  assign east_data = capture_pair_q ? lb3_read_data : lb2_read_data;

  for (genvar row = 0; row < 8; row++) begin : g_load
    logic        row_enable;
    logic        row_clk;
    logic [63:0] west_q;
    logic [63:0] east_q;

    assign row_enable = capture_valid_q && capture_row == 3'(row);

    scone_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      west_q <= west_data;
      east_q <= east_data;
    end

    assign load_west[row] = west_q;
    assign load_east[row] = east_q;
  end

  // Shift bank handover
  assign transfer = load_full_q && (!bank_valid_q || (issue && last_pair_q));
  assign issue = can_issue && bank_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_full_q <= 1'b0;
      bank_valid_q <= 1'b0;
      pair_index_q <= 5'd0;
      last_pair_q <= 1'b0;
    end else begin
      if (capture_valid_q && !capture_metric_q && capture_row == 3'd7) begin
        load_full_q <= 1'b1;
      end else if (transfer) begin
        load_full_q <= 1'b0;
      end

      if (transfer) begin
        bank_valid_q <= 1'b1;
        pair_index_q <= 5'd0;
        last_pair_q <= 1'b0;
      end else if (issue) begin
        bank_valid_q <= !last_pair_q;
        pair_index_q <= pair_index_q + 5'd1;
        last_pair_q <= pair_index_q == 5'd30;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid_q && capture_row == 3'd7) begin
      load_last_q <= capture_address_q[4:0] == 5'd31;
    end
    if (transfer) begin
      bank_last_q <= load_last_q;
    end
  end

  // Shift bank, one register per plane
  // Each plane keeps its own registered copy of the load select, so the 1,024 mux selects
  // hang off 16 flops and the late credit reaches only the clock gates and those flops.
  // A bank that empties without a full load bank behind it takes stale rows, which are never issued.
  logic [15:0] plane_bit0;
  logic [15:0] plane_bit1;

  always_comb begin
    if (reset) begin
      bank_select_load = 1'b1;
    end else if (transfer) begin
      bank_select_load = 1'b0;
    end else if (issue) begin
      bank_select_load = last_pair_q || pair_index_q == 5'd30;
    end else begin
      bank_select_load = !bank_valid_q || last_pair_q;
    end
  end

  assign bank_enable = issue || (load_full_q && !bank_valid_q);

  for (genvar plane = 0; plane < 16; plane++) begin : g_shift
    logic        plane_clk;
    logic        select_q;
    logic [63:0] plane_q;
    logic [63:0] plane_load;

    if (plane < 8) begin : g_west
      assign plane_load = load_west[plane];
    end else begin : g_east
      assign plane_load = load_east[plane - 8];
    end

    scone_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable),
      .scan_en   (scan_en),
      .gated_clk (plane_clk)
    );

    (* keep *)
    always_ff @(posedge clk) begin
      select_q <= bank_select_load;
    end

    always_ff @(posedge plane_clk) begin
      plane_q <= select_q ? plane_load : {2'b00, plane_q[63:2]};
    end

    assign plane_bit0[plane] = plane_q[0];
    assign plane_bit1[plane] = plane_q[1];
  end

  // Stage 0 register
  logic        s0_clk;
  logic        s0_valid_q;
  logic [31:0] s0_cells_q;
  logic        s0_last_q;

  scone_clock_gate u_gate_s0 (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (s0_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= issue;
    end
  end

  always_ff @(posedge s0_clk) begin
    s0_cells_q <= {plane_bit1, plane_bit0};
    s0_last_q <= bank_last_q && last_pair_q;
  end

  assign s0_valid = s0_valid_q;
  assign s0_cells = s0_cells_q;
  assign s0_last = s0_last_q;

  // Metric copy writes
  // Word 7 of the west row is taken from the read bus because row 0 of the next region
  // lands one cycle later and the east row must be written from the bank in between.
  logic         metric_clk;
  logic         metric_enable;
  logic [511:0] metric_data;

  assign west_phase = capture_valid_q && capture_metric_q && capture_row == 3'd7;
  assign metric_enable = west_phase || east_phase_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      east_phase_q <= 1'b0;
      copy_done_q <= 1'b0;
      metric_write_enable_q <= 1'b0;
      metric_write_address_q <= 6'd0;
    end else begin
      east_phase_q <= west_phase;
      copy_done_q <= east_phase_q && metric_write_address_q[4:0] == 5'd31;
      metric_write_enable_q <= metric_enable;
      if (west_phase) begin
        metric_write_address_q <= {1'b0, capture_address_q[7:3]};
      end else if (east_phase_q) begin
        metric_write_address_q <= {1'b1, metric_write_address_q[4:0]};
      end
    end
  end

  scone_clock_gate u_gate_metric (
    .clk       (clk),
    .enable    (metric_enable),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  // Select west or east words, with a phase copy per word to split the 512-bit select
  for (genvar word = 0; word < 8; word++) begin : g_metric_word
    logic        phase_q;
    logic [63:0] west_word;
    logic [63:0] word_q;

    if (word == 7) begin : g_bus
      assign west_word = west_data;
    end else begin : g_bank
      assign west_word = load_west[word];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      phase_q <= west_phase;
    end

    always_ff @(posedge metric_clk) begin
      word_q <= phase_q ? load_east[word] : west_word;
    end

    assign metric_data[64 * word +: 64] = word_q;
  end

  assign metric_write_enable = metric_write_enable_q;
  assign metric_write_address = metric_write_address_q;
  assign metric_write_data = metric_data;

  // Release and copy done
  logic release_q;
  logic release_id_q;
  logic metric_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_q <= 1'b0;
      metric_done_q <= 1'b0;
    end else begin
      release_q <= segment_done || copy_done_q;
      metric_done_q <= copy_done_q;
    end
  end

  always_ff @(posedge clk) begin
    release_id_q <= read_pair_q;
  end

  assign pair_release = release_q;
  assign pair_release_id = release_id_q;
  assign metric_copy_done = metric_done_q;

endmodule
