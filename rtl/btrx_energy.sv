// Energy detector of one beat: smoothed energy, threshold and hang counter.
module btrx_energy (
  input  logic        clk,
  input  logic [31:0] data,
  input  logic [12:0] energy,        // smoothed energy before the beat
  input  logic [7:0]  hang_count,
  input  logic        active,
  input  logic [12:0] energy_on,
  input  logic [7:0]  hang,
  output logic [12:0] energy_next,
  output logic [7:0]  hang_next,
  output logic        active_next,
  output logic        above_next,    // smoothed energy at or over the threshold
  output logic        open,
  output logic        close
);

  // MAGNITUDES AND DECAY
  logic [3:0][7:0] magnitude;
  logic [12:0]     decayed;
  logic [7:0]      hang_count_2;
  logic            active_2;

  // The magnitude of -128 is 128, which still fits the unsigned byte.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      magnitude[s] <= data[8*s+7] ? 8'(-data[8*s +: 8]) : data[8*s +: 8];
    end
    decayed      <= energy - (energy >> 3);
    hang_count_2 <= hang_count;
    active_2     <= active;
  end

  // SMOOTHED ENERGY
  logic [12:0] energy_3;
  logic [7:0]  hang_count_3;
  logic        active_3;

  // The smoothed energy never exceeds 4,103 and stays inside 13 bits.
  always_ff @(posedge clk) begin
    energy_3     <= decayed + 13'(magnitude[0]) + 13'(magnitude[1]) + 13'(magnitude[2]) + 13'(magnitude[3]);
    hang_count_3 <= hang_count_2;
    active_3     <= active_2;
  end

  // THRESHOLD AND HANG
  logic       above;
  logic       hanging;
  logic       active_new;
  logic [7:0] hang_new;

  assign above      = (energy_3 >= energy_on);
  assign hanging    = (hang_count_3 != 8'd0);
  assign active_new = above | hanging;

  always_comb begin
    if (above) begin
      hang_new = hang;
    end else if (hanging) begin
      hang_new = hang_count_3 - 8'd1;
    end else begin
      hang_new = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    energy_next <= energy_3;
    hang_next   <= hang_new;
    active_next <= active_new;
    above_next  <= above;
    open        <= active_new & ~active_3;
    close       <= ~active_new & active_3;
  end

endmodule
