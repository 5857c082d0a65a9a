// Burst memory of one partition: pre-trigger ring, region allocator, four banks and the read select.
module btrx_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  output logic        job_valid,
  input  logic        job_ready,
  output logic [3:0]  job_desc,
  output logic [6:0]  job_page,
  output logic [12:0] job_start,
  output logic [12:0] job_count,
  output logic [4:0]  job_chan,
  output logic        job_code,
  output logic [7:0]  job_uap,
  output logic [31:0] job_time,
  output logic        job_cut,
  input  logic        done_valid,
  input  logic [3:0]  done_desc,
  output logic [63:0] done_word,
  input  logic        rd_valid,
  input  logic [11:0] rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_data_valid,
  input  logic        store_valid,
  input  logic [11:0] store_addr,
  input  logic        store_half,
  input  logic [31:0] store_data,
  output logic        store_ready,
  input  logic [6:0]  np_page,
  output logic [6:0]  np_next,
  output logic        ev_burst,
  output logic        ev_dropped,
  output logic        ev_lost,
  output logic [1:0]  ev_expired,
  output logic        ev_no_desc,
  output logic        ev_no_burst,
  output logic [7:0]  free_pages
);

  // PRE-TRIGGER RING
  logic [8:0]  beat_index;
  logic        request_valid;
  logic [8:0]  request_index;
  logic [6:0]  request_page;
  logic [3:0]  request_desc;
  logic        cancel_valid;
  logic [3:0]  cancel_desc;
  logic        copy_valid;
  logic [11:0] copy_addr;
  logic        copy_half;
  logic [31:0] copy_data;
  logic [11:0] copy_pending;

  btrx_ring u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (fe_valid),
    .beat_data     (fe_data),
    .beat_index    (beat_index),
    .request_valid (request_valid),
    .request_index (request_index),
    .request_page  (request_page),
    .request_desc  (request_desc),
    .cancel_valid  (cancel_valid),
    .cancel_desc   (cancel_desc),
    .copy_valid    (copy_valid),
    .copy_addr     (copy_addr),
    .copy_half     (copy_half),
    .copy_data     (copy_data),
    .copy_pending  (copy_pending)
  );

  // REGION ALLOCATOR
  logic        write_valid;
  logic [11:0] write_addr;
  logic        write_half;
  logic [31:0] write_data;

  btrx_alloc u_alloc (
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
    .request_valid  (request_valid),
    .request_index  (request_index),
    .request_page   (request_page),
    .request_desc   (request_desc),
    .cancel_valid   (cancel_valid),
    .cancel_desc    (cancel_desc),
    .copy_valid     (copy_valid),
    .copy_addr      (copy_addr),
    .copy_half      (copy_half),
    .copy_data      (copy_data),
    .copy_pending   (copy_pending),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_half     (write_half),
    .write_data     (write_data),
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

  // BANKS
  logic [3:0][63:0] bank_data;
  logic [3:0]       bank_done;
  logic [3:0]       bank_store;

  btrx_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_valid (rd_valid),
    .read_addr  (rd_addr),
    .push_valid (write_valid),
    .push_addr  (write_addr),
    .push_half  (write_half),
    .push_data  (write_data),
    .store_valid(store_valid),
    .store_addr (store_addr),
    .store_half (store_half),
    .store_data (store_data),
    .store_take (bank_store[0]),
    .read_data  (bank_data[0]),
    .read_done  (bank_done[0])
  );

  btrx_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_valid (rd_valid),
    .read_addr  (rd_addr),
    .push_valid (write_valid),
    .push_addr  (write_addr),
    .push_half  (write_half),
    .push_data  (write_data),
    .store_valid(store_valid),
    .store_addr (store_addr),
    .store_half (store_half),
    .store_data (store_data),
    .store_take (bank_store[1]),
    .read_data  (bank_data[1]),
    .read_done  (bank_done[1])
  );

  btrx_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_valid (rd_valid),
    .read_addr  (rd_addr),
    .push_valid (write_valid),
    .push_addr  (write_addr),
    .push_half  (write_half),
    .push_data  (write_data),
    .store_valid(store_valid),
    .store_addr (store_addr),
    .store_half (store_half),
    .store_data (store_data),
    .store_take (bank_store[2]),
    .read_data  (bank_data[2]),
    .read_done  (bank_done[2])
  );

  btrx_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_valid (rd_valid),
    .read_addr  (rd_addr),
    .push_valid (write_valid),
    .push_addr  (write_addr),
    .push_half  (write_half),
    .push_data  (write_data),
    .store_valid(store_valid),
    .store_addr (store_addr),
    .store_half (store_half),
    .store_data (store_data),
    .store_take (bank_store[3]),
    .read_data  (bank_data[3]),
    .read_done  (bank_done[3])
  );

  assign store_ready = |bank_store;

  // BANK SELECT REGISTER
  logic [63:0] selected;

  always_comb begin
    selected = '0;
    for (int k = 0; k < 4; k++) begin
      selected = selected | (bank_data[k] & {64{bank_done[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= |bank_done;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= selected;
  end

endmodule
