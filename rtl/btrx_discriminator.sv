// Hard-decision discriminator: sign of the phase step from the previous beat at each sample phase.
module btrx_discriminator (
  input  logic        clk,
  input  logic [31:0] data,
  input  logic [31:0] previous,
  output logic        decision_a,
  output logic        decision_b
);

  // SAMPLES
  logic signed [7:0] i0;
  logic signed [7:0] q0;
  logic signed [7:0] i1;
  logic signed [7:0] q1;
  logic signed [7:0] i0_previous;
  logic signed [7:0] q0_previous;
  logic signed [7:0] i1_previous;
  logic signed [7:0] q1_previous;

  assign i0          = data[7:0];
  assign q0          = data[15:8];
  assign i1          = data[23:16];
  assign q1          = data[31:24];
  assign i0_previous = previous[7:0];
  assign q0_previous = previous[15:8];
  assign i1_previous = previous[23:16];
  assign q1_previous = previous[31:24];

  // PRODUCTS
  logic signed [15:0] product_a_plus;
  logic signed [15:0] product_a_minus;
  logic signed [15:0] product_b_plus;
  logic signed [15:0] product_b_minus;

  always_ff @(posedge clk) begin
    product_a_plus  <= i0_previous * q0;
    product_a_minus <= q0_previous * i0;
    product_b_plus  <= i1_previous * q1;
    product_b_minus <= q1_previous * i1;
  end

  // DECISIONS
  // Compare the products instead of subtracting them, since only the signs of c_a and c_b are used. The decisions then
  // wait a cycle for the distance counts of the older symbols.
  logic step_a;
  logic step_b;

  always_ff @(posedge clk) begin
    step_a     <= (product_a_plus > product_a_minus);
    step_b     <= (product_b_plus > product_b_minus);
    decision_a <= step_a;
    decision_b <= step_b;
  end

endmodule
