// Resampler types and sizes

package ilr_pkg;

  // sizes
  localparam int SAMPLE_BITS = 10;
  localparam int WORD_SAMPLES = 24;
  localparam int WORD_BITS = SAMPLE_BITS * WORD_SAMPLES;
  localparam int RAM_BITS = 256;
  localparam int RAM_ADDR_BITS = 8;
  localparam int BANKS = 10;
  localparam int LUMA_BANKS = 7;
  localparam int CHROMA_BANKS = 3;
  localparam int LUMA_ROWS = 21;
  localparam int CHROMA_ROWS = 9;
  localparam int ROW_WORDS = 80;
  localparam int WALK_CYCLES = 24;
  localparam int MAX_LANES = 4;
  localparam int FIFO_DEPTH = 32;
  localparam int INTER_BITS = 16;

  // plane codes
  localparam logic [1:0] PLANE_Y = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  // sticky error bits, as in STATUS[11:8]
  localparam int ERR_CHROMA_HEIGHT = 0;
  localparam int ERR_BAND = 1;
  localparam int ERR_BASE_ROW = 2;
  localparam int ERR_REQUEST = 3;

  // one committed configuration
  typedef struct packed {
    logic        el1_en;
    logic        el0_en;
    logic [10:0] height;
    logic [10:0] width;
    logic [15:0] scale_y;
    logic [15:0] scale_x;
    logic [7:0]  off_cy;
    logic [7:0]  off_cx;
    logic [7:0]  off_ly;
    logic [7:0]  off_lx;
  } cfg_t;

  // one column walk, as the scheduler starts it
  typedef struct packed {
    logic        core;
    logic [1:0]  plane;
    logic [11:0] x;
    logic [11:0] y;
    logic [4:0]  rows;
    logic [2:0]  lanes;
    logic        last;
    logic [10:0] plane_width;
    logic [10:0] plane_height;
    logic [15:0] scale_x;
    logic [15:0] scale_y;
    logic [7:0]  off_x;
    logic [7:0]  off_y;
    logic [4:0]  row_base;
  } walk_t;

  // one output beat on its way to a stream
  typedef struct packed {
    logic        core;
    logic        last;
    logic [63:0] data;
  } beat_t;

endpackage
