// max* operator

module scone_maxstar #(
    parameter int WIDTH = 10
) (
    input  logic [WIDTH-1:0] u,
    input  logic [WIDTH-1:0] v,
    output logic [WIDTH-1:0] result
);

  // Correction in quarter nats for a difference below 16
  function automatic logic [1:0] correction(input logic [3:0] difference);
    if (difference == 4'd0) begin
      correction = 2'd3;
    end else if (difference <= 4'd3) begin
      correction = 2'd2;
    end else if (difference <= 4'd8) begin
      correction = 2'd1;
    end else begin
      correction = 2'd0;
    end
  endfunction

  logic [WIDTH:0] u_minus_v;
  logic [3:0] v_minus_u_low;
  logic v_greater;
  logic u_far;
  logic v_far;

  // Form both differences
  // Only the low four bits of v - u are needed, because its far flag follows
  // from the high bits of u - v.
  assign u_minus_v = {1'b0, u} - {1'b0, v};
  assign v_minus_u_low = v[3:0] - u[3:0];
  assign v_greater = u_minus_v[WIDTH];

  // Flag a difference of 16 or more
  assign u_far = |u_minus_v[WIDTH-1:4];
  assign v_far = ~&u_minus_v[WIDTH-1:4] | (v_minus_u_low == 4'd0);

  logic [1:0] u_step;
  logic [1:0] v_step;
  logic [WIDTH-1:0] u_corrected;
  logic [WIDTH-1:0] v_corrected;

  // Correct both candidates beside the compare
  // A select among max + 0 to max + 3 was tried first and took almost twice
  // the cells for no gain in delay.
  assign u_step = u_far ? 2'd0 : correction(u_minus_v[3:0]);
  assign v_step = v_far ? 2'd0 : correction(v_minus_u_low);
  assign u_corrected = u + {{(WIDTH-2){1'b0}}, u_step};
  assign v_corrected = v + {{(WIDTH-2){1'b0}}, v_step};

  // Select by the late compare
  assign result = v_greater ? v_corrected : u_corrected;

endmodule
