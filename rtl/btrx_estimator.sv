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

  always_ff @(posedge clk) begin
    if (phase_valid[0]) begin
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
  // Magnitudes are formed as ones' complement plus a carry, so that the negation joins the adder tree.
  // A zero step belongs to the negative cluster.
  logic [LANES-1:0] rising;
  logic [16:0]      positive_total;
  logic [17:0]      negative_total;
  logic [2:0]       positive_number;
  logic [2:0]       negative_number;
  logic [17:0]      even_total;
  logic [17:0]      odd_total;
  logic [16:0]      positive_group;
  logic [17:0]      negative_group;
  logic [2:0]       positive_group_count;
  logic [2:0]       negative_group_count;
  logic [17:0]      even_energy;
  logic [17:0]      odd_energy;
  logic             sum_parity;
  logic             sum_close;

  for (genvar j = 0; j < LANES; j++) begin : g_rising
    assign rising[j] = !step[j][15] && |step[j];
  end

  always_comb begin
    positive_total = 17'd0;
    negative_total = 18'd0;
    positive_number = 3'd0;
    negative_number = 3'd0;
    even_total = 18'd0;
    odd_total = 18'd0;
    for (int j = 0; j < LANES; j++) begin
      positive_total = positive_total + {2'b00, {15{step_valid[j] & rising[j]}} & step[j][14:0]};
      negative_total = negative_total + ({18{step_valid[j] & step[j][15]}} & {2'b11, step[j]});
      positive_number = positive_number + {2'b00, step_valid[j] & rising[j]};
      negative_number = negative_number + {2'b00, step_valid[j] & !rising[j]};
      if (j % 2 == 0) begin
        even_total = even_total + {2'b00, {16{step_valid[j]}} & (step[j] ^ {16{step[j][15]}})} + 18'(step_valid[j] & step[j][15]);
      end else begin
        odd_total = odd_total + {2'b00, {16{step_valid[j]}} & (step[j] ^ {16{step[j][15]}})} + 18'(step_valid[j] & step[j][15]);
      end
    end
  end

  always_ff @(posedge clk) begin
    positive_group <= positive_total;
    negative_group <= negative_total;
    positive_group_count <= positive_number;
    negative_group_count <= negative_number;
    even_energy <= even_total;
    odd_energy <= odd_total;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_parity <= 1'b0;
      sum_close <= 1'b0;
    end else begin
      sum_parity <= step_parity;
      sum_close <= step_close;
    end
  end

  // ACCUMULATORS
  logic [22:0] positive_sum;     // S_pos, at most 252 steps
  logic [23:0] negative_sum;     // S_neg
  logic [7:0]  positive_count;   // n_pos
  logic [7:0]  negative_count;   // n_neg
  logic [21:0] energy0;          // E_0, at most 126 steps
  logic [21:0] energy1;          // E_1
  logic        settled;          // the sums and counts are final

  always_ff @(posedge clk) begin
    if (clear) begin
      positive_sum <= 23'd0;
      negative_sum <= 24'd0;
      positive_count <= 8'd0;
      negative_count <= 8'd0;
      energy0 <= 22'd0;
      energy1 <= 22'd0;
    end else begin
      positive_sum <= positive_sum + {6'd0, positive_group};
      negative_sum <= negative_sum + {{6{negative_group[17]}}, negative_group};
      positive_count <= positive_count + {5'd0, positive_group_count};
      negative_count <= negative_count + {5'd0, negative_group_count};
      energy0 <= energy0 + {4'd0, sum_parity ? odd_energy : even_energy};
      energy1 <= energy1 + {4'd0, sum_parity ? even_energy : odd_energy};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= sum_close;
    end
  end

  assign timing = energy1 > energy0;

  // CLUSTER TOTAL
  // The sums stop changing once settled, so the register needs no enable.
  logic [23:0] both_sum;

  always_ff @(posedge clk) begin
    both_sum <= {1'b0, positive_sum} + negative_sum;
  end

  // RECIPROCALS
  logic       dividing;
  logic [4:0] bits_left;
  logic       positive_bit;
  logic       negative_bit;

  btrx_reciprocal u_positive (
    .clk          (clk),
    .start        (settled),
    .advance      (dividing),
    .divisor      (positive_count),
    .quotient_bit (positive_bit)
  );

  btrx_reciprocal u_negative (
    .clk          (clk),
    .start        (settled),
    .advance      (dividing),
    .divisor      (negative_count),
    .quotient_bit (negative_bit)
  );

  // QUOTIENT BITS
  logic quotient_valid;
  logic quotient_last;
  logic quotient_positive;
  logic quotient_negative;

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
      if (settled) begin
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

  always_ff @(posedge clk) begin
    quotient_positive <= positive_bit;
    quotient_negative <= negative_bit;
  end

  // OFFSET PRODUCT
  // Both products are summed bit-serially as the quotient bits arrive, most significant first.
  // The 40-bit sum is exact, since the offset needs the carries out of its low 24 bits.
  logic [23:0] addend;
  logic [39:0] product;
  logic        one_sided;

  always_comb begin
    case ({quotient_positive, quotient_negative})
      2'b10:   addend = {1'b0, positive_sum};
      2'b01:   addend = negative_sum;
      2'b11:   addend = both_sum;
      default: addend = 24'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (settled) begin
      product <= 40'd0;
    end else if (quotient_valid) begin
      product <= {product[38:0], 1'b0} + {{16{addend[23]}}, addend};
    end
  end

  // An empty cluster has a zero sum, which leaves S x floor(2^24 / M) as the product.
  assign one_sided = positive_count == 8'd0 || negative_count == 8'd0;

  assign offset = one_sided ? product[39:24] : {product[39], product[39:25]};

endmodule
