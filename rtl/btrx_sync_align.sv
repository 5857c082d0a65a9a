// Sync word offset search over offsets 2 to 6, one offset a cycle through a popcount pipeline.
module btrx_sync_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_begin,
  input  logic [11:0] sym_count,
  input  logic        ended,
  input  logic [11:0] sym_total,
  input  logic [69:0] head_bits,
  input  logic [63:0] code,
  output logic [2:0]  o_star,
  output logic [11:0] n_record,
  output logic        aligned
);

  // OFFSET SEQUENCE
  // Offsets go in the order 4, 3, 5, 2, 6 and only a strictly smaller distance replaces the
  // best, so ties keep the offset nearest 4 and then the lower one.
  logic [2:0] issue_step;   // 0 before the search, 1 to 5 issuing, 6 after
  logic [2:0] offset;

  always_comb begin
    case (issue_step)
      3'd1:    offset = 3'd4;
      3'd2:    offset = 3'd3;
      3'd3:    offset = 3'd5;
      3'd4:    offset = 3'd2;
      default: offset = 3'd6;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= 3'd0;
    end else if (job_begin) begin
      issue_step <= 3'd0;
    end else if (issue_step == 3'd0) begin
      if (sym_count >= 12'd70 || ended) begin
        issue_step <= 3'd1;
      end
    end else if (issue_step != 3'd6) begin
      issue_step <= issue_step + 3'd1;
    end
  end

  // MISMATCH VECTOR
  // Symbols past the end of the job count as mismatches.
  logic [69:0] present;
  logic [63:0] shifted_bits;
  logic [63:0] shifted_present;

  always_comb begin
    for (int j = 0; j < 70; j++) begin
      present[j] = sym_total > 12'(j);
    end
  end

  assign shifted_bits    = head_bits[{4'd0, offset} +: 64];
  assign shifted_present = present[{4'd0, offset} +: 64];

  logic        mismatch_valid;
  logic [2:0]  mismatch_offset;
  logic [63:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_valid <= 1'b0;
    end else begin
      mismatch_valid <= issue_step != 3'd0 && issue_step != 3'd6 && !job_begin;
    end
  end

  always_ff @(posedge clk) begin
    mismatch_offset <= offset;
    mismatch        <= (shifted_bits ^ code) | ~shifted_present;
  end

  // BYTE COUNTS
  logic                byte_valid;
  logic [2:0]          byte_offset;
  logic [7:0][3:0]     byte_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= mismatch_valid && !job_begin;
    end
  end

  always_ff @(posedge clk) begin
    byte_offset <= mismatch_offset;
    for (int b = 0; b < 8; b++) begin
      byte_count[b] <= 4'(mismatch[8 * b])     + 4'(mismatch[8 * b + 1]) +
                       4'(mismatch[8 * b + 2]) + 4'(mismatch[8 * b + 3]) +
                       4'(mismatch[8 * b + 4]) + 4'(mismatch[8 * b + 5]) +
                       4'(mismatch[8 * b + 6]) + 4'(mismatch[8 * b + 7]);
    end
  end

  // PAIR SUMS
  logic            pair_valid;
  logic [2:0]      pair_offset;
  logic [3:0][4:0] pair_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= byte_valid && !job_begin;
    end
  end

  always_ff @(posedge clk) begin
    pair_offset <= byte_offset;
    for (int p = 0; p < 4; p++) begin
      pair_count[p] <= {1'b0, byte_count[2 * p]} + {1'b0, byte_count[2 * p + 1]};
    end
  end

  // DISTANCE
  logic       distance_valid;
  logic [2:0] distance_offset;
  logic [6:0] distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= pair_valid && !job_begin;
    end
  end

  always_ff @(posedge clk) begin
    distance_offset <= pair_offset;
    distance        <= 7'(pair_count[0] + pair_count[1]) + 7'(pair_count[2] + pair_count[3]);
  end

  // BEST OFFSET
  logic [6:0] best_distance;
  logic       found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_distance <= 7'h7F;
      o_star        <= 3'd4;
      found         <= 1'b0;
    end else if (job_begin) begin
      best_distance <= 7'h7F;
      o_star        <= 3'd4;
      found         <= 1'b0;
    end else if (distance_valid) begin
      if (distance < best_distance) begin
        best_distance <= distance;
        o_star        <= distance_offset;
      end
      if (distance_offset == 3'd6) begin
        found <= 1'b1;
      end
    end
  end

  // RECORD LENGTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else begin
      aligned <= found && !job_begin;
    end
  end

  always_ff @(posedge clk) begin
    n_record <= sym_total - {9'd0, o_star};
  end

endmodule
