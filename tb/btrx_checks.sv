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
