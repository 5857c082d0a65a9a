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
  output logic        fe_carried,
  output logic        fe_close,
  output logic        fe_hit,
  output logic        fe_code,
  output logic [7:0]  fe_uap,
  output logic [63:0] fe_word
);

  // BEAT PIPELINE
  // A beat on local channel 30 is the gap marker that follows a sample-domain reset. It is recognized in stage 1 and
  // travels on beside the beats, neither stored nor counted as one.
  logic             gap_marker;
  logic             round_last;
  logic             held;
  logic             early;
  logic [4:1]       stage_valid;     // stage 1 still includes the marker
  logic [4:2]       stage_gap;
  logic [4:2]       stage_held;
  logic [4:2]       stage_early;
  logic [4:1][4:0]  stage_chan;
  logic [4:1][31:0] stage_data;
  logic [4:1][31:0] stage_time;

  // Local channel 19, or 31 in the last partition, ends the round of one beat per channel.
  assign gap_marker = stage_valid[1] && stage_chan[1] == 5'd30;
  assign round_last = stage_valid[1] && stage_chan[1][4] && stage_chan[1][1:0] == 2'b11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_gap   <= '0;
      stage_early <= '0;
    end else begin
      stage_valid <= {stage_valid[3:2], stage_valid[1] && !gap_marker, beat_valid};
      stage_gap   <= {stage_gap[3:2], gap_marker};
      stage_early <= {stage_early[3:2], early};
    end
  end

  always_ff @(posedge clk) begin
    stage_held <= {stage_held[3:2], held};
    stage_chan <= {stage_chan[3:1], beat_chan};
    stage_data <= {stage_data[3:1], beat_data};
    stage_time <= {stage_time[3:1], beat_time};
  end

  // ROUNDS AFTER A GAP
  // The state of every channel dates from before the marker until the channel's first beat after it, which is in the
  // first round. That round reads the energy, hang, active flag, previous beat and carried flag as reset. A history
  // gains one fresh decision a round, and the mask hides the older ones until they have shifted out. Clearing the
  // stored state instead would put a gate on every state flop.
  logic        first_round;
  logic        cleared;
  logic        mask_clk;
  logic [63:1] history_mask;

  assign cleared = gap_marker || (first_round && !round_last);

  // Every channel is held inactive for the first 24 rounds, so that a burst's pre-trigger copy holds only beats from
  // after the gap. Bit 40 of the mask is set by the 24th round.
  assign held = !history_mask[40];

  // Energy that reaches the threshold in rounds 0 to 7 began before the gap, and the channel's open after the hold
  // is flagged as carried. Bit 56 of the mask is set by the 8th round.
  assign early = !history_mask[56];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_round <= 1'b0;
    end else if (gap_marker) begin
      first_round <= 1'b1;
    end else if (round_last) begin
      first_round <= 1'b0;
    end
  end

  btrx_clock_gate u_mask_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (gap_marker || round_last),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_mask <= '1;
    end else if (gap_marker) begin
      history_mask <= '0;
    end else begin
      history_mask <= {1'b1, history_mask[63:2]};
    end
  end

  // CHANNEL STATE
  typedef struct packed {
    logic [12:0] energy;
    logic [7:0]  hang_count;
    logic        active;
    logic [31:0] previous;
    logic [63:1] history_a;     // h[0] leaves before the next compare and is not stored
    logic [63:1] history_b;
    logic        carried;       // energy carried across the last gap, until its open
  } channel_t;

  logic [PART_CHANNELS-1:0] write_select;
  channel_t [PART_CHANNELS-1:0] state;
  logic [12:0] energy_next;
  logic [7:0]  hang_next;
  logic        active_next;
  logic [7:0]  hang_kept;
  logic        active_kept;
  logic        above;
  logic        reported;
  logic        carried_next;
  logic [4:2]  stage_carried;
  logic        decision_a;
  logic        decision_b;

  // A beat reads its channel in stage 0 and writes it back at the end of stage 4. The same channel returns no sooner
  // than 20 cycles later, and no forwarding is needed.
  assign hang_kept   = stage_held[4] ? 8'd0 : hang_next;
  assign active_kept = active_next && !stage_held[4];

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
        channel.hang_count <= hang_kept;
        channel.active     <= active_kept;
        channel.previous   <= stage_data[4];
        channel.history_a  <= {decision_a, channel.history_a[63:2]};
        channel.history_b  <= {decision_b, channel.history_b[63:2]};
        channel.carried    <= carried_next;
      end
    end

    assign state[k] = channel;
  end

  // STATE READ
  // Local channel 31 reads past the end of the state array. Its events are masked at the output.
  channel_t current;

  always_ff @(posedge clk) begin
    current <= state[beat_chan];
    if (cleared) begin
      current.energy     <= '0;
      current.hang_count <= '0;
      current.active     <= 1'b0;
      current.previous   <= '0;
      current.carried    <= 1'b0;
    end
  end

  // The flag waits beside the energy pipeline until stage 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_carried <= '0;
    end else begin
      stage_carried <= {stage_carried[3:2], current.carried};
    end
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
    .above_next  (above),
    .open        (open),
    .close       (close)
  );

  // The carried flag is set at the threshold in rounds 0 to 7 and cleared by the open or by energy under the
  // threshold after round 7.
  assign reported     = open && !stage_held[4];
  assign carried_next = stage_early[4] ? (stage_carried[4] || above) : (stage_carried[4] && above && !reported);

  // DISCRIMINATOR
  btrx_discriminator u_discriminator (
    .clk        (clk),
    .data       (stage_data[1]),
    .previous   (current.previous),
    .decision_a (decision_a),
    .decision_b (decision_b)
  );

  // CORRELATOR
  logic              hit;
  logic              code;
  logic [7:0]        uap;
  logic [4:2][127:0] stage_words;

  // Both sync words travel beside the correlator's pipeline from the cycle that it meets them, so that a hit
  // carries the word that it matched even when an APPLY follows within the pipeline.
  always_ff @(posedge clk) begin
    stage_words <= {stage_words[3:2], code1, code0};
  end

  btrx_correlator u_correlator (
    .clk         (clk),
    .history_a   (current.history_a & history_mask),
    .history_b   (current.history_b & history_mask),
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
  // The marker leaves as close with no valid beat.
  logic tracked;

  assign tracked = stage_valid[4] & (stage_chan[4] < 5'(PART_CHANNELS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid   <= 1'b0;
      fe_open    <= 1'b0;
      fe_carried <= 1'b0;
      fe_close   <= 1'b0;
      fe_hit     <= 1'b0;
    end else begin
      fe_valid   <= stage_valid[4];
      fe_open    <= tracked & reported;
      fe_carried <= tracked & reported & stage_carried[4];
      fe_close   <= (tracked & close) | stage_gap[4];
      fe_hit     <= tracked & hit;
    end
  end

  always_ff @(posedge clk) begin
    fe_chan <= stage_chan[4];
    fe_data <= stage_data[4];
    fe_time <= stage_time[4];
    fe_code <= code;
    fe_uap  <= uap;
    fe_word <= code ? stage_words[4][127:64] : stage_words[4][63:0];
  end

endmodule
