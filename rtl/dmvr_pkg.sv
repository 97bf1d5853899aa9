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

  // Candidate directions; the codes of the four neighbors give the tie order
  localparam logic [2:0] DIRECTION_CENTER = 3'd0;
  localparam logic [2:0] DIRECTION_LEFT = 3'd1;
  localparam logic [2:0] DIRECTION_RIGHT = 3'd2;
  localparam logic [2:0] DIRECTION_UP = 3'd3;
  localparam logic [2:0] DIRECTION_DOWN = 3'd4;

  // Lane count of a row: 4, 8, 16 or 32 samples
  localparam logic [1:0] WIDTH_4 = 2'd0;
  localparam logic [1:0] WIDTH_8 = 2'd1;
  localparam logic [1:0] WIDTH_16 = 2'd2;
  localparam logic [1:0] WIDTH_32 = 2'd3;

  // One search row, issued by the search controller and carried down the datapath
  typedef struct packed {
    logic       valid;
    logic       sum;              // mean sweep row
    logic       template_mode;    // pass-3 row
    logic       mean;             // mean removal applies
    logic       part;             // template part: 0 top (and every bilateral row), 1 left
    logic       first;            // first row of a candidate, or of a mean sweep part
    logic       last;             // last row of a candidate, or of a mean sweep part
    logic       round_last;       // last row of the round
    logic       early;            // mean sweep rows of the candidate one row up
    logic       middle;           // mean sweep rows of the center row
    logic       late;             // mean sweep rows of the candidate one row down
    logic       merge;            // one candidate across both lane halves
    logic [1:0] width;            // region width code
    logic [1:0] half_active;
    logic [2:0] direction0;       // candidate of lane half 0
    logic [2:0] direction1;       // candidate of lane half 1
    logic [3:0][5:0] shift;       // row offsets: L0 half 0, L0 half 1, L1 half 0, L1 half 1
    logic [1:0] template_row;     // top template row
    logic       template_column;  // top template columns 16-31
  } row_op_t;

endpackage
