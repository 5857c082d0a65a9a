// EDR synchronization search over three reference symbols and three DPSK phase candidates.
module btrx_edr_detect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             job_begin,
  input  logic             aligned,
  input  logic [11:0]      n_record,
  input  logic [2:0][35:0] steps,       // qc of record symbols 127 to 138 for c = 0, 1, 2
  input  logic [4:0]       step_fill,   // how many of them exist so far
  input  logic             ended,
  input  logic             sym_valid,
  input  logic [11:0]      sym_count,   // symbol index j of the sym_* inputs
  input  logic [2:0]       o_star,
  input  logic [2:0][2:0]  sym_step,    // qc of symbol j
  input  logic [2:0][6:0]  sym_error,   // distance of its turn from qc, units of 2^6
  input  logic [29:0]      dpsk_sync,
  output logic             edr,
  output logic [1:0]       skip,        // t - 126
  output logic [1:0]       phase,       // c*
  output logic [11:0]      n_gfsk,
  output logic [11:0]      n_dpsk,
  output logic             decided
);

  // STEP CLOSENESS
  // Each position t and candidate c sums 64 minus the error of each of its ten sync steps, and
  // nothing for a step off its target or missing, so the closest candidate has the largest sum.
  logic [11:0]          window;      // record symbol - 127
  logic [2:0][2:0][9:0] closeness;   // [t - 126][c]

  assign window = sym_count - {9'd0, o_star} - 12'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closeness <= '0;
    end else if (job_begin) begin
      closeness <= '0;
    end else if (sym_valid && aligned && window < 12'd12) begin
      for (int t = 0; t < 3; t++) begin
        for (int i = 1; i <= 10; i++) begin
          if (window == 12'(t + i - 1)) begin
            for (int c = 0; c < 3; c++) begin
              if (sym_step[c] == dpsk_sync[3 * (i - 1) +: 3]) begin
                closeness[t][c] <= closeness[t][c] + 10'd64 - {3'd0, sym_error[c]};
              end
            end
          end
        end
      end
    end
  end

  // STEP COMPARISON
  logic searched;
  logic search;

  assign search = aligned && !searched && (step_fill >= 5'd12 || ended);

  logic [2:0][2:0][9:0] differ;   // [t - 126][c][i - 1]

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < 10; i++) begin
          differ[t][c][i] = steps[c][3 * (t + i) +: 3] != dpsk_sync[3 * i +: 3] || step_fill <= 5'(t + i);
        end
      end
    end
  end

  logic                 compare_valid;
  logic [2:0][2:0][9:0] compare;
  logic [2:0]           one_over_zero;   // per t, candidate 1 at least as close as 0
  logic [2:0]           one_over_two;
  logic [2:0]           zero_over_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searched      <= 1'b0;
      compare_valid <= 1'b0;
    end else if (job_begin) begin
      searched      <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      if (search) begin
        searched <= 1'b1;
      end
      compare_valid <= search;
    end
  end

  always_ff @(posedge clk) begin
    compare <= differ;
    for (int t = 0; t < 3; t++) begin
      one_over_zero[t] <= closeness[t][1] >= closeness[t][0];
      one_over_two[t]  <= closeness[t][1] >= closeness[t][2];
      zero_over_two[t] <= closeness[t][0] >= closeness[t][2];
    end
  end

  // MISMATCH CLASSES
  function automatic logic at_most_one(input logic [9:0] bits);
    logic seen;
    logic twice;
    seen  = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < 10; i++) begin
      twice = twice || (seen && bits[i]);
      seen  = seen || bits[i];
    end
    return !twice;
  endfunction

  logic [2:0][2:0] few;    // m_c <= 1

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int c = 0; c < 3; c++) begin
        few[t][c] = at_most_one(compare[t][c]);
      end
    end
  end

  // CANDIDATE CHOICE
  // The closest candidate with at most one mismatch wins. Ties prefer the midpoint phase, then
  // the early end of the step.
  logic [2:0][1:0] best;   // c* per position t

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      if (few[t][1] && (!few[t][0] || one_over_zero[t]) && (!few[t][2] || one_over_two[t])) begin
        best[t] = 2'd1;
      end else if (few[t][0] && (!few[t][2] || zero_over_two[t])) begin
        best[t] = 2'd0;
      end else begin
        best[t] = 2'd2;
      end
    end
  end

  logic [2:0] match;   // per t = 126, 127, 128

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      match[t] = |few[t];
    end
  end

  logic choice_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      edr          <= 1'b0;
      skip         <= 2'd0;
      phase        <= 2'd1;
    end else if (job_begin) begin
      choice_valid <= 1'b0;
      edr          <= 1'b0;
      skip         <= 2'd0;
      phase        <= 2'd1;
    end else begin
      choice_valid <= compare_valid;
      if (compare_valid) begin
        edr <= |match;
        if (match[1]) begin
          skip  <= 2'd1;
          phase <= best[1];
        end else if (match[0]) begin
          skip  <= 2'd0;
          phase <= best[0];
        end else if (match[2]) begin
          skip  <= 2'd2;
          phase <= best[2];
        end else begin
          skip  <= 2'd2;
          phase <= 2'd1;
        end
      end
    end
  end

  // COUNTS
  // A match at t = 128 with only symbol t + 10 missing would give -1 DPSK symbols, so the
  // count is clamped to zero.
  logic [12:0] dpsk_left;

  assign dpsk_left = {1'b0, n_record} - (13'd137 + {11'd0, skip});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else if (job_begin) begin
      decided <= 1'b0;
    end else if (choice_valid) begin
      decided <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      n_gfsk <= edr ? 12'd122 : n_record;
      n_dpsk <= (!edr || dpsk_left[12]) ? 12'd0 : dpsk_left[11:0];
    end
  end

endmodule
