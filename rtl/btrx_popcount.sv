// Pipelined population count of 63 bits.
module btrx_popcount (
  input  logic        clk,
  input  logic [62:0] bits,
  output logic [5:0]  count
);

  // GROUPS OF EIGHT
  logic [63:0]     padded;
  logic [7:0][3:0] group_sum;
  logic [7:0][3:0] group_count;

  assign padded = {1'b0, bits};

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_sum[g] = '0;
      for (int b = 0; b < 8; b++) begin
        group_sum[g] = group_sum[g] + 4'(padded[8*g+b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_count <= group_sum;
  end

  // HALVES
  logic [1:0][5:0] half_count;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_count[h] <= 6'(group_count[4*h]) + 6'(group_count[4*h+1]) + 6'(group_count[4*h+2]) + 6'(group_count[4*h+3]);
    end
  end

  // TOTAL
  always_ff @(posedge clk) begin
    count <= half_count[0] + half_count[1];
  end

endmodule
