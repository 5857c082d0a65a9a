// Allocator against a mutated copy, with its clock gates as enables.
module alloc_pair (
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
  input  logic [8:0]  beat_index,
  input  logic        copy_valid,
  input  logic [11:0] copy_addr,
  input  logic        copy_half,
  input  logic [31:0] copy_data,
  input  logic [11:0] copy_pending,
  input  logic [6:0]  np_page,
  input  logic        demod_ready,
  input  logic        demod_sent,
  input  logic        capture_enable
);

  logic scan_en;
  logic rst_n;

  assign scan_en = 1'b0;

  btrx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // SURROUNDINGS
  // Both copies see the same replies, driven by the original's job outputs, which the
  // assertions hold equal to the copy's. The job rules were proved on the original alone
  // (alloc_jobs) and are taken as given here.
  logic       job_valid;
  logic [3:0] job_desc;
  logic       job_ready;
  logic       accept;
  logic       busy;
  logic       done_valid;
  logic [3:0] taken_desc;

  alloc_env u_env (
    .done_desc (taken_desc),
    .*
  );

  alloc_rules #(
    .CHECK (1'b0)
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
    .done_desc   (taken_desc)
  );

  // ORIGINAL
  logic        request_valid;
  logic [8:0]  request_index;
  logic [6:0]  request_page;
  logic [3:0]  request_desc;
  logic        cancel_valid;
  logic [3:0]  cancel_desc;
  logic        write_valid;
  logic [11:0] write_addr;
  logic        write_half;
  logic [31:0] write_data;
  logic [6:0]  job_page;
  logic [12:0] job_start;
  logic [12:0] job_count;
  logic [4:0]  job_chan;
  logic        job_code;
  logic [7:0]  job_uap;
  logic [31:0] job_time;
  logic        job_cut;
  logic [63:0] done_word;
  logic [6:0]  np_next;
  logic        ev_burst;
  logic        ev_dropped;
  logic        ev_lost;
  logic [1:0]  ev_expired;
  logic        ev_no_desc;
  logic        ev_no_burst;
  logic [7:0]  free_pages;

  btrx_alloc u_alloc (
    .done_desc (taken_desc),
    .*
  );

  // MUTATED COPY
  logic        m_request_valid;
  logic [8:0]  m_request_index;
  logic [6:0]  m_request_page;
  logic [3:0]  m_request_desc;
  logic        m_cancel_valid;
  logic [3:0]  m_cancel_desc;
  logic        m_write_valid;
  logic [11:0] m_write_addr;
  logic        m_write_half;
  logic [31:0] m_write_data;
  logic        m_job_valid;
  logic [3:0]  m_job_desc;
  logic [6:0]  m_job_page;
  logic [12:0] m_job_start;
  logic [12:0] m_job_count;
  logic [4:0]  m_job_chan;
  logic        m_job_code;
  logic [7:0]  m_job_uap;
  logic [31:0] m_job_time;
  logic        m_job_cut;
  logic [63:0] m_done_word;
  logic [6:0]  m_np_next;
  logic        m_ev_burst;
  logic        m_ev_dropped;
  logic        m_ev_lost;
  logic [1:0]  m_ev_expired;
  logic        m_ev_no_desc;
  logic        m_ev_no_burst;
  logic [7:0]  m_free_pages;

  gate_btrx_alloc u_gate_alloc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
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
    .request_valid  (m_request_valid),
    .request_index  (m_request_index),
    .request_page   (m_request_page),
    .request_desc   (m_request_desc),
    .cancel_valid   (m_cancel_valid),
    .cancel_desc    (m_cancel_desc),
    .copy_valid     (copy_valid),
    .copy_addr      (copy_addr),
    .copy_half      (copy_half),
    .copy_data      (copy_data),
    .copy_pending   (copy_pending),
    .write_valid    (m_write_valid),
    .write_addr     (m_write_addr),
    .write_half     (m_write_half),
    .write_data     (m_write_data),
    .job_valid      (m_job_valid),
    .job_ready      (job_ready),
    .job_desc       (m_job_desc),
    .job_page       (m_job_page),
    .job_start      (m_job_start),
    .job_count      (m_job_count),
    .job_chan       (m_job_chan),
    .job_code       (m_job_code),
    .job_uap        (m_job_uap),
    .job_time       (m_job_time),
    .job_cut        (m_job_cut),
    .done_valid     (done_valid),
    .done_desc      (taken_desc),
    .done_word      (m_done_word),
    .np_page        (np_page),
    .np_next        (m_np_next),
    .ev_burst       (m_ev_burst),
    .ev_dropped     (m_ev_dropped),
    .ev_lost        (m_ev_lost),
    .ev_expired     (m_ev_expired),
    .ev_no_desc     (m_ev_no_desc),
    .ev_no_burst    (m_ev_no_burst),
    .free_pages     (m_free_pages)
  );

  // EQUAL OUTPUTS
  // The demodulator takes a job's fields only at the accept, so those are compared there.
  always_comb begin
    assert (m_request_valid == request_valid && m_request_index == request_index);
    assert (m_request_page == request_page && m_request_desc == request_desc);
    assert (m_cancel_valid == cancel_valid && m_cancel_desc == cancel_desc);
    assert (m_write_valid == write_valid && m_write_addr == write_addr);
    assert (m_write_half == write_half && m_write_data == write_data);
    assert (m_job_valid == job_valid && m_job_desc == job_desc);
    assert (m_done_word == done_word && m_np_next == np_next && m_free_pages == free_pages);
    assert (m_ev_burst == ev_burst && m_ev_dropped == ev_dropped && m_ev_lost == ev_lost);
    assert (m_ev_expired == ev_expired && m_ev_no_desc == ev_no_desc && m_ev_no_burst == ev_no_burst);
    if (accept) begin
      assert (m_job_page == job_page && m_job_start == job_start && m_job_count == job_count);
      assert (m_job_chan == job_chan && m_job_code == job_code && m_job_uap == job_uap);
      assert (m_job_time == job_time && m_job_cut == job_cut);
    end
  end

endmodule
