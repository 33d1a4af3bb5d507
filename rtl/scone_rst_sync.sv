// Reset synchronizer chain

module scone_rst_sync #(
  parameter int STAGES = 2,
  parameter bit FORCE_VALUE = 1'b1
) (
  input  logic clk,
  input  logic force_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage_qn;

  // Each stage feeds QN straight into the next, so the stored sense alternates along the
  // chain. Even stages hold the inverse of the chain value, odd stages hold it as is, and
  // the async pin of each stage is picked so that force_n low drives FORCE_VALUE everywhere.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam bit FORCED_QN = (stage % 2 == 0) ? !FORCE_VALUE : FORCE_VALUE;

    logic stage_d;
    logic stage_resetn;
    logic stage_setn;

    if (stage == 0) begin : g_first
      assign stage_d = d;
    end else begin : g_next
      assign stage_d = stage_qn[stage-1];
    end

    if (FORCED_QN) begin : g_force_high
      assign stage_resetn = force_n;
      assign stage_setn = 1'b1;
    end else begin : g_force_low
      assign stage_resetn = 1'b1;
      assign stage_setn = force_n;
    end

    DFFASRHQNx1_ASAP7_75t_R u_flop (
      .CLK    (clk),
      .D      (stage_d),
      .QN     (stage_qn[stage]),
      .RESETN (stage_resetn),
      .SETN   (stage_setn)
    );
  end

  // Restore the sense after an odd chain
  if (STAGES % 2 == 1) begin : g_odd
    assign q = !stage_qn[STAGES-1];
  end else begin : g_even
    assign q = stage_qn[STAGES-1];
  end

endmodule
