// Symbol mapper stage that turns DPSK phase steps into bits by rate.
module btrx_sym_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_dpsk,    // a DPSK word of a packet record
  input  logic [1:0]  in_rate,    // 0 basic, 1 EDR 2 Mb/s, 2 EDR 3 Mb/s, 3 EDR unknown
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last
);

  localparam logic [1:0] RATE_2M = 2'd1;
  localparam logic [1:0] RATE_3M = 2'd2;
  localparam int FIELDS = 21;

  // RATE TABLES
  // Fields hold the first bit on air in bit 0.
  function automatic logic [2:0] map_3m(input logic [2:0] step);
    case (step)
      3'd0:    return 3'd0;
      3'd1:    return 3'd4;
      3'd2:    return 3'd6;
      3'd3:    return 3'd2;
      3'd4:    return 3'd3;
      3'd5:    return 3'd7;
      3'd6:    return 3'd5;
      default: return 3'd1;
    endcase
  endfunction

  // At 2 Mb/s each symbol spans two adjacent steps, so only the upper two step bits select it.
  function automatic logic [2:0] map_2m(input logic [1:0] step_pair);
    case (step_pair)
      2'd0:    return 3'd0;
      2'd1:    return 3'd2;
      2'd2:    return 3'd3;
      default: return 3'd1;
    endcase
  endfunction

  // FIELD MAPPING
  logic [63:0] mapped;

  always_comb begin
    mapped = in_data;
    if (in_dpsk) begin
      for (int field = 0; field < FIELDS; field++) begin
        if (in_rate == RATE_3M) begin
          mapped[3*field +: 3] = map_3m(in_data[3*field +: 3]);
        end else if (in_rate == RATE_2M) begin
          mapped[3*field +: 3] = map_2m(in_data[3*field+1 +: 2]);
        end
      end
    end
  end

  // OUTPUT REGISTER
  logic load;
  logic data_clk;

  assign in_ready = !out_valid || out_ready;
  assign load     = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  btrx_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= mapped;
    out_last <= in_last;
  end

endmodule
