// Record merger from the partitions and the response buffer to the record port.
module btrx_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [4:0]       in_valid,     // partitions 0 to 3, then responses
  output logic [4:0]       in_ready,
  input  logic [4:0][63:0] in_data,
  input  logic [4:0]       in_last,
  input  logic [47:0]      sample_time,
  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [63:0]      rec_data,
  output logic             rec_last,
  output logic [15:0]      stale_count,
  output logic [31:0]      record_count
);

  import btrx_pkg::*;

  localparam int INPUTS = 5;
  localparam logic [2:0] RESPONSE_INPUT = 3'd4;

  localparam logic [1:0] RATE_BASIC   = 2'd0;
  localparam logic [1:0] RATE_2M      = 2'd1;
  localparam logic [1:0] RATE_3M      = 2'd2;
  localparam logic [1:0] RATE_UNKNOWN = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    HEAD0,
    HEAD1,
    HEAD2,
    CHECK,
    EMIT0,
    EMIT1,
    BODY
  } state_t;

  state_t state;

  // INPUT SKID BUFFERS
  logic [INPUTS-1:0]       head_valid;
  logic [INPUTS-1:0][64:0] head_word;
  logic [INPUTS-1:0]       pop;

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    btrx_skid #(
      .WIDTH (65)
    ) u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .up_valid   (in_valid[i]),
      .up_ready   (in_ready[i]),
      .up_data    ({in_last[i], in_data[i]}),
      .down_valid (head_valid[i]),
      .down_ready (pop[i]),
      .down_data  (head_word[i])
    );
  end

  // ROUND-ROBIN PICK
  logic [2:0] grant;
  logic [2:0] last_grant;
  logic [2:0] pick;
  logic [3:0] candidate;
  logic       pick_found;

  always_comb begin
    pick       = last_grant;
    pick_found = 1'b0;
    for (int step = 1; step <= INPUTS; step++) begin
      candidate = 4'(last_grant) + 4'(step);
      if (candidate >= 4'(INPUTS)) begin
        candidate = candidate - 4'(INPUTS);
      end
      if (!pick_found && head_valid[candidate[2:0]]) begin
        pick       = candidate[2:0];
        pick_found = 1'b1;
      end
    end
  end

  // GRANTED STREAM
  logic        sel_valid;
  logic [63:0] sel_data;
  logic        sel_last;
  logic        take_head;
  logic        take_body;
  logic        stage_ready;

  assign sel_valid = head_valid[grant];
  assign sel_data  = head_word[grant][63:0];
  assign sel_last  = head_word[grant][64];
  assign take_head = sel_valid && (state == HEAD0 || state == HEAD1);
  assign take_body = sel_valid && state == BODY && stage_ready;

  for (genvar i = 0; i < INPUTS; i++) begin : g_pop
    assign pop[i] = (take_head || take_body) && grant == 3'(i);
  end

  // PARTITION HEADER CAPTURE
  logic        head_code;
  logic        head_edr;
  logic        head_cut;
  logic [4:0]  head_chan;
  logic [11:0] head_gfsk;
  logic [7:0]  head_uap;
  logic [31:0] head_start;
  logic [47:0] head_time;   // running time when word 0 left the arbiter
  logic        head_clk;

  btrx_clock_gate u_head_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (take_head && state == HEAD0),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_code  <= sel_data[59];
    head_edr   <= sel_data[58];
    head_cut   <= sel_data[57];
    head_chan  <= sel_data[56:52];
    head_gfsk  <= sel_data[51:40];
    head_uap   <= sel_data[39:32];
    head_start <= sel_data[31:0];
    head_time  <= sample_time;
  end

  // START TIME EXTENSION
  // These registers settle within two cycles of the capture, while the header check is still busy.
  // T - start48 reaches 2^31 exactly when bit 31 of the low 32-bit difference is set, and that bit
  // is taken from the borrow of the lower 31 bits.
  logic        start_borrow;
  logic        stale;
  logic [15:0] start_high;
  logic [6:0]  channel;
  logic [6:0]  gfsk_words;

  always_ff @(posedge clk) begin
    start_borrow <= head_start > head_time[31:0];
    stale        <= head_time[31] ^ head_start[31] ^ (head_start[30:0] > head_time[30:0]);
    start_high   <= head_time[47:32] - 16'(start_borrow);
    channel      <= 7'(grant[1:0]) * 7'd20 + 7'(head_chan);
    gfsk_words   <= 7'(head_gfsk[11:6]) + 7'(head_gfsk[5:0] != 6'd0);
  end

  // HEADER CHECK
  // Word 2 carries the rate evidence; it is read at the head of the skid buffer and left there.
  logic        check_valid;
  logic        check_pass;
  logic [5:0]  check_seed;
  logic [17:0] check_header;
  logic [17:0] check_vote;

  btrx_hdr_check u_hdr_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_header  (take_head && state == HEAD1),
    .in_symbols (sel_data[53:0]),
    .in_uap     (head_uap),
    .in_valid   (sel_valid && state == HEAD2),
    .in_edr     (head_edr),
    .in_dpsk    (sel_data[46:35]),
    .in_even    (sel_data[34:23]),
    .out_valid  (check_valid),
    .out_pass   (check_pass),
    .out_seed   (check_seed),
    .out_header (check_header),
    .out_vote   (check_vote)
  );

  // HEADER FIELDS AND RATE
  logic [2:0] lt_addr;
  logic [3:0] packet_type;
  logic [7:0] hec;
  logic [1:0] rate_now;
  logic [1:0] rate;

  assign lt_addr     = check_header[2:0];
  assign packet_type = check_header[6:3];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      hec[7-n] = check_header[10+n];
    end
  end

  always_comb begin
    if (!head_edr) begin
      rate_now = RATE_BASIC;
    end else if (!check_pass) begin
      rate_now = RATE_UNKNOWN;
    end else begin
      case (packet_type)
        4'h4, 4'h6, 4'hA, 4'hC, 4'hE: rate_now = RATE_2M;
        4'h7, 4'h8, 4'hB, 4'hD, 4'hF: rate_now = RATE_3M;
        default:                      rate_now = RATE_UNKNOWN;
      endcase
    end
  end

  // PACKET RECORD HEADER WORDS
  logic [63:0] record_word0;
  logic [63:0] record_word1;

  assign record_word0 = {KIND_PACKET, channel, head_code, head_edr, head_cut, stale, check_pass,
                         start_high, head_start};
  assign record_word1 = {head_uap, check_seed, packet_type, lt_addr, check_header[7], check_header[8],
                         check_header[9], hec, rate, head_gfsk, check_vote};

  // ARBITER OUTPUT REGISTER
  logic        emit;
  logic        stage_load;
  logic        stage_valid;
  logic [63:0] stage_data;
  logic        stage_last;
  logic        stage_dpsk;
  logic [1:0]  stage_rate;
  logic        stage_clk;
  logic        packet;
  logic [6:0]  gfsk_left;   // body words before the first DPSK word
  logic        map_ready;

  assign stage_ready = !stage_valid || map_ready;
  assign emit        = (state == EMIT0 || state == EMIT1) && stage_ready;
  assign stage_load  = emit || take_body;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_ready) begin
      stage_valid <= stage_load;
    end
  end

  btrx_clock_gate u_stage_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (state == EMIT0) begin
      stage_data <= record_word0;
    end else if (state == EMIT1) begin
      stage_data <= record_word1;
    end else begin
      stage_data <= sel_data;
    end
    stage_last <= state == BODY && sel_last;
    stage_dpsk <= state == BODY && packet && head_edr && gfsk_left == 7'd0;
    stage_rate <= rate;
  end

  // RECORD SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      grant      <= '0;
      last_grant <= RESPONSE_INPUT;
      packet     <= 1'b0;
      rate       <= RATE_BASIC;
      gfsk_left  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pick_found) begin
            grant      <= pick;
            last_grant <= pick;
            packet     <= pick != RESPONSE_INPUT;
            state      <= (pick == RESPONSE_INPUT) ? BODY : HEAD0;
          end
        end

        HEAD0: begin
          if (take_head) begin
            state <= HEAD1;
          end
        end

        HEAD1: begin
          if (take_head) begin
            state <= HEAD2;
          end
        end

        HEAD2: begin
          if (sel_valid) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (check_valid) begin
            rate  <= rate_now;
            state <= EMIT0;
          end
        end

        EMIT0: begin
          if (stage_ready) begin
            state <= EMIT1;
          end
        end

        EMIT1: begin
          if (stage_ready) begin
            gfsk_left <= gfsk_words + 7'd1;
            state     <= BODY;
          end
        end

        BODY: begin
          if (take_body) begin
            if (gfsk_left != 7'd0) begin
              gfsk_left <= gfsk_left - 7'd1;
            end
            if (sel_last) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RECORD COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_count  <= '0;
      record_count <= '0;
    end else if (state == EMIT0 && stage_ready) begin
      record_count <= record_count + 32'd1;
      if (stale) begin
        stale_count <= stale_count + 16'd1;
      end
    end
  end

  // SYMBOL MAPPER
  logic        map_valid;
  logic [63:0] map_data;
  logic        map_last;
  logic        out_ready;

  btrx_sym_map u_sym_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid),
    .in_ready  (map_ready),
    .in_data   (stage_data),
    .in_last   (stage_last),
    .in_dpsk   (stage_dpsk),
    .in_rate   (stage_rate),
    .out_valid (map_valid),
    .out_ready (out_ready),
    .out_data  (map_data),
    .out_last  (map_last)
  );

  // RECORD PORT OUTPUT REGISTER
  btrx_skid #(
    .WIDTH (65)
  ) u_rec_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .up_valid   (map_valid),
    .up_ready   (out_ready),
    .up_data    ({map_last, map_data}),
    .down_valid (rec_valid),
    .down_ready (rec_ready),
    .down_data  ({rec_last, rec_data})
  );

endmodule
