// Pre-trigger ring of the last 512 beats and the engine that copies a channel's last 25 us into a new burst.
module btrx_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  output logic [8:0]  beat_index,
  input  logic        request_valid,
  input  logic [8:0]  request_index,  // ring index of the trigger beat
  input  logic [6:0]  request_page,
  input  logic [3:0]  request_desc,
  input  logic        cancel_valid,
  input  logic [3:0]  cancel_desc,
  output logic        copy_valid,
  output logic [11:0] copy_addr,
  output logic        copy_half,
  output logic [31:0] copy_data,
  output logic [11:0] copy_pending
);

  localparam int DESCRIPTORS = 12;

  // WRITE POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (beat_valid) begin
      beat_index <= beat_index + 9'd1;
    end
  end

  // REQUEST TABLE
  // One entry per descriptor, so a request always finds its place. A burst has one copy at a time, and a
  // descriptor is requested again only after its copy has finished or is cancelled in the same cycle.
  logic [DESCRIPTORS-1:0]      entry_valid;
  logic [DESCRIPTORS-1:0][8:0] entry_index;  // next ring beat to read
  logic [DESCRIPTORS-1:0][4:0] entry_beat;
  logic [DESCRIPTORS-1:0][6:0] entry_page;
  logic [DESCRIPTORS-1:0]      request_hit;
  logic [DESCRIPTORS-1:0]      cancel_hit;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      request_hit[d] = request_valid && request_desc == 4'(d);
      cancel_hit[d] = cancel_valid && cancel_desc == 4'(d);
    end
  end

  // ACTIVE COPY
  logic       active;
  logic [8:0] active_index;
  logic [4:0] active_beat;   // burst beat 0 to 24
  logic [6:0] active_page;
  logic [3:0] active_desc;
  logic       active_alive;
  logic       issue;
  logic       last_beat;
  logic       turn_end;

  assign active_alive = active && !cancel_hit[active_desc];
  assign issue = active_alive && !beat_valid;
  assign last_beat = active_beat == 5'd24;
  assign turn_end = last_beat || active_beat[1:0] == 2'd3;

  // TURN SELECTION
  // Pending copies take turns of four beats, round-robin by descriptor from the one after the active copy.
  // Beat m of every burst is in the same bank, so turns of one beat would fill that bank's write queue.
  logic [DESCRIPTORS-1:0] waiting;
  logic [DESCRIPTORS-1:0] after;
  logic [DESCRIPTORS-1:0] first_after;
  logic [DESCRIPTORS-1:0] first_any;
  logic [DESCRIPTORS-1:0] grant;
  logic                   load;
  logic [8:0]             grant_index;
  logic [4:0]             grant_beat;
  logic [6:0]             grant_page;
  logic [3:0]             grant_desc;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      waiting[d] = entry_valid[d] && !cancel_hit[d] && !(active && active_desc == 4'(d));
      after[d] = active_desc < 4'(d);
    end
    first_after = '0;
    first_any = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      first_after[d] = waiting[d] && after[d] && (waiting & after & DESCRIPTORS'((1 << d) - 1)) == '0;
      first_any[d] = waiting[d] && (waiting & DESCRIPTORS'((1 << d) - 1)) == '0;
    end
    grant = (waiting & after) != '0 ? first_after : first_any;
    grant_index = '0;
    grant_beat = '0;
    grant_page = '0;
    grant_desc = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      grant_index |= {9{grant[d]}} & entry_index[d];
      grant_beat |= {5{grant[d]}} & entry_beat[d];
      grant_page |= {7{grant[d]}} & entry_page[d];
      grant_desc |= {4{grant[d]}} & 4'(d);
    end
  end

  // A lone copy keeps its turn, so it is read in consecutive free slots.
  assign load = waiting != '0 && (!active_alive || (issue && turn_end));

  // TABLE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int d = 0; d < DESCRIPTORS; d++) begin
        if (request_hit[d]) begin
          entry_valid[d] <= 1'b1;
        end else if (cancel_hit[d] || (issue && last_beat && active_desc == 4'(d))) begin
          entry_valid[d] <= 1'b0;
        end
      end
    end
  end

  // The oldest beat r - 480 is r + 32 modulo the 512-beat ring.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (request_hit[d]) begin
        entry_index[d] <= request_index + 9'd32;
        entry_beat[d] <= '0;
        entry_page[d] <= request_page;
      end else if (load && active_alive && active_desc == 4'(d)) begin
        entry_index[d] <= active_index + 9'd20;
        entry_beat[d] <= active_beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_index <= '0;
      active_beat <= '0;
      active_page <= '0;
      active_desc <= '0;
    end else if (load) begin
      active <= 1'b1;
      active_index <= grant_index;
      active_beat <= grant_beat;
      active_page <= grant_page;
      active_desc <= grant_desc;
    end else if (issue) begin
      active <= !last_beat;
      active_index <= active_index + 9'd20;
      active_beat <= active_beat + 5'd1;
    end else begin
      active <= active_alive;
    end
  end

  // RING SRAM PORT
  // Ring writes take every slot that carries a beat; copy reads use the free slots.
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_data;
  logic        ram_mask_high;
  logic        ram_mask_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= beat_valid || issue;
      ram_write <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= beat_valid ? beat_index[8:1] : active_index[8:1];
    ram_data <= beat_data;
    ram_mask_high <= beat_index[0];
    ram_mask_low <= !beat_index[0];
  end

  logic [63:0] ram_rdata;

  btrx_sram_256x64 u_sram (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata ({ram_data, ram_data}),
    .wmask ({{32{ram_mask_high}}, {32{ram_mask_low}}}),
    .rdata (ram_rdata)
  );

  // COPY PIPELINE
  // A copy write leaves three cycles after its read slot, the same delay as a live beat in the allocator,
  // so that live and copied writes never meet in one cycle.
  logic        read_valid;
  logic        read_half;
  logic [11:0] read_addr;
  logic        read_beat_half;
  logic [3:0]  read_desc;
  logic        data_valid;
  logic        data_half;
  logic [11:0] data_addr;
  logic        data_beat_half;
  logic [3:0]  data_desc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid && !(cancel_valid && read_desc == cancel_desc);
      copy_valid <= data_valid && !(cancel_valid && data_desc == cancel_desc);
    end
  end

  always_ff @(posedge clk) begin
    read_half <= active_index[0];
    read_addr <= {active_page, 1'b0, active_beat[4:1]};
    read_beat_half <= active_beat[0];
    read_desc <= active_desc;
    data_half <= read_half;
    data_addr <= read_addr;
    data_beat_half <= read_beat_half;
    data_desc <= read_desc;
    copy_data <= data_half ? ram_rdata[63:32] : ram_rdata[31:0];
    copy_addr <= data_addr;
    copy_half <= data_beat_half;
  end

  // PENDING COPIES BY DESCRIPTOR
  logic [DESCRIPTORS-1:0] pending;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      pending[d] = entry_valid[d]
                || (read_valid && read_desc == 4'(d))
                || (data_valid && data_desc == 4'(d));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= '0;
    end else begin
      copy_pending <= pending;
    end
  end

endmodule
