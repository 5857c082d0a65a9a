// Sync-word correlator of one beat against the two active access codes, in both sample-phase histories.
module btrx_correlator (
  input  logic        clk,
  input  logic [63:1] history_a,     // decisions before the beat
  input  logic [63:1] history_b,
  input  logic        decision_a,    // the beat's own decisions, three cycles after the histories
  input  logic        decision_b,
  input  logic [63:0] code0,
  input  logic [63:0] code1,
  input  logic [7:0]  uap0,
  input  logic [7:0]  uap1,
  input  logic [5:0]  max_dist,
  input  logic [1:0]  code_enable,
  output logic        hit,
  output logic        code,
  output logic [7:0]  uap
);

  // ACTIVE SET SNAPSHOT
  typedef struct packed {
    logic [1:0] last_bit;
    logic [7:0] uap0;
    logic [7:0] uap1;
  } setting_t;

  setting_t   setting_2;
  setting_t   setting_3;
  setting_t   setting_4;
  logic [1:0] enable_2;
  logic [5:0] max_dist_2;

  // The rest of the active set travels with the beat from the cycle its histories meet the codes. An APPLY in between
  // then cannot pair an old sync word with a new distance, enable, last bit or UAP.
  always_ff @(posedge clk) begin
    setting_2.last_bit <= {code1[63], code0[63]};
    setting_2.uap0     <= uap0;
    setting_2.uap1     <= uap1;
    enable_2           <= code_enable;
    max_dist_2         <= max_dist;
    setting_3          <= setting_2;
    setting_4          <= setting_3;
  end

  // OLDER SYMBOLS
  // Bits 62 to 0 of h' are history[63:1] and are counted before the decisions are known.
  logic [5:0] count_a0;
  logic [5:0] count_a1;
  logic [5:0] count_b0;
  logic [5:0] count_b1;

  btrx_popcount u_count_a0 (
    .clk   (clk),
    .bits  (history_a ^ code0[62:0]),
    .count (count_a0)
  );

  btrx_popcount u_count_a1 (
    .clk   (clk),
    .bits  (history_a ^ code1[62:0]),
    .count (count_a1)
  );

  btrx_popcount u_count_b0 (
    .clk   (clk),
    .bits  (history_b ^ code0[62:0]),
    .count (count_b0)
  );

  btrx_popcount u_count_b1 (
    .clk   (clk),
    .bits  (history_b ^ code1[62:0]),
    .count (count_b1)
  );

  // DISTANCE AGAINST THE LIMIT
  // The newest symbol adds at most one, so the older symbols' count is reduced to two flags in stage 2. Under the
  // limit matches with either decision, at the limit only with the decision equal to the code's last bit.
  typedef struct packed {
    logic under;
    logic at;
  } margin_t;

  margin_t [3:0] margin_3;     // a0, a1, b0, b1
  margin_t [3:0] margin_4;

  always_ff @(posedge clk) begin
    margin_3[0] <= '{under: enable_2[0] && count_a0 < max_dist_2, at: enable_2[0] && count_a0 == max_dist_2};
    margin_3[1] <= '{under: enable_2[1] && count_a1 < max_dist_2, at: enable_2[1] && count_a1 == max_dist_2};
    margin_3[2] <= '{under: enable_2[0] && count_b0 < max_dist_2, at: enable_2[0] && count_b0 == max_dist_2};
    margin_3[3] <= '{under: enable_2[1] && count_b1 < max_dist_2, at: enable_2[1] && count_b1 == max_dist_2};
    margin_4    <= margin_3;
  end

  // NEWEST SYMBOL
  logic within_a0;
  logic within_a1;
  logic within_b0;
  logic within_b1;
  logic match0;
  logic match1;

  assign within_a0 = margin_4[0].under || (margin_4[0].at && decision_a == setting_4.last_bit[0]);
  assign within_a1 = margin_4[1].under || (margin_4[1].at && decision_a == setting_4.last_bit[1]);
  assign within_b0 = margin_4[2].under || (margin_4[2].at && decision_b == setting_4.last_bit[0]);
  assign within_b1 = margin_4[3].under || (margin_4[3].at && decision_b == setting_4.last_bit[1]);
  assign match0    = within_a0 | within_b0;
  assign match1    = within_a1 | within_b1;

  // CODE 0 FIRST
  assign hit  = match0 | match1;
  assign code = ~match0;
  assign uap  = match0 ? setting_4.uap0 : setting_4.uap1;

endmodule
