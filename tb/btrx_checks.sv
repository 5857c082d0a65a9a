// RECORD READ-BACK
module btrx_readback_check (
  input logic            clk,
  input logic            rst_n,
  input logic            job_begin,
  input logic            record_read,   // record read-back in the request register
  input logic [11:0]     read_addr,
  input logic [3:0]      bank_enable,   // bank registers, as the SRAMs take them
  input logic [3:0]      bank_write,
  input logic [3:0][9:0] bank_row,
  input logic [3:0]      bank_high
);

  // Each half word keeps the number of the job that last wrote it. Ingest writes to a job's pages end before
  // the job starts, so a write after that is the record's own.
  int unsigned job = 0;
  int unsigned written [4096][2];
  int unsigned checked = 0;
  logic        waiting = 1'b0;
  logic [11:0] waiting_addr;

  initial begin
    for (int a = 0; a < 4096; a++) begin
      written[a][0] = 0;
      written[a][1] = 0;
    end
  end

  // A read leaves the request register one cycle before its bank register, where it is checked against every
  // write that the same bank has passed to its SRAM until then.
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (rst_n && bank_enable[b] && bank_write[b])
        written[{bank_row[b], 2'(b)}][bank_high[b]] = job;

    if (rst_n && waiting) begin
      assert (bank_enable[waiting_addr[1:0]] && !bank_write[waiting_addr[1:0]])
        else $error("BENCH FAIL %m: record read of word %03h did not reach its bank", waiting_addr);
      assert (written[waiting_addr][0] == job && written[waiting_addr][1] == job)
        else $error("BENCH FAIL %m: word %0d of page %0d read back before job %0d wrote it (halves from jobs %0d, %0d)",
                    waiting_addr[4:0], waiting_addr[11:5], job, written[waiting_addr][0], written[waiting_addr][1]);
      checked++;
    end

    if (rst_n && job_begin)
      job++;
    waiting <= rst_n && record_read;
    waiting_addr <= read_addr;
  end

  final
    $display("%m: %0d record words read back over %0d jobs", checked, job);

endmodule

// BANK QUEUES
module btrx_queue_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] bank,
  input logic       push_hit,
  input logic       accept
);

  always @(posedge clk)
    if (rst_n)
      assert (!push_hit || accept)
        else $error("BENCH FAIL %m: ingest write dropped by the full queue of bank %0d", bank);

endmodule

// BINDS
bind btrx_part btrx_readback_check u_readback_check (
  .clk         (clk_core),
  .rst_n       (rst_n),
  .job_begin   (job_valid && job_ready),
  .record_read (rd_valid && u_demod.read_record),
  .read_addr   (rd_addr),
  .bank_enable ({u_buffer.u_bank3.ram_enable, u_buffer.u_bank2.ram_enable, u_buffer.u_bank1.ram_enable,
                 u_buffer.u_bank0.ram_enable}),
  .bank_write  ({u_buffer.u_bank3.ram_write, u_buffer.u_bank2.ram_write, u_buffer.u_bank1.ram_write,
                 u_buffer.u_bank0.ram_write}),
  .bank_row    ({u_buffer.u_bank3.ram_addr, u_buffer.u_bank2.ram_addr, u_buffer.u_bank1.ram_addr,
                 u_buffer.u_bank0.ram_addr}),
  .bank_high   ({u_buffer.u_bank3.ram_mask_high, u_buffer.u_bank2.ram_mask_high, u_buffer.u_bank1.ram_mask_high,
                 u_buffer.u_bank0.ram_mask_high})
);

bind btrx_bank btrx_queue_check u_queue_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .bank     (BANK),
  .push_hit (push_hit),
  .accept   (accept)
);

