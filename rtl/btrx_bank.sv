// One burst buffer bank: write queue, bank register, SRAM and read register.
module btrx_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_valid,
  input  logic [11:0] read_addr,
  input  logic        push_valid,
  input  logic [11:0] push_addr,
  input  logic        push_half,
  input  logic [31:0] push_data,
  input  logic        store_valid,
  input  logic [11:0] store_addr,
  input  logic        store_half,
  input  logic [31:0] store_data,
  output logic        store_take,
  output logic [63:0] read_data,
  output logic        read_done
);

  localparam int DEPTH = 4;

  logic read_hit;
  logic push_hit;

  assign read_hit = read_valid && read_addr[1:0] == BANK;
  assign push_hit = push_valid && push_addr[1:0] == BANK;

  // WRITE QUEUE
  logic [DEPTH-1:0][9:0]  queue_row;
  logic [DEPTH-1:0]       queue_half;
  logic [DEPTH-1:0][31:0] queue_data;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             count;
  logic                   pop;
  logic                   accept;

  assign pop = !read_hit && count != 3'd0;

  // A push into a full queue that does not pop is dropped.
  assign accept = push_hit && (count != 3'(DEPTH) || pop);

  // Record words take a cycle without an ingest push and leave one entry free for the next one.
  assign store_take = store_valid && store_addr[1:0] == BANK && !push_hit && count < 3'(DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + 2'(pop);
      tail <= tail + 2'(accept || store_take);
      count <= count + 3'(accept || store_take) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (accept || store_take) begin
      queue_row[tail] <= push_hit ? push_addr[11:2] : store_addr[11:2];
      queue_half[tail] <= push_hit ? push_half : store_half;
      queue_data[tail] <= push_hit ? push_data : store_data;
    end
  end

  // BANK REGISTER
  // These flops drive the SRAM pins with no logic in between, for the input hold of the macro.
  logic        ram_enable;
  logic        ram_write;
  logic [9:0]  ram_addr;
  logic [31:0] ram_data;
  logic        ram_mask_high;
  logic        ram_mask_low;
  logic        read_issued;
  logic        read_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_issued <= 1'b0;
      read_captured <= 1'b0;
      read_done <= 1'b0;
    end else begin
      ram_enable <= read_hit || pop;
      ram_write <= !read_hit;
      read_issued <= read_hit;
      read_captured <= read_issued;
      read_done <= read_captured;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= read_hit ? read_addr[11:2] : queue_row[head];
    ram_data <= queue_data[head];
    ram_mask_high <= queue_half[head];
    ram_mask_low <= !queue_half[head];
  end

  // SRAM
  logic [63:0] ram_rdata;

  btrx_sram_1024x64 u_sram (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata ({ram_data, ram_data}),
    .wmask ({{32{ram_mask_high}}, {32{ram_mask_low}}}),
    .rdata (ram_rdata)
  );

  // READ REGISTER
  // Loaded every cycle: DOUT holds between reads, and read_done qualifies the word.
  always_ff @(posedge clk) begin
    read_data <= ram_rdata;
  end

endmodule
