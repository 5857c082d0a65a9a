// Restoring divider for the reciprocal floor(2^24 / M), one quotient bit a cycle.
module btrx_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  span,         // M, held for the whole division
  output logic [24:0] reciprocal,
  output logic        ready
);

  logic [8:0]  remainder;   // partial remainder, already shifted for the next bit
  logic [25:0] quotient;    // a marker bit runs ahead of the quotient bits
  logic [7:0]  trial;
  logic        fits;

  // TRIAL SUBTRACTION
  // A difference that fits is below M, so its low byte is all that is kept.
  assign fits = remainder >= {1'b0, span};

  assign trial = remainder[7:0] - span;

  // QUOTIENT
  // The marker starts in bit 0 and reaches bit 25 with the last of the 25 quotient bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= 26'h2000000;
    end else if (start) begin
      quotient <= 26'd1;
    end else if (!quotient[25]) begin
      quotient <= {quotient[24:0], fits};
    end
  end

  // REMAINDER
  // The dividend has a single one, which enters with the start value.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 9'd1;
    end else if (!quotient[25]) begin
      remainder <= {fits ? trial : remainder[7:0], 1'b0};
    end
  end

  assign reciprocal = quotient[24:0];

  assign ready = quotient[25];

endmodule
