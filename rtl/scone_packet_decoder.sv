// Packet decoder and buffer manager

module scone_packet_decoder (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset_q,
  input  logic        power_reset_core,
  input  logic        stream_reset_core,

  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_last,
  output logic        fifo_pop,

  output logic        err_packet,

  output logic        lb_write_enable,
  output logic        lb_write_pair,
  output logic        lb_write_half,
  output logic [7:0]  lb_write_address,
  output logic [63:0] lb_write_data,

  output logic        job_valid,
  output logic        job_metric,
  output logic        job_pair,
  input  logic        job_take,
  input  logic        pair_release,
  input  logic        pair_release_id,
  input  logic        metric_copy_done,

  output logic        shadow_write_enable,
  output logic [1:0]  shadow_write_table,
  output logic [4:0]  shadow_write_index,
  output logic [63:0] shadow_write_data,
  output logic        apply_region,
  output logic        apply_prior,
  output logic        apply_control,
  input  logic        lookup_last_now
);

  localparam logic [3:0] TYPE_SEGMENT = 4'd1;
  localparam logic [3:0] TYPE_REGION = 4'd2;
  localparam logic [3:0] TYPE_PRIOR = 4'd3;
  localparam logic [3:0] TYPE_METRIC = 4'd4;
  localparam logic [3:0] TYPE_CONTROL = 4'd5;

  localparam logic [1:0] TABLE_REGION = 2'd0;
  localparam logic [1:0] TABLE_PRIOR = 2'd1;
  localparam logic [1:0] TABLE_CONTROL = 2'd2;

  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_DROP
  } state_t;

  typedef enum logic [1:0] {
    PAIR_FREE,
    PAIR_FILLING,
    PAIR_QUEUED,
    PAIR_BUSY
  } pair_state_t;

  // Packet state
  state_t      state_q;
  logic        packet_pair_q;
  logic        packet_metric_q;
  logic [1:0]  packet_table_q;
  logic [8:0]  word_count_q;
  logic [8:0]  last_word_q;
  logic        buffer_q;
  logic        next_buffer_q;
  logic        err_q;

  // Buffer pairs and jobs
  pair_state_t pair_state_q [2];
  logic [1:0]  job_valid_q;
  logic [1:0]  job_metric_q;
  logic [1:0]  job_pair_q;
  logic        record_valid_q;
  logic        record_pair_q;
  logic        record_kept;

  // Table updates
  logic [2:0]  pending_q;
  logic [2:0]  fresh_q;
  logic [2:0]  recorded_count_q [3];
  logic [2:0]  accepted_count_q;
  logic [2:0]  lookup_count_q;
  logic [2:0]  apply;

  // Write port registers
  logic        lb_write_enable_q;
  logic        lb_write_pair_q;
  logic        lb_write_half_q;
  logic [7:0]  lb_write_address_q;
  logic        shadow_write_enable_q;
  logic [1:0]  shadow_write_table_q;
  logic [4:0]  shadow_write_index_q;
  logic [63:0] write_data_q;
  logic        write_data_clk;

  // Header fields
  logic [3:0]  header_type;
  logic [15:0] header_length;
  logic        is_segment;
  logic        is_region;
  logic        is_prior;
  logic        is_metric;
  logic        is_control;
  logic        length_good;
  logic        header_good;
  logic        buffer_free;
  logic        allocate_buffer;
  logic        header_blocked;
  logic [1:0]  header_table;
  logic [8:0]  header_last_word;

  // Events of this cycle
  logic        take;
  logic        take_header;
  logic        take_payload;
  logic        start_packet;
  logic        final_word;
  logic        finish_good;
  logic        finish_bad;
  logic        header_error;
  logic        abandon;
  logic        job_taken;
  logic        job_push;

  // Decode the header
  assign header_type = fifo_data[63:60];
  assign header_length = fifo_data[15:0];
  assign is_segment = header_type == TYPE_SEGMENT;
  assign is_region = header_type == TYPE_REGION;
  assign is_prior = header_type == TYPE_PRIOR;
  assign is_metric = header_type == TYPE_METRIC;
  assign is_control = header_type == TYPE_CONTROL;

  assign length_good = (is_segment && header_length == 16'd512)
                    || (is_region && header_length == 16'd32)
                    || (is_prior && header_length == 16'd8)
                    || (is_metric && header_length == 16'd512)
                    || (is_control && header_length == 16'd1);
  assign header_good = length_good && !fifo_last;

  always_comb begin
    header_table = TABLE_REGION;
    header_last_word = 9'd511;
    if (is_region) begin
      header_last_word = 9'd31;
    end
    if (is_prior) begin
      header_table = TABLE_PRIOR;
      header_last_word = 9'd7;
    end
    if (is_control) begin
      header_table = TABLE_CONTROL;
      header_last_word = 9'd0;
    end
  end

  // Pick a buffer pair
  // Pairs are used in turn, and the other one is taken when the turn's pair is still busy.
  assign buffer_free = pair_state_q[0] == PAIR_FREE || pair_state_q[1] == PAIR_FREE;
  assign allocate_buffer = pair_state_q[next_buffer_q] == PAIR_FREE ? next_buffer_q : !next_buffer_q;

  // Hold a good header until its resource is free
  // A bad header is never held, so its pulse comes at once.
  assign header_blocked = ((is_segment || is_metric) && !buffer_free)
                       || (is_metric && record_valid_q)
                       || (is_region && pending_q[TABLE_REGION])
                       || (is_prior && pending_q[TABLE_PRIOR])
                       || (is_control && pending_q[TABLE_CONTROL]);

  always_comb begin
    case (state_q)
      STATE_HEADER: fifo_pop = fifo_valid && !(header_good && header_blocked);
      default: fifo_pop = fifo_valid;
    endcase
  end

  // Classify the word taken
  assign take = fifo_pop;
  assign take_header = take && state_q == STATE_HEADER;
  assign take_payload = take && state_q == STATE_PAYLOAD;
  assign start_packet = take_header && header_good;
  assign header_error = take_header && !header_good;
  assign final_word = word_count_q == last_word_q;
  assign finish_good = take_payload && final_word && fifo_last;
  assign finish_bad = take_payload && (final_word != fifo_last);
  assign abandon = stream_reset_core && state_q == STATE_PAYLOAD;

  // Step the packet state
  always_ff @(posedge clk) begin
    if (core_reset_q || stream_reset_core) begin
      state_q <= STATE_HEADER;
    end else if (take) begin
      case (state_q)
        STATE_HEADER: begin
          if (header_good) begin
            state_q <= STATE_PAYLOAD;
          end else if (!fifo_last) begin
            state_q <= STATE_DROP;
          end
        end
        STATE_PAYLOAD: begin
          if (fifo_last) begin
            state_q <= STATE_HEADER;
          end else if (final_word) begin
            state_q <= STATE_DROP;
          end
        end
        default: begin
          if (fifo_last) begin
            state_q <= STATE_HEADER;
          end
        end
      endcase
    end
  end

  // Count payload words
  always_ff @(posedge clk) begin
    if (start_packet) begin
      packet_pair_q <= is_segment || is_metric;
      packet_metric_q <= is_metric;
      packet_table_q <= header_table;
      last_word_q <= header_last_word;
      word_count_q <= 9'd0;
    end else if (take_payload) begin
      word_count_q <= word_count_q + 9'd1;
    end
  end

  // A core reset keeps the recorded metric packet in use unless the power-on level
  // clears the record in the same cycle.
  assign record_kept = record_valid_q && !power_reset_core;

  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      next_buffer_q <= record_kept ? !record_pair_q : 1'b0;
    end else if (start_packet && (is_segment || is_metric)) begin
      buffer_q <= allocate_buffer;
      next_buffer_q <= !allocate_buffer;
    end
  end

  // Flag dropped packets
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      err_q <= 1'b0;
    end else begin
      err_q <= header_error || finish_bad;
    end
  end

  assign err_packet = err_q;

  // Track the buffer pairs
  // After a core reset only the pair of a recorded metric packet stays in use.
  assign job_taken = job_take && job_valid_q[0];
  assign job_push = finish_good && packet_pair_q;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic own_packet;

    assign own_packet = packet_pair_q && buffer_q == 1'(pair);

    always_ff @(posedge clk) begin
      if (core_reset_q) begin
        if (record_kept && record_pair_q == 1'(pair)) begin
          pair_state_q[pair] <= PAIR_QUEUED;
        end else begin
          pair_state_q[pair] <= PAIR_FREE;
        end
      end else begin
        case (pair_state_q[pair])
          PAIR_FREE: begin
            if (start_packet && (is_segment || is_metric) && allocate_buffer == 1'(pair)) begin
              pair_state_q[pair] <= PAIR_FILLING;
            end
          end
          PAIR_FILLING: begin
            if (own_packet && finish_good) begin
              pair_state_q[pair] <= PAIR_QUEUED;
            end else if (own_packet && (finish_bad || abandon)) begin
              pair_state_q[pair] <= PAIR_FREE;
            end
          end
          PAIR_QUEUED: begin
            if (job_taken && job_pair_q[0] == 1'(pair)) begin
              pair_state_q[pair] <= PAIR_BUSY;
            end
          end
          default: begin
            if (pair_release && pair_release_id == 1'(pair)) begin
              pair_state_q[pair] <= PAIR_FREE;
            end
          end
        endcase
      end
    end
  end

  // Queue jobs in stream order
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      job_valid_q <= {1'b0, record_kept};
      job_metric_q <= 2'b01;
      job_pair_q <= {1'b0, record_pair_q};
    end else begin
      if (job_taken) begin
        job_valid_q <= {1'b0, job_valid_q[1]};
        job_metric_q[0] <= job_metric_q[1];
        job_pair_q[0] <= job_pair_q[1];
      end
      if (job_push) begin
        if (job_taken ? !job_valid_q[1] : !job_valid_q[0]) begin
          job_valid_q[0] <= 1'b1;
          job_metric_q[0] <= packet_metric_q;
          job_pair_q[0] <= buffer_q;
        end else begin
          job_valid_q[1] <= 1'b1;
          job_metric_q[1] <= packet_metric_q;
          job_pair_q[1] <= buffer_q;
        end
      end
    end
  end

  assign job_valid = job_valid_q[0];
  assign job_metric = job_metric_q[0];
  assign job_pair = job_pair_q[0];

  // Record the metric packet until its copy is done
  // The record survives either reset alone, so a copy cut short by one starts again from
  // its first row after the release. The power-on level, raised when the core side sees
  // both resets at once, clears it, so every output is defined after a power-on reset,
  // and a metric packet not yet copied in full is then lost (SCONE-SDM interface, Resets).
  always_ff @(posedge clk) begin
    if (power_reset_core) begin
      record_valid_q <= 1'b0;
      record_pair_q <= 1'b0;
    end else if (finish_good && packet_metric_q) begin
      record_valid_q <= 1'b1;
      record_pair_q <= buffer_q;
    end else if (metric_copy_done) begin
      record_valid_q <= 1'b0;
    end
  end

  // Count segments in and out of the lookup
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      accepted_count_q <= 3'd0;
      lookup_count_q <= 3'd0;
    end else begin
      if (finish_good && packet_pair_q && !packet_metric_q) begin
        accepted_count_q <= accepted_count_q + 3'd1;
      end
      if (lookup_last_now) begin
        lookup_count_q <= lookup_count_q + 3'd1;
      end
    end
  end

  // Apply table updates
  // A table is applied in the cycle in which the last pair of the last segment before it
  // leaves stage 1. The cycle after the packet ends is skipped, because its last shadow
  // word is still being written then.
  for (genvar table_index = 0; table_index < 3; table_index++) begin : g_table
    logic own_table;
    logic count_match;

    assign own_table = !packet_pair_q && packet_table_q == 2'(table_index);
    assign count_match = lookup_last_now ? lookup_count_q + 3'd1 == recorded_count_q[table_index]
                                         : lookup_count_q == recorded_count_q[table_index];
    assign apply[table_index] = pending_q[table_index] && !fresh_q[table_index]
                                && (core_reset_q || count_match);

    always_ff @(posedge clk) begin
      fresh_q[table_index] <= finish_good && own_table;

      if (power_reset_core && !fresh_q[table_index]) begin
        pending_q[table_index] <= 1'b0;
      end else if (finish_good && own_table) begin
        pending_q[table_index] <= 1'b1;
      end else if (apply[table_index]) begin
        pending_q[table_index] <= 1'b0;
      end

      if (core_reset_q) begin
        recorded_count_q[table_index] <= 3'd0;
      end else if (finish_good && own_table) begin
        recorded_count_q[table_index] <= accepted_count_q;
      end
    end
  end

  assign apply_region = apply[TABLE_REGION];
  assign apply_prior = apply[TABLE_PRIOR];
  assign apply_control = apply[TABLE_CONTROL];

  // Register the write ports
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      lb_write_enable_q <= 1'b0;
      shadow_write_enable_q <= 1'b0;
    end else begin
      lb_write_enable_q <= take_payload && packet_pair_q;
      shadow_write_enable_q <= take_payload && !packet_pair_q;
    end
  end

  always_ff @(posedge clk) begin
    lb_write_pair_q <= buffer_q;
    lb_write_half_q <= word_count_q[8];
    lb_write_address_q <= word_count_q[7:0];
    shadow_write_table_q <= packet_table_q;
    shadow_write_index_q <= word_count_q[4:0];
  end

  scone_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take_payload),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= fifo_data;
  end

  assign lb_write_enable = lb_write_enable_q;
  assign lb_write_pair = lb_write_pair_q;
  assign lb_write_half = lb_write_half_q;
  assign lb_write_address = lb_write_address_q;
  assign lb_write_data = write_data_q;
  assign shadow_write_enable = shadow_write_enable_q;
  assign shadow_write_table = shadow_write_table_q;
  assign shadow_write_index = shadow_write_index_q;
  assign shadow_write_data = write_data_q;

  // Check the handshakes with the transpose
  always @(posedge clk) begin
    if (!core_reset_q) begin
      if (job_take) begin
        assert (job_valid_q[0] && pair_state_q[job_pair_q[0]] == PAIR_QUEUED);
      end
      if (pair_release) begin
        assert (pair_state_q[pair_release_id] == PAIR_BUSY);
      end
      if (metric_copy_done) begin
        assert (record_valid_q);
      end
      if (pair_release && record_valid_q && pair_release_id == record_pair_q) begin
        assert (metric_copy_done);
      end
      if (job_push) begin
        assert (!(job_valid_q[1] && !job_taken));
      end
      assert (3'(accepted_count_q - lookup_count_q) <= 3'd3);
    end
  end

endmodule
