// LLR output FIFO and credits

module scone_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        issue,
  output logic        can_issue,

  input  logic        lane0_valid,
  input  logic        lane0_last,
  input  logic [19:0] lane0_llr,
  input  logic        lane1_valid,
  input  logic        lane1_last,
  input  logic [19:0] lane1_llr,

  output logic [39:0] llr_data,
  output logic        llr_valid,
  output logic        llr_last,
  input  logic        llr_ready
);

  // The head register is one of the 16 entries, so the body holds 15.
  localparam int BODY_DEPTH = 15;
  localparam int CREDITS = 16;

  logic        head_valid_q;
  logic [40:0] head_q;
  logic        head_last_q;
  logic [3:0]  write_pointer_q;
  logic [3:0]  read_pointer_q;
  logic [3:0]  body_count_q;
  logic [4:0]  credit_q;
  logic        can_issue_q;

  logic        write;
  logic [40:0] write_entry;
  logic        pop;
  logic        body_empty;
  logic        head_take_write;
  logic        push;
  logic        body_pop;
  logic [40:0] body_head;
  logic [4:0]  credit_next;

  // Both lanes carry the same pair, so lane 0 qualifies the write
  assign write = lane0_valid;
  assign write_entry = {lane0_last, lane1_llr, lane0_llr};

  // Port handshake
  // core_reset is the asynchronously set level, so no beat is taken in the cycle a reset starts.
  assign llr_valid = head_valid_q && !core_reset;
  assign llr_data = head_q[39:0];
  assign llr_last = head_last_q;
  assign pop = llr_valid && llr_ready;

  // Head and body moves
  assign body_empty = body_count_q == 4'd0;
  assign head_take_write = write && body_empty && (!head_valid_q || pop);
  assign push = write && !head_take_write;
  assign body_pop = pop && !body_empty;

  // Body storage
  // Every write lands in the slot at the write pointer, so llr_ready never reaches the
  // body clock gates. The pointer moves only on a real push.
  logic [40:0] body [BODY_DEPTH];

  for (genvar slot = 0; slot < BODY_DEPTH; slot++) begin : g_body
    logic        slot_enable;
    logic        slot_clk;
    logic [40:0] slot_q;

    assign slot_enable = write && write_pointer_q == 4'(slot);

    scone_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= write_entry;
    end

    assign body[slot] = slot_q;
  end

  assign body_head = body[read_pointer_q];

  // Head register
  always_ff @(posedge clk) begin
    if (body_pop || head_take_write) begin
      head_q <= body_empty ? write_entry : body_head;
    end
  end

  // Head last flag
  // The flag is reset with the valid, so llr_last is known from reset on.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_last_q <= 1'b0;
    end else if (body_pop || head_take_write) begin
      head_last_q <= body_empty ? write_entry[40] : body_head[40];
    end
  end

  // Pointers and head valid
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      body_count_q <= 4'd0;
    end else begin
      head_valid_q <= body_pop || head_take_write || (head_valid_q && !pop);
      if (push) begin
        write_pointer_q <= (write_pointer_q == 4'(BODY_DEPTH - 1)) ? 4'd0 : write_pointer_q + 4'd1;
      end
      if (body_pop) begin
        read_pointer_q <= (read_pointer_q == 4'(BODY_DEPTH - 1)) ? 4'd0 : read_pointer_q + 4'd1;
      end
      body_count_q <= body_count_q + {3'd0, push} - {3'd0, body_pop};
    end
  end

  // Credit counter
  assign credit_next = credit_q - {4'd0, issue} + {4'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 5'(CREDITS);
      can_issue_q <= 1'b1;
    end else begin
      credit_q <= credit_next;
      can_issue_q <= credit_next != 5'd0;
    end
  end

  assign can_issue = can_issue_q;

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !body_pop && body_count_q == 4'(BODY_DEPTH)));
      assert (credit_q <= 5'(CREDITS));
      assert (lane1_valid == lane0_valid);
      assert (!lane0_valid || lane1_last == lane0_last);
    end
  end

endmodule
