// Sizes and codes shared by the top and the partitions.
package btrx_pkg;

  // CHANNELS AND PARTITIONS
  localparam int PARTS          = 4;
  localparam int PART_CHANNELS  = 20;
  localparam int CHANNELS       = 80;
  localparam int LAST_CHANNEL   = 78;   // channel 79 is stored but never triggers

  // BURST BUFFER
  localparam int BANKS          = 4;
  localparam int BANK_WORDS     = 1024;
  localparam int PAGES          = 128;
  localparam int PAGE_WORDS     = 32;
  localparam int DESCRIPTORS    = 12;
  localparam int MAX_UNCONFIRMED = 4;
  localparam int PRETRIGGER_BEATS = 25;
  localparam int CLOSE_SAMPLES  = 5760;
  localparam int CONFIRM_BEATS  = 100;
  localparam int PREAMBLE_SYNC_BEATS = 68;

  // PRE-TRIGGER RING
  localparam int RING_WORDS     = 256;

  // RECORD KINDS
  localparam logic [3:0] KIND_PACKET   = 4'h1;
  localparam logic [3:0] KIND_RESPONSE = 4'hF;

  // COMMAND OPCODES AND TARGETS
  localparam logic [3:0] OP_WRITE   = 4'h1;
  localparam logic [3:0] OP_READ    = 4'h2;
  localparam logic [3:0] TARGET_TOP = 4'h4;
  localparam int MAX_LENGTH = 16;

endpackage
