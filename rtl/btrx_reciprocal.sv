// Restoring division for floor(2^24 / n), one quotient bit a cycle from the top.
module btrx_reciprocal (
  input  logic       clk,
  input  logic       start,
  input  logic       advance,
  input  logic [7:0] divisor,       // held for the whole division
  output logic       quotient_bit
);

  logic [8:0] remainder;   // partial remainder, already shifted for the next bit
  logic [7:0] trial;

  // TRIAL SUBTRACTION
  // A difference that fits is below the divisor, so its low byte is all that is kept.
  // A zero divisor gives all ones, which only ever meets a zero sum.
  assign quotient_bit = remainder >= {1'b0, divisor};

  assign trial = remainder[7:0] - divisor;

  // REMAINDER
  // The dividend has a single one, which enters with the start value.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 9'd1;
    end else if (advance) begin
      remainder <= {quotient_bit ? trial : remainder[7:0], 1'b0};
    end
  end

endmodule
