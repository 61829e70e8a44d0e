// Hangzhou-DDA package

package dda_pkg;

  // contexts per tile
  localparam int CONTEXTS = 8;
  localparam int CONTEXT_BITS = 4;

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

endpackage
