// DMVR shared types

package dmvr_pkg;

  // Sample and vector widths
  localparam int SAMPLE_BITS = 10;
  localparam int MV_BITS = 18;
  localparam int TAG_BITS = 16;
  localparam int COST_BITS = 21;

  // Command word types
  localparam logic [1:0] WORD_RESERVED = 2'b00;
  localparam logic [1:0] WORD_BLOCK_FIRST = 2'b01;
  localparam logic [1:0] WORD_BLOCK_SECOND = 2'b10;
  localparam logic [1:0] WORD_CONFIG = 2'b11;

  // Per-block configuration, copied from the configuration registers at decode
  typedef struct packed {
    logic [2:0] pass_enable;
    logic [2:0] cap1;
    logic [1:0] cap2;
    logic [1:0] cap3;
    logic [2:0] mean_removed;
  } config_t;

  // Block descriptor
  typedef struct packed {
    logic [1:0] width_code;
    logic [1:0] height_code;
    logic top_available;
    logic left_available;
    logic [TAG_BITS-1:0] tag;
    logic signed [MV_BITS-1:0] mv0_x;
    logic signed [MV_BITS-1:0] mv0_y;
    logic signed [MV_BITS-1:0] mv1_x;
    logic signed [MV_BITS-1:0] mv1_y;
    config_t settings;
  } descriptor_t;

endpackage
