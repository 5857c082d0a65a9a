// Sample port registers and the asynchronous FIFO that brings beats into the core clock.
module btrx_ingest (
  input  logic        clk_smp,
  input  logic        smp_reset_n,    // synchronized to clk_smp
  input  logic        clk_core,
  input  logic        core_reset_n,   // synchronized to clk_core
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        smp_valid,
  input  logic [6:0]  smp_chan,
  input  logic [31:0] smp_data,
  output logic        beat_valid,
  output logic [6:0]  beat_chan,
  output logic [31:0] beat_data,
  output logic        gap_valid,      // the reader reopens after a sample-domain reset
  output logic [7:0]  overflows
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 39;

  function automatic logic [3:0] gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // SAMPLE PORT REGISTERS
  logic        port_valid;
  logic [6:0]  port_chan;
  logic [31:0] port_data;

  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    port_chan <= smp_chan;
    port_data <= smp_data;
  end

  // CORE RESET SEEN BY THE WRITER
  logic any_reset_n;
  logic writer_reset_n;
  logic open_delay;
  logic wr_open;

  // The core reset clears the writer asynchronously, and the writer is released on clk_smp. A
  // sampled copy would miss a core reset that is over between two clk_smp edges, and the reader
  // would then wait for ever to see the writer closed.
  assign any_reset_n = smp_reset_n && core_reset_n;

  btrx_reset_sync u_writer_reset_sync (
    .clk       (clk_smp),
    .rst_in_n  (any_reset_n),
    .scan_mode (scan_mode),
    .rst_out_n (writer_reset_n)
  );

  // The writer reopens two cycles after the release. After a sample reset the reader clears its
  // pointer only once it has seen wr_open low, and that cleared pointer must be back through its
  // synchronizer before the first write.
  always_ff @(posedge clk_smp or negedge writer_reset_n) begin
    if (!writer_reset_n) begin
      open_delay <= 1'b0;
      wr_open    <= 1'b0;
    end else begin
      open_delay <= 1'b1;
      wr_open    <= open_delay;
    end
  end

  // READ POINTER SEEN BY THE WRITER
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_sync;
  logic [3:0] rd_gray_seen;

  for (genvar i = 0; i < 4; i++) begin : g_rd_gray
    btrx_sync u_sync (
      .clk      (clk_smp),
      .rst_n    (smp_reset_n),
      .data_in  (rd_gray[i]),
      .data_out (rd_gray_sync[i])
    );
  end

  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      rd_gray_seen <= '0;
    end else begin
      rd_gray_seen <= rd_gray_sync;
    end
  end

  // WRITE SIDE
  logic [3:0] wr_count;
  logic [3:0] wr_count_next;
  logic [3:0] wr_gray;
  logic       fifo_full;
  logic       fifo_write;
  logic       beat_lost;

  assign fifo_full     = wr_gray == {~rd_gray_seen[3:2], rd_gray_seen[1:0]};
  assign fifo_write    = port_valid && wr_open && !fifo_full;
  assign beat_lost     = port_valid && wr_open && fifo_full;
  assign wr_count_next = wr_count + 4'd1;

  always_ff @(posedge clk_smp or negedge writer_reset_n) begin
    if (!writer_reset_n) begin
      wr_count <= '0;
      wr_gray  <= '0;
    end else if (fifo_write) begin
      wr_count <= wr_count_next;
      wr_gray  <= gray4(wr_count_next);
    end
  end

  // FIFO STORAGE
  logic [WIDTH-1:0] fifo_word [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] row_word;

    // A row is clocked only when written, reset or not. The reader goes on reading rows until it
    // sees the writer closed, so a gate opened by the sample reset would overwrite them under it.
    btrx_clock_gate u_gate (
      .clk         (clk_smp),
      .rst_n       (1'b1),
      .enable      (fifo_write && wr_count[2:0] == 3'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= {port_chan, port_data};
    end

    assign fifo_word[row] = row_word;
  end

  // OVERFLOW COUNTER
  logic [7:0] lost_count;
  logic [7:0] lost_count_next;
  logic [7:0] lost_gray;

  assign lost_count_next = lost_count + 8'd1;

  always_ff @(posedge clk_smp or negedge writer_reset_n) begin
    if (!writer_reset_n) begin
      lost_count <= '0;
      lost_gray  <= '0;
    end else if (beat_lost) begin
      lost_count <= lost_count_next;
      lost_gray  <= gray8(lost_count_next);
    end
  end

  // WRITER SEEN BY THE CORE
  logic       open_sync;
  logic       open_seen;
  logic       armed;
  logic [3:0] wr_gray_sync;
  logic [3:0] wr_gray_seen;

  // The open flag resets high and the reader arms only after seeing it low, so a writer that
  // has not yet noticed a short core reset is never trusted.
  btrx_sync #(
    .RESET_VALUE (1'b1)
  ) u_open_sync (
    .clk      (clk_core),
    .rst_n    (core_reset_n),
    .data_in  (wr_open),
    .data_out (open_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_wr_gray
    btrx_sync u_sync (
      .clk      (clk_core),
      .rst_n    (core_reset_n),
      .data_in  (wr_gray[i]),
      .data_out (wr_gray_sync[i])
    );
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      open_seen    <= 1'b0;
      armed        <= 1'b0;
      wr_gray_seen <= '0;
    end else begin
      open_seen    <= open_sync;
      armed        <= armed || !open_sync;
      wr_gray_seen <= wr_gray_sync;
    end
  end

  // READ SIDE
  logic       read_enable;
  logic       fifo_empty;
  logic       fifo_read;
  logic [3:0] rd_count;
  logic [3:0] rd_count_next;

  assign read_enable   = armed && open_sync && open_seen;
  assign fifo_empty    = rd_gray == wr_gray_seen;
  assign fifo_read     = read_enable && !fifo_empty;
  assign rd_count_next = rd_count + 4'd1;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rd_count <= '0;
      rd_gray  <= '0;
    end else if (!read_enable) begin
      rd_count <= '0;
      rd_gray  <= '0;
    end else if (fifo_read) begin
      rd_count <= rd_count_next;
      rd_gray  <= gray4(rd_count_next);
    end
  end

  // READ REGISTER
  // FIFO words enter the core only through this enabled register.
  logic read_valid;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fifo_read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fifo_read) begin
      {beat_chan, beat_data} <= fifo_word[rd_count[2:0]];
    end
  end

  // SAMPLE RESET SEEN BY THE CORE
  // The reader closes while the core runs only for a sample-domain reset. The marker goes out in the cycle the reader
  // reopens, which never carries a beat, so it is ahead of every beat taken after the reset.
  logic reader_was_open;
  logic gap_pending;

  assign gap_valid = read_enable && !reader_was_open && gap_pending;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reader_was_open <= 1'b0;
      gap_pending     <= 1'b0;
    end else begin
      reader_was_open <= read_enable;
      if (reader_was_open && !read_enable) begin
        gap_pending <= 1'b1;
      end else if (gap_valid) begin
        gap_pending <= 1'b0;
      end
    end
  end

  // DROP UNTIL CHANNEL 0
  logic chan_zero;
  logic dropping;

  assign chan_zero  = beat_chan == 7'd0;
  assign beat_valid = read_valid && (!dropping || chan_zero);

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dropping <= 1'b1;
    end else if (!read_enable) begin
      dropping <= 1'b1;
    end else if (read_valid && chan_zero) begin
      dropping <= 1'b0;
    end
  end

  // OVERFLOWS IN THE CORE
  logic [7:0] lost_gray_sync;

  for (genvar i = 0; i < 8; i++) begin : g_lost_gray
    btrx_sync u_sync (
      .clk      (clk_core),
      .rst_n    (core_reset_n),
      .data_in  (lost_gray[i]),
      .data_out (lost_gray_sync[i])
    );
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      overflows <= '0;
    end else begin
      overflows <= gray_to_binary(lost_gray_sync);
    end
  end

endmodule
