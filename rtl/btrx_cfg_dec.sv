// Command packet decoder with the top registers and the response buffer.
module btrx_cfg_dec (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [31:0]      cmd_data,
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [47:0]      sample_time,
  input  logic [15:0]      gap_count,
  input  logic [31:0]      gap_time,
  input  logic [7:0]       overflows,
  input  logic [15:0]      stale_count,
  input  logic [31:0]      record_count,
  output logic             time_load,
  output logic [47:0]      time_load_value,
  output logic             resp_valid,
  input  logic             resp_ready,
  output logic [63:0]      resp_data,
  output logic             resp_last
);

  import btrx_pkg::*;

  localparam logic [31:0] TOP_ID = 32'h4254_0001;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_OVERFLOWS = 8'h01;
  localparam logic [7:0] ADDR_TIME_LO   = 8'h02;
  localparam logic [7:0] ADDR_TIME_HI   = 8'h03;
  localparam logic [7:0] ADDR_STALE     = 8'h04;
  localparam logic [7:0] ADDR_RECORDS   = 8'h05;
  localparam logic [7:0] ADDR_GAPS      = 8'h06;
  localparam logic [7:0] ADDR_GAP_TIME  = 8'h07;

  localparam logic [1:0] STATUS_DONE   = 2'd0;
  localparam logic [1:0] STATUS_OPCODE = 2'd1;
  localparam logic [1:0] STATUS_TARGET = 2'd2;
  localparam logic [1:0] STATUS_LENGTH = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ_ISSUE,
    READ_WAIT,
    SEND
  } state_t;

  state_t state;

  // COMMAND INPUT REGISTER
  logic        word_taken;
  logic        word_valid;
  logic [31:0] word_data;

  assign word_taken = cmd_valid && cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_taken;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= cmd_data;
  end

  // HEADER DECODE
  logic [3:0] head_opcode;
  logic [3:0] head_target;
  logic [7:0] head_length;
  logic [1:0] head_status;
  logic       header_now;
  logic       head_has_data;

  assign head_opcode   = word_data[31:28];
  assign head_target   = word_data[27:24];
  assign head_length   = word_data[7:0];
  assign header_now    = state == IDLE && word_valid;
  assign head_has_data = head_opcode == OP_WRITE && head_length != 8'd0;

  always_comb begin
    if (head_opcode != OP_WRITE && head_opcode != OP_READ) begin
      head_status = STATUS_OPCODE;
    end else if (head_target > TARGET_TOP) begin
      head_status = STATUS_TARGET;
    end else if (head_length == 8'd0 || head_length > 8'(MAX_LENGTH)) begin
      head_status = STATUS_LENGTH;
    end else begin
      head_status = STATUS_DONE;
    end
  end

  // PACKET REGISTERS
  logic [3:0] opcode;
  logic [3:0] target;
  logic [7:0] tag;
  logic [7:0] base_addr;
  logic [7:0] length;
  logic [1:0] status;
  logic       packet_ok;
  logic       to_top;
  logic [1:0] part_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opcode    <= '0;
      target    <= '0;
      tag       <= '0;
      base_addr <= '0;
      length    <= '0;
      status    <= STATUS_DONE;
    end else if (header_now) begin
      opcode    <= head_opcode;
      target    <= head_target;
      tag       <= word_data[23:16];
      base_addr <= word_data[15:8];
      length    <= head_length;
      status    <= head_status;
    end
  end

  assign packet_ok  = status == STATUS_DONE;
  assign part_index = target[1:0];

  // TARGET SELECT
  // The response slots' clock gates span the spine and get their clock about 1 ns ahead of
  // the registers, so their enables are built from registered selects, not from the target.
  logic [3:0] rvalid_select;   // one-hot of target[1:0]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      to_top        <= 1'b0;
      rvalid_select <= 4'b0001;
    end else if (header_now) begin
      to_top        <= head_target == TARGET_TOP;
      rvalid_select <= 4'b0001 << head_target[1:0];
    end
  end

  // REGISTER SEQUENCE
  logic [7:0] offset;
  logic [7:0] reg_addr;
  logic       offset_last;

  assign offset_last = offset == length - 8'd1;

  // TOP REGISTER READ
  logic [15:0] time_hold;   // TIME_HI holding register
  logic [31:0] top_rdata;

  always_comb begin
    case (reg_addr)
      ADDR_ID:        top_rdata = TOP_ID;
      ADDR_OVERFLOWS: top_rdata = {24'h0, overflows};
      ADDR_TIME_LO:   top_rdata = sample_time[31:0];
      ADDR_TIME_HI:   top_rdata = {16'h0, time_hold};
      ADDR_STALE:     top_rdata = {16'h0, stale_count};
      ADDR_RECORDS:   top_rdata = record_count;
      ADDR_GAPS:      top_rdata = {16'h0, gap_count};
      ADDR_GAP_TIME:  top_rdata = gap_time;
      default:        top_rdata = 32'h0;
    endcase
  end

  // ACCESS STROBES
  logic data_word;
  logic do_write;
  logic top_read;
  logic part_read;
  logic read_back;
  logic slot_write;

  assign data_word  = state == WRITE && word_valid;
  assign do_write   = data_word && packet_ok;
  assign top_read   = state == READ_ISSUE && to_top;
  assign part_read  = state == READ_ISSUE && !to_top;
  assign read_back  = state == READ_WAIT && |(cfg_rvalid & rvalid_select);
  assign slot_write = top_read || read_back;

  // The register address steps with the offset, so that no adder sits ahead of the wide
  // read multiplexer and the slots, which span the spine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_addr <= '0;
    end else if (header_now) begin
      reg_addr <= word_data[15:8];
    end else if (data_word || top_read || read_back) begin
      reg_addr <= reg_addr + 8'd1;
    end
  end

  // TOP REGISTER WRITE
  assign time_load       = do_write && to_top && reg_addr == ADDR_TIME_LO;
  assign time_load_value = {time_hold, word_data};

  // A read of TIME_LO copies the upper time bits so that TIME_LO then TIME_HI read one value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_hold <= '0;
    end else if (do_write && to_top && reg_addr == ADDR_TIME_HI) begin
      time_hold <= word_data[15:0];
    end else if (top_read && reg_addr == ADDR_TIME_LO) begin
      time_hold <= sample_time[47:32];
    end
  end

  // PARTITION PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      if ((do_write && !to_top) || part_read) begin
        cfg_valid[part_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((do_write && !to_top) || part_read) begin
      cfg_write <= state == WRITE;
      cfg_addr  <= reg_addr;
      cfg_wdata <= word_data;
    end
  end

  // RESPONSE SLOTS
  logic [31:0]           slot_data;
  logic [31:0]           slot_word [MAX_LENGTH];
  logic [MAX_LENGTH-1:0] slot_select;   // one-hot of offset[3:0]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= MAX_LENGTH'(1);
    end else if (header_now) begin
      slot_select <= MAX_LENGTH'(1);
    end else if (data_word || top_read || read_back) begin
      slot_select <= {slot_select[MAX_LENGTH-2:0], slot_select[MAX_LENGTH-1]};
    end
  end

  assign slot_data = to_top ? top_rdata : cfg_rdata[part_index];

  for (genvar slot = 0; slot < MAX_LENGTH; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_value;

    btrx_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (slot_write && slot_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= slot_data;
    end

    assign slot_word[slot] = slot_value;
  end

  // RESPONSE WORDS
  logic [3:0] send_index;
  logic [3:0] send_last;
  logic [2:0] pair;
  logic       high_present;

  assign send_last    = (opcode == OP_READ && packet_ok) ? 4'((length + 8'd1) >> 1) : 4'd0;
  assign pair         = 3'(send_index - 4'd1);
  assign high_present = {3'b000, send_index, 1'b0} <= length;
  assign resp_valid   = state == SEND;
  assign resp_last    = send_index == send_last;

  always_comb begin
    if (send_index == 4'd0) begin
      resp_data = {KIND_RESPONSE, opcode, target, tag, base_addr, length, 2'b00, status, 24'h0};
    end else begin
      resp_data[31:0]  = slot_word[{pair, 1'b0}];
      resp_data[63:32] = high_present ? slot_word[{pair, 1'b1}] : 32'h0;
    end
  end

  // PACKET SEQUENCER
  logic [7:0] words_due;   // data words still to take from the command port
  logic       ready_next;

  always_comb begin
    case (state)
      IDLE:    ready_next = header_now ? head_has_data : !word_taken;
      WRITE:   ready_next = words_due != 8'd0 && !(words_due == 8'd1 && word_taken);
      SEND:    ready_next = resp_ready && resp_last;
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      cmd_ready  <= 1'b0;
      words_due  <= '0;
      offset     <= '0;
      send_index <= '0;
    end else begin
      cmd_ready <= ready_next;

      if (state == WRITE && word_taken) begin
        words_due <= words_due - 8'd1;
      end

      case (state)
        IDLE: begin
          if (header_now) begin
            offset    <= '0;
            words_due <= head_has_data ? head_length : 8'd0;
            if (head_has_data) begin
              state <= WRITE;
            end else if (head_opcode == OP_READ && head_status == STATUS_DONE) begin
              state <= READ_ISSUE;
            end else begin
              state <= SEND;
            end
          end
        end

        WRITE: begin
          if (data_word) begin
            offset <= offset + 8'd1;
            if (offset_last) begin
              state <= SEND;
            end
          end
        end

        READ_ISSUE: begin
          if (to_top) begin
            offset <= offset + 8'd1;
            if (offset_last) begin
              state <= SEND;
            end
          end else begin
            state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (read_back) begin
            offset <= offset + 8'd1;
            state  <= offset_last ? SEND : READ_ISSUE;
          end
        end

        SEND: begin
          if (resp_ready) begin
            send_index <= send_index + 4'd1;
            if (resp_last) begin
              send_index <= '0;
              state      <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

`ifdef FORMAL
  // SELECT INVARIANTS
  logic formal_started = 1'b0;

  always_ff @(posedge clk) begin
    formal_started <= 1'b1;
  end

  always_comb begin
    if (!formal_started) begin
      assume (!rst_n);
    end
    assert (slot_select == MAX_LENGTH'(1) << offset[3:0]);
    assert (rvalid_select == 4'b0001 << target[1:0]);
    assert (to_top == (target == TARGET_TOP));
  end
`endif

endmodule
