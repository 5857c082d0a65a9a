// Population count of 63 bits, with the group sums registered and their total formed in the next cycle.
module btrx_popcount (
  input  logic        clk,
  input  logic [62:0] bits,
  output logic [5:0]  count
);

  // GROUPS OF 21
  logic [2:0][4:0] group_sum;
  logic [2:0][4:0] group_count;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_sum[g] = '0;
      for (int b = 0; b < 21; b++) begin
        group_sum[g] = group_sum[g] + 5'(bits[21*g+b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_count <= group_sum;
  end

  // TOTAL
  assign count = 6'(group_count[0]) + 6'(group_count[1]) + 6'(group_count[2]);

endmodule
