// Read sequencer of the demodulator: two passes over a burst's words, then the stored record.
module btrx_read_seq #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [6:0]  job_page,
  input  logic [12:0] job_start,
  input  logic [12:0] job_count,
  input  logic        room,
  input  logic        estimate_ready,
  input  logic        finish,         // last corrected phase of the job
  input  logic        fetch,          // read record word fetch_index
  input  logic [7:0]  fetch_index,
  input  logic        sent,           // last record word taken
  input  logic [7:0]  store_index,
  output logic [11:0] store_addr,
  output logic        rd_valid,
  output logic [11:0] rd_addr,
  output logic [6:0]  np_page,
  input  logic [6:0]  np_next,
  output logic        read_first,     // first word of a pass, with rd_valid
  output logic        read_last,      // last word of a pass, with rd_valid
  output logic        read_pass2,     // with rd_valid
  output logic        read_record     // with rd_valid
);

  localparam int GROUPS = 4 / LANES;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] READ  = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] SEND  = 2'd3;

  logic [1:0]  state;
  logic [6:0]  first_page;
  logic [4:0]  first_word;
  logic [10:0] words;       // words a pass
  logic [10:0] remaining;   // words of this pass still to read
  logic        pass2;
  logic        fresh;       // no word of this pass read yet
  logic [1:0]  spacing;     // cycles since the last read, up to GROUPS - 1
  logic        due;
  logic        go;
  logic        go_record;
  logic [11:0] next_addr;
  logic [10:0] word_count;

  // JOB WORDS
  // The packet start lies in the first page (P is at most 110), so the first word needs no walk.
  assign word_count = 11'(({11'd0, job_start[1:0]} + job_count + 13'd3) >> 2);

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      first_page <= job_page;
      first_word <= job_start[6:2];
      words <= word_count;
    end
  end

  // READ SLOTS
  assign due = spacing == 2'(GROUPS - 1);

  assign go = (state == READ) && due && (!pass2 || (room && estimate_ready));

  assign go_record = (state == SEND) && fetch;

  // RECORD PAGES
  // Record word k is stored in burst word k, which pass 2 has read long before. The record has
  // at most 136 words, so it lies in the first five pages of the chain, noted during pass 1.
  logic [3:0][6:0] later_page;
  logic [2:0]      pages_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pages_seen <= 3'd0;
    end else if (state == IDLE) begin
      pages_seen <= 3'd0;
    end else if (go && !pass2 && !fresh && &rd_addr[4:0] && !pages_seen[2]) begin
      pages_seen <= pages_seen + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (go && !pass2 && !fresh && &rd_addr[4:0] && !pages_seen[2]) begin
      later_page[pages_seen[1:0]] <= np_next;
    end
  end

  function automatic logic [11:0] record_addr(input logic [7:0] index);
    logic [6:0] page;
    page = (index[7:5] == 3'd0) ? first_page : later_page[2'(index[7:5] - 3'd1)];
    return {page, index[4:0]};
  endfunction

  assign store_addr = record_addr(store_index);

  // NEXT ADDRESS
  assign np_page = rd_addr[11:5];

  assign next_addr = (&rd_addr[4:0]) ? {np_next, 5'd0} : {rd_addr[11:5], rd_addr[4:0] + 5'd1};

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= 11'd0;
      pass2 <= 1'b0;
      fresh <= 1'b0;
      spacing <= 2'(GROUPS - 1);
    end else begin
      if (state == IDLE && job_valid) begin
        state <= READ;
        remaining <= word_count;
        pass2 <= 1'b0;
        fresh <= 1'b1;
      end

      if (go) begin
        fresh <= 1'b0;
        remaining <= remaining - 11'd1;
      end

      if (go && remaining == 11'd1) begin
        if (pass2) begin
          state <= DRAIN;
        end else begin
          pass2 <= 1'b1;
          fresh <= 1'b1;
          remaining <= words;
        end
      end

      if (state == DRAIN && finish) begin
        state <= SEND;
      end

      if (state == SEND && sent) begin
        state <= IDLE;
      end

      if (go) begin
        spacing <= 2'd0;
      end else if (!due) begin
        spacing <= spacing + 2'd1;
      end
    end
  end

  assign job_ready = state == IDLE;

  // REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_pass2 <= 1'b0;
      read_record <= 1'b0;
    end else begin
      rd_valid <= go || go_record;
      read_first <= go && fresh;
      read_last <= go && remaining == 11'd1;
      read_pass2 <= go && pass2;
      read_record <= go_record;
    end
  end

  // The address register also holds the walk position between reads.
  always_ff @(posedge clk) begin
    if (go) begin
      rd_addr <= fresh ? {first_page, first_word} : next_addr;
    end else if (go_record) begin
      rd_addr <= record_addr(fetch_index);
    end
  end

endmodule
