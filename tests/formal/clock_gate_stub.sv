// Stand-in for the kit's clock gate in the decoder's select proof; the slots it clocks take no part in it.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
