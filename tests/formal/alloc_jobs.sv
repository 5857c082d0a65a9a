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

endmodule
