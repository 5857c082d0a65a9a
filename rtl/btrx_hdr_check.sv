// Header checker that tries all 64 whitening seeds against the HEC at once.
module btrx_hdr_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_header,    // header symbols and UAP valid
  input  logic [53:0] in_symbols,   // header symbols, the first in bit 0
  input  logic [7:0]  in_uap,
  input  logic        in_valid,     // rate evidence valid, starts the check
  input  logic        in_edr,
  input  logic [11:0] in_dpsk,      // DPSK symbols of the record
  input  logic [11:0] in_even,      // even phase steps among the first 42 DPSK symbols
  output logic        out_valid,
  output logic        out_pass,
  output logic [5:0]  out_seed,
  output logic [17:0] out_header,   // de-whitened bits u_0 to u_17
  output logic [17:0] out_vote      // voted bits as received
);

  localparam int SEEDS = 64;

  // WHITENING AND HEC
  function automatic logic [17:0] whitening(input logic [5:0] seed);
    logic [6:0]  state;
    logic [17:0] sequence_bits;
    state = {1'b1, seed};
    for (int n = 0; n < 18; n++) begin
      sequence_bits[n] = state[6];
      state = {state[5:4], state[3] ^ state[6], state[2:0], state[6]};
    end
    return sequence_bits;
  endfunction

  function automatic logic [7:0] hec_remainder(input logic [7:0] start, input logic [9:0] bits);
    logic [7:0] remainder;
    logic       feedback;
    remainder = start;
    for (int n = 0; n < 10; n++) begin
      feedback  = bits[n] ^ remainder[7];
      remainder = {remainder[6:0], 1'b0} ^ (feedback ? 8'hA7 : 8'h00);
    end
    return remainder;
  endfunction

  function automatic logic [7:0] received_hec(input logic [17:0] bits);
    logic [7:0] hec;
    for (int n = 0; n < 8; n++) begin
      hec[7-n] = bits[10+n];
    end
    return hec;
  endfunction

  function automatic logic type_fits(input logic [3:0] packet_type, input logic evidence_3m);
    case (packet_type)
      4'h4, 4'h6, 4'hA, 4'hC, 4'hE: return !evidence_3m;
      4'h7, 4'h8, 4'hB, 4'hD, 4'hF: return evidence_3m;
      default:                      return 1'b0;
    endcase
  endfunction

  // Seeds c and c xor 63 always pass together, and their whitening differs by this constant.
  localparam logic [17:0] PARTNER_MASK = whitening(6'd0) ^ whitening(6'd63);

  // INPUT REGISTERS
  logic        valid0;
  logic [53:0] symbols0;
  logic [7:0]  uap0;
  logic        edr0;
  logic [11:0] dpsk0;
  logic [11:0] even0;
  logic        header_clk;
  logic        evidence_clk;

  btrx_clock_gate u_header_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (in_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  btrx_clock_gate u_evidence_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (evidence_clk)
  );

  always_ff @(posedge header_clk) begin
    symbols0 <= in_symbols;
    uap0     <= in_uap;
  end

  always_ff @(posedge evidence_clk) begin
    edr0  <= in_edr;
    dpsk0 <= (in_dpsk > 12'd42) ? 12'd42 : in_dpsk;
    even0 <= in_even;
  end

  // STAGE 1: VOTE, SYNDROME AND RATE EVIDENCE
  // The HEC is linear in the header bits and the UAP, so the remainder of the voted bits against
  // the received HEC leaves a syndrome that each seed's whitening maps to a constant of its own.
  logic [17:0] vote;
  logic [17:0] vote1;
  logic [7:0]  syndrome1;
  logic        edr1;
  logic        evidence1;   // symbols point to 3 Mb/s

  always_comb begin
    for (int n = 0; n < 18; n++) begin
      vote[n] = (symbols0[3*n] & symbols0[3*n+1])
              | (symbols0[3*n] & symbols0[3*n+2])
              | (symbols0[3*n+1] & symbols0[3*n+2]);
    end
  end

  always_ff @(posedge clk) begin
    vote1     <= vote;
    syndrome1 <= hec_remainder(uap0, vote[9:0]) ^ received_hec(vote);
    edr1      <= edr0;
    evidence1 <= {even0, 3'b000} >= {3'b000, dpsk0};
  end

  // STAGE 2: SEED MATCH, LOWEST PASSING SEED AND TYPE FIT
  logic [SEEDS-1:0] pass;
  logic [SEEDS-1:0] fit;
  logic [SEEDS-1:0] lowest;
  logic             found;
  logic             valid1;
  logic             valid2;
  logic [SEEDS-1:0] select2;
  logic [SEEDS-1:0] fit2;
  logic             found2;
  logic             edr2;
  logic [17:0]      vote2;

  for (genvar seed = 0; seed < SEEDS; seed++) begin : g_seed
    localparam logic [17:0] MASK   = whitening(6'(seed));
    localparam logic [7:0]  TARGET = hec_remainder(8'h00, MASK[9:0]) ^ received_hec(MASK);

    assign pass[seed] = syndrome1 == TARGET;
    assign fit[seed]  = type_fits(vote1[6:3] ^ MASK[6:3], evidence1);
  end

  always_comb begin
    found = 1'b0;
    for (int seed = 0; seed < SEEDS; seed++) begin
      lowest[seed] = pass[seed] && !found;
      found        = found || pass[seed];
    end
  end

  // With no passing seed the fields of seed 0 are reported.
  always_ff @(posedge clk) begin
    select2 <= {lowest[SEEDS-1:1], lowest[0] || !found};
    fit2    <= fit;
    found2  <= found;
    edr2    <= edr1;
    vote2   <= vote1;
  end

  // STAGE 3: SEED CHOICE AND FIELDS
  // The partner of the lowest passing seed c is c xor 63, whose bit in select2 is the mirror image.
  logic [5:0]  seed_code;
  logic [17:0] seed_mask;
  logic        fit_lowest;
  logic        fit_partner;
  logic        take_partner;
  logic        output_clk;

  always_comb begin
    seed_code   = '0;
    seed_mask   = '0;
    fit_lowest  = 1'b0;
    fit_partner = 1'b0;
    for (int seed = 0; seed < SEEDS; seed++) begin
      if (select2[seed]) begin
        seed_code   = seed_code | 6'(seed);
        seed_mask   = seed_mask | whitening(6'(seed));
        fit_lowest  = fit_lowest | fit2[seed];
        fit_partner = fit_partner | fit2[SEEDS-1-seed];
      end
    end
  end

  assign take_partner = found2 && edr2 && !fit_lowest && fit_partner;

  btrx_clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_pass   <= found2;
    out_seed   <= take_partner ? ~seed_code : seed_code;
    out_header <= vote2 ^ seed_mask ^ (take_partner ? PARTNER_MASK : 18'h0);
    out_vote   <= vote2;
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0    <= 1'b0;
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid0    <= in_valid;
      valid1    <= valid0;
      valid2    <= valid1;
      out_valid <= valid2;
    end
  end

endmodule
