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

  localparam int DEPTH = 4;
  localparam int DESCRIPTORS = 12;

  // WRITE POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (beat_valid) begin
      beat_index <= beat_index + 9'd1;
    end
  end

  // REQUEST QUEUE
  // A cancelled request keeps its slot until it reaches the head and is discarded there.
  logic [DEPTH-1:0]      queue_valid;
  logic [DEPTH-1:0][8:0] queue_index;
  logic [DEPTH-1:0][6:0] queue_page;
  logic [DEPTH-1:0][3:0] queue_desc;
  logic [2:0]            queue_count;
  logic                  queue_pop;
  logic [2:0]            queue_kept;
  logic                  queue_push;

  assign queue_kept = queue_count - 3'(queue_pop);
  assign queue_push = request_valid && queue_kept != 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_valid <= '0;
    end else begin
      queue_count <= queue_kept + 3'(queue_push);
      for (int k = 0; k < DEPTH; k++) begin
        if (queue_push && queue_kept == 3'(k)) begin
          queue_valid[k] <= 1'b1;
        end else if (queue_pop && k < DEPTH - 1) begin
          queue_valid[k] <= queue_valid[k + 1] && !(cancel_valid && queue_desc[k + 1] == cancel_desc);
        end else if (queue_pop) begin
          queue_valid[k] <= 1'b0;
        end else begin
          queue_valid[k] <= queue_valid[k] && !(cancel_valid && queue_desc[k] == cancel_desc);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (queue_push && queue_kept == 3'(k)) begin
        queue_index[k] <= request_index;
        queue_page[k] <= request_page;
        queue_desc[k] <= request_desc;
      end else if (queue_pop && k < DEPTH - 1) begin
        queue_index[k] <= queue_index[k + 1];
        queue_page[k] <= queue_page[k + 1];
        queue_desc[k] <= queue_desc[k + 1];
      end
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
  logic       head_alive;

  assign active_alive = active && !(cancel_valid && active_desc == cancel_desc);
  assign issue = active_alive && !beat_valid;
  assign queue_pop = queue_count != 3'd0 && !(active_alive && !(issue && active_beat == 5'd24));
  assign head_alive = queue_valid[0] && !(cancel_valid && queue_desc[0] == cancel_desc);

  // The oldest beat r - 480 is r + 32 modulo the 512-beat ring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_index <= '0;
      active_beat <= '0;
      active_page <= '0;
      active_desc <= '0;
    end else if (queue_pop) begin
      active <= head_alive;
      active_index <= queue_index[0] + 9'd32;
      active_beat <= '0;
      active_page <= queue_page[0];
      active_desc <= queue_desc[0];
    end else if (issue) begin
      active <= active_beat != 5'd24;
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
    pending = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      pending[d] = (active && active_desc == 4'(d))
                || (read_valid && read_desc == 4'(d))
                || (data_valid && data_desc == 4'(d));
      for (int k = 0; k < DEPTH; k++) begin
        pending[d] = pending[d] || (queue_valid[k] && queue_desc[k] == 4'(d));
      end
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
