// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MIN_WINDOW = 64;

  logic buf_clk = 1'b0;
  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold the block in shift mode with both resets released
  scone_sdm dut (
    .buf_clk(buf_clk),
    .buf_rst_n(1'b1),
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(),
    .llr_data(),
    .llr_valid(),
    .llr_last(),
    .llr_ready(1'b0),
    .err_packet(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in phase at 100 MHz
  always #5 buf_clk = ~buf_clk;
  always #5 core_clk = ~core_clk;

  int cycles;
  int report_length [CHAINS];
  int report_invert [CHAINS];
  bit [CHAINS-1:0] loaded [];
  bit [CHAINS-1:0] unloaded [];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Count bits of one chain that differ at a given delay and inversion
  function automatic int mismatches(int chain, int delay, int invert, int limit);
    int count = 0;
    bit [CHAINS-1:0] out_word;
    bit [CHAINS-1:0] in_word;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      out_word = unloaded[cycle];
      in_word = loaded[cycle - delay];
      if (out_word[chain] != (in_word[chain] ^ invert[0])) begin
        count++;
        if (count >= limit) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  initial begin
    int failures;
    int longest;

    // Read the chain report figures
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $display("scan: FAIL, no report figures for chain %0d", chain);
        $fatal(1);
      end
      report_length[chain] = length;
      report_invert[chain] = invert;
      longest = length > longest ? length : longest;
    end

    // Shift every flop's content out once, with a margin
    cycles = 2 * longest + 2 * MIN_WINDOW;
    loaded = new[cycles];
    unloaded = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1357_9bdf ^ (32'h0101_0101 * (chain + 1));
    end
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Sample scan_out, then drive the next bit, at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      unloaded[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      loaded[cycle] = scan_in;
      if (cycle % 1000 == 999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Measure each chain and compare with the report
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured_length;
      int measured_invert;
      int errors;

      measured_length = -1;
      measured_invert = 0;
      for (int delay = 1; delay <= cycles - MIN_WINDOW && measured_length < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (measured_length < 0 && mismatches(chain, delay, invert, 1) == 0) begin
            measured_length = delay;
            measured_invert = invert;
          end
        end
      end
      errors = mismatches(chain, report_length[chain], report_invert[chain], cycles);
      if (measured_length == report_length[chain] && measured_invert == report_invert[chain] && errors == 0) begin
        $display("scan: chain %0d PASS, length %0d %0s, %0d bits compared",
                 chain, measured_length, measured_invert ? "invert" : "keep",
                 cycles - report_length[chain]);
      end else begin
        failures++;
        if (measured_length < 0) begin
          $display("scan: chain %0d FAIL, no length up to %0d matches (report %0d %0s), %0d of %0d bits wrong",
                   chain, cycles - MIN_WINDOW, report_length[chain],
                   report_invert[chain] ? "invert" : "keep", errors, cycles - report_length[chain]);
        end else begin
          $display("scan: chain %0d FAIL, measured %0d %0s against report %0d %0s, %0d of %0d bits wrong",
                   chain, measured_length, measured_invert ? "invert" : "keep", report_length[chain],
                   report_invert[chain] ? "invert" : "keep", errors, cycles - report_length[chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("scan: PASS, %0d chains", CHAINS);
      $finish;
    end else begin
      $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
