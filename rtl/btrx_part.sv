// Capture partition: 20 channels from beat to partition record.
module btrx_part #(
  parameter int CORDIC_LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        in_valid,
  input  logic [4:0]  in_chan,
  input  logic [31:0] in_data,
  input  logic [31:0] in_time,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic        rec_last
);

  // SCAN
  // Chains are stitched in the layout; the ports stand here so that the RTL and the abstract agree.
  assign scan_out = 2'b00;

  // BEAT PIN REGISTERS
  logic        beat_valid;
  logic [4:0]  beat_chan;
  logic [31:0] beat_data;
  logic [31:0] beat_time;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_chan <= in_chan;
    beat_data <= in_data;
    beat_time <= in_time;
  end

  // CONFIGURATION
  logic        capture_enable;
  logic [12:0] energy_on;
  logic [7:0]  hang;
  logic [63:0] code0;
  logic [63:0] code1;
  logic [7:0]  uap0;
  logic [7:0]  uap1;
  logic [5:0]  max_dist;
  logic [1:0]  code_enable;
  logic [29:0] dpsk_sync;
  logic        ev_burst;
  logic        ev_dropped;
  logic        ev_lost;
  logic [1:0]  ev_expired;
  logic        ev_no_desc;
  logic        ev_no_burst;
  logic        ev_record;
  logic [7:0]  free_pages;
  logic        reread_valid;
  logic [15:0] reread_cycles;

  btrx_part_cfg u_cfg (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .capture_enable (capture_enable),
    .energy_on      (energy_on),
    .hang           (hang),
    .code0          (code0),
    .code1          (code1),
    .uap0           (uap0),
    .uap1           (uap1),
    .max_dist       (max_dist),
    .code_enable    (code_enable),
    .dpsk_sync      (dpsk_sync),
    .ev_burst       (ev_burst),
    .ev_dropped     (ev_dropped),
    .ev_lost        (ev_lost),
    .ev_expired     (ev_expired),
    .ev_no_desc     (ev_no_desc),
    .ev_no_burst    (ev_no_burst),
    .ev_record      (ev_record),
    .free_pages     (free_pages),
    .reread_valid   (reread_valid),
    .reread_cycles  (reread_cycles)
  );

  // FRONT END
  logic        fe_valid;
  logic [4:0]  fe_chan;
  logic [31:0] fe_data;
  logic [31:0] fe_time;
  logic        fe_open;
  logic        fe_carried;
  logic        fe_close;
  logic        fe_hit;
  logic        fe_code;
  logic [7:0]  fe_uap;
  logic [63:0] fe_word;

  btrx_front u_front (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_chan   (beat_chan),
    .beat_data   (beat_data),
    .beat_time   (beat_time),
    .energy_on   (energy_on),
    .hang        (hang),
    .code0       (code0),
    .code1       (code1),
    .uap0        (uap0),
    .uap1        (uap1),
    .max_dist    (max_dist),
    .code_enable (code_enable),
    .fe_valid    (fe_valid),
    .fe_chan     (fe_chan),
    .fe_data     (fe_data),
    .fe_time     (fe_time),
    .fe_open     (fe_open),
    .fe_carried  (fe_carried),
    .fe_close    (fe_close),
    .fe_hit      (fe_hit),
    .fe_code     (fe_code),
    .fe_uap      (fe_uap),
    .fe_word     (fe_word)
  );

  // BURST BUFFER
  logic        job_valid;
  logic        job_ready;
  logic [3:0]  job_desc;
  logic [6:0]  job_page;
  logic [12:0] job_start;
  logic [12:0] job_count;
  logic [4:0]  job_chan;
  logic        job_code;
  logic [7:0]  job_uap;
  logic [31:0] job_time;
  logic        job_cut;
  logic        done_valid;
  logic [3:0]  done_desc;
  logic [63:0] done_word;
  logic        rd_valid;
  logic [11:0] rd_addr;
  logic [63:0] rd_data;
  logic        rd_data_valid;
  logic [6:0]  np_page;
  logic [6:0]  np_next;
  logic        store_valid;
  logic [7:0]  store_index;
  logic [11:0] store_addr;
  logic        store_half;
  logic [31:0] store_data;
  logic        store_ready;

  btrx_buffer u_buffer (
    .clk            (clk_core),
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
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_desc       (job_desc),
    .job_page       (job_page),
    .job_start      (job_start),
    .job_count      (job_count),
    .job_chan       (job_chan),
    .job_code       (job_code),
    .job_uap        (job_uap),
    .job_time       (job_time),
    .job_cut        (job_cut),
    .done_valid     (done_valid),
    .done_desc      (done_desc),
    .done_word      (done_word),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_data_valid  (rd_data_valid),
    .store_valid    (store_valid),
    .store_addr     (store_addr),
    .store_half     (store_half),
    .store_data     (store_data),
    .store_ready    (store_ready),
    .np_page        (np_page),
    .np_next        (np_next),
    .ev_burst       (ev_burst),
    .ev_dropped     (ev_dropped),
    .ev_lost        (ev_lost),
    .ev_expired     (ev_expired),
    .ev_no_desc     (ev_no_desc),
    .ev_no_burst    (ev_no_burst),
    .free_pages     (free_pages)
  );

  // DEMODULATOR
  logic                          start;
  logic                          est_phase;
  logic [15:0]                   est_freq;
  logic [12:0]                   est_count;
  logic [4:0]                    est_chan;
  logic                          est_code;
  logic [7:0]                    est_uap;
  logic [31:0]                   est_time;
  logic                          est_cut;
  logic [CORDIC_LANES-1:0]       psi_valid;
  logic [CORDIC_LANES-1:0][15:0] psi;
  logic                          psi_last;
  logic                          mid_valid;
  logic [15:0]                   mid_psi;
  logic                          room;
  logic                          fetch;
  logic [7:0]                    fetch_index;
  logic                          record_word;
  logic                          record_busy;

  btrx_demod #(
    .LANES (CORDIC_LANES)
  ) u_demod (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_desc      (job_desc),
    .job_page      (job_page),
    .job_start     (job_start),
    .job_count     (job_count),
    .job_chan      (job_chan),
    .job_code      (job_code),
    .job_uap       (job_uap),
    .job_time      (job_time),
    .job_cut       (job_cut),
    .done_valid    (done_valid),
    .done_desc     (done_desc),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .np_page       (np_page),
    .np_next       (np_next),
    .room          (room),
    .fetch         (fetch),
    .fetch_index   (fetch_index),
    .sent          (ev_record),
    .store_index   (store_index),
    .store_addr    (store_addr),
    .record_word   (record_word),
    .record_busy   (record_busy),
    .start         (start),
    .est_phase     (est_phase),
    .est_freq      (est_freq),
    .est_count     (est_count),
    .est_chan      (est_chan),
    .est_code      (est_code),
    .est_uap       (est_uap),
    .est_time      (est_time),
    .est_cut       (est_cut),
    .psi_valid     (psi_valid),
    .psi           (psi),
    .psi_last      (psi_last),
    .mid_valid     (mid_valid),
    .mid_psi       (mid_psi),
    .reread_valid  (reread_valid),
    .reread_cycles (reread_cycles)
  );

  // SLICER AND RECORD PACKER
  btrx_slicer #(
    .LANES (CORDIC_LANES)
  ) u_slicer (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .est_phase  (est_phase),
    .est_freq   (est_freq),
    .est_count  (est_count),
    .est_chan   (est_chan),
    .est_code   (est_code),
    .est_uap    (est_uap),
    .est_time   (est_time),
    .est_cut    (est_cut),
    .psi_valid  (psi_valid),
    .psi        (psi),
    .psi_last   (psi_last),
    .mid_valid  (mid_valid),
    .mid_psi    (mid_psi),
    .sync_word  (done_word),
    .dpsk_sync  (dpsk_sync),
    .room        (room),
    .store_valid (store_valid),
    .store_index (store_index),
    .store_half  (store_half),
    .store_data  (store_data),
    .store_ready (store_ready),
    .fetch       (fetch),
    .fetch_index (fetch_index),
    .record_word (record_word),
    .record_busy (record_busy),
    .record_data (rd_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .ev_record  (ev_record)
  );

endmodule
