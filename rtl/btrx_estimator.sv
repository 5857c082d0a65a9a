// Pass-1 estimates: step energies per sample phase and the offset from the two step clusters.
module btrx_estimator #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,         // job taken
  input  logic [LANES-1:0]       phase_valid,   // pass-1 samples, contiguous from lane 0
  input  logic                   phase_last,    // carries sample N - 1
  input  logic [LANES-1:0][15:0] phase,
  output logic [15:0]            offset,        // f, held from ready until the next job
  output logic                   timing,        // p*
  output logic                   ready
);

  // STEP STAGE
  logic [15:0]            last_phase;
  logic                   have_last;
  logic [8:0]             sample_index;  // k of lane 0, exact up to the estimate window
  logic [2:0]             arriving;
  logic [15:0]            newest;
  logic [LANES-1:0][15:0] step;
  logic [LANES-1:0]       step_valid;    // k from 1 to M
  logic                   step_parity;   // k mod 2 of lane 0
  logic                   closing;
  logic                   step_close;    // step M is in this group

  always_comb begin
    newest = phase[0];
    arriving = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      if (phase_valid[j]) begin
        newest = phase[j];
      end
      arriving = arriving + {2'b00, phase_valid[j]};
    end
  end

  assign closing = phase_valid[0] && sample_index <= 9'd252 && (phase_last || sample_index + {6'd0, arriving} > 9'd252);

  // The estimates take only k up to 252, so the index may stop counting once it is past.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_last <= 1'b0;
      sample_index <= 9'd0;
      step_valid <= '0;
      step_parity <= 1'b0;
      step_close <= 1'b0;
    end else begin
      if (clear) begin
        have_last <= 1'b0;
        sample_index <= 9'd0;
      end else if (phase_valid[0]) begin
        have_last <= 1'b1;
        if (!sample_index[8]) begin
          sample_index <= sample_index + {6'd0, arriving};
        end
      end

      for (int j = 0; j < LANES; j++) begin
        step_valid[j] <= phase_valid[j] && (j > 0 || have_last) && sample_index + 9'(j) <= 9'd252;
      end
      step_parity <= sample_index[0];
      step_close <= closing;
    end
  end

  // The phase's bit 0 is always 1. Without a reset, synthesis ties it off as a constant that
  // the RTL reaches only after the first sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_phase <= '0;
    end else if (phase_valid[0]) begin
      last_phase <= newest;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_step
    logic [15:0] previous;

    if (j == 0) begin : g_first
      assign previous = last_phase;
    end else begin : g_next
      assign previous = phase[j - 1];
    end

    always_ff @(posedge clk) begin
      step[j] <= phase[j] - previous;
    end
  end

  // SUM STAGE
  // Lanes of even index carry steps of the parity of lane 0, so the cluster sums are formed per lane class
  // and registered by k parity.
  // The energies enter only as E_1 - E_0, with each magnitude formed as ones' complement plus a carry,
  // so that the negation joins the adder tree. A zero step belongs to the negative cluster.
  logic [LANES-1:0]  rising;
  logic [LANES-1:0]  even;
  logic [LANES-1:0]  flip;
  logic [1:0][15:0]  positive_total;
  logic [1:0][16:0]  negative_total;
  logic [1:0][1:0]   positive_number;
  logic [1:0][1:0]   negative_number;
  logic [17:0]       balance_total;
  logic [1:0][15:0]  positive_group;
  logic [1:0][16:0]  negative_group;
  logic [1:0][1:0]   positive_group_count;
  logic [1:0][1:0]   negative_group_count;
  logic [17:0]       balance_group;
  logic              sum_close;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign rising[j] = !step[j][15] && |step[j];
    assign even[j] = step_parity == 1'(j % 2);
    assign flip[j] = step[j][15] ^ even[j];
  end

  always_comb begin
    positive_total = '0;
    negative_total = '0;
    positive_number = '0;
    negative_number = '0;
    balance_total = '0;
    for (int j = 0; j < LANES; j++) begin
      positive_total[j % 2] = positive_total[j % 2] + {1'b0, {15{step_valid[j] & rising[j]}} & step[j][14:0]};
      negative_total[j % 2] = negative_total[j % 2] + ({17{step_valid[j] & step[j][15]}} & {1'b1, step[j]});
      positive_number[j % 2] = positive_number[j % 2] + {1'b0, step_valid[j] & rising[j]};
      negative_number[j % 2] = negative_number[j % 2] + {1'b0, step_valid[j] & !rising[j]};
      balance_total = balance_total + ({18{step_valid[j]}} & {even[j], even[j], step[j] ^ {16{flip[j]}}})
                    + 18'(step_valid[j] & flip[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      positive_group[p] <= positive_total[p ^ int'(step_parity)];
      negative_group[p] <= negative_total[p ^ int'(step_parity)];
      positive_group_count[p] <= positive_number[p ^ int'(step_parity)];
      negative_group_count[p] <= negative_number[p ^ int'(step_parity)];
    end
    balance_group <= balance_total;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_close <= 1'b0;
    end else begin
      sum_close <= step_close;
    end
  end

  // ACCUMULATORS
  // Both sample phases are summed apart, because p* is known only once the window is complete.
  logic [1:0][21:0] positive_sum;     // S_pos of each k parity, at most 126 steps
  logic [1:0][22:0] negative_sum;     // S_neg
  logic [1:0][6:0]  positive_count;   // n_pos
  logic [1:0][6:0]  negative_count;   // n_neg
  logic [22:0]      balance;          // E_1 - E_0
  logic             settled;          // the sums and counts are final

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (clear) begin
        positive_sum[p] <= '0;
        negative_sum[p] <= '0;
        positive_count[p] <= '0;
        negative_count[p] <= '0;
      end else begin
        positive_sum[p] <= positive_sum[p] + {6'd0, positive_group[p]};
        negative_sum[p] <= negative_sum[p] + {{6{negative_group[p][16]}}, negative_group[p]};
        positive_count[p] <= positive_count[p] + {5'd0, positive_group_count[p]};
        negative_count[p] <= negative_count[p] + {5'd0, negative_group_count[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      balance <= '0;
    end else begin
      balance <= balance + {{5{balance_group[17]}}, balance_group};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= sum_close;
    end
  end

  // TIMING PHASE
  logic picked;

  always_ff @(posedge clk) begin
    if (settled) begin
      timing <= !balance[22] && |balance;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picked <= 1'b0;
    end else begin
      picked <= settled;
    end
  end

  // CLUSTER TOTAL
  // The sums stop changing once settled, so the register needs no enable.
  logic [22:0] both_sum;

  always_ff @(posedge clk) begin
    both_sum <= {1'b0, positive_sum[timing]} + negative_sum[timing];
  end

  // RECIPROCALS
  logic       dividing;
  logic [4:0] bits_left;
  logic       positive_bit;
  logic       negative_bit;

  btrx_reciprocal u_positive (
    .clk          (clk),
    .start        (picked),
    .advance      (dividing),
    .divisor      ({1'b0, positive_count[timing]}),
    .quotient_bit (positive_bit)
  );

  btrx_reciprocal u_negative (
    .clk          (clk),
    .start        (picked),
    .advance      (dividing),
    .divisor      ({1'b0, negative_count[timing]}),
    .quotient_bit (negative_bit)
  );

  // QUOTIENT BITS
  logic quotient_valid;
  logic quotient_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      bits_left <= 5'd0;
      quotient_valid <= 1'b0;
      quotient_last <= 1'b0;
      ready <= 1'b0;
    end else if (clear) begin
      dividing <= 1'b0;
      quotient_valid <= 1'b0;
      quotient_last <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (picked) begin
        dividing <= 1'b1;
        bits_left <= 5'd24;
      end else if (dividing) begin
        bits_left <= bits_left - 5'd1;
        if (bits_left == 5'd0) begin
          dividing <= 1'b0;
        end
      end

      quotient_valid <= dividing;
      quotient_last <= dividing && bits_left == 5'd0;

      if (quotient_last) begin
        ready <= 1'b1;
      end
    end
  end

  // OFFSET PRODUCT
  // Both products are summed bit-serially as the quotient bits arrive, most significant first.
  // The 40-bit sum is exact, since the offset needs the carries out of its low 24 bits.
  logic [22:0] addend;
  logic [39:0] product;
  logic        one_sided;

  always_ff @(posedge clk) begin
    case ({positive_bit, negative_bit})
      2'b10:   addend <= {1'b0, positive_sum[timing]};
      2'b01:   addend <= negative_sum[timing];
      2'b11:   addend <= both_sum;
      default: addend <= 23'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      product <= 40'd0;
    end else if (quotient_valid) begin
      product <= {product[38:0], 1'b0} + {{17{addend[22]}}, addend};
    end
  end

  // An empty cluster has a zero sum, which leaves S x floor(2^24 / n) as the product.
  assign one_sided = positive_count[timing] == 7'd0 || negative_count[timing] == 7'd0;

  assign offset = one_sided ? product[39:24] : {product[39], product[39:25]};

endmodule
