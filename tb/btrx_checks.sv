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

// PRE-TRIGGER COPIES
module btrx_copy_check (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic [31:0] beat_data,
  input logic [8:0]  beat_index,
  input logic        request_valid,
  input logic [8:0]  request_index,
  input logic [6:0]  request_page,
  input logic [3:0]  request_desc,
  input logic        cancel_valid,
  input logic [3:0]  cancel_desc,
  input logic        copy_valid,
  input logic [11:0] copy_addr,
  input logic        copy_half,
  input logic [31:0] copy_data,
  input logic [11:0] copy_pending
);

  // A request takes its 25 beats from a shadow ring as they stand when it arrives. Each ring beat
  // counts its writes, so a copy that differs from its beat tells a late read from a wrong one.
  logic [31:0] ring [512];
  int unsigned ring_writes [512];
  logic [31:0] expected [12][25];
  int unsigned expected_writes [12][25];
  logic [8:0]  expected_beat [12][25];
  logic [6:0]  page [12];
  logic [24:0] seen [12];
  logic [11:0] tracking = '0;
  logic [11:0] pending_before = '0;
  logic [1:0]  request_age [12];
  int unsigned requests = 0;
  int unsigned copies = 0;
  int          match;
  int          m;
  string       name;

  initial begin
    name = $sformatf("%m");
    for (int r = 0; r < 512; r++)
      ring_writes[r] = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tracking = '0;
    end else begin
      // copied beats
      if (copy_valid) begin
        match = -1;
        for (int d = 0; d < 12; d++)
          if (tracking[d] && page[d] == copy_addr[11:5])
            match = d;
        m = {copy_addr[3:0], copy_half};
        if (match < 0 || copy_addr[4] || m > 24) begin
          $error("BENCH FAIL %s: copy write to word %0d of page %0d belongs to no pending copy",
                 name, copy_addr[4:0], copy_addr[11:5]);
        end else begin
          seen[match][m] = 1'b1;
          if (copy_data !== expected[match][m] && expected_writes[match][m] != 0) begin
            if (ring_writes[expected_beat[match][m]] != expected_writes[match][m])
              $error("BENCH FAIL %s: burst beat %0d of descriptor %0d read from ring beat %0d after the ring overwrote it",
                     name, m, match, expected_beat[match][m]);
            else
              $error("BENCH FAIL %s: burst beat %0d of descriptor %0d is %08h, ring beat %0d holds %08h",
                     name, m, match, copy_data, expected_beat[match][m], expected[match][m]);
          end
        end
      end

      // lost and unfinished copies
      for (int d = 0; d < 12; d++) begin
        if (tracking[d] && request_age[d] != 2'd3) begin
          request_age[d]++;
          if (request_age[d] == 2'd2 && !copy_pending[d])
            $error("BENCH FAIL %s: copy request of descriptor %0d (page %0d) was lost", name, d, page[d]);
        end
        if (tracking[d] && pending_before[d] && !copy_pending[d]) begin
          if (seen[d] != '1)
            $error("BENCH FAIL %s: copy of descriptor %0d ended with burst beats %07h missing", name, d, ~seen[d]);
          else
            copies++;
          tracking[d] = 1'b0;
        end
      end

      if (cancel_valid)
        tracking[cancel_desc] = 1'b0;

      // new requests
      if (request_valid) begin
        for (int k = 0; k < 25; k++) begin
          expected_beat[request_desc][k] = request_index - 9'(20 * (24 - k));
          expected[request_desc][k] = ring[expected_beat[request_desc][k]];
          expected_writes[request_desc][k] = ring_writes[expected_beat[request_desc][k]];
        end
        page[request_desc] = request_page;
        seen[request_desc] = '0;
        request_age[request_desc] = 2'd0;
        tracking[request_desc] = 1'b1;
        requests++;
      end

      // ring writes
      if (beat_valid) begin
        ring[beat_index] = beat_data;
        ring_writes[beat_index]++;
      end
    end
    pending_before = copy_pending;
  end

  final
    $display("%m: %0d of %0d pre-trigger copies complete", copies, requests);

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

bind btrx_ring btrx_copy_check u_copy_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .beat_valid    (beat_valid),
  .beat_data     (beat_data),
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
