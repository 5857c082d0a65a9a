// Front end of the partition: energy, discriminator and correlator for 20 channels, one beat a cycle.
module btrx_front
  import btrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [4:0]  beat_chan,
  input  logic [31:0] beat_data,
  input  logic [31:0] beat_time,
  input  logic [12:0] energy_on,
  input  logic [7:0]  hang,
  input  logic [63:0] code0,
  input  logic [63:0] code1,
  input  logic [7:0]  uap0,
  input  logic [7:0]  uap1,
  input  logic [5:0]  max_dist,
  input  logic [1:0]  code_enable,
  output logic        fe_valid,
  output logic [4:0]  fe_chan,
  output logic [31:0] fe_data,
  output logic [31:0] fe_time,
  output logic        fe_open,
  output logic        fe_close,
  output logic        fe_hit,
  output logic        fe_code,
  output logic [7:0]  fe_uap
);

  // BEAT PIPELINE
  logic [4:1]       stage_valid;
  logic [4:1][4:0]  stage_chan;
  logic [4:1][31:0] stage_data;
  logic [4:1][31:0] stage_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_chan <= {stage_chan[3:1], beat_chan};
    stage_data <= {stage_data[3:1], beat_data};
    stage_time <= {stage_time[3:1], beat_time};
  end

  // CHANNEL STATE
  typedef struct packed {
    logic [12:0] energy;
    logic [7:0]  hang_count;
    logic        active;
    logic [31:0] previous;
    logic [63:1] history_a;     // h[0] leaves before the next compare and is not stored
    logic [63:1] history_b;
  } channel_t;

  logic [PART_CHANNELS-1:0] write_select;
  channel_t [PART_CHANNELS-1:0] state;
  logic [12:0] energy_next;
  logic [7:0]  hang_next;
  logic        active_next;
  logic        decision_a;
  logic        decision_b;

  // A beat reads its channel in stage 0 and writes it back at the end of stage 4. The same channel returns no sooner
  // than 20 cycles later, and no forwarding is needed.
  for (genvar k = 0; k < PART_CHANNELS; k++) begin : g_channel
    logic     gated_clk;
    channel_t channel;

    assign write_select[k] = stage_valid[4] & (stage_chan[4] == 5'(k));

    btrx_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_select[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel <= '0;
      end else begin
        channel.energy     <= energy_next;
        channel.hang_count <= hang_next;
        channel.active     <= active_next;
        channel.previous   <= stage_data[4];
        channel.history_a  <= {decision_a, channel.history_a[63:2]};
        channel.history_b  <= {decision_b, channel.history_b[63:2]};
      end
    end

    assign state[k] = channel;
  end

  // STATE READ
  // Local channel 31 reads past the end of the state array. Its events are masked at the output.
  channel_t current;

  always_ff @(posedge clk) begin
    current <= state[beat_chan];
  end

  // ENERGY DETECTOR
  logic open;
  logic close;

  btrx_energy u_energy (
    .clk         (clk),
    .data        (stage_data[1]),
    .energy      (current.energy),
    .hang_count  (current.hang_count),
    .active      (current.active),
    .energy_on   (energy_on),
    .hang        (hang),
    .energy_next (energy_next),
    .hang_next   (hang_next),
    .active_next (active_next),
    .open        (open),
    .close       (close)
  );

  // DISCRIMINATOR
  btrx_discriminator u_discriminator (
    .clk        (clk),
    .data       (stage_data[1]),
    .previous   (current.previous),
    .decision_a (decision_a),
    .decision_b (decision_b)
  );

  // CORRELATOR
  logic       hit;
  logic       code;
  logic [7:0] uap;

  btrx_correlator u_correlator (
    .clk         (clk),
    .history_a   (current.history_a),
    .history_b   (current.history_b),
    .decision_a  (decision_a),
    .decision_b  (decision_b),
    .code0       (code0),
    .code1       (code1),
    .uap0        (uap0),
    .uap1        (uap1),
    .max_dist    (max_dist),
    .code_enable (code_enable),
    .hit         (hit),
    .code        (code),
    .uap         (uap)
  );

  // OUTPUT REGISTERS
  logic tracked;

  assign tracked = stage_valid[4] & (stage_chan[4] < 5'(PART_CHANNELS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
      fe_open  <= 1'b0;
      fe_close <= 1'b0;
      fe_hit   <= 1'b0;
    end else begin
      fe_valid <= stage_valid[4];
      fe_open  <= tracked & open;
      fe_close <= tracked & close;
      fe_hit   <= tracked & hit;
    end
  end

  always_ff @(posedge clk) begin
    fe_chan <= stage_chan[4];
    fe_data <= stage_data[4];
    fe_time <= stage_time[4];
    fe_code <= code;
    fe_uap  <= uap;
  end

endmodule
