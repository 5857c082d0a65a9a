// Next-page table of the burst buffer: one link per page, two read ports.
module btrx_next_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       link_valid,
  input  logic [6:0] link_page,
  input  logic [6:0] link_next,
  input  logic [6:0] walk_page,
  output logic [6:0] walk_next,
  input  logic [6:0] np_page,
  output logic [6:0] np_next
);

  localparam int PAGES = 128;

  // LINK REGISTER
  logic       write_valid;
  logic [6:0] write_page;
  logic [6:0] write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_page <= link_page;
    write_next <= link_next;
  end

  // TABLE
  // Entries are read only along a chain that was linked, so they need no reset.
  logic [PAGES-1:0][6:0] next;

  for (genvar p = 0; p < PAGES; p++) begin : gen_entry
    logic entry_clk;

    btrx_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_valid && write_page == 7'(p)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [6:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= write_next;
    end

    assign next[p] = entry;
  end

  // READ PORTS
  assign walk_next = next[walk_page];
  assign np_next = next[np_page];

endmodule
