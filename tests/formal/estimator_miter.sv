// Pass-1 estimator against a mutated copy, with pass-1 samples in one run per job.
module estimator_miter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [1:0]      phase_valid,
  input  logic            phase_last,
  input  logic [1:0][15:0] phase
);

  // PASS-1 RUN
  // Between two jobs the demodulator's pass-1 samples come in a single run of cycles, never in
  // the cycle of the job's clear, and lane 1 only beside lane 0. demod_reads proves the same
  // three rules on the demodulator.
  logic seen;
  logic ended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      ended <= 1'b0;
    end else if (clear) begin
      seen <= 1'b0;
      ended <= 1'b0;
    end else if (phase_valid[0]) begin
      seen <= 1'b1;
    end else if (seen) begin
      ended <= 1'b1;
    end
  end

  always_comb begin
    assume (!(ended && phase_valid[0]));
    assume (!(clear && phase_valid[0]));
    assume (!(phase_valid[1] && !phase_valid[0]));
  end

  // BOTH COPIES
  logic [15:0] offset;
  logic        timing;
  logic        ready;
  logic [15:0] m_offset;
  logic        m_timing;
  logic        m_ready;

  btrx_estimator #(
    .LANES (2)
  ) u_estimator (
    .*
  );

  gate_btrx_estimator #(
    .LANES (2)
  ) u_gate_estimator (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .phase_valid (phase_valid),
    .phase_last  (phase_last),
    .phase       (phase),
    .offset      (m_offset),
    .timing      (m_timing),
    .ready       (m_ready)
  );

  always_comb begin
    assert (m_offset == offset && m_timing == timing && m_ready == ready);
  end

  // INDUCTION HELPERS
  // The copies differ only in the previous phase and in the step of lane 0 formed from it, and
  // those only outside a run, where the step is not valid.
  always_comb begin
    assert (seen == u_estimator.have_last && (seen || !ended));
    if (seen && !ended) begin
      assert (u_gate_estimator.last_phase == u_estimator.last_phase);
    end
    if (u_estimator.step_valid[0]) begin
      assert (u_gate_estimator.step[0] == u_estimator.step[0]);
    end
    assert (u_gate_estimator.step[1] == u_estimator.step[1]);
    assert (u_gate_estimator.have_last == u_estimator.have_last);
    assert (u_gate_estimator.sample_index == u_estimator.sample_index);
    assert (u_gate_estimator.step_valid == u_estimator.step_valid);
    assert (u_gate_estimator.step_parity == u_estimator.step_parity);
    assert (u_gate_estimator.step_close == u_estimator.step_close);
    assert (u_gate_estimator.positive_group == u_estimator.positive_group);
    assert (u_gate_estimator.negative_group == u_estimator.negative_group);
    assert (u_gate_estimator.positive_group_count == u_estimator.positive_group_count);
    assert (u_gate_estimator.negative_group_count == u_estimator.negative_group_count);
    assert (u_gate_estimator.balance_group == u_estimator.balance_group);
    assert (u_gate_estimator.sum_close == u_estimator.sum_close);
    assert (u_gate_estimator.positive_sum == u_estimator.positive_sum);
    assert (u_gate_estimator.negative_sum == u_estimator.negative_sum);
    assert (u_gate_estimator.positive_count == u_estimator.positive_count);
    assert (u_gate_estimator.negative_count == u_estimator.negative_count);
    assert (u_gate_estimator.balance == u_estimator.balance);
    assert (u_gate_estimator.settled == u_estimator.settled);
    assert (u_gate_estimator.picked == u_estimator.picked);
    assert (u_gate_estimator.both_sum == u_estimator.both_sum);
    assert (u_gate_estimator.dividing == u_estimator.dividing);
    assert (u_gate_estimator.bits_left == u_estimator.bits_left);
    assert (u_gate_estimator.quotient_valid == u_estimator.quotient_valid);
    assert (u_gate_estimator.quotient_last == u_estimator.quotient_last);
    assert (u_gate_estimator.u_positive.remainder == u_estimator.u_positive.remainder);
    assert (u_gate_estimator.u_negative.remainder == u_estimator.u_negative.remainder);
    assert (u_gate_estimator.addend == u_estimator.addend);
    assert (u_gate_estimator.product == u_estimator.product);
  end

endmodule
