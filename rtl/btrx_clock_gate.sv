// Integrated clock gate of the kit, with its test enable on scan_en.
module btrx_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate. Flops behind it then see clock edges during reset and leave it in
  // their reset state, also where reset was already low when simulation started.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
