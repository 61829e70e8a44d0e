// Hangzhou-DDA package

package dda_pkg;

  // contexts per tile
  localparam int CONTEXTS = 6;
  localparam int CONTEXT_BITS = 4;
  // context index inside the tile, wide enough for CONTEXTS and no wider
  localparam int CONTEXT_INDEX_BITS = $clog2(CONTEXTS);

  // fixed-point times, U20.12
  localparam int TIME_BITS = 32;
  localparam logic [31:0] TIME_INF = 32'hFFFF_FFFF;
  localparam int INV_BITS = 24;

  // record widths
  localparam int RAY_BITS = 272;
  localparam int IVL_BITS = 96;
  localparam int UPD_BITS = 96;

  // dispatch kinds
  localparam logic [1:0] DISP_RAY = 2'd0;
  localparam logic [1:0] DISP_MACRO_WORD = 2'd1;
  localparam logic [1:0] DISP_MACRO_CLEAR = 2'd2;

  // memory request kinds
  localparam logic REQ_BRICK = 1'b0;
  localparam logic REQ_POOL = 1'b1;

  // interval credits held by a tile
  localparam int TILE_IVL_CREDITS = 4;

  // ray times stay below 2^24 once clipped
  localparam int RAY_TIME_BITS = 24;

  // context fields
  localparam int CELL_BITS = 7;
  localparam int LEVEL_BITS = 2;
  localparam int COUNT_BITS = 14;
  localparam logic [13:0] COUNT_LIMIT = 14'd16383;
  localparam int BITMAP_BITS = 64;
  localparam int SLOT_BITS = 11;
  localparam int RAY_ID_BITS = 16;

  // depth of the tile interval FIFO
  localparam int IVL_FIFO_DEPTH = 6;

  // context state seen by the step unit, planes of the current level only
  typedef struct packed {
    logic [RAY_ID_BITS-1:0] ray_id;
    logic [2:0] sign;
    logic [2:0] static_axis;
    logic [2:0][INV_BITS-1:0] inverse;
    logic [2:0][CELL_BITS-1:0] cells;
    logic [2:0][TIME_BITS-1:0] plane;
    logic [LEVEL_BITS-1:0] level;
    logic [RAY_TIME_BITS-1:0] t_cur;
    logic [RAY_TIME_BITS-1:0] t_exit;
    logic [BITMAP_BITS-1:0] brick_bitmap;
    logic [SLOT_BITS-1:0] base;
    logic [BITMAP_BITS-1:0] voxel_bitmap;
    logic interval_open;
    logic [RAY_TIME_BITS-1:0] t_open;
    logic [COUNT_BITS-1:0] count;
  } context_view_t;

  // interval record before FP32 conversion
  typedef struct packed {
    logic [RAY_ID_BITS-1:0] ray_id;
    logic [RAY_TIME_BITS-1:0] t_enter;
    logic [RAY_TIME_BITS-1:0] t_exit;
    logic empty;
    logic last;
    logic [COUNT_BITS-1:0] count;
  } fixed_record_t;

endpackage
