// SCONE-SDM top-level testbench

`timescale 1ns/1ps

module scone_sdm_tb;

  localparam int WORD_LIMIT = 65536;
  localparam int BEAT_LIMIT = 65536;
  localparam int INFO_LIMIT = 4096;
  localparam int PACKET_LIMIT = 1024;
  localparam int SEGMENT_LIMIT = 256;
  localparam int CASE_LIMIT = 4;
  localparam int DELIVERY_LIMIT = 4096;
  localparam int SEGMENT_BEATS = 1024;
  localparam int METRIC_GAP_LIMIT = 900;

  localparam int TYPE_SEGMENT = 1;
  localparam int TYPE_REGION = 2;
  localparam int TYPE_PRIOR = 3;
  localparam int TYPE_METRIC = 4;
  localparam int TYPE_CONTROL = 5;

  localparam int JOB_IDLE = 0;
  localparam int JOB_REAL = 1;
  localparam int JOB_VICTIM = 2;

  localparam int STREAM_NORMAL = 0;
  localparam int STREAM_PENDING = 1;
  localparam int STREAM_BLOCKED = 2;

  localparam int RESET_CORE = 1;
  localparam int RESET_BUF = 2;
  localparam int RESET_BOTH = 3;

  localparam int CUT_HEADER = 0;
  localparam int CUT_FIRST = 1;
  localparam int CUT_MIDDLE = 2;
  localparam int CUT_LAST = 3;

  // Ports
  logic        buf_clk = 1'b0;
  logic        buf_rst_n = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [39:0] llr_data;
  wire         llr_valid;
  wire         llr_last;
  logic        llr_ready = 1'b0;
  wire         err_packet;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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

  // Run settings
  string test_name = "workload";
  string case_folder = "tests/cases";
  string stall_case = "complement";
  int    seed = 1;
  real   core_period = 1.0;
  real   buf_period = 1.6667;
  real   core_start = 0.25;
  real   buf_start = 0.61;
  real   reset_minimum = 10.0;
  real   settle_time = 64.0;
  int    gap_percent = 0;
  int    ready_percent = 100;

  // Vectors
  logic [64:0] stream_words [WORD_LIMIT];
  logic [40:0] beat_words [BEAT_LIMIT];
  logic [31:0] info_words [INFO_LIMIT];

  int    case_count = 0;
  string case_name [CASE_LIMIT];
  int    case_word_base [CASE_LIMIT];
  int    case_word_count [CASE_LIMIT];
  int    case_beat_base [CASE_LIMIT];
  int    case_first_packet [CASE_LIMIT];
  int    case_packet_count [CASE_LIMIT];
  int    case_first_segment [CASE_LIMIT];
  int    case_segment_count [CASE_LIMIT];
  int    case_fault_count [CASE_LIMIT];

  int packet_count = 0;
  int packet_start [PACKET_LIMIT];
  int packet_end [PACKET_LIMIT];
  int packet_type [PACKET_LIMIT];
  bit packet_good [PACKET_LIMIT];
  int packet_fault [PACKET_LIMIT];
  int packet_segment [PACKET_LIMIT];

  int segment_count = 0;
  int segment_packet [SEGMENT_LIMIT];
  int segment_beat_base [SEGMENT_LIMIT];
  int segment_case [SEGMENT_LIMIT];
  bit segment_no_gap [SEGMENT_LIMIT];
  bit segment_after_metric [SEGMENT_LIMIT];

  // Pseudo-random streams
  int unsigned traffic_random = 32'h1234_5678;
  int unsigned ready_random = 32'h8765_4321;
  int unsigned gap_random = 32'h0f1e_2d3c;

  function automatic int unsigned step_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int limit);
    return int'(step_random(traffic_random) % limit);
  endfunction

  // Status
  bit    checking = 1'b0;
  int    failures = 0;
  string first_failure = "";
  longint core_cycles = 0;
  longint start_cycle = 0;
  real   last_progress = 0.0;

  bit finished = 0;

  // Keep later calls silent, because the time step runs on after $finish.
  function automatic void finish_bench();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", core_cycles - start_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", failures, first_failure);
      $error("testbench %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (failures >= 200) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endfunction

  function automatic void stop_on(string message);
    fail(message);
    finish_bench();
  endfunction

  function automatic void note(string message);
    $display("[%10.3f ns] %s", $realtime, message);
  endfunction

  // Vector loading
  function automatic int expected_length(int kind);
    case (kind)
      TYPE_SEGMENT: return 512;
      TYPE_REGION: return 32;
      TYPE_PRIOR: return 8;
      TYPE_METRIC: return 512;
      TYPE_CONTROL: return 1;
      default: return -1;
    endcase
  endfunction

  function automatic int consume_to_last(int position, int limit);
    while (position < limit && !stream_words[position][64]) position++;
    if (position >= limit) stop_on("vectors: a dropped packet has no tlast word before the end of its case");
    return position;
  endfunction

  function automatic void parse_case(int index);
    int position = case_word_base[index];
    int limit = case_word_base[index] + case_word_count[index];
    int local_segment = 0;
    int previous_segment_end = -1;
    bit seen_region = 0;
    bit seen_prior = 0;
    bit seen_metric = 0;
    bit seen_control = 0;
    int between_types = 0;
    bit between_bad = 0;
    bit between_metric = 0;

    case_first_packet[index] = packet_count;
    case_first_segment[index] = segment_count;
    case_fault_count[index] = 0;
    while (position < limit) begin
      logic [63:0] header = stream_words[position][63:0];
      int kind = int'(header[63:60]);
      int length = int'(header[15:0]);
      int start = position;
      int finish = -1;
      int fault = -1;
      bit good = (expected_length(kind) == length);

      // Walk the packet through its tlast word
      if (!good) begin
        fault = start;
        finish = consume_to_last(start, limit);
      end else begin
        for (int offset = 0; offset <= length; offset++) begin
          if (start + offset >= limit) stop_on("vectors: the last packet of a case is cut off");
          if (offset < length && stream_words[start + offset][64]) begin
            good = 0;
            fault = start + offset;
            finish = start + offset;
            break;
          end
          if (offset == length) begin
            if (stream_words[start + offset][64]) begin
              finish = start + offset;
            end else begin
              good = 0;
              fault = start + offset;
              finish = consume_to_last(start + offset + 1, limit);
            end
          end
        end
      end

      // Record the packet
      if (packet_count >= PACKET_LIMIT) stop_on("vectors: too many packets");
      packet_start[packet_count] = start;
      packet_end[packet_count] = finish;
      packet_type[packet_count] = kind;
      packet_good[packet_count] = good;
      packet_fault[packet_count] = fault;
      packet_segment[packet_count] = -1;
      if (fault >= 0) case_fault_count[index]++;

      // Track what lies between decoded segments
      if (good && kind == TYPE_SEGMENT) begin
        if (!(seen_region && seen_prior && seen_metric && seen_control))
          stop_on($sformatf("vectors: case %s does not load all four tables before a segment", case_name[index]));
        if (segment_count >= SEGMENT_LIMIT) stop_on("vectors: too many segments");
        segment_packet[segment_count] = packet_count;
        segment_beat_base[segment_count] = case_beat_base[index] + SEGMENT_BEATS * local_segment;
        segment_case[segment_count] = index;
        segment_no_gap[segment_count] = (previous_segment_end >= 0) && !between_bad;
        segment_after_metric[segment_count] = (previous_segment_end >= 0) && between_metric;
        packet_segment[packet_count] = segment_count;
        segment_count++;
        local_segment++;
        previous_segment_end = finish;
        between_types = 0;
        between_bad = 0;
        between_metric = 0;
      end else begin
        if (!good || kind == TYPE_METRIC || between_types[kind]) between_bad = 1;
        if (good && kind == TYPE_METRIC) between_metric = 1;
        if (good && kind >= 1 && kind <= 5) between_types[kind] = 1'b1;
        if (good && kind == TYPE_REGION) seen_region = 1;
        if (good && kind == TYPE_PRIOR) seen_prior = 1;
        if (good && kind == TYPE_METRIC) seen_metric = 1;
        if (good && kind == TYPE_CONTROL) seen_control = 1;
      end

      packet_count++;
      position = finish + 1;
    end
    case_packet_count[index] = packet_count - case_first_packet[index];
    case_segment_count[index] = segment_count - case_first_segment[index];
  endfunction

  function automatic void check_info(int index);
    int segments = case_segment_count[index];
    int packets = case_packet_count[index];
    string name = case_name[index];

    if (info_words[1] != 32'(segments * SEGMENT_BEATS) || info_words[2] != 32'(case_fault_count[index])
        || info_words[3] != 32'(segments) || info_words[4] != 32'(packets))
      stop_on($sformatf("vectors: %s.info.hex disagrees with the stream (%0d segments, %0d packets, %0d faults)",
                        name, segments, packets, case_fault_count[index]));
    for (int segment = 0; segment < segments; segment++) begin
      int id = case_first_segment[index] + segment;
      int row = 5 + 3 * segment;
      logic [31:0] flags = info_words[row + 2];
      if (info_words[row] != 32'(packet_start[segment_packet[id]] - case_word_base[index])
          || info_words[row + 1] != 32'(SEGMENT_BEATS * segment)
          || flags[0] == segment_no_gap[id] || flags[1] != segment_after_metric[id])
        stop_on($sformatf("vectors: %s.info.hex segment %0d disagrees with the stream", name, segment));
    end
    for (int packet = 0; packet < packets; packet++) begin
      int id = case_first_packet[index] + packet;
      int row = 5 + 3 * segments + 3 * packet;
      logic [31:0] status = info_words[row + 2];
      if (info_words[row] != 32'(packet_start[id] - case_word_base[index])
          || info_words[row + 1] != 32'(packet_end[id] - case_word_base[index])
          || status[3:0] != 4'(packet_type[id]) || status[4] == packet_good[id]
          || status[5] != (packet_fault[id] >= 0))
        stop_on($sformatf("vectors: %s.info.hex packet %0d disagrees with the stream", name, packet));
    end
  endfunction

  function automatic int load_case(string name);
    int index = case_count;
    int word_base = 0;
    int beat_base = 0;

    if (index > 0) begin
      word_base = case_word_base[index - 1] + case_word_count[index - 1];
      beat_base = case_beat_base[index - 1] + SEGMENT_BEATS * case_segment_count[index - 1];
    end
    for (int row = 0; row < INFO_LIMIT; row++) info_words[row] = '0;
    $readmemh({case_folder, "/", name, ".info.hex"}, info_words);
    if (info_words[0] == 0 || info_words[1] == 0) stop_on({"vectors: no counts in ", case_folder, "/", name, ".info.hex"});
    if (word_base + int'(info_words[0]) > WORD_LIMIT || beat_base + int'(info_words[1]) > BEAT_LIMIT)
      stop_on("vectors: too many words or beats for the bench arrays");

    // Mark the last entries, whose last flags must be set, so that a short file is caught
    stream_words[word_base + int'(info_words[0]) - 1] = '0;
    beat_words[beat_base + int'(info_words[1]) - 1] = '0;
    $readmemh({case_folder, "/", name, ".stream.hex"}, stream_words, word_base);
    $readmemh({case_folder, "/", name, ".llr.hex"}, beat_words, beat_base);
    if (!stream_words[word_base + int'(info_words[0]) - 1][64] || !beat_words[beat_base + int'(info_words[1]) - 1][40])
      stop_on({"vectors: ", name, " files are shorter than their counts"});

    case_name[index] = name;
    case_word_base[index] = word_base;
    case_word_count[index] = int'(info_words[0]);
    case_beat_base[index] = beat_base;
    case_count++;
    parse_case(index);
    check_info(index);
    note($sformatf("loaded case %s: %0d words, %0d segments, %0d packets, %0d faulty",
                   name, case_word_count[index], case_segment_count[index], case_packet_count[index], case_fault_count[index]));
    return index;
  endfunction

  // Clocks
  initial begin
    real number;

    if ($value$plusargs("period_ns=%f", number)) core_period = number;
    buf_period = 1.6667 * core_period;
    reset_minimum = 10.0 * core_period;
    settle_time = 64.0 * core_period;
    #(core_start);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(buf_start);
    forever #(buf_period / 2.0) buf_clk = ~buf_clk;
  end

  // Keep a reset edge away from both clock edges so that its order against them is defined.
  function automatic real edge_distance(real now, real start, real period);
    real phase = now - start - period / 2.0;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  task automatic clear_of_edges();
    while (edge_distance($realtime, core_start, core_period) < 0.004 || edge_distance($realtime, buf_start, buf_period) < 0.004)
      #0.009;
  endtask

  // Stream driver state
  int  job_kind [$];
  int  job_packet [$];
  int  current_kind = JOB_IDLE;
  int  current_packet = 0;
  int  current_position = 0;
  bit  current_started = 0;
  bit  current_cut = 0;
  logic [64:0] victim_words [600];
  int  victim_length = 0;
  int  victim_taken = 0;
  int  victims_sent = 0;
  int  last_kind = JOB_IDLE;
  int  last_index = 0;
  event word_taken;
  logic [1:0] last_control = 2'd0;
  int  faults_taken = 0;
  int  early_words = 0;
  int  replays = 0;

  // Stream reset tracking
  int  stream_state = STREAM_NORMAL;
  int  pending_edges = 0;
  bit  restart_pending = 0;
  bit  release_watch = 0;
  int  release_edges = 0;
  int  resets_done = 0;

  // Scoreboard
  int  expected_id [$];
  real expected_time [$];
  bit  expected_optional [$];
  int  beat_in_segment = 0;
  int  delivered_count = 0;
  int  delivered_segment [DELIVERY_LIMIT];
  longint delivered_first [DELIVERY_LIMIT];
  longint delivered_last [DELIVERY_LIMIT];
  int  errors_seen = 0;
  int  lost_segments = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  int  beats_seen = 0;

  function automatic void push_job(int kind, int packet);
    job_kind.push_back(kind);
    job_packet.push_back(packet);
  endfunction

  function automatic void push_packets(int first, int last);
    for (int packet = first; packet <= last; packet++) push_job(JOB_REAL, packet);
  endfunction

  function automatic void push_case(int index);
    push_packets(case_first_packet[index], case_first_packet[index] + case_packet_count[index] - 1);
  endfunction

  function automatic logic [64:0] job_word();
    if (current_kind == JOB_VICTIM) return victim_words[current_position];
    return stream_words[packet_start[current_packet] + current_position];
  endfunction

  function automatic void enqueue_segment(int id);
    expected_id.push_back(id);
    expected_time.push_back($realtime);
    expected_optional.push_back(1'b0);
  endfunction

  function automatic void finish_real();
    int packet = current_packet;

    if (current_cut) begin
      job_kind.push_front(JOB_REAL);
      job_packet.push_front(packet);
      replays++;
    end else begin
      if (packet_segment[packet] >= 0) enqueue_segment(packet_segment[packet]);
      if (packet_good[packet] && packet_type[packet] == TYPE_CONTROL) last_control = stream_words[packet_end[packet]][1:0];
    end
    current_kind = JOB_IDLE;
  endfunction

  function automatic void take_word(bit early);
    last_progress = $realtime;
    if (early) early_words++;
    if (current_kind == JOB_REAL) begin
      int index = packet_start[current_packet] + current_position;
      if (early) current_cut = 1;
      current_started = 1;
      if (index == packet_fault[current_packet] && !current_cut) faults_taken++;
      last_kind = JOB_REAL;
      last_index = index;
      if (index == packet_end[current_packet]) finish_real();
      else current_position++;
    end else begin
      victim_taken++;
      current_started = 1;
      last_kind = JOB_VICTIM;
      last_index = current_position;
      if (current_position == victim_length - 1) current_kind = JOB_IDLE;
      else current_position++;
    end
    -> word_taken;
  endfunction

  // Check the stream port against the resets and classify the transfer
  function automatic bit check_stream_port(bit transfer);
    bit early = 0;

    if (!buf_rst_n && s_axis_tready) fail("s_axis_tready is high while buf_rst_n is low");
    case (stream_state)
      STREAM_PENDING: begin
        pending_edges++;
        early = transfer;
        if (!core_rst_n && pending_edges >= 4 && s_axis_tready)
          fail($sformatf("s_axis_tready is still high at buf_clk edge %0d after core_rst_n fell", pending_edges));
        if (pending_edges >= 12 && s_axis_tready) begin
          fail("s_axis_tready never fell after a core reset");
          stream_state = STREAM_NORMAL;
        end
        if (!s_axis_tready) stream_state = STREAM_BLOCKED;
      end
      STREAM_BLOCKED: begin
        if (!core_rst_n && s_axis_tready) fail("s_axis_tready rose while core_rst_n is low");
        if (core_rst_n && s_axis_tready) stream_state = STREAM_NORMAL;
      end
      default: ;
    endcase

    if (release_watch) begin
      release_edges++;
      if (s_axis_tready) begin
        release_watch = 0;
      end else if (release_edges >= 13) begin
        fail("s_axis_tready did not rise within twelve buf_clk edges after the release");
        release_watch = 0;
      end
    end
    return early;
  endfunction

  // Drive the stream
  always @(posedge buf_clk) begin
    bit transfer;
    bit early;
    bit renew;
    logic [64:0] word;

    transfer = s_axis_tvalid && s_axis_tready;
    early = 0;
    renew = 0;
    if (checking) early = check_stream_port(transfer);
    if (transfer) take_word(early);

    // Restart on a header after a stream-side reset
    if (restart_pending && buf_rst_n) begin
      restart_pending = 0;
      renew = 1;
      if (current_kind == JOB_REAL && current_started) begin
        current_position = 0;
        current_started = 0;
        current_cut = 0;
        replays++;
      end else if (current_kind == JOB_VICTIM) begin
        current_kind = JOB_IDLE;
      end
    end

    // Start the next packet, never while a reset is asserted
    if (current_kind == JOB_IDLE && job_kind.size() > 0 && core_rst_n && buf_rst_n && !restart_pending) begin
      current_kind = job_kind.pop_front();
      current_packet = job_packet.pop_front();
      current_position = 0;
      current_started = 0;
      current_cut = 0;
      if (current_kind == JOB_VICTIM) victim_taken = 0;
      renew = 1;
    end

    // Offer a word or a gap
    if (current_kind == JOB_IDLE) begin
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid && !transfer && !renew) begin
      // hold the offered word until it is taken
    end else if (gap_percent > 0 && int'(step_random(gap_random) % 100) < gap_percent) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      word = job_word();
      s_axis_tdata <= word[63:0];
      s_axis_tlast <= word[64];
      s_axis_tvalid <= 1'b1;
    end
  end

  // Track reset edges
  always @(negedge core_rst_n) begin
    if (checking) begin
      if (current_kind != JOB_IDLE && current_started) current_cut = 1;
      stream_state = STREAM_PENDING;
      pending_edges = 0;
      release_watch = 0;
      lost_segments += expected_id.size();
      expected_id.delete();
      expected_time.delete();
      expected_optional.delete();
      beat_in_segment = 0;
    end
  end

  always @(negedge buf_rst_n) begin
    if (checking) begin
      if (current_kind != JOB_IDLE && current_started) current_cut = 1;
      restart_pending = 1;
      release_watch = 0;
      mark_fifo_segments();
    end
  end

  always @(posedge core_rst_n or posedge buf_rst_n) begin
    if (checking && core_rst_n && buf_rst_n) begin
      release_watch = 1;
      release_edges = 0;
    end
  end

  // Core release timing
  bit  timing_release = 0;
  int  releases_timed = 0;
  real core_fall_time = 0.0;
  real buf_edge_time = 0.0;
  real ready_rise_time = -1.0;
  real timed_buf_edges [$];
  real timed_core_edges [$];

  always @(negedge core_rst_n) core_fall_time = $realtime;

  // Name both edges, because Verilator missed the changes of buf_rst_n with a plain @(buf_rst_n) here.
  always @(posedge buf_rst_n or negedge buf_rst_n) buf_edge_time = $realtime;

  always @(posedge buf_clk) if (timing_release) timed_buf_edges.push_back($realtime);
  always @(posedge core_clk) if (timing_release) timed_core_edges.push_back($realtime);
  always @(posedge s_axis_tready) if (timing_release && ready_rise_time < 0.0) ready_rise_time = $realtime;

  // Find the time of the count-th core_clk edge after a time
  function automatic real core_edge_after(real after, int count);
    foreach (timed_core_edges[slot]) begin
      if (timed_core_edges[slot] > after) count--;
      if (count == 0) return timed_core_edges[slot];
    end
    return -1.0;
  endfunction

  // Find the number of the count-th buf_clk edge after a time, counted from the release
  function automatic int buf_edge_after(real after, int count);
    foreach (timed_buf_edges[slot]) begin
      if (timed_buf_edges[slot] > after) count--;
      if (count == 0) return slot + 1;
    end
    return -1;
  endfunction

  // Model the release of a core reset on the edges seen after it
  function automatic int predicted_ready_edge();
    real stop_time;
    real stop_seen_time;
    real hold_clear_time;

    // Release the stop clear on the second buf_clk edge and set the stop on the third
    if (timed_buf_edges.size() < 3) return -1;
    stop_time = timed_buf_edges[2];

    // Bring the stop back through three core_clk flip-flops
    stop_seen_time = core_edge_after(stop_time, 3);
    if (stop_seen_time < 0.0 || timed_core_edges.size() < 2) return -1;

    // Clear the hold on the edge after the stop is seen and the own synchronizer has released
    if (timed_core_edges[1] > stop_seen_time) stop_seen_time = timed_core_edges[1];
    hold_clear_time = core_edge_after(stop_seen_time, 1);
    if (hold_clear_time < 0.0) return -1;

    // Pass the release through three buf_clk flip-flops to s_axis_tready
    return buf_edge_after(hold_clear_time, 3);
  endfunction

  // Count the buf_clk edges from each release of a core reset alone to the rise of s_axis_tready.
  // Skip a release when buf_rst_n moved within settle_time of the assertion or during the count,
  // because the stream side's own sequence then holds s_axis_tready.
  task automatic time_core_release();
    real release_time = $realtime;
    real length = release_time - core_fall_time;
    int  measured = 0;
    int  predicted;

    timed_buf_edges.delete();
    timed_core_edges.delete();
    ready_rise_time = -1.0;
    timing_release = 1;
    repeat (17) @(posedge buf_clk);
    timing_release = 0;
    if (!buf_rst_n || buf_edge_time > core_fall_time - settle_time || core_fall_time > release_time) return;

    // Compare the count with the model
    if (ready_rise_time >= 0.0)
      foreach (timed_buf_edges[slot]) if (timed_buf_edges[slot] <= ready_rise_time) measured++;
    predicted = predicted_ready_edge();
    releases_timed++;
    note($sformatf("core_rst_n released after %0.2f ns: s_axis_tready rose at buf_clk edge %0d, model %0d",
                   length, measured, predicted));
    if (predicted < 0) fail("the release model ran out of clock edges");
    else if (measured != predicted)
      fail($sformatf("s_axis_tready rose at buf_clk edge %0d after the core_rst_n release, expected edge %0d",
                     measured, predicted));
  endtask

  initial begin
    forever begin
      @(posedge core_rst_n);
      if (checking) time_core_release();
    end
  end

  // A segment whose last word entered the input FIFO less than one core period before a stream-side
  // reset cannot have left it, so it is lost. One that entered up to settle_time before may be lost.
  function automatic void mark_fifo_segments();
    for (int slot = expected_id.size() - 1; slot >= 0; slot--) begin
      real age = $realtime - expected_time[slot];
      if (age >= settle_time) break;
      if (slot == 0 && beat_in_segment > 0) break;
      if (age < core_period) begin
        expected_id.delete(slot);
        expected_time.delete(slot);
        expected_optional.delete(slot);
        lost_segments++;
      end else begin
        expected_optional[slot] = 1'b1;
      end
    end
  endfunction

  function automatic int mandatory_pending();
    int count = 0;
    foreach (expected_id[slot]) if (!expected_optional[slot]) count++;
    return count;
  endfunction

  // Check one LLR beat
  function automatic string beat_fields(logic [39:0] expected, logic [39:0] actual);
    string text = "";
    for (int half = 0; half < 2; half++)
      for (int page = 0; page < 4; page++) begin
        logic [4:0] want = expected[20 * half + 5 * page +: 5];
        logic [4:0] got = actual[20 * half + 5 * page +: 5];
        if (want != got) text = {text, $sformatf(" cell%0d.page%0d %0d/%0d", half, page, $signed(want), $signed(got))};
      end
    return text;
  endfunction

  function automatic void check_beat();
    int id;
    int beat;
    logic [40:0] expected;

    forever begin
      if (expected_id.size() == 0) begin
        fail("an LLR beat was delivered with no segment pending");
        return;
      end
      id = expected_id[0];
      beat = segment_beat_base[id] + beat_in_segment;
      expected = beat_words[beat];
      if ({llr_last, llr_data} == expected || !expected_optional[0] || beat_in_segment > 0) break;
      void'(expected_id.pop_front());
      void'(expected_time.pop_front());
      void'(expected_optional.pop_front());
      lost_segments++;
    end

    if ({llr_last, llr_data} != expected) begin
      fail($sformatf("case %s segment %0d beat %0d: expected %011h, got %011h (%s)",
                     case_name[segment_case[id]], id - case_first_segment[segment_case[id]], beat_in_segment,
                     expected, {llr_last, llr_data}, beat_fields(expected[39:0], llr_data)));
    end
    if (llr_last != (beat_in_segment == SEGMENT_BEATS - 1))
      fail($sformatf("llr_last is %0d on beat %0d of a segment", llr_last, beat_in_segment));

    if (beat_in_segment == 0 && delivered_count < DELIVERY_LIMIT) begin
      delivered_segment[delivered_count] = id;
      delivered_first[delivered_count] = core_cycles;
    end
    if (first_beat_cycle < 0) first_beat_cycle = core_cycles;
    last_beat_cycle = core_cycles;
    beats_seen++;
    beat_in_segment++;
    if (beat_in_segment == SEGMENT_BEATS) begin
      if (delivered_count < DELIVERY_LIMIT) delivered_last[delivered_count] = core_cycles;
      delivered_count++;
      beat_in_segment = 0;
      void'(expected_id.pop_front());
      void'(expected_time.pop_front());
      void'(expected_optional.pop_front());
    end
  endfunction

  // Watch the LLR port
  bit         hold_pending = 0;
  logic [40:0] hold_beat = '0;
  bit         core_reset_seen = 0;

  always @(negedge core_rst_n) core_reset_seen = 1;

  always @(posedge core_clk) begin
    core_cycles++;
    if (checking) begin
      if (scan_out != 8'd0) fail("scan_out is not 0 in functional mode");

      // Hold a refused beat
      if (hold_pending && !core_reset_seen) begin
        if (!llr_valid) fail("llr_valid fell before the beat was taken");
        else if ({llr_last, llr_data} != hold_beat) fail("llr_data or llr_last changed while llr_valid was high and llr_ready low");
      end
      hold_pending = llr_valid && !llr_ready && core_rst_n;
      hold_beat = {llr_last, llr_data};
      core_reset_seen = 0;

      if (!core_rst_n) begin
        if (llr_valid) fail("llr_valid is high while core_rst_n is low");
        if (err_packet) fail("err_packet is high while core_rst_n is low");
      end else begin
        if (llr_valid && expected_id.size() == 0) fail("llr_valid is high with no segment pending");
        if (llr_valid && llr_ready) begin
          last_progress = $realtime;
          check_beat();
        end
        if (err_packet) begin
          errors_seen++;
          if (errors_seen > faults_taken) fail("err_packet pulsed before the fault that it reports was sent");
        end
      end
    end

    // Drive llr_ready
    if (ready_percent >= 100) llr_ready <= 1'b1;
    else llr_ready <= int'(step_random(ready_random) % 100) < ready_percent;
  end

  // Watchdog
  initial begin
    #1;
    forever begin
      #(1000.0 * core_period);
      if (stream_busy() || mandatory_pending() > 0) begin
        if ($realtime - last_progress > 30000.0 * core_period) begin
          note($sformatf("stalled: %0d jobs queued, job kind %0d packet %0d word %0d offered (tvalid %b, tready %b), %0d segments delivered, %0d pending, llr_valid %b",
                         job_kind.size(), current_kind, current_packet, current_position, s_axis_tvalid, s_axis_tready,
                         delivered_count, expected_id.size(), llr_valid));
          stop_on($sformatf("watchdog: no transfer on either port for %0.0f ns with work pending", $realtime - last_progress));
        end
      end
      if ($realtime > 5.0e5 * core_period) stop_on("watchdog: the run exceeded its time limit");
    end
  end

  // Scenario tasks
  function automatic bit stream_busy();
    return job_kind.size() > 0 || current_kind != JOB_IDLE || restart_pending;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_stream_idle();
    while (stream_busy()) @(posedge core_clk);
  endtask

  task automatic wait_delivered();
    while (stream_busy() || mandatory_pending() > 0) @(posedge core_clk);
  endtask

  task automatic wait_segments(int count);
    while (delivered_count < count) @(posedge core_clk);
  endtask

  task automatic wait_real_word(int index);
    forever begin
      @(word_taken);
      if (last_kind == JOB_REAL && last_index == index) break;
    end
  endtask

  task automatic pulse_reset(int which, real length);
    clear_of_edges();
    if (which & RESET_CORE) core_rst_n = 1'b0;
    if (which & RESET_BUF) buf_rst_n = 1'b0;
    #(length);
    clear_of_edges();
    if (which & RESET_CORE) core_rst_n = 1'b1;
    if (which & RESET_BUF) buf_rst_n = 1'b1;
    resets_done++;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    buf_rst_n = 1'b0;
    #(5.0 * core_period);
    checking = 1;
    #(2.0 * reset_minimum);
    clear_of_edges();
    core_rst_n = 1'b1;
    buf_rst_n = 1'b1;
    start_cycle = core_cycles;
    last_progress = $realtime;
    note("power-on reset released");
  endtask

  // Wait for the drain and the last err_packet pulses, then compare the counts.
  task automatic finish_traffic();
    wait_delivered();
    wait_core(300);
    while (expected_id.size() > 0 && expected_optional[0]) begin
      void'(expected_id.pop_front());
      void'(expected_time.pop_front());
      void'(expected_optional.pop_front());
      lost_segments++;
    end
    if (expected_id.size() != 0) fail($sformatf("%0d segments were never delivered", expected_id.size()));
    if (errors_seen != faults_taken)
      fail($sformatf("err_packet pulsed %0d times for %0d faulty packets", errors_seen, faults_taken));
    note($sformatf("traffic done: %0d segments delivered, %0d discarded or lost, %0d err_packet pulses, %0d resets, %0d replays",
                   delivered_count, lost_segments, errors_seen, resets_done, replays));
    if (resets_done > 0) note($sformatf("%0d words were taken after core_rst_n fell and before s_axis_tready fell", early_words));
    if (releases_timed > 0) note($sformatf("%0d core_rst_n releases timed against the reset sequence", releases_timed));
  endtask

  // Victim packets hold random payloads that must never reach a table or the LLR port.
  function automatic void build_victim(int kind);
    int length = expected_length(kind);

    victim_words[0] = {1'b0, 4'(kind), 44'd0, 16'(length)};
    for (int word = 1; word <= length; word++)
      victim_words[word] = {1'b0, step_random(traffic_random), step_random(traffic_random)};
    if (kind == TYPE_CONTROL) victim_words[1][1:0] = last_control + 2'd1 + 2'(pick(3));
    victim_words[length][64] = 1'b1;
    victim_length = length + 1;
  endfunction

  function automatic int cut_word(int cut, int length);
    case (cut)
      CUT_HEADER: return 1;
      CUT_FIRST: return (length > 1) ? 2 : 1;
      CUT_MIDDLE: return 1 + length / 2;
      default: return length;
    endcase
  endfunction

  function automatic string type_name(int kind);
    case (kind)
      TYPE_SEGMENT: return "segment";
      TYPE_REGION: return "region";
      TYPE_PRIOR: return "prior";
      TYPE_METRIC: return "metric";
      TYPE_CONTROL: return "control";
      default: return "unknown";
    endcase
  endfunction

  function automatic string reset_name(int which);
    case (which)
      RESET_CORE: return "core_rst_n";
      RESET_BUF: return "buf_rst_n";
      default: return "both resets";
    endcase
  endfunction

  // Send a victim and assert the reset while word `word` is offered, `offset` ns after the previous word was taken.
  task automatic cut_victim(int kind, int word, int which, real offset, real length);
    build_victim(kind);
    push_job(JOB_VICTIM, 0);
    while (!(current_kind == JOB_VICTIM && victim_taken >= word)) @(word_taken);
    #(offset);
    pulse_reset(which, length);
    victims_sent++;
  endtask

  // Reload traffic of the reset case, wrapped after its table set
  int traffic_case = 0;
  int traffic_cursor = 0;

  function automatic int first_segment_packet(int index);
    return segment_packet[case_first_segment[index]];
  endfunction

  function automatic int next_traffic_packet();
    int first = first_segment_packet(traffic_case);
    int last = case_first_packet[traffic_case] + case_packet_count[traffic_case] - 1;
    int packet = traffic_cursor;
    traffic_cursor = (traffic_cursor >= last) ? first : traffic_cursor + 1;
    return packet;
  endfunction

  function automatic int push_traffic_segments(int count);
    int packet;
    int last_segment = -1;
    while (count > 0) begin
      packet = next_traffic_packet();
      push_job(JOB_REAL, packet);
      if (packet_segment[packet] >= 0) begin
        count--;
        last_segment = packet;
      end
    end
    return last_segment;
  endfunction

  function automatic void start_traffic(int index);
    traffic_case = index;
    traffic_cursor = first_segment_packet(index);
    push_packets(case_first_packet[index], traffic_cursor - 1);
  endfunction

  // Find an update with a decoded segment on each side. An update of the same table after the segment
  // before the previous one may still hold its shadow, which would keep this one in the input FIFO.
  function automatic bit update_is_clear(int index, int packet);
    int segments = 0;
    int earlier = packet - 1;

    while (earlier >= case_first_packet[index] && segments < 2) begin
      if (packet_segment[earlier] >= 0) segments++;
      else if (packet_type[earlier] == packet_type[packet]) break;
      earlier--;
    end
    if (earlier < case_first_packet[index] || segments >= 2) return 1;

    // An earlier update with no segment before it was applied at once
    for (int first = case_first_packet[index]; first < earlier; first++)
      if (packet_segment[first] >= 0) return 0;
    return 1;
  endfunction

  function automatic int find_update(int index, int kind, int after);
    for (int packet = after; packet < case_first_packet[index] + case_packet_count[index] - 1; packet++) begin
      if (packet_type[packet] == kind && packet_good[packet] && packet_segment[packet - 1] >= 0
          && packet_segment[packet + 1] >= 0 && update_is_clear(index, packet))
        return packet;
    end
    stop_on($sformatf("vectors: case %s has no %s packet between two segments", case_name[index], type_name(kind)));
    return -1;
  endfunction

  // Runs
  task automatic run_plain(string name);
    int index = load_case(name);
    power_on();
    push_case(index);
    finish_traffic();
  endtask

  task automatic run_workload();
    real cells_per_cycle;

    run_plain("workload");
    cells_per_cycle = 2.0 * beats_seen / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE cells_per_cycle %0.4f", cells_per_cycle);
    if (cells_per_cycle < 1.995) fail($sformatf("throughput %0.4f cells per cycle is below 1.995", cells_per_cycle));
  endtask

  // A list of cases such as "metric,reset" is sent as one stream, each case loading its own tables
  task automatic run_stalls();
    int indexes [$];
    int start = 0;

    gap_percent = 30;
    ready_percent = 55;
    note($sformatf("random stalls on case %s: %0d%% input gaps, llr_ready high %0d%% of cycles", stall_case, gap_percent, ready_percent));
    for (int position = 0; position <= stall_case.len(); position++) begin
      if (position == stall_case.len() || stall_case[position] == ",") begin
        indexes.push_back(load_case(stall_case.substr(start, position - 1)));
        start = position + 1;
      end
    end
    power_on();
    foreach (indexes[slot]) push_case(indexes[slot]);
    finish_traffic();
  endtask

  // Measure the idle cycles between consecutive segments of a case
  function automatic int gap_before(int delivery);
    return int'(delivered_first[delivery] - delivered_last[delivery - 1] - 1);
  endfunction

  task automatic run_config();
    int largest = 0;
    int checked = 0;

    run_plain("config");
    for (int delivery = 1; delivery < delivered_count; delivery++) begin
      int id = delivered_segment[delivery];
      if (segment_no_gap[id] && delivered_segment[delivery - 1] == id - 1) begin
        checked++;
        if (gap_before(delivery) > largest) largest = gap_before(delivery);
        if (gap_before(delivery) != 0)
          fail($sformatf("%0d idle cycles at the LLR port before segment %0d", gap_before(delivery), id));
      end
    end
    if (checked == 0) fail("no segment pair was checked for output gaps");
    note($sformatf("%0d segment pairs checked for gaps", checked));
    $display("FIGURE config_gap_cycles %0d", largest);
  endtask

  task automatic run_metric();
    int largest = -1;

    run_plain("metric");
    for (int delivery = 1; delivery < delivered_count; delivery++) begin
      int id = delivered_segment[delivery];
      if (segment_after_metric[id] && delivered_segment[delivery - 1] == id - 1) begin
        note($sformatf("%0d idle cycles at the LLR port around a metric packet", gap_before(delivery)));
        if (gap_before(delivery) > largest) largest = gap_before(delivery);
      end
    end
    if (largest < 0) fail("no metric packet lay between two delivered segments");
    $display("FIGURE metric_gap_cycles %0d", largest);
    if (largest > METRIC_GAP_LIMIT) fail($sformatf("metric gap of %0d cycles exceeds %0d", largest, METRIC_GAP_LIMIT));
  endtask

  task automatic run_malformed();
    run_plain("malformed");
    if (faults_taken != case_fault_count[0]) fail("not every faulty packet was sent");
  endtask

  // Victims for the single-reset runs, each cut while the traffic before it is still in the block
  int victim_type [12] = '{TYPE_SEGMENT, TYPE_SEGMENT, TYPE_SEGMENT, TYPE_SEGMENT, TYPE_REGION, TYPE_PRIOR,
                           TYPE_METRIC, TYPE_CONTROL, TYPE_REGION, TYPE_PRIOR, TYPE_METRIC, TYPE_METRIC};
  int victim_cut [12] = '{CUT_HEADER, CUT_FIRST, CUT_MIDDLE, CUT_LAST, CUT_HEADER, CUT_FIRST,
                          CUT_MIDDLE, CUT_LAST, CUT_LAST, CUT_MIDDLE, CUT_LAST, CUT_HEADER};

  task automatic single_reset_victims(int which);
    real length;

    for (int event_index = 0; event_index < 12; event_index++) begin
      int kind = victim_type[event_index];
      int word = cut_word(victim_cut[event_index], expected_length(kind));

      void'(push_traffic_segments(2));
      wait_stream_idle();
      #(settle_time);
      length = (event_index % 3 == 0) ? reset_minimum : 2.0 * reset_minimum;
      note($sformatf("%s while word %0d of a %s victim is offered", reset_name(which), word, type_name(kind)));
      cut_victim(kind, word, which, 0.3, length);
    end
  endtask

  // Cut real packets of the reset case, whose configuration packets reload the same tables
  task automatic single_reset_real_cuts(int which);
    int kinds [3] = '{TYPE_SEGMENT, TYPE_REGION, TYPE_METRIC};

    foreach (kinds[slot]) begin
      int packet = -1;
      int word;
      void'(push_traffic_segments(1));
      while (packet < 0 || packet_type[packet] != kinds[slot] || !packet_good[packet]) begin
        packet = next_traffic_packet();
        push_job(JOB_REAL, packet);
      end
      word = packet_start[packet] + 1 + expected_length(kinds[slot]) / 2;
      wait_real_word(word);
      #(0.3);
      note($sformatf("%s in the middle of a %s packet, which is sent again", reset_name(which), type_name(kinds[slot])));
      pulse_reset(which, reset_minimum);
    end
  endtask

  int recopy_delay [2] = '{40, 120};

  // Reset after a completed update that waits for the segment before it
  task automatic single_reset_updates(int which, int config_case, int metric_case);
    int kinds [3] = '{TYPE_REGION, TYPE_PRIOR, TYPE_CONTROL};
    int sent = case_first_packet[config_case];
    int packet;
    int last;
    int target;

    foreach (kinds[slot]) begin
      packet = find_update(config_case, kinds[slot], sent);
      push_packets(sent, packet);
      sent = packet + 1;
      wait_stream_idle();
      #(settle_time);
      note($sformatf("%s after a %s update that is not yet applied", reset_name(which), type_name(kinds[slot])));
      pulse_reset(which, reset_minimum);
    end
    push_packets(sent, case_first_packet[config_case] + case_packet_count[config_case] - 1);
    wait_delivered();

    // Metric packet completed before the reset
    packet = find_update(metric_case, TYPE_METRIC, case_first_packet[metric_case]);
    last = case_first_packet[metric_case] + case_packet_count[metric_case] - 1;
    push_packets(case_first_packet[metric_case], packet);
    wait_stream_idle();
    #(settle_time);
    note($sformatf("%s after a metric packet that is not yet copied", reset_name(which)));
    pulse_reset(which, reset_minimum);
    push_packets(packet + 1, last);
    wait_delivered();

    // Metric packet whose copy is under way
    target = delivered_count + 1;
    push_packets(case_first_packet[metric_case], packet);
    wait_stream_idle();
    wait_segments(target);
    wait_core(20);
    note($sformatf("%s while a metric packet is copied", reset_name(which)));
    pulse_reset(which, reset_minimum);

    // Cut the restarted copy again, so that the packet must still be on record after the first release
    if (which == RESET_CORE) begin
      foreach (recopy_delay[slot]) begin
        wait_core(recopy_delay[slot]);
        note($sformatf("core_rst_n %0d cycles into the restarted metric copy", recopy_delay[slot]));
        pulse_reset(which, reset_minimum);
      end
    end
    push_packets(packet + 1, last);
    wait_delivered();
  endtask

  // Sweep a core reset across the end of a table update with the segment before it in flight. The
  // update is sent again after the release, because whether it was completed or dropped depends on
  // where its last word was, and the segment after it must then decode with the new table.
  task automatic core_reset_at_update(int config_case);
    int kinds [3] = '{TYPE_REGION, TYPE_PRIOR, TYPE_CONTROL};
    int first = case_first_packet[config_case];

    for (int step = 0; step < 12; step++) begin
      int packet = find_update(config_case, kinds[step % 3], first);
      real offset = (0.1 + 0.7 * step) * core_period;

      push_packets(first, packet);
      wait_real_word(packet_end[packet]);
      #(offset);
      note($sformatf("core_rst_n %0.1f ns after the last word of a %s update", offset, type_name(kinds[step % 3])));
      pulse_reset(RESET_CORE, reset_minimum);
      push_packets(packet, packet + 1);
      wait_delivered();
    end
  endtask

  task automatic run_single_reset(int which);
    int reset_case = load_case("reset");
    int config_case = load_case("config");
    int metric_case = load_case("metric");

    power_on();
    start_traffic(reset_case);
    single_reset_victims(which);
    single_reset_real_cuts(which);
    if (which == RESET_BUF) begin
      // Sweep the reset across the input FIFO behind the last word of a segment
      real offsets [8] = '{0.2, 0.7, 1.3, 2.3, 3.3, 4.3, 6.3, 9.3};
      foreach (offsets[slot]) begin
        int packet = push_traffic_segments(1);
        wait_real_word(packet_end[packet]);
        #(offsets[slot] * core_period);
        note($sformatf("buf_rst_n %0.1f core periods after the last word of a segment", offsets[slot]));
        pulse_reset(RESET_BUF, reset_minimum);
        void'(push_traffic_segments(1));
        wait_delivered();
      end
    end
    void'(push_traffic_segments(2));
    wait_delivered();
    single_reset_updates(which, config_case, metric_case);
    if (which == RESET_CORE) core_reset_at_update(config_case);
    finish_traffic();
    if (victims_sent != 12) fail("not every victim was sent");
    if (which == RESET_CORE && releases_timed == 0) fail("no core_rst_n release was timed");
  endtask

  // Sweep each reset over one buf_clk period with the stream offering words
  task automatic run_reset_phase();
    int reset_case = load_case("reset");
    int steps = int'($ceil(buf_period / (0.1 * core_period)));

    power_on();
    start_traffic(reset_case);
    void'(push_traffic_segments(1));
    for (int step = 0; step < steps; step++) begin
      for (int which = RESET_CORE; which <= RESET_BUF; which++) begin
        real offset = (0.05 + 0.1 * step) * core_period;
        if (which == RESET_CORE) wait_delivered();
        else begin
          wait_stream_idle();
          #(settle_time);
        end
        if (step % 4 == 0) note($sformatf("%s %0.2f ns after a stream transfer", reset_name(which), offset));
        cut_victim(TYPE_REGION, 4, which, offset, reset_minimum);
        void'(push_traffic_segments(1));
      end
    end

    // Pulses shorter than one buf_clk period
    for (int step = 0; step < 6; step++) begin
      int which = (step < 4) ? RESET_CORE : RESET_BUF;
      real offset = (0.15 + 0.4 * step) * core_period;
      offset = offset - buf_period * $floor(offset / buf_period);
      wait_delivered();
      note($sformatf("%0.1f ns pulse on %s", 0.7 * core_period, reset_name(which)));
      cut_victim(TYPE_REGION, 4, which, offset, 0.7 * core_period);
      void'(push_traffic_segments(1));
    end
    finish_traffic();
    if (releases_timed == 0) fail("no core_rst_n release was timed");
  endtask

  // Both resets at random times and across the crossing of a word
  task automatic run_both_reset();
    int reset_case = load_case("reset");

    gap_percent = 15;
    ready_percent = 70;
    power_on();

    // Let the first table set settle, since a reset may drop an update still in the input FIFO
    start_traffic(reset_case);
    wait_stream_idle();
    #(settle_time);
    for (int event_index = 0; event_index < 24; event_index++) begin
      int delivered = delivered_count;
      if (event_index < 16) begin
        int packet = push_traffic_segments(1 + pick(2));
        int word = (event_index % 2 == 0) ? packet_start[packet] : packet_end[packet];
        real offset = (event_index / 2 + 0.1 * pick(10)) * core_period;
        wait_real_word(word);
        #(offset);
        note($sformatf("both resets %0.1f ns after segment word %0d entered the FIFO", offset, word - packet_start[packet]));
      end else begin
        void'(push_traffic_segments(1 + pick(3)));
        #((50 + pick(2500)) * core_period);
        note("both resets at a random time");
      end
      pulse_reset(RESET_BOTH, reset_minimum);
      void'(push_traffic_segments(1));
      wait_segments(delivered_count + 1);
    end
    finish_traffic();
  endtask

  // Completed updates behind a held segment at two resets
  // The core reset discards the held segment A, and segment B sent after the releases must decode
  // with every update. Resets at once or 2 ns apart act together and lose a waiting metric packet,
  // so segment A is sent again and must decode with the old metric table before the packet and
  // segment B are sent again. Resets twelve core_clk and six buf_clk periods apart act each alone
  // and keep it (SCONE-SDM interface, Resets). Scenarios 0 to 4 hold a metric packet and 5 to 9
  // region, prior and control packets. +scenario=N runs one alone.
  int pending_scenario = -1;
  int pair_first [5] = '{RESET_BOTH, RESET_CORE, RESET_BUF, RESET_CORE, RESET_BUF};
  bit pair_apart [5] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};

  // The first segment after the first one of a case by which every wanted table has been sent again
  function automatic int segment_after_updates(int index, int wanted);
    int sent = 0;
    int last = case_first_packet[index] + case_packet_count[index] - 1;

    for (int packet = first_segment_packet(index) + 1; packet <= last; packet++) begin
      if (!packet_good[packet]) break;
      if (packet_segment[packet] >= 0) begin
        if ((sent & wanted) == wanted) return packet;
      end else begin
        if (sent[packet_type[packet]]) break;
        sent[packet_type[packet]] = 1'b1;
      end
    end
    stop_on($sformatf("vectors: case %s has no segment after one update of each wanted table", case_name[index]));
    return -1;
  endfunction

  // Queue the updates between segments A and B, and return the last one
  function automatic int push_updates(int segment_a, int segment_b);
    int last = -1;

    for (int packet = segment_a + 1; packet < segment_b; packet++) begin
      if (packet_segment[packet] < 0) begin
        push_job(JOB_REAL, packet);
        last = packet;
      end
    end
    return last;
  endfunction

  // Separate a pair by 2 ns to act together, or by the least time to act each alone
  function automatic real pair_gap(bit apart);
    return apart ? 12.0 * core_period + 6.0 * buf_period : 2.0 * core_period;
  endfunction

  // Assert both resets at once, or one and then the other after the gap
  task automatic pulse_reset_pair(int first, bit apart);
    int second = RESET_BOTH ^ first;
    real released;

    if (first == RESET_BOTH) begin
      pulse_reset(RESET_BOTH, reset_minimum);
    end else begin
      pulse_reset(first, reset_minimum);
      released = $realtime;
      #(pair_gap(apart));
      clear_of_edges();
      note($sformatf("%s asserted %0.3f ns after the %s release", reset_name(second), $realtime - released, reset_name(first)));
      pulse_reset(second, reset_minimum);
    end
  endtask

  function automatic string pair_name(int first, bit apart);
    if (first == RESET_BOTH) return "both resets at once";
    return $sformatf("%s, then %s %0.1f ns after its release", reset_name(first), reset_name(RESET_BOTH ^ first), pair_gap(apart));
  endfunction

  task automatic reset_pending_run(int index, int wanted, int first, bit apart);
    int segment_a = first_segment_packet(index);
    int segment_b = segment_after_updates(index, wanted);
    bit metric_lost = (wanted == 1 << TYPE_METRIC) && !apart;
    int last_update;
    int delivered;
    int lost;
    int failures_before = failures;
    int edges = 0;
    string waiting = "region, prior and control packets";
    string label;

    if (wanted == 1 << TYPE_METRIC) waiting = "a metric packet";
    label = $sformatf("%s with %s waiting", pair_name(first, apart), waiting);

    // Load the table set and decode one segment
    note({"table set and one segment before ", label});
    ready_percent = 100;
    push_packets(case_first_packet[index], segment_a);
    wait_delivered();

    // Hold llr_ready low, then send segment A and the updates at once behind it
    ready_percent = 0;
    delivered = delivered_count;
    lost = lost_segments;
    push_job(JOB_REAL, segment_a);
    last_update = push_updates(segment_a, segment_b);
    wait_real_word(packet_end[last_update]);
    #(400.0 * core_period);
    if (!llr_valid || expected_id.size() != 1 || delivered_count != delivered)
      fail($sformatf("%s: segment A is not the one segment waiting at the LLR port before the reset", label));

    note(label);
    pulse_reset_pair(first, apart);

    // Wait for the stream after the releases
    ready_percent = 100;
    while (!s_axis_tready && edges < 64) begin
      @(posedge buf_clk);
      edges++;
    end
    if (!s_axis_tready) fail($sformatf("%s: s_axis_tready did not rise after the release", label));

    // Resend segment A, which must find the old metric table, and then the lost metric packet
    if (metric_lost) begin
      note("segment A and the metric packet sent again");
      push_job(JOB_REAL, segment_a);
      void'(push_updates(segment_a, segment_b));
    end
    push_job(JOB_REAL, segment_b);
    wait_delivered();

    // Check what was delivered and discarded after the releases
    if (delivered_count != delivered + 1 + metric_lost
        || (metric_lost && delivered_segment[delivered] != packet_segment[segment_a])
        || delivered_segment[delivered_count - 1] != packet_segment[segment_b])
      fail($sformatf("%s: %0d segments were delivered after the reset, expected %s", label, delivered_count - delivered,
                     metric_lost ? "segment A and then segment B" : "only segment B"));
    if (lost_segments != lost + 1)
      fail($sformatf("%s: %0d segments were discarded, expected segment A alone", label, lost_segments - lost));
    if (failures > failures_before)
      note($sformatf("%s: %0d errors", label, failures - failures_before));
  endtask

  task automatic run_reset_pending();
    int metric_case = load_case("metric");
    int config_case = load_case("config");
    int config_tables = (1 << TYPE_REGION) | (1 << TYPE_PRIOR) | (1 << TYPE_CONTROL);
    int value;

    if ($value$plusargs("scenario=%d", value)) pending_scenario = value;
    power_on();
    foreach (pair_first[slot])
      if (pending_scenario < 0 || pending_scenario == slot)
        reset_pending_run(metric_case, 1 << TYPE_METRIC, pair_first[slot], pair_apart[slot]);
    foreach (pair_first[slot])
      if (pending_scenario < 0 || pending_scenario == 5 + slot)
        reset_pending_run(config_case, config_tables, pair_first[slot], pair_apart[slot]);
    finish_traffic();
  endtask

  // Main sequence
  initial begin
    string text;
    int value;

    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("cases=%s", text)) case_folder = text;
    if ($value$plusargs("case=%s", text)) stall_case = text;
    if ($value$plusargs("seed=%d", value)) seed = value;
    traffic_random ^= 32'(seed) * 32'h9e37_79b9;
    ready_random ^= 32'(seed) * 32'h85eb_ca6b;
    gap_random ^= 32'(seed) * 32'hc2b2_ae35;
    #0;
    note($sformatf("test %s, seed %0d, core_clk %0.4f ns, buf_clk %0.4f ns", test_name, seed, core_period, buf_period));

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "config": run_config();
      "metric": run_metric();
      "malformed": run_malformed();
      "core_reset": run_single_reset(RESET_CORE);
      "buf_reset": run_single_reset(RESET_BUF);
      "reset_phase": run_reset_phase();
      "both_reset": run_both_reset();
      "reset_pending": run_reset_pending();
      default: stop_on({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
