// Job bookkeeping of the allocator in its surroundings, proved on the RTL alone.
module alloc_jobs (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic        fe_valid,
  input  logic [4:0]  fe_chan,
  input  logic [31:0] fe_data,
  input  logic [31:0] fe_time,
  input  logic        fe_open,
  input  logic        fe_carried,
  input  logic        fe_close,
  input  logic        fe_hit,
  input  logic        fe_code,
  input  logic [7:0]  fe_uap,
  input  logic [63:0] fe_word,
  input  logic        capture_enable,
  input  logic [8:0]  beat_index,
  input  logic        copy_valid,
  input  logic [11:0] copy_addr,
  input  logic        copy_half,
  input  logic [31:0] copy_data,
  input  logic [11:0] copy_pending,
  input  logic [6:0]  np_page,
  input  logic        demod_ready,
  input  logic        demod_sent
);

  logic rst_n;

  btrx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  logic       job_valid;
  logic [3:0] job_desc;
  logic       job_ready;
  logic       accept;
  logic       busy;
  logic       done_valid;
  logic [3:0] done_desc;

  alloc_env u_env (
    .*
  );

  btrx_alloc u_alloc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .fe_valid       (fe_valid),
    .fe_chan        (fe_chan),
    .fe_data        (fe_data),
    .fe_time        (fe_time),
    .fe_open        (fe_open),
    .fe_carried     (fe_carried),
    .fe_close       (fe_close),
    .fe_hit         (fe_hit),
    .fe_code        (fe_code),
    .fe_uap         (fe_uap),
    .fe_word        (fe_word),
    .capture_enable (capture_enable),
    .beat_index     (beat_index),
    .request_valid  (),
    .request_index  (),
    .request_page   (),
    .request_desc   (),
    .cancel_valid   (),
    .cancel_desc    (),
    .copy_valid     (copy_valid),
    .copy_addr      (copy_addr),
    .copy_half      (copy_half),
    .copy_data      (copy_data),
    .copy_pending   (copy_pending),
    .write_valid    (),
    .write_addr     (),
    .write_half     (),
    .write_data     (),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_desc       (job_desc),
    .job_page       (),
    .job_start      (),
    .job_count      (),
    .job_chan       (),
    .job_code       (),
    .job_uap        (),
    .job_time       (),
    .job_cut        (),
    .done_valid     (done_valid),
    .done_desc      (done_desc),
    .done_word      (),
    .np_page        (np_page),
    .np_next        (),
    .ev_burst       (),
    .ev_dropped     (),
    .ev_lost        (),
    .ev_expired     (),
    .ev_no_desc     (),
    .ev_no_burst    (),
    .free_pages     ()
  );

  alloc_rules #(
    .CHECK (1'b1)
  ) u_rules (
    .desc_state  (u_alloc.desc_state),
    .queue_desc  (u_alloc.queue_desc),
    .queue_head  (u_alloc.queue_head),
    .queue_tail  (u_alloc.queue_tail),
    .queue_count (u_alloc.queue_count),
    .queue_push  (u_alloc.queue_push),
    .close_desc  (u_alloc.close_desc),
    .job_state   (u_alloc.job_state),
    .job_valid   (job_valid),
    .job_desc    (job_desc),
    .busy        (busy),
    .done_valid  (done_valid),
    .done_desc   (done_desc)
  );

  // INDUCTION HELPERS
  // The rules need these facts of the allocator, each proved with them: a pending job is not
  // yet valid, the opening order is transitive among unconfirmed bursts, a channel has at most
  // one live burst and at most one stopped one waiting for the sweep, the sweep runs with no
  // live burst, and the release walk holds a released descriptor.
  localparam logic [2:0] UNCONF = 3'd1;
  localparam logic [2:0] CONF = 3'd2;
  localparam logic [2:0] RELEASE = 3'd4;
  localparam logic [2:0] GAP_CONF = 3'd5;
  localparam logic [2:0] GAP_UNCONF = 3'd6;

  logic [11:0] live;
  logic [11:0] stopped;
  logic [11:0] unconf;
  logic        order_ok;
  logic        channels_ok;
  logic        sweep_ok;

  always_comb begin
    for (int d = 0; d < 12; d++) begin
      unconf[d] = u_alloc.desc_state[d] == UNCONF;
      live[d] = unconf[d] || u_alloc.desc_state[d] == CONF;
      stopped[d] = (u_alloc.desc_state[d] == GAP_CONF || u_alloc.desc_state[d] == GAP_UNCONF)
                && u_alloc.desc_chan[d] < 5'd20;
    end
    order_ok = 1'b1;
    channels_ok = 1'b1;
    sweep_ok = 1'b1;
    for (int i = 0; i < 12; i++) begin
      if (u_alloc.desc_state[i] == 3'd7) begin
        order_ok = 1'b0;
      end
      if (stopped[i] && (!u_alloc.sweep_active || u_alloc.desc_chan[i] < u_alloc.sweep_chan)) begin
        sweep_ok = 1'b0;
      end
      if (live[i] && u_alloc.sweep_active) begin
        sweep_ok = 1'b0;
      end
      for (int j = 0; j < 12; j++) begin
        if (i != j && live[i] && live[j] && u_alloc.desc_chan[i] == u_alloc.desc_chan[j]) begin
          channels_ok = 1'b0;
        end
        if (i != j && stopped[i] && stopped[j] && u_alloc.desc_chan[i] == u_alloc.desc_chan[j]) begin
          channels_ok = 1'b0;
        end
        for (int k = 0; k < 12; k++) begin
          if (unconf[i] && unconf[j] && unconf[k] && i != j && j != k && i != k
              && u_alloc.older[i][j] && u_alloc.older[j][k] && !u_alloc.older[i][k]) begin
            order_ok = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    assert (u_alloc.job_state == 2'd0 || !job_valid);
    assert (!(busy && done_valid));
    assert (order_ok);
    assert (channels_ok);
    assert (sweep_ok);
    assert (!u_alloc.sweep_active || u_env.since_gap <= 6'(u_alloc.sweep_chan) + 6'd2);
    assert (!u_alloc.sweep_active || u_alloc.sweep_chan <= 5'd19);
    assert (u_alloc.walk_state == 2'd0 || u_alloc.desc_state[u_alloc.walk_desc] == RELEASE);
  end

endmodule