// INGEST FIFO ORDER
module btrx_ingest_order_check (
  input logic        clk_smp,
  input logic        clk_core,
  input logic        core_reset_n,
  input logic        smp_valid,
  input logic [6:0]  smp_chan,
  input logic [31:0] smp_data,
  input logic        writer_open,
  input logic        beat_valid,
  input logic [6:0]  beat_chan,
  input logic [31:0] beat_data,
  input logic [7:0]  overflow_gray   // OVERFLOWS in the sample domain
);

  typedef struct packed {
    logic [31:0] number;   // count of beats taken at the port
    logic [31:0] epoch;    // count of writer closures before it
    logic        lost;     // counted in OVERFLOWS
    logic [6:0]  chan;
    logic [31:0] data;
  } beat_t;

  beat_t       accepted [$];
  beat_t       port_beat;
  logic        port_valid = 1'b0;
  logic        open_at_fall = 1'b0;
  logic [7:0]  gray_at_fall = '0;
  logic        pushed = 1'b0;
  int unsigned port_beats = 0;
  int unsigned epoch = 0;

  // WRITER STATE
  // The writer is sampled on the falling edge. The bench moves both resets on clk_smp edges, and a flag
  // read in the same step as a write edge may already show a reset that came after the write. A step of
  // the overflow counter while the writer stays open marks the beat offered on the edge before.
  always @(negedge clk_smp) begin
    if (open_at_fall && !writer_open)
      epoch++;
    else if (open_at_fall && pushed && overflow_gray != gray_at_fall && accepted.size() > 0)
      accepted[accepted.size() - 1].lost = 1'b1;
    open_at_fall = writer_open;
    gray_at_fall = overflow_gray;
  end

  // PORT BEATS
  always @(posedge clk_smp) begin
    pushed = port_valid && open_at_fall;
    if (pushed)
      accepted.push_back(port_beat);

    port_valid = smp_valid;
    port_beat = {port_beats, epoch, 1'b0, smp_chan, smp_data};
    if (smp_valid)
      port_beats++;
  end

  // DELIVERED BEATS
  beat_t       last_beat;
  logic        delivered_any = 1'b0;
  int unsigned delivered = 0;
  int unsigned reset_drops = 0;
  int unsigned overflow_drops = 0;
  int          later;
  string       due;
  string       fault;

  always @(posedge clk_core) begin
    if (core_reset_n && beat_valid) begin
      // The reader closes before the writer reopens, so beats of an older epoch than the newest
      // accepted one can no longer arrive.
      while (accepted.size() > 1 && accepted[0].epoch != accepted[$].epoch) begin
        void'(accepted.pop_front());
        reset_drops++;
      end

      // lost to a full FIFO, or dropped until channel 0
      while (accepted.size() > 0
             && (accepted[0].lost || {accepted[0].chan, accepted[0].data} != {beat_chan, beat_data})) begin
        if (accepted[0].lost)
          overflow_drops++;
        else if ((!delivered_any || accepted[0].epoch != last_beat.epoch) && accepted[0].chan != 7'd0)
          reset_drops++;
        else
          break;
        void'(accepted.pop_front());
      end

      later = -1;
      foreach (accepted[i])
        if (later < 0 && {accepted[i].chan, accepted[i].data} == {beat_chan, beat_data})
          later = i;

      // name the fault
      if (later != 0) begin
        due = accepted.size() == 0 ? "" : $sformatf(", with beat %0d on channel %0d due", accepted[0].number,
                                                   accepted[0].chan);
        if (later > 0)
          fault = $sformatf(" as beat %0d%s", accepted[later].number, due);
        else if (delivered_any && {last_beat.chan, last_beat.data} == {beat_chan, beat_data})
          fault = $sformatf(" again as beat %0d%s", last_beat.number, due);
        else
          fault = $sformatf(", which the port never accepted%s", due);
      end
      assert (later == 0)
        else $error("BENCH FAIL %m: channel %0d data %08h delivered%s", beat_chan, beat_data, fault);

      if (later >= 0) begin
        for (int i = 0; i < later; i++)
          void'(accepted.pop_front());
        last_beat = accepted.pop_front();
        delivered_any = 1'b1;
        delivered++;
      end
    end
  end

  final
    $display("%m: %0d beats delivered in order, %0d dropped at resets, %0d counted in OVERFLOWS", delivered,
             reset_drops, overflow_drops);

endmodule

bind btrx_ingest btrx_ingest_order_check u_order_check (
  .clk_smp       (clk_smp),
  .clk_core      (clk_core),
  .core_reset_n  (core_reset_n),
  .smp_valid     (smp_valid),
  .smp_chan      (smp_chan),
  .smp_data      (smp_data),
  .writer_open   (wr_open),
  .beat_valid    (beat_valid),
  .beat_chan     (beat_chan),
  .beat_data     (beat_data),
  .overflow_gray (lost_gray)
);
