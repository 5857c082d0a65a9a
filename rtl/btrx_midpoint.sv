// Pass-2 midpoint phases: a half-sample interpolator, its own CORDIC pipeline and offset removal.
module btrx_midpoint (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,        // job taken
  input  logic            timing,       // p*, held through pass 2
  input  logic [15:0]     offset,       // f, held through pass 2
  input  logic            pair_valid,   // pass-2 samples k and k + 1 in the lanes, k even
  input  logic            pair_last,    // k + 1 is N - 1
  input  logic [1:0][15:0] pair,        // I in [7:0], Q in [15:8]
  output logic            mid_valid,
  output logic [15:0]     mid_psi       // theta1 of the next symbol
);

  localparam int CORDIC_DEPTH = 13;

  // SAMPLE HISTORY
  // Samples before the burst count as zero, so the history is cleared with each job.
  logic        filled;
  logic [15:0] held_even;    // pair before
  logic [15:0] held_odd;
  logic [15:0] older_odd;    // odd sample of the pair before that
  logic        flush;        // tap k + 1 of the last symbol lies past the burst

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled    <= 1'b0;
      held_even <= '0;
      held_odd  <= '0;
      older_odd <= '0;
      flush     <= 1'b0;
    end else if (clear) begin
      filled    <= 1'b0;
      held_even <= '0;
      held_odd  <= '0;
      older_odd <= '0;
      flush     <= 1'b0;
    end else begin
      if (pair_valid) begin
        filled    <= 1'b1;
        held_even <= pair[0];
        held_odd  <= pair[1];
        older_odd <= held_odd;
      end
      flush <= pair_valid && pair_last && timing;
    end
  end

  // TAPS
  // At p* = 0 the symbol sample is the even one of this pair, at p* = 1 the odd one of the pair
  // before, whose last tap is the even sample of this pair.
  logic [15:0] tap_far_early;
  logic [15:0] tap_near_early;
  logic [15:0] tap_near_late;
  logic [15:0] tap_far_late;
  logic [15:0] next_even;

  assign next_even = flush ? 16'd0 : pair[0];

  assign tap_far_early  = timing ? older_odd : held_even;
  assign tap_near_early = timing ? held_even : held_odd;
  assign tap_near_late  = timing ? held_odd : pair[0];
  assign tap_far_late   = timing ? next_even : pair[1];

  // PAIR SUMS
  logic                 sum_valid;
  logic [1:0][8:0]      near_sum;   // [Q, I]
  logic [1:0][8:0]      far_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= (pair_valid && filled) || flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      near_sum[a] <= 9'($signed(tap_near_early[8 * a +: 8])) + 9'($signed(tap_near_late[8 * a +: 8]));
      far_sum[a]  <= 9'($signed(tap_far_early[8 * a +: 8])) + 9'($signed(tap_far_late[8 * a +: 8]));
    end
  end

  // WEIGHTING
  // 19 near - 3 far, written as 16 near + 3 (near - far), then halved into the CORDIC's range.
  logic            weight_valid;
  logic [1:0][12:0] weighted;
  logic [1:0][9:0]  spread;
  logic [1:0][13:0] total;

  for (genvar a = 0; a < 2; a++) begin : g_axis
    assign spread[a] = 10'($signed(near_sum[a])) - 10'($signed(far_sum[a]));
    assign total[a]  = {near_sum[a][8], near_sum[a], 4'd0} + 14'($signed({spread[a], 1'b0})) + 14'($signed(spread[a]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      weighted[a] <= total[a][13:1];
    end
  end

  // CORDIC
  logic [15:0] phase;

  btrx_cordic #(
    .WIDTH (13),
    .SCALE (0)
  ) u_cordic (
    .clk    (clk),
    .sample ({weighted[1], weighted[0]}),
    .phase  (phase)
  );

  logic [CORDIC_DEPTH-1:0] tag_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[CORDIC_DEPTH-2:0], weight_valid};
    end
  end

  // OFFSET REMOVAL
  // Symbol j sits at sample 2j + 1.5 - p*, so its ramp starts at (1 - p*) f + (f >>> 1) and
  // grows by 2f a symbol.
  logic [15:0] ramp;

  always_ff @(posedge clk) begin
    if (pair_valid && !filled) begin
      ramp <= (timing ? 16'd0 : offset) + {offset[15], offset[15:1]};
    end else if (tag_valid[CORDIC_DEPTH-1]) begin
      ramp <= ramp + {offset[14:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= tag_valid[CORDIC_DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    mid_psi <= phase - ramp;
  end

endmodule
