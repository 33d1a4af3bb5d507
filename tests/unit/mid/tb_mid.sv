// Mid datapath unit test

`timescale 1ns/10ps

module tb_mid;

  localparam int SEGMENTS = 5;
  localparam int BEATS = 1024;
  localparam int LANE_STAGES = 8;
  localparam int LATENCY = 11;
  localparam int COPY_CYCLES = 260;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // Unit wiring
  logic         job_valid;
  logic         job_metric;
  logic         job_pair;
  logic         job_take;
  logic         pair_release;
  logic         pair_release_id;
  logic         metric_copy_done;
  logic [3:0]   lb_read_enable;
  logic [7:0]   lb_read_address;
  logic [63:0]  lb_read_data [4];
  logic         can_issue;
  logic         issue;
  logic         s0_valid;
  logic [31:0]  s0_cells;
  logic         s0_last;
  logic         pipe_busy;
  logic         decode_busy;
  logic         metric_write_enable;
  logic [5:0]   metric_write_address;
  logic [511:0] metric_write_data;

  logic         shadow_write_enable = 1'b0;
  logic [1:0]   shadow_write_table = 2'd0;
  logic [4:0]   shadow_write_index = 5'd0;
  logic [63:0]  shadow_write_data = 64'd0;
  logic         apply_region;
  logic         apply_prior;
  logic         apply_control;
  logic         lookup_last_now;

  logic         s2_valid [2];
  logic [5:0]   s2_region [2];
  logic [31:0]  s2_prior [2];
  logic [1:0]   s2_shift [2];
  logic         s2_last [2];

  logic         lane_valid [2];
  logic         lane_last [2];
  logic [19:0]  lane_llr [2];

  logic [39:0]  llr_data;
  logic         llr_valid;
  logic         llr_last;
  logic         llr_ready = 1'b1;

  scone_transpose u_transpose (
    .clk                  (clk),
    .reset                (reset),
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

  scone_decode u_decode (
    .clk                 (clk),
    .reset               (reset),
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

  scone_output u_output (
    .clk         (clk),
    .reset       (reset),
    .core_reset  (reset),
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

  // Line buffer models with registered reads
  logic [63:0] lb_memory [4][256];

  for (genvar lb = 0; lb < 4; lb++) begin : g_lb
    always @(posedge clk) begin
      if (lb_read_enable[lb]) begin
        lb_read_data[lb] <= lb_memory[lb][lb_read_address];
      end
    end
  end

  // Lane model
  // Stages 3 to 10 are a plain delay, and stage 11 packs the lookups into a 20-bit
  // code that the checker recomputes from the tables.
  function automatic logic [19:0] lane_code(input logic [5:0] region, input logic [31:0] prior,
                                            input logic [1:0] shift);
    return {shift, region, prior[7:0] ^ prior[15:8], prior[19:16] ^ prior[27:24] ^ prior[31:28]};
  endfunction

  logic        delay_valid [2][LANE_STAGES];
  logic        delay_last [2][LANE_STAGES];
  logic [19:0] delay_code [2][LANE_STAGES];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always @(posedge clk) begin
      if (reset) begin
        for (int stage = 0; stage < LANE_STAGES; stage++) begin
          delay_valid[lane][stage] <= 1'b0;
        end
      end else begin
        delay_valid[lane][0] <= s2_valid[lane];
        for (int stage = 1; stage < LANE_STAGES; stage++) begin
          delay_valid[lane][stage] <= delay_valid[lane][stage - 1];
        end
      end
      delay_last[lane][0] <= s2_last[lane];
      delay_code[lane][0] <= lane_code(s2_region[lane], s2_prior[lane], s2_shift[lane]);
      for (int stage = 1; stage < LANE_STAGES; stage++) begin
        delay_last[lane][stage] <= delay_last[lane][stage - 1];
        delay_code[lane][stage] <= delay_code[lane][stage - 1];
      end
    end

    assign lane_valid[lane] = delay_valid[lane][LANE_STAGES - 1];
    assign lane_last[lane] = delay_last[lane][LANE_STAGES - 1];
    assign lane_llr[lane] = delay_code[lane][LANE_STAGES - 1];
  end

  assign pipe_busy = decode_busy || delay_valid[0][0];

  // Reference tables and data
  logic [5:0]  region_table [2][256];
  logic [31:0] prior_table [2][16];
  logic [1:0]  control_table [2];
  logic [63:0] segment_words [SEGMENTS][512];
  logic [63:0] metric_words [512];
  int          segment_table [SEGMENTS];
  logic        corrupt_region;

  // Inverse Gray code
  function automatic int gray_to_state(input int code);
    int state;
    state = code & 8;
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      state = state | ((((state >> (bit_index + 1)) ^ (code >> bit_index)) & 1) << bit_index);
    end
    return state;
  endfunction

  // Trailing zeros
  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    if (value == 0) begin
      return 0;
    end
    while (((value >> count) & 1) == 0) begin
      count++;
    end
    return count;
  endfunction

  // Plane bit of a cell_index
  function automatic int plane_bit(input int segment, input int plane, input int cell_index);
    return int'(segment_words[segment][plane * 32 + cell_index / 64][cell_index % 64]);
  endfunction

  // Expected lane code of a cell_index
  function automatic logic [19:0] expected_code(input int segment, input int cell_index);
    int hard;
    int neighbour_code;
    int state;
    int neighbour;
    int low_page;
    int high_page;
    int soft_low;
    int soft_high;
    int index;
    int table_set;
    hard = 0;
    neighbour_code = 0;
    for (int page = 0; page < 4; page++) begin
      hard = hard | (plane_bit(segment, page, cell_index) << page);
      neighbour_code = neighbour_code | (plane_bit(segment, 12 + page, cell_index) << page);
    end
    state = gray_to_state(hard);
    neighbour = gray_to_state(neighbour_code);
    low_page = (state == 0) ? 0 : trailing_zeros(state);
    high_page = (state == 15) ? 0 : trailing_zeros(state + 1);
    soft_low = 2 * plane_bit(segment, 8 + low_page, cell_index) + plane_bit(segment, 4 + low_page, cell_index);
    soft_high = 2 * plane_bit(segment, 8 + high_page, cell_index) + plane_bit(segment, 4 + high_page, cell_index);
    index = 16 * state + 4 * soft_high + soft_low;
    table_set = segment_table[segment];
    return lane_code(region_table[table_set][index], prior_table[table_set][neighbour],
                     control_table[table_set]);
  endfunction

  // Shadow writes
  task automatic write_shadow(input logic [1:0] table_id, input int index, input logic [63:0] data);
    @(posedge clk);
    shadow_write_enable <= 1'b1;
    shadow_write_table <= table_id;
    shadow_write_index <= 5'(index);
    shadow_write_data <= data;
    @(posedge clk);
    shadow_write_enable <= 1'b0;
  endtask

  task automatic load_shadows(input int table_set);
    logic [63:0] word;
    for (int word_index = 0; word_index < 32; word_index++) begin
      word = {$urandom, $urandom};
      for (int entry = 0; entry < 8; entry++) begin
        word[8 * entry +: 6] = region_table[table_set][8 * word_index + entry];
      end
      if (corrupt_region && table_set == 1 && word_index == 5) begin
        word[5:0] = ~word[5:0];
      end
      write_shadow(2'd0, word_index, word);
    end
    for (int word_index = 0; word_index < 8; word_index++) begin
      write_shadow(2'd1, word_index, {prior_table[table_set][2 * word_index + 1],
                                      prior_table[table_set][2 * word_index]});
    end
    write_shadow(2'd2, 0, {$urandom, $urandom_range(1023, 0), control_table[table_set]});
  endtask

  // Table apply, as the packet decoder does it for set 1 after segment 0
  logic apply_pending = 1'b0;
  logic apply_at_once = 1'b0;

  assign apply_region = apply_at_once || (apply_pending && lookup_last_now);
  assign apply_prior = apply_at_once || (apply_pending && lookup_last_now);
  assign apply_control = apply_at_once || (apply_pending && lookup_last_now);

  always @(posedge clk) begin
    if (lookup_last_now) begin
      apply_pending <= 1'b0;
    end
  end

  task automatic apply_now;
    apply_at_once <= 1'b1;
    @(posedge clk);
    apply_at_once <= 1'b0;
  endtask

  // Job queue, as the packet decoder keeps it
  logic job_queue_metric [16];
  logic job_queue_pair [16];
  int   job_head = 0;
  int   job_tail = 0;

  assign job_valid = job_head != job_tail;
  assign job_metric = job_queue_metric[job_head % 16];
  assign job_pair = job_queue_pair[job_head % 16];

  always @(posedge clk) begin
    if (job_take) begin
      if (!job_valid) begin
        error("job taken from an empty queue");
      end
      job_head <= job_head + 1;
    end
  end

  task automatic queue_job(input logic metric, input logic pair);
    job_queue_metric[job_tail % 16] = metric;
    job_queue_pair[job_tail % 16] = pair;
    job_tail = job_tail + 1;
  endtask

  // Fill a buffer pair from the staging words
  logic [63:0] words [512];

  task automatic fill_pair(input int pair);
    for (int word_index = 0; word_index < 512; word_index++) begin
      lb_memory[pair + 2 * (word_index / 256)][word_index % 256] = words[word_index];
    end
  endtask

  // Errors
  int errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Release order
  int releases = 0;
  logic release_metric_expected [16];
  logic release_pair_expected [16];

  always @(posedge clk) begin
    if (!reset && pair_release) begin
      if (pair_release_id != release_pair_expected[releases]) begin
        error($sformatf("release %0d names pair %0d", releases, pair_release_id));
      end
      if (metric_copy_done != release_metric_expected[releases]) begin
        error($sformatf("release %0d has metric_copy_done %0d", releases, metric_copy_done));
      end
      releases <= releases + 1;
    end else if (!reset && metric_copy_done) begin
      error("metric_copy_done without pair_release");
    end
  end

  // Metric copy checks
  int metric_rows = 0;
  int copy_start = -1;
  int copy_cycles = -1;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && job_take && job_metric) begin
      copy_start <= cycle;
      if (s0_valid || decode_busy || delay_valid[0][0] || delay_valid[1][0]) begin
        error("metric copy started with cells in stages 0 to 3");
      end
    end
    if (!reset && metric_copy_done) begin
      copy_cycles <= cycle - copy_start + 1;
    end
  end

  logic [511:0] expected_row;

  always @(posedge clk) begin
    if (!reset && metric_write_enable) begin
      for (int word_index = 0; word_index < 8; word_index++) begin
        expected_row[64 * word_index +: 64] = metric_words[8 * metric_write_address + word_index];
      end
      if (metric_write_data !== expected_row) begin
        error($sformatf("metric row %0d has wrong data", metric_write_address));
      end
      if (metric_write_address != 6'((metric_rows % 2) * 32 + metric_rows / 2)) begin
        error($sformatf("metric write %0d goes to row %0d", metric_rows, metric_write_address));
      end
      if (s2_valid[0] || delay_valid[0][0] || s0_valid || decode_busy) begin
        error("metric write while cells are in stages 0 to 3");
      end
      metric_rows <= metric_rows + 1;
    end
  end

  // Output checker
  int beats = 0;
  int first_issue = -1;
  int first_beat = -1;
  int gaps = 0;
  int last_beat_cycle = -1;
  logic [39:0] expected_data;
  logic        ready_random = 1'b0;

  always @(posedge clk) begin
    if (!reset && s0_valid && first_issue < 0) begin
      first_issue <= cycle;
    end
    if (!reset && llr_valid && llr_ready) begin
      int segment;
      int beat;
      segment = beats / BEATS;
      beat = beats % BEATS;
      if (segment >= SEGMENTS) begin
        error("beat beyond the last segment");
      end else begin
        expected_data = {expected_code(segment, 2 * beat + 1), expected_code(segment, 2 * beat)};
        if (llr_data !== expected_data) begin
          error($sformatf("segment %0d beat %0d data %h expected %h", segment, beat, llr_data, expected_data));
        end
        if (llr_last !== (beat == BEATS - 1)) begin
          error($sformatf("segment %0d beat %0d last %b", segment, beat, llr_last));
        end
      end
      if (first_beat < 0) begin
        first_beat <= cycle;
      end
      if (segment < 2 && last_beat_cycle >= 0 && cycle != last_beat_cycle + 1) begin
        gaps <= gaps + 1;
      end
      last_beat_cycle <= cycle;
      beats <= beats + 1;
    end
    if (ready_random) begin
      llr_ready <= ($urandom_range(99, 0) < 45);
    end
  end

  // Random staging words
  task automatic random_words;
    for (int word_index = 0; word_index < 512; word_index++) begin
      words[word_index] = {$urandom, $urandom};
    end
  endtask

  task automatic keep_segment(input int segment);
    for (int word_index = 0; word_index < 512; word_index++) begin
      segment_words[segment][word_index] = words[word_index];
    end
  endtask

  task automatic wait_release(input int count);
    while (releases < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Test sequence
  int seed;

  initial begin
    corrupt_region = $test$plusargs("corrupt_region");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("tb_mid: seed %0d", seed);
    void'($urandom(seed));

    for (int table_set = 0; table_set < 2; table_set++) begin
      for (int entry = 0; entry < 256; entry++) begin
        region_table[table_set][entry] = 6'($urandom);
      end
      for (int neighbour = 0; neighbour < 16; neighbour++) begin
        prior_table[table_set][neighbour] = $urandom;
      end
      control_table[table_set] = 2'($urandom);
    end
    segment_table[0] = 0;
    for (int segment = 1; segment < SEGMENTS; segment++) begin
      segment_table[segment] = 1;
    end
    for (int row = 0; row < 16; row++) begin
      release_metric_expected[row] = 1'b0;
    end
    release_pair_expected[0] = 1'b0;
    release_pair_expected[1] = 1'b1;
    release_pair_expected[2] = 1'b0;
    release_metric_expected[2] = 1'b1;
    release_pair_expected[3] = 1'b1;
    release_pair_expected[4] = 1'b0;
    release_pair_expected[5] = 1'b1;

    wait_cycles(10);
    reset <= 1'b0;

    $display("tb_mid: loading table set 0 and applying it");
    load_shadows(0);
    apply_now();
    $display("tb_mid: loading table set 1 into the shadows");
    load_shadows(1);
    apply_pending = 1'b1;

    $display("tb_mid: segments 0 and 1 back to back, llr_ready held high");
    for (int segment = 0; segment < 2; segment++) begin
      random_words();
      keep_segment(segment);
      fill_pair(segment);
      queue_job(1'b0, 1'(segment));
    end

    wait_release(1);
    $display("tb_mid: metric packet queued behind segment 1");
    random_words();
    for (int word_index = 0; word_index < 512; word_index++) begin
      metric_words[word_index] = words[word_index];
    end
    fill_pair(0);
    queue_job(1'b1, 1'b0);

    wait_release(2);
    $display("tb_mid: segment 2 queued behind the metric copy");
    random_words();
    keep_segment(2);
    fill_pair(1);
    queue_job(1'b0, 1'b1);

    wait_release(3);
    $display("tb_mid: segments 3 and 4 with random llr_ready");
    ready_random = 1'b1;
    random_words();
    keep_segment(3);
    fill_pair(0);
    queue_job(1'b0, 1'b0);

    wait_release(4);
    random_words();
    keep_segment(4);
    fill_pair(1);
    queue_job(1'b0, 1'b1);

    while (beats < SEGMENTS * BEATS) begin
      @(posedge clk);
    end
    wait_cycles(20);
    report();
    $finish;
  end

  // Stop a hung run
  always @(posedge clk) begin
    if (cycle == TIMEOUT) begin
      error($sformatf("time-out after %0d cycles", TIMEOUT));
      report();
      $finish;
    end
  end

  // Results
  task automatic report;
    $display("tb_mid: %0d beats of %0d, %0d metric rows of 64, %0d releases of 6",
             beats, SEGMENTS * BEATS, metric_rows, releases);
    $display("tb_mid: first beat %0d cycles after the first stage 0 pair", first_beat - first_issue);
    $display("tb_mid: metric copy took %0d cycles", copy_cycles);
    $display("tb_mid: %0d gaps in segments 0 and 1", gaps);
    if (beats != SEGMENTS * BEATS) begin
      error("not every beat arrived");
    end
    if (llr_valid) begin
      error("extra beat at the end");
    end
    if (metric_rows != 64) begin
      error("metric copy did not write 64 rows");
    end
    if (releases != 6) begin
      error("wrong number of pair releases");
    end
    if (first_beat - first_issue != LATENCY) begin
      error("latency from stage 0 to the port is not 11 cycles");
    end
    if (copy_cycles < 0 || copy_cycles > COPY_CYCLES) begin
      error("metric copy longer than 260 cycles");
    end
    if (gaps != 0) begin
      error("output gap between back-to-back segments");
    end
    if (errors == 0) begin
      $display("tb_mid: PASS");
    end else begin
      $display("tb_mid: FAIL with %0d errors", errors);
    end
  endtask

endmodule
