// Two-entry skid buffer whose ready toward the sender is a flip-flop.
module btrx_skid #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             up_valid,
  output logic             up_ready,
  input  logic [WIDTH-1:0] up_data,
  output logic             down_valid,
  input  logic             down_ready,
  output logic [WIDTH-1:0] down_data
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             main_open;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  // CONTROL
  assign main_open  = down_ready || !main_valid;
  assign main_load  = main_open && (spare_valid || up_valid);
  assign spare_load = up_valid && !spare_valid && !main_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_open) begin
      main_valid  <= spare_valid || up_valid;
      spare_valid <= 1'b0;
    end else if (spare_load) begin
      spare_valid <= 1'b1;
    end
  end

  // DATA REGISTERS
  btrx_clock_gate u_main_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  btrx_clock_gate u_spare_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : up_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= up_data;
  end

  // OUTPUTS
  assign up_ready   = !spare_valid;
  assign down_valid = main_valid;
  assign down_data  = main_data;

endmodule
