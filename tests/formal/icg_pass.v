// Clock gate model for proofs whose cone holds no gated register: the clock passes.
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK;
endmodule
