// Pass-1 estimates: phase-step sum, step energies per sample phase and the offset product.
module btrx_estimator #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,         // job taken
  input  logic [LANES-1:0]       phase_valid,   // pass-1 samples, contiguous from lane 0
  input  logic [LANES-1:0][15:0] phase,
  input  logic [24:0]            reciprocal,
  output logic [15:0]            offset,        // f, settled four cycles after the last pass-1 phase
  output logic                   timing         // p*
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

  // The estimates take only k up to 252, so the index may stop counting once it is past.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_last <= 1'b0;
      sample_index <= 9'd0;
      step_valid <= '0;
      step_parity <= 1'b0;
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
  logic [17:0] step_total;
  logic [17:0] even_total;
  logic [17:0] odd_total;
  logic [17:0] step_sum;
  logic [17:0] even_energy;
  logic [17:0] odd_energy;
  logic        sum_parity;

  always_comb begin
    step_total = 18'd0;
    even_total = 18'd0;
    odd_total = 18'd0;
    for (int j = 0; j < LANES; j++) begin
      if (j % 2 == 0) begin
        even_total = even_total + {2'b00, {16{step_valid[j]}} & (step[j] ^ {16{step[j][15]}})} + 18'(step_valid[j] & step[j][15]);
      end else begin
        odd_total = odd_total + {2'b00, {16{step_valid[j]}} & (step[j] ^ {16{step[j][15]}})} + 18'(step_valid[j] & step[j][15]);
      end
      step_total = step_total + ({18{step_valid[j]}} & {{2{step[j][15]}}, step[j]});
    end
  end

  always_ff @(posedge clk) begin
    step_sum <= step_total;
    even_energy <= even_total;
    odd_energy <= odd_total;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_parity <= 1'b0;
    end else begin
      sum_parity <= step_parity;
    end
  end

  // ACCUMULATORS
  logic [23:0] total;     // S, at most 252 steps
  logic [21:0] energy0;   // E_0, at most 126 steps
  logic [21:0] energy1;   // E_1

  always_ff @(posedge clk) begin
    if (clear) begin
      total <= 24'd0;
      energy0 <= 22'd0;
      energy1 <= 22'd0;
    end else begin
      total <= total + {{6{step_sum[17]}}, step_sum};
      energy0 <= energy0 + {4'd0, sum_parity ? odd_energy : even_energy};
      energy1 <= energy1 + {4'd0, sum_parity ? even_energy : odd_energy};
    end
  end

  assign timing = energy1 > energy0;

  // OFFSET PRODUCT
  // R is split in three so that each partial product is a short tree. Only product bits 39 to 24 are used.
  logic [32:0] product_low;    // S x R[8:0]
  logic [30:0] product_mid;    // S x R[16:9], bits 30 to 0
  logic [22:0] product_high;   // S x R[24:17], bits 22 to 0

  // Operands are widened to the kept width, so each product is exact modulo its width.
  always_ff @(posedge clk) begin
    product_low <= {{9{total[23]}}, total} * {24'd0, reciprocal[8:0]};
    product_mid <= {{7{total[23]}}, total} * {23'd0, reciprocal[16:9]};
    product_high <= total[22:0] * {15'd0, reciprocal[24:17]};
  end

  assign offset = 16'(({{7{product_low[32]}}, product_low} + {product_mid, 9'd0} + {product_high, 17'd0}) >> 24);

endmodule
