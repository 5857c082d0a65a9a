// Allocator and partition registers against a mutated copy, behind the core reset synchronizer.
module alloc_miter (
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
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        ev_record,
  input  logic        reread_valid,
  input  logic [15:0] reread_cycles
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
  // assertions hold equal to the copy's.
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

  // ORIGINAL
  logic        capture_enable;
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
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [12:0] energy_on;
  logic [7:0]  hang;
  logic [63:0] code0;
  logic [63:0] code1;
  logic [7:0]  uap0;
  logic [7:0]  uap1;
  logic [5:0]  max_dist;
  logic [1:0]  code_enable;
  logic [29:0] dpsk_sync;

  btrx_alloc u_alloc (
    .done_desc (taken_desc),
    .*
  );

  btrx_part_cfg u_cfg (
    .*
  );

  // MUTATED COPY
  logic        m_capture_enable;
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
  logic        m_cfg_rvalid;
  logic [31:0] m_cfg_rdata;
  logic [12:0] m_energy_on;
  logic [7:0]  m_hang;
  logic [63:0] m_code0;
  logic [63:0] m_code1;
  logic [7:0]  m_uap0;
  logic [7:0]  m_uap1;
  logic [5:0]  m_max_dist;
  logic [1:0]  m_code_enable;
  logic [29:0] m_dpsk_sync;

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
    .capture_enable (m_capture_enable),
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

  gate_btrx_part_cfg u_gate_cfg (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (m_cfg_rvalid),
    .cfg_rdata      (m_cfg_rdata),
    .capture_enable (m_capture_enable),
    .energy_on      (m_energy_on),
    .hang           (m_hang),
    .code0          (m_code0),
    .code1          (m_code1),
    .uap0           (m_uap0),
    .uap1           (m_uap1),
    .max_dist       (m_max_dist),
    .code_enable    (m_code_enable),
    .dpsk_sync      (m_dpsk_sync),
    .ev_burst       (m_ev_burst),
    .ev_dropped     (m_ev_dropped),
    .ev_lost        (m_ev_lost),
    .ev_expired     (m_ev_expired),
    .ev_no_desc     (m_ev_no_desc),
    .ev_no_burst    (m_ev_no_burst),
    .ev_record      (ev_record),
    .free_pages     (m_free_pages),
    .reread_valid   (reread_valid),
    .reread_cycles  (reread_cycles)
  );

  // EQUAL OUTPUTS
  // The event strobes reach the outside only through the counters, and the demodulator takes a
  // job's fields only at the accept, so those are compared there.
  always_comb begin
    assert (m_request_valid == request_valid && m_request_index == request_index);
    assert (m_request_page == request_page && m_request_desc == request_desc);
    assert (m_cancel_valid == cancel_valid && m_cancel_desc == cancel_desc);
    assert (m_write_valid == write_valid && m_write_addr == write_addr);
    assert (m_write_half == write_half && m_write_data == write_data);
    assert (m_job_valid == job_valid && m_job_desc == job_desc);
    assert (m_done_word == done_word && m_np_next == np_next && m_free_pages == free_pages);
    assert (m_cfg_rvalid == cfg_rvalid && m_cfg_rdata == cfg_rdata);
    assert (m_capture_enable == capture_enable && m_energy_on == energy_on && m_hang == hang);
    assert (m_code0 == code0 && m_code1 == code1 && m_uap0 == uap0 && m_uap1 == uap1);
    assert (m_max_dist == max_dist && m_code_enable == code_enable && m_dpsk_sync == dpsk_sync);
    if (accept) begin
      assert (m_job_page == job_page && m_job_start == job_start && m_job_count == job_count);
      assert (m_job_chan == job_chan && m_job_code == job_code && m_job_uap == job_uap);
      assert (m_job_time == job_time && m_job_cut == job_cut);
    end
  end

endmodule
