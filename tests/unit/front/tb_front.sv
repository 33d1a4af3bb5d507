// Front end unit testbench

`timescale 1ps/100fs

module tb_front;

  localparam int MAX_PACKETS = 2000;
  localparam int TYPE_SEGMENT = 1;
  localparam int TYPE_REGION = 2;
  localparam int TYPE_PRIOR = 3;
  localparam int TYPE_METRIC = 4;
  localparam int TYPE_CONTROL = 5;

  // Settings
  integer seed;
  integer rng;
  integer clean_packets;
  integer reset_packets;
  integer buf_half;
  integer buf_phase;
  integer errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("clean=%d", clean_packets)) clean_packets = 120;
    if (!$value$plusargs("resets=%d", reset_packets)) reset_packets = 240;
    rng = seed;
    errors = 0;
    buf_half = 833 + ($unsigned($random(rng)) % 2);
    buf_phase = $unsigned($random(rng)) % 1667;
  end

  function automatic integer pick(input integer low, input integer high);
    pick = low + ($unsigned($random(rng)) % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("tb_front: ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $display("tb_front: FAIL");
      $finish;
    end
  endtask

  // Clocks
  logic core_clk = 1'b0;
  logic buf_clk = 1'b0;

  always #500 core_clk = !core_clk;

  initial begin
    #1;
    #(buf_phase);
    forever #(buf_half) buf_clk = !buf_clk;
  end

  // Resets
  logic core_rst_n = 1'b0;
  logic buf_rst_n = 1'b0;

  // Device under test
  logic        core_reset;
  logic        core_reset_q;
  logic        stream_reset_core;
  logic        fifo_flush_core;
  logic        power_reset_core;
  logic        stream_reset;
  logic        stream_reset_q;
  logic        core_reset_stream;
  logic        power_reset_stream;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;

  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_pop;

  logic        err_packet;
  logic        lb_write_enable;
  logic        lb_write_pair;
  logic        lb_write_half;
  logic [7:0]  lb_write_address;
  logic [63:0] lb_write_data;
  logic        job_valid;
  logic        job_metric;
  logic        job_pair;
  logic        job_take = 1'b0;
  logic        pair_release = 1'b0;
  logic        pair_release_id = 1'b0;
  logic        metric_copy_done = 1'b0;
  logic        shadow_write_enable;
  logic [1:0]  shadow_write_table;
  logic [4:0]  shadow_write_index;
  logic [63:0] shadow_write_data;
  logic        apply_region;
  logic        apply_prior;
  logic        apply_control;
  logic        lookup_last_now = 1'b0;

  logic [3:0]  lb_write_select;
  logic [63:0] lb_read_data [4];

  scone_reset u_reset (
    .core_clk           (core_clk),
    .buf_clk            (buf_clk),
    .core_rst_n         (core_rst_n),
    .buf_rst_n          (buf_rst_n),
    .test_mode          (1'b0),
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

  scone_ingest u_ingest (
    .buf_clk            (buf_clk),
    .core_clk           (core_clk),
    .scan_en            (1'b0),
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

  scone_packet_decoder u_packet (
    .clk                 (core_clk),
    .scan_en             (1'b0),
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

  assign lb_write_select[0] = lb_write_enable && !lb_write_half && !lb_write_pair;
  assign lb_write_select[1] = lb_write_enable && !lb_write_half && lb_write_pair;
  assign lb_write_select[2] = lb_write_enable && lb_write_half && !lb_write_pair;
  assign lb_write_select[3] = lb_write_enable && lb_write_half && lb_write_pair;

  // The transpose model reads the memories directly, so the read ports stay idle.
  scone_lb_ram u_lb0 (.clk(core_clk), .write_enable(lb_write_select[0]), .write_address(lb_write_address),
                      .write_data(lb_write_data), .read_enable(1'b0), .read_address(8'd0), .read_data(lb_read_data[0]));
  scone_lb_ram u_lb1 (.clk(core_clk), .write_enable(lb_write_select[1]), .write_address(lb_write_address),
                      .write_data(lb_write_data), .read_enable(1'b0), .read_address(8'd0), .read_data(lb_read_data[1]));
  scone_lb_ram u_lb2 (.clk(core_clk), .write_enable(lb_write_select[2]), .write_address(lb_write_address),
                      .write_data(lb_write_data), .read_enable(1'b0), .read_address(8'd0), .read_data(lb_read_data[2]));
  scone_lb_ram u_lb3 (.clk(core_clk), .write_enable(lb_write_select[3]), .write_address(lb_write_address),
                      .write_data(lb_write_data), .read_enable(1'b0), .read_address(8'd0), .read_data(lb_read_data[3]));

  // Packet list
  integer packet_count;
  integer packet_type [MAX_PACKETS];
  integer packet_length_field [MAX_PACKETS];
  integer packet_words [MAX_PACKETS];
  integer packet_tlast_at [MAX_PACKETS];
  bit     packet_good [MAX_PACKETS];
  longint header_time [MAX_PACKETS];
  integer taken_count [MAX_PACKETS];
  integer shadow_written [MAX_PACKETS];
  bit     config_complete [MAX_PACKETS];
  bit     metric_whole [MAX_PACKETS];
  bit     metric_copied [MAX_PACKETS];
  bit     metric_excused [MAX_PACKETS];

  // Make a payload word
  // The id and word number sit in bits 47:16. The rest is random and often looks like a
  // good header, so a word read out of place shows up as a wrong packet.
  function automatic logic [63:0] payload_word(input integer id, input integer index);
    logic [31:0] mix;
    logic [63:0] word;
    mix = 32'(id) * 32'h9E37_79B9 ^ 32'(index) * 32'h85EB_CA6B ^ 32'(seed) * 32'hC2B2_AE35;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    word = {mix[31:28], mix[27:16], 16'(id), 16'(index), mix[15:0]};
    case (mix[3:1])
      3'd0: word[15:0] = 16'd512;
      3'd1: word[15:0] = 16'd32;
      3'd2: word[15:0] = 16'd1;
      default: ;
    endcase
    return word;
  endfunction

  function automatic integer table_of(input integer kind);
    case (kind)
      TYPE_REGION: table_of = 0;
      TYPE_PRIOR: table_of = 1;
      TYPE_CONTROL: table_of = 2;
      default: table_of = -1;
    endcase
  endfunction

  function automatic integer length_of(input integer kind);
    case (kind)
      TYPE_SEGMENT: length_of = 512;
      TYPE_REGION: length_of = 32;
      TYPE_PRIOR: length_of = 8;
      TYPE_METRIC: length_of = 512;
      TYPE_CONTROL: length_of = 1;
      default: length_of = 0;
    endcase
  endfunction

  // Add a good packet
  task automatic add_good(input integer kind);
    integer id;
    id = packet_count;
    packet_type[id] = kind;
    packet_length_field[id] = length_of(kind);
    packet_words[id] = length_of(kind);
    packet_tlast_at[id] = length_of(kind) - 1;
    packet_good[id] = 1'b1;
    packet_count = packet_count + 1;
  endtask

  // Add a bad packet of one of the four kinds
  task automatic add_bad();
    integer id;
    integer kind;
    id = packet_count;
    kind = pick(0, 3);
    packet_good[id] = 1'b0;
    case (kind)
      0: begin
        packet_type[id] = pick(0, 1) ? pick(6, 15) : 0;
        packet_length_field[id] = pick(1, 40);
        packet_words[id] = pick(0, 6);
        packet_tlast_at[id] = packet_words[id] - 1;
      end
      1: begin
        packet_type[id] = pick(1, 5);
        packet_length_field[id] = length_of(packet_type[id]) + (pick(0, 1) ? pick(1, 3) : -1);
        packet_words[id] = pick(0, 6);
        packet_tlast_at[id] = packet_words[id] - 1;
      end
      2: begin
        packet_type[id] = pick(1, 5);
        packet_length_field[id] = length_of(packet_type[id]);
        packet_words[id] = pick(0, packet_length_field[id] - 1);
        packet_tlast_at[id] = packet_words[id] - 1;
      end
      default: begin
        packet_type[id] = pick(1, 5);
        packet_length_field[id] = length_of(packet_type[id]);
        packet_words[id] = packet_length_field[id] + pick(1, 4);
        packet_tlast_at[id] = packet_words[id] - 1;
      end
    endcase
    packet_count = packet_count + 1;
  endtask

  // Add a random run of packets
  task automatic add_mix(input integer count, input bit with_bad);
    integer added;
    integer roll;
    integer kind;
    added = 0;
    while (added < count) begin
      roll = pick(0, 99);
      if (with_bad && roll < 22) begin
        add_bad();
        added = added + 1;
      end else begin
        roll = pick(0, 99);
        if (roll < 45) kind = TYPE_SEGMENT;
        else if (roll < 57) kind = TYPE_REGION;
        else if (roll < 67) kind = TYPE_PRIOR;
        else if (roll < 82) kind = TYPE_CONTROL;
        else if (roll < 89) kind = TYPE_METRIC;
        else kind = TYPE_SEGMENT;
        add_good(kind);
        added = added + 1;
        // Repeat a table packet to exercise the wait rules
        if (kind != TYPE_SEGMENT && pick(0, 3) == 0) begin
          add_good(kind);
          added = added + 1;
        end
      end
    end
  endtask

  initial begin
    packet_count = 0;
    for (int id = 0; id < MAX_PACKETS; id++) begin
      header_time[id] = -1;
      taken_count[id] = 0;
      shadow_written[id] = 0;
      config_complete[id] = 1'b0;
      metric_whole[id] = 1'b0;
      metric_copied[id] = 1'b0;
      metric_excused[id] = 1'b0;
    end
  end

  // Stream source
  // The read buffer upstream is reset by buf_rst_n and then restarts on the next header.
  integer send_packet = 0;
  integer send_word = 0;
  integer send_limit = 0;
  integer send_rate = 90;
  bit     upstream_reset = 1'b0;
  bit     source_done = 1'b0;

  always @(negedge buf_rst_n) upstream_reset = 1'b1;

  function automatic logic [63:0] stream_word(input integer id, input integer index);
    logic [63:0] reserved;
    if (index == 0) begin
      reserved = payload_word(id, 4095);
      stream_word = {4'(packet_type[id]), reserved[59:16], 16'(packet_length_field[id])};
    end else begin
      stream_word = payload_word(id, index - 1);
    end
  endfunction

  always @(posedge buf_clk) begin
    bit transfer;
    transfer = s_axis_tvalid && s_axis_tready;

    if (transfer) begin
      if (!buf_rst_n) begin
        fail("transfer on s_axis while buf_rst_n is low");
      end
      if (send_word == 0) begin
        header_time[send_packet] = $time;
      end
      if (s_axis_tlast) begin
        send_packet = send_packet + 1;
        send_word = 0;
      end else begin
        send_word = send_word + 1;
      end
    end

    if (upstream_reset) begin
      if (send_word != 0) begin
        send_packet = send_packet + 1;
      end
      send_word = 0;
      if (buf_rst_n) begin
        upstream_reset = 1'b0;
      end
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid && !transfer) begin
      // Hold the word until it is taken
    end else if (send_packet < send_limit && pick(0, 99) < send_rate) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= stream_word(send_packet, send_word);
      s_axis_tlast <= send_word == packet_tlast_at[send_packet] + 1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
    source_done <= send_packet >= send_limit;
  end

  // Check s_axis_tready after a core reset
  longint core_assert_time = -1;
  integer core_edges = 99;

  always @(negedge core_rst_n) begin
    core_assert_time = $time;
    core_edges = 0;
  end

  always @(posedge buf_clk) begin
    if (core_edges < 99) begin
      core_edges = core_edges + 1;
    end
    if (core_edges >= 3 && core_edges <= 5 && s_axis_tready) begin
      fail("s_axis_tready high three edges after core_rst_n fell");
    end
  end

  // Count err_packet pulses
  integer err_count = 0;

  always @(posedge core_clk) begin
    if (err_packet === 1'b1) begin
      err_count = err_count + 1;
    end
  end

  // Follow the shadow port
  integer shadow_id [3][32];
  integer live_id [3];
  integer metric_live_id = -1;

  initial begin
    for (int table_index = 0; table_index < 3; table_index++) begin
      live_id[table_index] = -1;
      for (int word = 0; word < 32; word++) begin
        shadow_id[table_index][word] = -1;
      end
    end
  end

  always @(posedge core_clk) begin
    integer id;
    integer table_index;
    integer last;
    logic [2:0] applies;
    logic write_seen;
    logic [1:0] write_table;
    logic [4:0] write_index;
    logic [63:0] write_data;

    // Sample at the edge, then update after the transpose model has read the live ids
    applies = {apply_control, apply_prior, apply_region};
    write_seen = shadow_write_enable;
    write_table = shadow_write_table;
    write_index = shadow_write_index;
    write_data = shadow_write_data;
    #1;

    // Copy shadows on apply, as the decode stage will
    for (int t = 0; t < 3; t++) begin
      if (applies[t] === 1'b1) begin
        last = t == 0 ? 31 : (t == 1 ? 7 : 0);
        id = shadow_id[t][0];
        for (int word = 0; word <= last; word++) begin
          if (shadow_id[t][word] != id) begin
            fail($sformatf("table %0d applied with words of packets %0d and %0d", t, id, shadow_id[t][word]));
          end
        end
        if (id < 0 || !config_complete[id] || table_of(packet_type[id]) != t) begin
          fail($sformatf("table %0d applied from packet %0d, which is not a complete update", t, id));
        end
        live_id[t] = id;
      end
    end

    // Record shadow writes
    if (write_seen === 1'b1) begin
      id = int'(write_data[47:32]);
      table_index = int'(write_table);
      if (id >= packet_count || write_data != payload_word(id, int'(write_index))
          || table_of(packet_type[id]) != table_index) begin
        fail($sformatf("bad shadow write, table %0d index %0d data %h", table_index, write_index, write_data));
      end else begin
        shadow_id[table_index][write_index] = id;
        shadow_written[id] = shadow_written[id] + 1;
        if (packet_good[id] && shadow_written[id] == length_of(packet_type[id])) begin
          config_complete[id] = 1'b1;
        end
      end
    end
  end

  // Transpose model
  // Jobs are taken one at a time. A segment holds its pair for a random time, releases it
  // and then spends a random window in stage 1, where the live tables are checked.
  integer model_state = 0;
  integer model_wait = 0;
  integer model_id = -1;
  bit     model_metric = 1'b0;
  bit     model_pair = 1'b0;
  integer model_stall = 0;
  bit     long_stalls = 1'b1;
  integer last_job_id = -1;
  integer expected_live [3];
  integer expected_metric = -1;

  function automatic integer buffer_word(input bit pair, input integer index);
    logic [63:0] word;
    if (index < 256) begin
      word = pair ? u_lb1.u_mem.mem[index] : u_lb0.u_mem.mem[index];
    end else begin
      word = pair ? u_lb3.u_mem.mem[index - 256] : u_lb2.u_mem.mem[index - 256];
    end
    buffer_word = (^word === 1'bx) ? -2 : int'(word[47:32]);
  endfunction

  task automatic check_buffer(input bit pair, input integer id);
    logic [63:0] word;
    integer bad;
    bad = 0;
    for (int index = 0; index < 512; index++) begin
      if (index < 256) begin
        word = pair ? u_lb1.u_mem.mem[index] : u_lb0.u_mem.mem[index];
      end else begin
        word = pair ? u_lb3.u_mem.mem[index - 256] : u_lb2.u_mem.mem[index - 256];
      end
      if (word !== payload_word(id, index)) begin
        bad = bad + 1;
      end
    end
    if (bad != 0) begin
      fail($sformatf("pair %0d holds %0d wrong words for packet %0d", pair, bad, id));
    end
  endtask

  task automatic start_window(input integer id);
    for (int t = 0; t < 3; t++) begin
      expected_live[t] = -1;
      for (int other = 0; other < id; other++) begin
        if (config_complete[other] && table_of(packet_type[other]) == t) begin
          expected_live[t] = other;
        end
      end
    end
    expected_metric = -1;
    for (int other = 0; other < id; other++) begin
      if (metric_copied[other]) begin
        expected_metric = other;
      end
    end
  endtask

  always @(posedge core_clk) begin
    job_take <= 1'b0;
    pair_release <= 1'b0;
    metric_copy_done <= 1'b0;
    lookup_last_now <= 1'b0;

    if (core_reset_q === 1'b1) begin
      model_state = 0;
    end else begin
      case (model_state)
        0: begin
          if (job_valid === 1'b1 && !job_take) begin
            if (model_stall > 0) begin
              model_stall = model_stall - 1;
            end else begin
              job_take <= 1'b1;
              model_metric = job_metric;
              model_pair = job_pair;
              model_wait = 3;
              model_state = 1;
              if (long_stalls && pick(0, 15) == 0) begin
                model_stall = pick(500, 3000);
              end else begin
                model_stall = pick(0, 8);
              end
            end
          end
        end
        1: begin
          // Identify and check the packet once the last write has landed
          model_wait = model_wait - 1;
          if (model_wait == 0) begin
            model_id = buffer_word(model_pair, 0);
            if (model_id < 0 || model_id >= packet_count || !packet_good[model_id]
                || packet_type[model_id] != (model_metric ? TYPE_METRIC : TYPE_SEGMENT)) begin
              fail($sformatf("job on pair %0d holds no good packet (id %0d)", model_pair, model_id));
              model_state = 0;
            end else begin
              check_buffer(model_pair, model_id);
              if (model_id < last_job_id || (model_id == last_job_id && !model_metric)) begin
                fail($sformatf("job %0d after job %0d", model_id, last_job_id));
              end
              last_job_id = model_id;
              taken_count[model_id] = taken_count[model_id] + 1;
              model_wait = model_metric ? 260 : pick(8, 300);
              model_state = 2;
            end
          end
        end
        2: begin
          model_wait = model_wait - 1;
          if (model_wait == 0) begin
            pair_release <= 1'b1;
            pair_release_id <= model_pair;
            if (model_metric) begin
              metric_copy_done <= 1'b1;
              metric_copied[model_id] = 1'b1;
              metric_live_id = model_id;
              model_state = 0;
            end else begin
              start_window(model_id);
              model_wait = pick(1, 40);
              model_state = 3;
            end
          end
        end
        default: begin
          // Check the tables used by each stage 2 capture of the window
          for (int t = 0; t < 3; t++) begin
            if (live_id[t] != expected_live[t]) begin
              fail($sformatf("segment %0d looked up with table %0d from packet %0d, expected %0d",
                             model_id, t, live_id[t], expected_live[t]));
            end
          end
          if (metric_live_id != expected_metric) begin
            fail($sformatf("segment %0d looked up with metric packet %0d, expected %0d",
                           model_id, metric_live_id, expected_metric));
          end
          if (model_state == 4) begin
            model_state = 0;
          end else begin
            model_wait = model_wait - 1;
            if (model_wait == 0) begin
              lookup_last_now <= 1'b1;
              model_state = 4;
            end
          end
        end
      endcase
    end
  end

  // Note each metric packet that the decoder takes whole
  // Every one of them must be copied unless both resets act together before the copy
  // is done (SCONE-SDM interface, Resets).
  always @(posedge core_clk) begin
    if (power_reset_core === 1'b1) begin
      for (int id = 0; id < packet_count; id++) begin
        if (!metric_copied[id]) begin
          metric_excused[id] = 1'b1;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    integer id;
    if (u_packet.finish_good === 1'b1 && u_packet.packet_metric_q === 1'b1) begin
      id = int'(fifo_data[47:32]);
      if (id >= packet_count || packet_type[id] != TYPE_METRIC) begin
        fail($sformatf("metric packet ended with a word of packet %0d", id));
      end else begin
        metric_whole[id] = 1'b1;
      end
    end
  end

  // Count the cases exercised
  integer table_waits = 0;
  integer buffer_waits = 0;
  integer stream_drops = 0;
  integer full_cycles = 0;
  integer overlapping_resets = 0;
  integer chained_resets = 0;

  always @(posedge core_clk) begin
    if (u_packet.state_q == 0 && fifo_valid === 1'b1 && u_packet.header_good && u_packet.header_blocked) begin
      if (u_packet.is_segment || u_packet.is_metric) buffer_waits = buffer_waits + 1;
      else table_waits = table_waits + 1;
    end
  end

  always @(posedge buf_clk) begin
    if (u_ingest.drop_q === 1'b1 && u_ingest.accept === 1'b1) stream_drops = stream_drops + 1;
    if (u_ingest.full === 1'b1) full_cycles = full_cycles + 1;
  end

  // Reset events
  integer reset_events = 0;
  longint reset_time [4096];

  // Pin pulses of each reset
  // A release time of -1 marks a pulse still asserted.
  longint core_pulse_start [$];
  longint core_pulse_end [$];
  longint buf_pulse_start [$];
  longint buf_pulse_end [$];
  integer power_levels = 0;
  integer alone_pairs = 0;

  // Take both resets asserted from time zero as the first pulses
  initial begin
    core_pulse_start.push_back(0);
    core_pulse_end.push_back(-1);
    buf_pulse_start.push_back(0);
    buf_pulse_end.push_back(-1);
  end

  always @(negedge core_rst_n) if ($time > 0) begin
    core_pulse_start.push_back($time);
    core_pulse_end.push_back(-1);
  end
  always @(posedge core_rst_n) core_pulse_end[core_pulse_end.size() - 1] = $time;
  always @(negedge buf_rst_n) if ($time > 0) begin
    buf_pulse_start.push_back($time);
    buf_pulse_end.push_back(-1);
  end
  always @(posedge buf_rst_n) buf_pulse_end[buf_pulse_end.size() - 1] = $time;

  // The later of two pulses that are to act alone is asserted this long after the earlier one's release
  function automatic longint alone_distance();
    alone_distance = 12 * 1000 + 6 * 2 * buf_half;
  endfunction

  // Check that the pins allow both resets to act together
  // The power-on level may only be raised while a core pulse and a stream pulse are each
  // asserted or released less than the distance at which two resets act alone. Two such
  // pulses always overlap or follow each other more closely than that distance.
  function automatic bit pulses_may_join();
    bit core_live = 1'b0;
    bit buf_live = 1'b0;
    for (int index = 0; index < core_pulse_start.size(); index++) begin
      if (core_pulse_end[index] < 0 || $time < core_pulse_end[index] + alone_distance()) core_live = 1'b1;
    end
    for (int index = 0; index < buf_pulse_start.size(); index++) begin
      if (buf_pulse_end[index] < 0 || $time < buf_pulse_end[index] + alone_distance()) buf_live = 1'b1;
    end
    pulses_may_join = core_live && buf_live;
  endfunction

  logic power_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (power_reset_core === 1'b1 && power_reset_seen !== 1'b1) begin
      power_levels = power_levels + 1;
      if (!pulses_may_join()) begin
        fail("both resets acted together after pulses far enough apart to act alone");
      end
    end
    power_reset_seen <= power_reset_core;
  end

  task automatic pulse_reset(input integer which, input integer length);
    reset_time[reset_events] = $time;
    if (u_reset.core_hold === 1'b1 || u_reset.stream_hold === 1'b1 || u_reset.core_seen === 1'b1 || u_reset.stream_seen === 1'b1) begin
      overlapping_resets = overlapping_resets + 1;
    end
    reset_events = reset_events + 1;
    if (which != 1) core_rst_n = 1'b0;
    if (which != 0) buf_rst_n = 1'b0;
    #(length);
    if (which != 1) core_rst_n = 1'b1;
    if (which != 0) buf_rst_n = 1'b1;
  endtask

  function automatic integer pulse_length();
    case (pick(0, 4))
      0: pulse_length = 500;
      1: pulse_length = pick(500, 3000);
      2: pulse_length = 10000;
      default: pulse_length = pick(10000, 30000);
    endcase
  endfunction

  function automatic bit quiet(input longint start, input longint stop);
    quiet = 1'b1;
    for (int event_index = 0; event_index < reset_events; event_index++) begin
      if (reset_time[event_index] >= start && reset_time[event_index] <= stop) begin
        quiet = 1'b0;
      end
    end
  endfunction

  // Wait until the front end is idle
  task automatic drain(input integer limit);
    integer idle;
    idle = 0;
    while (idle < 3000 && limit > 0) begin
      @(posedge core_clk);
      limit = limit - 1;
      if (source_done && !fifo_valid && !job_valid && model_state == 0) begin
        idle = idle + 1;
      end else begin
        idle = 0;
      end
    end
  endtask

  // Test sequence
  integer clean_bad;
  integer clean_end;
  integer must_deliver;
  integer metric_count;
  integer reset_kind [3];

  initial begin
    reset_kind[0] = 0;
    reset_kind[1] = 0;
    reset_kind[2] = 0;
    $timeformat(-9, 1, " ns", 1);
    #2;
    $display("tb_front: seed %d, buf_clk half period %0d ps, phase %0d ps", seed, buf_half, buf_phase);

    // Power on with both resets held together
    #(pick(20000, 30000) + 0.3);
    core_rst_n = 1'b1;
    #(pick(0, 3000));
    buf_rst_n = 1'b1;
    reset_time[0] = 0;
    reset_events = 1;

    // Clean traffic with bad packets
    add_good(TYPE_REGION);
    add_good(TYPE_PRIOR);
    add_good(TYPE_CONTROL);
    add_good(TYPE_METRIC);
    add_mix(clean_packets, 1'b1);
    clean_end = packet_count;
    clean_bad = 0;
    for (int id = 0; id < clean_end; id++) begin
      if (!packet_good[id]) clean_bad = clean_bad + 1;
    end
    send_limit = clean_end;
    $display("tb_front: clean phase, %0d packets, %0d bad", clean_end, clean_bad);
    drain(4_000_000);
    if (send_packet != clean_end) begin
      fail($sformatf("source stalled at packet %0d of %0d", send_packet, clean_end));
    end
    if (err_count != clean_bad) begin
      fail($sformatf("%0d err_packet pulses for %0d bad packets", err_count, clean_bad));
    end
    for (int id = 0; id < clean_end; id++) begin
      if (packet_good[id] && (packet_type[id] == TYPE_SEGMENT || packet_type[id] == TYPE_METRIC) && taken_count[id] != 1) begin
        fail($sformatf("clean packet %0d taken %0d times", id, taken_count[id]));
      end
      if (packet_good[id] && table_of(packet_type[id]) >= 0 && !config_complete[id]) begin
        fail($sformatf("clean table packet %0d never completed", id));
      end
    end
    $display("tb_front: clean phase done at %0t, %0d errors so far", $time, errors);

    // Good traffic under random resets
    long_stalls = 1'b0;
    add_mix(reset_packets, 1'b0);
    send_limit = packet_count;
    $display("tb_front: reset phase, %0d packets", packet_count - clean_end);
    fork
      begin
        while (send_packet < send_limit) begin
          if (pick(0, 1) == 0) begin
            #(pick(1000, 20000) + 0.3);
          end else begin
            #(pick(1_000_000, 15_000_000) + 0.3);
          end
          begin
            integer which;
            which = pick(0, 4) == 0 ? 2 : pick(0, 1);
            reset_kind[which] = reset_kind[which] + 1;
            pulse_reset(which, pulse_length());

            // Sometimes assert the other reset just as far after the release as lets both act alone
            if (which != 2 && pick(0, 3) == 0) begin
              #(alone_distance() + pick(0, 2000));
              which = 1 - which;
              reset_kind[which] = reset_kind[which] + 1;
              alone_pairs = alone_pairs + 1;
              pulse_reset(which, pulse_length());
            end else if (pick(0, 2) == 0) begin
              // Sometimes hit the release of that reset with a short pulse
              if (which == 1) begin
                wait (u_reset.stream_hold === 1'b0);
              end else begin
                wait (u_reset.core_hold === 1'b0);
              end
              #(pick(0, 6000) + 0.3);
              which = pick(0, 1);
              reset_kind[which] = reset_kind[which] + 1;
              chained_resets = chained_resets + 1;
              pulse_reset(which, 500);
            end
          end
          if (reset_events % 10 == 0) begin
            $display("tb_front: %0d resets, packet %0d of %0d sent, %0t", reset_events, send_packet, send_limit, $time);
          end
        end
      end
      begin
        while (send_packet < send_limit) begin
          @(posedge buf_clk);
          if (pick(0, 999) == 0) send_rate = pick(0, 1) ? 100 : pick(30, 95);
        end
      end
    join
    drain(4_000_000);
    $display("tb_front: reset phase done at %0t: %0d core, %0d stream, %0d joint resets",
             $time, reset_kind[0], reset_kind[1], reset_kind[2]);

    // Check what had to get through
    if (err_count != clean_bad) begin
      fail($sformatf("%0d err_packet pulses during the reset phase", err_count - clean_bad));
    end
    must_deliver = 0;
    metric_count = 0;
    for (int id = clean_end; id < packet_count; id++) begin
      if (metric_whole[id]) metric_count = metric_count + 1;
      if (header_time[id] >= 0 && quiet(header_time[id] - 40000, header_time[id] + 5_000_000)) begin
        must_deliver = must_deliver + 1;
        if ((packet_type[id] == TYPE_SEGMENT || packet_type[id] == TYPE_METRIC) && taken_count[id] == 0) begin
          fail($sformatf("packet %0d sent between resets never reached the transpose", id));
        end
        if (table_of(packet_type[id]) >= 0 && !config_complete[id]) begin
          fail($sformatf("table packet %0d sent between resets never completed", id));
        end
      end
      if (packet_type[id] == TYPE_SEGMENT && taken_count[id] > 1) begin
        fail($sformatf("segment %0d taken %0d times", id, taken_count[id]));
      end
      if (packet_type[id] == TYPE_METRIC && (metric_whole[id] || taken_count[id] > 0) && !metric_copied[id]
          && !metric_excused[id]) begin
        fail($sformatf("metric packet %0d taken whole but never copied", id));
      end
    end
    $display("tb_front: %0d packets had to get through, err_packet pulses %0d", must_deliver, err_count);
    $display("tb_front: %0d metric packets taken whole in the reset phase", metric_count);

    $display("tb_front: %0d table waits, %0d buffer waits, %0d words dropped after core resets, %0d full cycles, %0d resets during a recovery, %0d of them at a release",
             table_waits, buffer_waits, stream_drops, full_cycles, overlapping_resets, chained_resets);
    $display("tb_front: %0d power-on levels, %0d pairs of resets far enough apart to act alone",
             power_levels, alone_pairs);
    if (table_waits == 0 || buffer_waits == 0 || stream_drops == 0 || full_cycles == 0 || alone_pairs == 0) begin
      fail("a wait, drop or reset case was never exercised");
    end

    if (errors == 0) begin
      $display("tb_front: PASS");
    end else begin
      $display("tb_front: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
