// Surroundings of the allocator in the partition: beat spacing and the demodulator's job side.
module alloc_env (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fe_valid,
  input  logic [4:0] fe_chan,
  input  logic       fe_open,
  input  logic       fe_close,
  input  logic       demod_ready,
  input  logic       demod_sent,
  input  logic       job_valid,
  input  logic [3:0] job_desc,
  output logic       job_ready,
  output logic       accept,
  output logic       busy,
  output logic       done_valid,
  output logic [3:0] done_desc
);

  // BEAT SPACING
  // The sample port delivers a channel's beats at least a microsecond apart. Only the last two
  // cycles are held to it here.
  logic       last_valid;
  logic [4:0] last_chan;
  logic       older_valid;
  logic [4:0] older_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      last_valid <= fe_valid;
      older_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_chan <= fe_chan;
    older_chan <= last_chan;
  end

  always_comb begin
    assume (!(fe_valid && last_valid && fe_chan == last_chan));
    assume (!(fe_valid && older_valid && fe_chan == older_chan));
  end

  // QUIET AFTER A GAP
  // The front end opens no burst for 24 us after a gap marker. The sweep needs only its 20
  // cycles and the pipeline ahead of it, so 32 cycles are asked for here.
  logic [5:0] since_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_gap <= 6'd63;
    end else if (!fe_valid && fe_close) begin
      since_gap <= 6'd0;
    end else if (since_gap != 6'd63) begin
      since_gap <= since_gap + 6'd1;
    end
  end

  always_comb begin
    assume (!(fe_valid && fe_open && since_gap < 6'd32));
  end

  // DEMODULATOR'S SIDE OF THE JOB INTERFACE
  // It takes a job only when idle, and reports it done exactly once, one cycle after its record
  // was sent, naming the descriptor that it took.
  assign job_ready = demod_ready && !busy;
  assign accept = job_valid && job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= busy && demod_sent;
      if (busy && demod_sent) begin
        busy <= 1'b0;
      end else if (accept) begin
        busy <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      done_desc <= job_desc;
    end
  end

endmodule
