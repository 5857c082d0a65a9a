// Partition register block: pin registers, shadow and active access codes, event counters.
module btrx_part_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic        capture_enable,
  output logic [12:0] energy_on,
  output logic [7:0]  hang,
  output logic [63:0] code0,
  output logic [63:0] code1,
  output logic [7:0]  uap0,
  output logic [7:0]  uap1,
  output logic [5:0]  max_dist,
  output logic [1:0]  code_enable,
  output logic [29:0] dpsk_sync,
  input  logic        ev_burst,
  input  logic        ev_dropped,
  input  logic        ev_lost,
  input  logic [1:0]  ev_expired,    // bursts expired in the cycle
  input  logic        ev_no_desc,
  input  logic        ev_no_burst,
  input  logic        ev_record,
  input  logic [7:0]  free_pages,
  input  logic        reread_valid,
  input  logic [15:0] reread_cycles
);

  // ADDRESSES
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_ENERGY_ON  = 8'h02;
  localparam logic [7:0] ADDR_HANG       = 8'h03;
  localparam logic [7:0] ADDR_CODE0_LO   = 8'h04;
  localparam logic [7:0] ADDR_CODE0_HI   = 8'h05;
  localparam logic [7:0] ADDR_CODE1_LO   = 8'h06;
  localparam logic [7:0] ADDR_CODE1_HI   = 8'h07;
  localparam logic [7:0] ADDR_CODE_CFG   = 8'h08;
  localparam logic [7:0] ADDR_APPLY      = 8'h09;
  localparam logic [7:0] ADDR_DPSK_SYNC  = 8'h0A;
  localparam logic [7:0] ADDR_BURSTS     = 8'h10;
  localparam logic [7:0] ADDR_DROPPED    = 8'h11;
  localparam logic [7:0] ADDR_LOST       = 8'h12;
  localparam logic [7:0] ADDR_EXPIRED    = 8'h13;
  localparam logic [7:0] ADDR_NO_DESC    = 8'h14;
  localparam logic [7:0] ADDR_FREE_PAGES = 8'h15;
  localparam logic [7:0] ADDR_RECORDS    = 8'h16;
  localparam logic [7:0] ADDR_REREAD     = 8'h17;
  localparam logic [7:0] ADDR_REREAD_MAX = 8'h18;
  localparam logic [7:0] ADDR_NO_BURST   = 8'h19;

  localparam logic [31:0] PARTITION_ID = 32'h4254_0102;

  // PIN REGISTERS
  logic        pin_valid;
  logic        pin_write;
  logic [7:0]  pin_addr;
  logic [31:0] pin_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_write <= cfg_write;
    pin_addr  <= cfg_addr;
    pin_wdata <= cfg_wdata;
  end

  // WRITE DECODE
  logic write_strobe;
  logic read_strobe;

  assign write_strobe = pin_valid & pin_write;
  assign read_strobe  = pin_valid & ~pin_write;

  // PLAIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      energy_on      <= 13'h0400;
      hang           <= 8'h08;
    end else if (write_strobe) begin
      if (pin_addr == ADDR_CTRL) begin
        capture_enable <= pin_wdata[0];
      end
      if (pin_addr == ADDR_ENERGY_ON) begin
        energy_on <= pin_wdata[12:0];
      end
      if (pin_addr == ADDR_HANG) begin
        hang <= pin_wdata[7:0];
      end
    end
  end

  // DPSK SYNCHRONIZATION SEQUENCE
  logic dpsk_clk;

  btrx_clock_gate u_gate_dpsk (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_strobe & (pin_addr == ADDR_DPSK_SYNC)),
    .test_enable (scan_en),
    .gated_clk   (dpsk_clk)
  );

  always_ff @(posedge dpsk_clk or negedge rst_n) begin
    if (!rst_n) begin
      dpsk_sync <= 30'h1D75_D75D;
    end else begin
      dpsk_sync <= pin_wdata[29:0];
    end
  end

  // SHADOW SYNC WORDS
  logic [3:0][31:0] shadow_word;     // CODE0_LO, CODE0_HI, CODE1_LO, CODE1_HI

  for (genvar w = 0; w < 4; w++) begin : g_shadow_word
    logic        word_clk;
    logic [31:0] word;

    btrx_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_strobe & (pin_addr == ADDR_CODE0_LO + 8'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= pin_wdata;
      end
    end

    assign shadow_word[w] = word;
  end

  // SHADOW CODE_CFG
  logic        code_cfg_clk;
  logic [7:0]  shadow_uap0;
  logic [7:0]  shadow_uap1;
  logic [5:0]  shadow_max_dist;
  logic [1:0]  shadow_enable;
  logic [31:0] code_cfg;

  btrx_clock_gate u_gate_code_cfg (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_strobe & (pin_addr == ADDR_CODE_CFG)),
    .test_enable (scan_en),
    .gated_clk   (code_cfg_clk)
  );

  always_ff @(posedge code_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_uap0     <= '0;
      shadow_uap1     <= '0;
      shadow_max_dist <= '0;
      shadow_enable   <= '0;
    end else begin
      shadow_uap0     <= pin_wdata[7:0];
      shadow_uap1     <= pin_wdata[15:8];
      shadow_max_dist <= pin_wdata[21:16];
      shadow_enable   <= pin_wdata[25:24];
    end
  end

  assign code_cfg = {6'd0, shadow_enable, 2'd0, shadow_max_dist, shadow_uap1, shadow_uap0};

  // ACTIVE SET
  logic apply_clk;

  btrx_clock_gate u_gate_apply (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_strobe & (pin_addr == ADDR_APPLY)),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      code0       <= '0;
      code1       <= '0;
      uap0        <= '0;
      uap1        <= '0;
      max_dist    <= '0;
      code_enable <= '0;
    end else begin
      code0       <= {shadow_word[1], shadow_word[0]};
      code1       <= {shadow_word[3], shadow_word[2]};
      uap0        <= shadow_uap0;
      uap1        <= shadow_uap1;
      max_dist    <= shadow_max_dist;
      code_enable <= shadow_enable;
    end
  end

  // EVENT COUNTERS
  logic [15:0] burst_count;
  logic [15:0] dropped_count;
  logic [15:0] lost_count;
  logic [15:0] expired_count;
  logic [15:0] no_desc_count;
  logic [15:0] no_burst_count;
  logic [15:0] record_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count   <= '0;
      dropped_count <= '0;
      lost_count    <= '0;
      expired_count <= '0;
      no_desc_count <= '0;
      no_burst_count <= '0;
      record_count  <= '0;
    end else begin
      if (ev_burst) begin
        burst_count <= burst_count + 16'd1;
      end
      if (ev_dropped) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (ev_lost) begin
        lost_count <= lost_count + 16'd1;
      end
      if (ev_expired != 2'd0) begin
        expired_count <= expired_count + 16'(ev_expired);
      end
      if (ev_no_desc) begin
        no_desc_count <= no_desc_count + 16'd1;
      end
      if (ev_no_burst) begin
        no_burst_count <= no_burst_count + 16'd1;
      end
      if (ev_record) begin
        record_count <= record_count + 16'd1;
      end
    end
  end

  // RE-READ TIME
  logic [15:0] reread_last;
  logic [15:0] reread_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reread_last <= '0;
      reread_max  <= '0;
    end else if (reread_valid) begin
      reread_last <= reread_cycles;
      if (reread_cycles > reread_max) begin
        reread_max <= reread_cycles;
      end
    end
  end

  // READ PORT
  logic [31:0] read_data;

  always_comb begin
    case (pin_addr)
      ADDR_ID:         read_data = PARTITION_ID;
      ADDR_CTRL:       read_data = {31'd0, capture_enable};
      ADDR_ENERGY_ON:  read_data = {19'd0, energy_on};
      ADDR_HANG:       read_data = {24'd0, hang};
      ADDR_CODE0_LO:   read_data = shadow_word[0];
      ADDR_CODE0_HI:   read_data = shadow_word[1];
      ADDR_CODE1_LO:   read_data = shadow_word[2];
      ADDR_CODE1_HI:   read_data = shadow_word[3];
      ADDR_CODE_CFG:   read_data = code_cfg;
      ADDR_DPSK_SYNC:  read_data = {2'd0, dpsk_sync};
      ADDR_BURSTS:     read_data = {16'd0, burst_count};
      ADDR_DROPPED:    read_data = {16'd0, dropped_count};
      ADDR_LOST:       read_data = {16'd0, lost_count};
      ADDR_EXPIRED:    read_data = {16'd0, expired_count};
      ADDR_NO_DESC:    read_data = {16'd0, no_desc_count};
      ADDR_FREE_PAGES: read_data = {24'd0, free_pages};
      ADDR_RECORDS:    read_data = {16'd0, record_count};
      ADDR_REREAD:     read_data = {16'd0, reread_last};
      ADDR_REREAD_MAX: read_data = {16'd0, reread_max};
      ADDR_NO_BURST:   read_data = {16'd0, no_burst_count};
      default:         read_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= read_strobe;
      if (read_strobe) begin
        cfg_rdata <= read_data;
      end
    end
  end

endmodule
