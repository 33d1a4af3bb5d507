// Clock gate model

// The Liberty reader leaves out integrated clock gates, so this model stands
// in for the kit cell. The enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Larger drives, sized up by the clock slew repair
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
