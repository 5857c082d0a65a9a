// Roach-BTRX top level around the four capture partitions.
module btrx_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        smp_valid,
  input  logic [6:0]  smp_chan,
  input  logic [31:0] smp_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic        rec_last,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic smp_reset_n;

  btrx_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  btrx_reset_sync u_smp_reset_sync (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_reset_n)
  );

  // INGEST CROSSING
  logic        beat_valid;
  logic [6:0]  beat_chan;
  logic [31:0] beat_data;
  logic        gap_valid;
  logic [7:0]  overflows;

  btrx_ingest u_ingest (
    .clk_smp      (clk_smp),
    .smp_reset_n  (smp_reset_n),
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .smp_valid    (smp_valid),
    .smp_chan     (smp_chan),
    .smp_data     (smp_data),
    .beat_valid   (beat_valid),
    .beat_chan    (beat_chan),
    .beat_data    (beat_data),
    .gap_valid    (gap_valid),
    .overflows    (overflows)
  );

  // DISTRIBUTOR
  logic        time_load;
  logic [47:0] time_load_value;
  logic [47:0] sample_time;
  logic [15:0] gap_count;
  logic [31:0] gap_time;
  logic [3:0]  part_valid;
  logic [4:0]  part_chan;
  logic [31:0] part_data;
  logic [31:0] part_time;

  btrx_dist u_dist (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_chan       (beat_chan),
    .beat_data       (beat_data),
    .gap_valid       (gap_valid),
    .time_load       (time_load),
    .time_load_value (time_load_value),
    .sample_time     (sample_time),
    .gap_count       (gap_count),
    .gap_time        (gap_time),
    .part_valid      (part_valid),
    .part_chan       (part_chan),
    .part_data       (part_data),
    .part_time       (part_time)
  );

  // CONFIGURATION DECODER
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][31:0] cfg_rdata;
  logic             resp_valid;
  logic             resp_ready;
  logic [63:0]      resp_data;
  logic             resp_last;
  logic [15:0]      stale_count;
  logic [31:0]      record_count;

  // COMMAND PORT REGISTERS
  // The port takes words into a skid buffer, so the decoder's logic sees only registers. The
  // buffer stays closed in reset and in the first cycle after it.
  logic        command_open;
  logic        command_ready;
  logic        command_valid;
  logic        decoder_ready;
  logic [31:0] command_data;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      command_open <= 1'b0;
    end else begin
      command_open <= 1'b1;
    end
  end

  assign cmd_ready = command_ready && command_open;

  btrx_skid #(
    .WIDTH (32)
  ) u_cmd_skid (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .up_valid   (cmd_valid && command_open),
    .up_ready   (command_ready),
    .up_data    (cmd_data),
    .down_valid (command_valid),
    .down_ready (decoder_ready),
    .down_data  (command_data)
  );

  btrx_cfg_dec u_cfg_dec (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (command_valid),
    .cmd_ready       (decoder_ready),
    .cmd_data        (command_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .sample_time     (sample_time),
    .gap_count       (gap_count),
    .gap_time        (gap_time),
    .overflows       (overflows),
    .stale_count     (stale_count),
    .record_count    (record_count),
    .time_load       (time_load),
    .time_load_value (time_load_value),
    .resp_valid      (resp_valid),
    .resp_ready      (resp_ready),
    .resp_data       (resp_data),
    .resp_last       (resp_last)
  );

  // PARTITIONS
  logic [3:0]       part_rec_valid;
  logic [3:0]       part_rec_ready;
  logic [3:0][63:0] part_rec_data;
  logic [3:0]       part_rec_last;

  btrx_part u_part0 (
    .clk_core   (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .in_valid   (part_valid[0]),
    .in_chan    (part_chan),
    .in_data    (part_data),
    .in_time    (part_time),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .rec_valid  (part_rec_valid[0]),
    .rec_ready  (part_rec_ready[0]),
    .rec_data   (part_rec_data[0]),
    .rec_last   (part_rec_last[0])
  );

  btrx_part u_part1 (
    .clk_core   (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .in_valid   (part_valid[1]),
    .in_chan    (part_chan),
    .in_data    (part_data),
    .in_time    (part_time),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .rec_valid  (part_rec_valid[1]),
    .rec_ready  (part_rec_ready[1]),
    .rec_data   (part_rec_data[1]),
    .rec_last   (part_rec_last[1])
  );

  btrx_part u_part2 (
    .clk_core   (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .in_valid   (part_valid[2]),
    .in_chan    (part_chan),
    .in_data    (part_data),
    .in_time    (part_time),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .rec_valid  (part_rec_valid[2]),
    .rec_ready  (part_rec_ready[2]),
    .rec_data   (part_rec_data[2]),
    .rec_last   (part_rec_last[2])
  );

  btrx_part u_part3 (
    .clk_core   (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .in_valid   (part_valid[3]),
    .in_chan    (part_chan),
    .in_data    (part_data),
    .in_time    (part_time),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .rec_valid  (part_rec_valid[3]),
    .rec_ready  (part_rec_ready[3]),
    .rec_data   (part_rec_data[3]),
    .rec_last   (part_rec_last[3])
  );

  // RECORD MERGER
  btrx_merger u_merger (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .in_valid     ({resp_valid, part_rec_valid}),
    .in_ready     ({resp_ready, part_rec_ready}),
    .in_data      ({resp_data, part_rec_data}),
    .in_last      ({resp_last, part_rec_last}),
    .sample_time  (sample_time),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_last     (rec_last),
    .stale_count  (stale_count),
    .record_count (record_count)
  );

endmodule
