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
