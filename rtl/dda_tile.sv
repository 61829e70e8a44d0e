// Ray traversal tile

module dda_tile
  import dda_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // scan is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scan_en,
  output logic [1:0] scan_out,

  // dispatch
  input  logic disp_valid,
  input  logic [1:0] disp_kind,
  input  logic [RAY_BITS-1:0] disp_data,
  output logic queue_credit,

  // memory requests and returns
  output logic req_valid,
  output logic req_kind,
  output logic [CONTEXT_BITS-1:0] req_context,
  output logic [SLOT_BITS-1:0] req_addr,
  input  logic ret_valid,
  input  logic [CONTEXT_BITS-1:0] ret_context,
  input  logic [BITMAP_BITS-1:0] ret_data,
  input  logic [SLOT_BITS-1:0] ret_base,

  // intervals and steps
  output logic tile_ivl_valid,
  output logic [IVL_BITS-1:0] tile_ivl_data,
  input  logic tile_ivl_credit,
  output logic tile_step
);

  // dispatch input register
  logic disp_valid_q;
  logic [1:0] disp_kind_q;
  logic [RAY_BITS-1:0] disp_data_q;
  logic disp_clk;
  logic disp_ray;
  logic disp_macro_word;
  logic disp_macro_clear;

  // ray setup
  logic setup_queue_credit;
  logic load_valid;
  logic [RAY_ID_BITS-1:0] load_ray_id;
  logic [2:0] load_sign;
  logic [2:0] load_static;
  logic [3*INV_BITS-1:0] load_inv;
  logic [3*CELL_BITS-1:0] load_cell;
  logic [3*TIME_BITS-1:0] load_tnext;
  logic [TIME_BITS-1:0] load_t_entry;
  logic [TIME_BITS-1:0] load_t_exit;
  logic miss_valid;
  logic [RAY_ID_BITS-1:0] miss_ray_id;
  logic miss_ready;

  // context file and step unit
  logic [CONTEXTS-1:0] ready;
  logic [CONTEXTS-1:0] grant;
  context_view_t read_view;
  logic pick_allow;
  logic pick_taken;
  logic [8:0] macro_index;
  logic macro_bit;
  logic stage1_valid;
  logic [LEVEL_BITS-1:0] stage1_level;
  logic [2:0] stage1_sign;
  logic [2:0][CELL_BITS-1:0] stage1_cells;
  logic [2:0][TIME_BITS-1:0] stage1_plane;
  logic [RAY_TIME_BITS-1:0] stage1_t_cur;
  logic [BITMAP_BITS-1:0] stage1_brick_bitmap;
  logic [SLOT_BITS-1:0] stage1_base;
  logic [LEVEL_BITS-1:0] stage2_level;
  logic [2:0] stage2_sign;
  logic [2:0] stage2_static;
  logic [2:0][CELL_BITS-1:0] stage2_cell;
  logic [2:0][INV_BITS-1:0] stage2_inverse;
  logic [2:0][TIME_BITS-1:0] stage2_plane;
  logic [2:0][INV_BITS+1:0] stage2_triple;
  logic stage2_descend;
  logic [2:0][TIME_BITS-1:0] align_plane;
  logic [2:0][CELL_BITS-1:0] align_cell;
  logic descend_now;
  logic [CONTEXT_BITS-1:0] descend_context;
  logic [LEVEL_BITS-1:0] descend_level;
  logic wb_advance;
  logic wb_descend;
  logic wb_finish;
  logic [CONTEXT_INDEX_BITS-1:0] wb_context;
  logic [2:0] wb_plane_mask;
  logic [2:0][TIME_BITS-1:0] wb_plane;
  logic [2:0] wb_cell_mask;
  logic [2:0][CELL_BITS-1:0] wb_cell;
  logic [LEVEL_BITS-1:0] wb_level;
  logic [RAY_TIME_BITS-1:0] wb_t_cur;
  logic wb_open;
  logic [RAY_TIME_BITS-1:0] wb_t_open;
  logic [COUNT_BITS-1:0] wb_count;
  logic record_valid;
  fixed_record_t record;
  logic record_release;
  logic step_pulse;

  // local reset
  logic rst_local;

  // memory return
  logic return_valid;
  logic [CONTEXT_BITS-1:0] return_context;
  logic [BITMAP_BITS-1:0] return_bitmap;
  logic [SLOT_BITS-1:0] return_base;

  assign scan_out = '0;

  // Register the reset at the port, so that its fan-out tree gets a whole
  // cycle rather than what the port budget leaves.
  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // register the dispatch port, payload only with a valid word
  always_ff @(posedge clk) begin
    if (rst_local) begin
      disp_valid_q <= 1'b0;
      disp_kind_q <= '0;
    end else begin
      disp_valid_q <= disp_valid;
      disp_kind_q <= disp_kind;
    end
  end

  dda_clock_gate u_disp_gate (
    .clk(clk),
    .enable(disp_valid || rst_local),
    .scan_en(scan_en),
    .gated_clk(disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    if (rst_local) begin
      disp_data_q <= '0;
    end else begin
      disp_data_q <= disp_data;
    end
  end

  // Decode the kind here rather than in the port connections, because Icarus
  // reads a package constant in a port expression as unknown.
  assign disp_ray = disp_valid_q && (disp_kind_q == DISP_RAY);
  assign disp_macro_word = disp_valid_q && (disp_kind_q == DISP_MACRO_WORD);
  assign disp_macro_clear = disp_valid_q && (disp_kind_q == DISP_MACRO_CLEAR);

  // register the single-bit outputs
  always_ff @(posedge clk) begin
    if (rst_local) begin
      queue_credit <= 1'b0;
      tile_step <= 1'b0;
    end else begin
      queue_credit <= setup_queue_credit;
      tile_step <= step_pulse;
    end
  end

  dda_ray_setup u_setup (
    .clk(clk),
    .rst(rst_local),
    .scan_en(scan_en),
    .ray_valid(disp_ray),
    .ray_data(disp_data_q),
    .queue_credit(setup_queue_credit),
    .load_valid(load_valid),
    .load_ray_id(load_ray_id),
    .load_sign(load_sign),
    .load_static(load_static),
    .load_inv(load_inv),
    .load_cell(load_cell),
    .load_tnext(load_tnext),
    .load_t_entry(load_t_entry),
    .load_t_exit(load_t_exit),
    .miss_valid(miss_valid),
    .miss_ray_id(miss_ray_id),
    .miss_ready(miss_ready)
  );

  // clipped times are below 2^24, so the context keeps 24 bits
  always_comb begin
    if (load_valid) begin
      assert (load_t_entry[TIME_BITS-1:RAY_TIME_BITS] == '0 && load_t_exit[TIME_BITS-1:RAY_TIME_BITS] == '0);
    end
  end

  dda_macro_bitmap u_macro_bitmap (
    .clk(clk),
    .rst(rst_local),
    .scan_en(scan_en),
    .write_valid(disp_macro_word),
    .write_word(disp_data_q[74:72]),
    .write_enables(disp_data_q[71:64]),
    .write_data(disp_data_q[63:0]),
    .clear(disp_macro_clear),
    .lookup_index(macro_index),
    .lookup_bit(macro_bit)
  );

  dda_context_file u_contexts (
    .clk(clk),
    .rst(rst_local),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_ray_id(load_ray_id),
    .load_sign(load_sign),
    .load_static(load_static),
    .load_inverse(load_inv),
    .load_cell(load_cell),
    .load_plane(load_tnext),
    .load_t_entry(load_t_entry[RAY_TIME_BITS-1:0]),
    .load_t_exit(load_t_exit[RAY_TIME_BITS-1:0]),
    .ready(ready),
    .grant(grant),
    .read_view(read_view),
    .wb_advance(wb_advance),
    .wb_descend(wb_descend),
    .wb_finish(wb_finish),
    .wb_context(wb_context),
    .wb_plane_mask(wb_plane_mask),
    .wb_plane(wb_plane),
    .wb_cell_mask(wb_cell_mask),
    .wb_cell(wb_cell),
    .wb_level(wb_level),
    .wb_t_cur(wb_t_cur),
    .wb_open(wb_open),
    .wb_t_open(wb_t_open),
    .wb_count(wb_count),
    .return_valid(return_valid),
    .return_context(return_context),
    .return_bitmap(return_bitmap),
    .return_base(return_base)
  );

  dda_step_unit u_step (
    .clk(clk),
    .rst(rst_local),
    .scan_en(scan_en),
    .ready(ready),
    .pick_allow(pick_allow),
    .grant(grant),
    .pick_taken(pick_taken),
    .read_view(read_view),
    .macro_index(macro_index),
    .macro_bit(macro_bit),
    .stage1_valid(stage1_valid),
    .stage1_level(stage1_level),
    .stage1_sign(stage1_sign),
    .stage1_cells(stage1_cells),
    .stage1_plane(stage1_plane),
    .stage1_t_cur(stage1_t_cur),
    .stage1_brick_bitmap(stage1_brick_bitmap),
    .stage1_base(stage1_base),
    .stage2_level(stage2_level),
    .stage2_sign(stage2_sign),
    .stage2_static(stage2_static),
    .stage2_cell(stage2_cell),
    .stage2_inverse(stage2_inverse),
    .stage2_plane(stage2_plane),
    .stage2_triple(stage2_triple),
    .stage2_descend(stage2_descend),
    .align_plane(align_plane),
    .align_cell(align_cell),
    .descend_now(descend_now),
    .descend_context(descend_context),
    .descend_level(descend_level),
    .wb_advance(wb_advance),
    .wb_descend(wb_descend),
    .wb_finish(wb_finish),
    .wb_context(wb_context),
    .wb_plane_mask(wb_plane_mask),
    .wb_plane(wb_plane),
    .wb_cell_mask(wb_cell_mask),
    .wb_cell(wb_cell),
    .wb_level(wb_level),
    .wb_t_cur(wb_t_cur),
    .wb_open(wb_open),
    .wb_t_open(wb_t_open),
    .wb_count(wb_count),
    .record_valid(record_valid),
    .record(record),
    .record_release(record_release),
    .step_pulse(step_pulse)
  );

  dda_level_switch u_level_switch (
    .clk(clk),
    .rst(rst_local),
    .scan_en(scan_en),
    .stage1_valid(stage1_valid),
    .stage1_level(stage1_level),
    .stage1_sign(stage1_sign),
    .stage1_cells(stage1_cells),
    .stage1_plane(stage1_plane),
    .stage1_t_cur(stage1_t_cur),
    .stage1_brick_bitmap(stage1_brick_bitmap),
    .stage1_base(stage1_base),
    .stage2_level(stage2_level),
    .stage2_sign(stage2_sign),
    .stage2_static(stage2_static),
    .stage2_cell(stage2_cell),
    .stage2_inverse(stage2_inverse),
    .stage2_plane(stage2_plane),
    .stage2_triple(stage2_triple),
    .stage2_descend(stage2_descend),
    .align_plane(align_plane),
    .align_cell(align_cell),
    .descend_now(descend_now),
    .descend_context(descend_context),
    .descend_level(descend_level),
    .req_valid(req_valid),
    .req_kind(req_kind),
    .req_context(req_context),
    .req_addr(req_addr),
    .ret_valid(ret_valid),
    .ret_context(ret_context),
    .ret_data(ret_data),
    .ret_base(ret_base),
    .return_valid(return_valid),
    .return_context(return_context),
    .return_bitmap(return_bitmap),
    .return_base(return_base)
  );

  dda_interval_merger u_merger (
    .clk(clk),
    .rst(rst_local),
    .scan_en(scan_en),
    .reserve(pick_taken),
    .pick_allow(pick_allow),
    .release_slot(record_release),
    .record_valid(record_valid),
    .record(record),
    .miss_valid(miss_valid),
    .miss_ray_id(miss_ray_id),
    .miss_ready(miss_ready),
    .tile_ivl_credit(tile_ivl_credit),
    .tile_ivl_valid(tile_ivl_valid),
    .tile_ivl_data(tile_ivl_data)
  );

endmodule
