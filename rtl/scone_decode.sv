// State decode and table lookup

module scone_decode (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        s0_valid,
  input  logic [31:0] s0_cells,
  input  logic        s0_last,

  input  logic        shadow_write_enable,
  input  logic [1:0]  shadow_write_table,
  input  logic [4:0]  shadow_write_index,
  input  logic [63:0] shadow_write_data,
  input  logic        apply_region,
  input  logic        apply_prior,
  input  logic        apply_control,

  output logic        lookup_last_now,
  output logic        pipe_busy,

  output logic        lane0_s2_valid,
  output logic [5:0]  lane0_s2_region,
  output logic [31:0] lane0_s2_prior,
  output logic [1:0]  lane0_s2_shift,
  output logic        lane0_s2_last,

  output logic        lane1_s2_valid,
  output logic [5:0]  lane1_s2_region,
  output logic [31:0] lane1_s2_prior,
  output logic [1:0]  lane1_s2_shift,
  output logic        lane1_s2_last
);

  localparam logic [1:0] TABLE_REGION = 2'd0;
  localparam logic [1:0] TABLE_PRIOR = 2'd1;
  localparam logic [1:0] TABLE_CONTROL = 2'd2;

  // Inverse Gray code
  function automatic logic [3:0] gray_to_state(input logic [3:0] code);
    logic [3:0] state;
    state[3] = code[3];
    state[2] = state[3] ^ code[2];
    state[1] = state[2] ^ code[1];
    state[0] = state[1] ^ code[0];
    return state;
  endfunction

  // Trailing zeros, 0 for a zero input
  function automatic logic [1:0] trailing_zeros(input logic [3:0] value);
    if (value[0]) begin
      return 2'd0;
    end else if (value[1]) begin
      return 2'd1;
    end else if (value[2]) begin
      return 2'd2;
    end else if (value[3]) begin
      return 2'd3;
    end
    return 2'd0;
  endfunction

  // Region table index of one cell
  function automatic logic [7:0] region_index(input logic [15:0] planes);
    logic [3:0] state;
    logic [3:0] state_plus_one;
    logic [1:0] page_low;
    logic [1:0] page_high;
    logic [1:0] soft_low;
    logic [1:0] soft_high;
    state = gray_to_state(planes[3:0]);
    state_plus_one = state + 4'd1;
    page_low = trailing_zeros(state);
    page_high = trailing_zeros(state_plus_one);
    soft_low = {planes[{2'b10, page_low}], planes[{2'b01, page_low}]};
    soft_high = {planes[{2'b10, page_high}], planes[{2'b01, page_high}]};
    return {state, soft_high, soft_low};
  endfunction

  // Region shadow, written one payload word at a time
  logic [47:0] region_word [32];

  for (genvar word = 0; word < 32; word++) begin : g_region_shadow
    logic        word_enable;
    logic        word_clk;
    logic [47:0] word_q;

    assign word_enable = shadow_write_enable && shadow_write_table == TABLE_REGION && shadow_write_index == 5'(word);

    scone_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int entry = 0; entry < 8; entry++) begin
        word_q[6 * entry +: 6] <= shadow_write_data[8 * entry +: 6];
      end
    end

    assign region_word[word] = word_q;
  end

  // Prior shadow, two neighbour states per payload word
  logic [63:0] prior_word [8];

  for (genvar word = 0; word < 8; word++) begin : g_prior_shadow
    logic        word_enable;
    logic        word_clk;
    logic [63:0] word_q;

    assign word_enable = shadow_write_enable && shadow_write_table == TABLE_PRIOR && shadow_write_index == 5'(word);

    scone_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= shadow_write_data;
    end

    assign prior_word[word] = word_q;
  end

  // Control shadow
  logic [1:0] control_shadow_q;

  always_ff @(posedge clk) begin
    if (shadow_write_enable && shadow_write_table == TABLE_CONTROL) begin
      control_shadow_q <= shadow_write_data[1:0];
    end
  end

  // Live region table, kept as one 256-bit vector per region bit
  logic region_live_clk;
  logic [255:0] region_live [6];

  scone_clock_gate u_gate_region_live (
    .clk       (clk),
    .enable    (apply_region),
    .scan_en   (scan_en),
    .gated_clk (region_live_clk)
  );

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_region_live
    logic [255:0] shadow_bits;
    logic [255:0] live_q;

    for (genvar entry = 0; entry < 256; entry++) begin : g_entry
      assign shadow_bits[entry] = region_word[entry / 8][6 * (entry % 8) + bit_index];
    end

    always_ff @(posedge region_live_clk) begin
      live_q <= shadow_bits;
    end

    assign region_live[bit_index] = live_q;
  end

  // Live prior table, kept as one 16-entry array per class
  logic prior_live_clk;
  logic [7:0] prior_live [4][16];

  scone_clock_gate u_gate_prior_live (
    .clk       (clk),
    .enable    (apply_prior),
    .scan_en   (scan_en),
    .gated_clk (prior_live_clk)
  );

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_prior_live
    for (genvar neighbour = 0; neighbour < 16; neighbour++) begin : g_entry
      logic [7:0] live_q;

      always_ff @(posedge prior_live_clk) begin
        live_q <= prior_word[neighbour / 2][32 * (neighbour % 2) + 8 * class_index +: 8];
      end

      assign prior_live[class_index][neighbour] = live_q;
    end
  end

  // Live control
  logic [1:0] control_live_q;

  always_ff @(posedge clk) begin
    if (apply_control) begin
      control_live_q <= control_shadow_q;
    end
  end

  // Stage 1 valid
  logic s1_valid_q;
  logic s1_last_q;
  logic s1_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_valid;
    end
  end

  scone_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (s0_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_last_q <= s0_last;
  end

  assign lookup_last_now = s1_valid_q && s1_last_q;

  // Stage 2 control
  logic       s2_valid_q;
  logic       s2_clk;
  logic [1:0] s2_shift_q;
  logic       s2_last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  scone_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (s1_valid_q),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_shift_q <= control_live_q;
    s2_last_q <= s1_last_q;
  end

  // Per-lane stages 1 and 2
  // Each region bit and each prior class has its own copy of the index or neighbour
  // register, so no register drives more than one lookup tree. The keep attribute
  // stops synthesis from merging the copies.
  logic [5:0]  s2_region [2];
  logic [31:0] s2_prior [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [15:0] planes;
    logic [7:0]  index;
    logic [3:0]  neighbour;
    logic [5:0]  region;
    logic [31:0] prior;

    // Decode the cell
    assign planes = s0_cells[16 * lane +: 16];
    assign index = region_index(planes);
    assign neighbour = gray_to_state(planes[15:12]);

    // Look up the region
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_region
      logic [7:0] index_q;
      logic       bit_q;

      (* keep *)
      always_ff @(posedge s1_clk) begin
        index_q <= index;
      end

      always_ff @(posedge s2_clk) begin
        bit_q <= region_live[bit_index][index_q];
      end

      assign region[bit_index] = bit_q;
    end

    // Look up the priors
    for (genvar class_index = 0; class_index < 4; class_index++) begin : g_prior
      logic [3:0] neighbour_q;
      logic [7:0] class_q;

      (* keep *)
      always_ff @(posedge s1_clk) begin
        neighbour_q <= neighbour;
      end

      always_ff @(posedge s2_clk) begin
        class_q <= prior_live[class_index][neighbour_q];
      end

      assign prior[8 * class_index +: 8] = class_q;
    end

    assign s2_region[lane] = region;
    assign s2_prior[lane] = prior;
  end

  assign pipe_busy = s0_valid || s1_valid_q || s2_valid_q;

  assign lane0_s2_valid = s2_valid_q;
  assign lane0_s2_region = s2_region[0];
  assign lane0_s2_prior = s2_prior[0];
  assign lane0_s2_shift = s2_shift_q;
  assign lane0_s2_last = s2_last_q;

  assign lane1_s2_valid = s2_valid_q;
  assign lane1_s2_region = s2_region[1];
  assign lane1_s2_prior = s2_prior[1];
  assign lane1_s2_shift = s2_shift_q;
  assign lane1_s2_last = s2_last_q;

endmodule
