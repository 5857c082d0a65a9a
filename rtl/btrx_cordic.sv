// One vectoring CORDIC lane: the phase of an I/Q sample after a fold stage and 12 iterations.
module btrx_cordic #(
  parameter int WIDTH = 8,   // bits of I and of Q
  parameter int SCALE = 4    // left shift into the 14-bit iterations
) (
  input  logic                 clk,
  input  logic [2*WIDTH-1:0]   sample,   // I in the low half, Q in the high half
  output logic [15:0]          phase
);

  localparam int ITERATIONS = 12;
  localparam int ANGLE [ITERATIONS] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  // The last iteration needs only the sign of y, and the one before it only y, so x and y stop early.
  logic [ITERATIONS-2:0][13:0] x;
  logic [ITERATIONS-1:0][13:0] y;
  logic [ITERATIONS:0][15:0]   z;

  // FOLD INTO THE RIGHT HALF PLANE
  logic             negative;
  logic [WIDTH:0]   in_i;
  logic [WIDTH:0]   in_q;
  logic [WIDTH:0]   fold_i;
  logic [WIDTH:0]   fold_q;

  assign in_i = {sample[WIDTH-1], sample[WIDTH-1:0]};
  assign in_q = {sample[2*WIDTH-1], sample[2*WIDTH-1:WIDTH]};

  assign negative = sample[WIDTH-1];

  assign fold_i = negative ? '0 - in_i : in_i;

  assign fold_q = negative ? '0 - in_q : in_q;

  always_ff @(posedge clk) begin
    x[0] <= 14'($signed(fold_i)) <<< SCALE;
    y[0] <= 14'($signed(fold_q)) <<< SCALE;
    z[0] <= {negative, 15'd0};
  end

  // ITERATIONS
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic up;   // y not negative

    assign up = ~y[i][13];

    always_ff @(posedge clk) begin
      z[i + 1] <= up ? z[i] + 16'(ANGLE[i]) : z[i] - 16'(ANGLE[i]);
    end

    if (i < ITERATIONS - 1) begin : g_y
      logic [13:0] x_shifted;

      assign x_shifted = 14'($signed(x[i]) >>> i);

      always_ff @(posedge clk) begin
        y[i + 1] <= up ? y[i] - x_shifted : y[i] + x_shifted;
      end
    end

    if (i < ITERATIONS - 2) begin : g_x
      logic [13:0] y_shifted;

      assign y_shifted = 14'($signed(y[i]) >>> i);

      always_ff @(posedge clk) begin
        x[i + 1] <= up ? x[i] + y_shifted : x[i] - y_shifted;
      end
    end
  end

  assign phase = z[ITERATIONS];

endmodule
