// Pass-1 samples at the demodulator's estimator, with the partition's bank reads.
module demod_reads (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic        job_valid,
  input  logic [3:0]  job_desc,
  input  logic [6:0]  job_page,
  input  logic [12:0] job_start,
  input  logic [12:0] job_count,
  input  logic [4:0]  job_chan,
  input  logic        job_code,
  input  logic [7:0]  job_uap,
  input  logic [31:0] job_time,
  input  logic        job_cut,
  input  logic [63:0] rd_data,
  input  logic [6:0]  np_next,
  input  logic        room,
  input  logic        fetch,
  input  logic [7:0]  fetch_index,
  input  logic        sent,
  input  logic [7:0]  store_index,
  input  logic        push_valid,
  input  logic [11:0] push_addr,
  input  logic        push_half,
  input  logic [31:0] push_data,
  input  logic        store_valid,
  input  logic [11:0] store_addr,
  input  logic        store_half,
  input  logic [31:0] store_data
);

  logic rst_n;

  btrx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // BANK READS
  // The partition's four banks, with their SRAM data left free, and the read select's valid
  // register as in btrx_buffer.
  logic        rd_valid;
  logic [11:0] rd_addr;
  logic [3:0]  bank_done;
  logic        rd_data_valid;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    btrx_bank #(
      .BANK (2'(k))
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .read_valid  (rd_valid),
      .read_addr   (rd_addr),
      .push_valid  (push_valid),
      .push_addr   (push_addr),
      .push_half   (push_half),
      .push_data   (push_data),
      .store_valid (store_valid),
      .store_addr  (store_addr),
      .store_half  (store_half),
      .store_data  (store_data),
      .store_take  (),
      .read_data   (),
      .read_done   (bank_done[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= |bank_done;
    end
  end

  btrx_demod #(
    .LANES (2)
  ) u_demod (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .job_valid     (job_valid),
    .job_ready     (),
    .job_desc      (job_desc),
    .job_page      (job_page),
    .job_start     (job_start),
    .job_count     (job_count),
    .job_chan      (job_chan),
    .job_code      (job_code),
    .job_uap       (job_uap),
    .job_time      (job_time),
    .job_cut       (job_cut),
    .done_valid    (),
    .done_desc     (),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .np_page       (),
    .np_next       (np_next),
    .room          (room),
    .fetch         (fetch),
    .fetch_index   (fetch_index),
    .sent          (sent),
    .store_index   (store_index),
    .store_addr    (),
    .record_word   (),
    .record_busy   (),
    .start         (),
    .est_phase     (),
    .est_freq      (),
    .est_count     (),
    .est_chan      (),
    .est_code      (),
    .est_uap       (),
    .est_time      (),
    .est_cut       (),
    .psi_valid     (),
    .psi           (),
    .psi_last      (),
    .mid_valid     (),
    .mid_psi       (),
    .reread_valid  (),
    .reread_cycles ()
  );

  // PASS-1 RUN AT EACH EDGE
  // The estimator sees its inputs only at clock edges, so the rules are checked on the values
  // taken there.
  logic [1:0] valid;
  logic       clear;
  logic       seen;
  logic       ended;
  logic       broken;

  assign valid = u_demod.pass1_valid;
  assign clear = u_demod.accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      ended <= 1'b0;
      broken <= 1'b0;
    end else begin
      if (clear) begin
        seen <= 1'b0;
        ended <= 1'b0;
      end else if (valid[0]) begin
        seen <= 1'b1;
      end else if (seen) begin
        ended <= 1'b1;
      end
      if ((ended && valid[0]) || (clear && valid[0]) || (valid[1] && !valid[0])) begin
        broken <= 1'b1;
      end
    end
  end

  always_comb begin
    assert (!broken);
  end

endmodule
