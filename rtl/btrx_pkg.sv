// Sizes and codes shared by the top and the partitions.
package btrx_pkg;

  // PARTITION SIZES
  localparam int PART_CHANNELS = 20;
  localparam int BANKS         = 4;
  localparam int PAGES         = 128;
  localparam int DESCRIPTORS   = 12;

  // RECORD KINDS
  localparam logic [3:0] KIND_PACKET   = 4'h1;
  localparam logic [3:0] KIND_RESPONSE = 4'hF;

  // COMMAND OPCODES AND TARGETS
  localparam logic [3:0] OP_WRITE   = 4'h1;
  localparam logic [3:0] OP_READ    = 4'h2;
  localparam logic [3:0] TARGET_TOP = 4'h4;
  localparam int         MAX_LENGTH = 16;

endpackage
