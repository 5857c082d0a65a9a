// Free page map of the burst buffer with a small queue of ready pages.
module btrx_free_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,         // head page handed to a burst
  input  logic       give_valid,   // page returned by the release walk
  input  logic [6:0] give_page,
  output logic       ready,
  output logic [6:0] ready_page,
  output logic [7:0] free_pages
);

  localparam int GROUPS = 16;
  localparam int DEPTH = 4;

  logic [127:0]           map;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][2:0] group_low;
  logic [GROUPS-1:0]      last_pick;
  logic [DEPTH-1:0][6:0]  prefetch;
  logic [2:0]             prefetch_count;

  // GROUP SUMMARY
  // The summary lags the map by one cycle, so the group picked in the previous cycle is skipped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= '0;
      group_low <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |map[8*g +: 8];
        group_low[g] <= 3'd7;
        for (int j = 6; j >= 0; j--) begin
          if (map[8*g + j]) begin
            group_low[g] <= 3'(j);
          end
        end
      end
    end
  end

  // PICK
  logic [GROUPS-1:0] candidate;
  logic [GROUPS-1:0] pick;
  logic              pick_valid;
  logic [6:0]        pick_page;

  assign candidate = group_any & ~last_pick;

  always_comb begin
    pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (candidate[g]) begin
        pick = '0;
        pick[g] = 1'b1;
      end
    end
  end

  assign pick_valid = (|candidate) && (prefetch_count < 3'(DEPTH));

  always_comb begin
    pick_page = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (pick[g]) begin
        pick_page = pick_page | {4'(g), group_low[g]};
      end
    end
  end

  // MAP
  logic [127:0] clear;
  logic [127:0] set;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 8; j++) begin
        clear[8*g + j] = pick_valid && pick[g] && (group_low[g] == 3'(j));
      end
    end
  end

  always_comb begin
    set = '0;
    set[give_page] = give_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map <= '1;
      last_pick <= '0;
    end else begin
      map <= (map & ~clear) | set;
      last_pick <= pick_valid ? pick : '0;
    end
  end

  // READY PAGES
  logic [2:0] kept;

  assign kept = prefetch_count - 3'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= kept + 3'(pick_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pick_valid && kept == 3'(k)) begin
        prefetch[k] <= pick_page;
      end else if (take && k < DEPTH - 1) begin
        prefetch[k] <= prefetch[k + 1];
      end
    end
  end

  assign ready = prefetch_count != 3'd0;
  assign ready_page = prefetch[0];

  // FREE PAGE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pages <= 8'd128;
    end else begin
      free_pages <= free_pages - 8'(take) + 8'(give_valid);
    end
  end

endmodule
