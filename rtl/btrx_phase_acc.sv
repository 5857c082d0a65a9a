// Offset removal for pass 2: phase ramp and corrected phases.
module btrx_phase_acc #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,         // job taken
  input  logic                   phase_next,    // pass-2 samples in the next cycle
  input  logic [LANES-1:0]       phase_valid,   // pass-2 samples, contiguous from lane 0
  input  logic                   phase_last,    // carries sample N - 1
  input  logic [LANES-1:0][15:0] phase,
  input  logic [15:0]            offset,        // f, loaded with start
  output logic                   start_next,    // the first pass-2 phases arrive in the next cycle
  output logic [LANES-1:0]       psi_valid,
  output logic [LANES-1:0][15:0] psi,
  output logic                   psi_last
);

  // START
  logic started;

  assign start_next = phase_next && !started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (clear) begin
      started <= 1'b0;
    end else if (start_next) begin
      started <= 1'b1;
    end
  end

  // PHASE RAMP
  // The ramp holds a_k of the sample in lane 0 and advances by f for each sample that leaves.
  logic [15:0] ramp;
  logic [2:0]  leaving;

  always_comb begin
    leaving = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      leaving = leaving + {2'b00, phase_valid[j]};
    end
  end

  always_ff @(posedge clk) begin
    if (start_next) begin
      ramp <= 16'd0;
    end else if (|phase_valid) begin
      ramp <= ramp + ({16{leaving[0]}} & offset) + ({16{leaving[1]}} & {offset[14:0], 1'b0}) + ({16{leaving[2]}} & {offset[13:0], 2'b00});
    end
  end

  // CORRECTED PHASES
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [15:0] lane_ramp;   // j times f

    if (j == 0) begin : g_zero
      assign lane_ramp = 16'd0;
    end else if (j == 1) begin : g_one
      assign lane_ramp = offset;
    end else if (j == 2) begin : g_two
      assign lane_ramp = {offset[14:0], 1'b0};
    end else begin : g_three
      assign lane_ramp = offset + {offset[14:0], 1'b0};
    end

    always_ff @(posedge clk) begin
      psi[j] <= phase[j] - ramp - lane_ramp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psi_valid <= '0;
      psi_last <= 1'b0;
    end else begin
      psi_valid <= phase_valid;
      psi_last <= phase_last;
    end
  end

endmodule
