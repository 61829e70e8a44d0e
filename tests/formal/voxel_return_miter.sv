// Voxel return miter

module voxel_return_miter
  import dda_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // ray setup, interval merger and macrocell bitmap, left free
  input  logic load_valid,
  input  logic [RAY_ID_BITS-1:0] load_ray_id,
  input  logic [2:0] load_sign,
  input  logic [2:0] load_static,
  input  logic [2:0][INV_BITS-1:0] load_inverse,
  input  logic [2:0][CELL_BITS-1:0] load_cell,
  input  logic [2:0][TIME_BITS-1:0] load_plane,
  input  logic [RAY_TIME_BITS-1:0] load_t_entry,
  input  logic [RAY_TIME_BITS-1:0] load_t_exit,
  input  logic pick_allow,
  input  logic macro_bit,

  // level-switch controller, left free but for the return rule
  input  logic [2:0][TIME_BITS-1:0] align_plane,
  input  logic [2:0][CELL_BITS-1:0] align_cell,
  input  logic return_valid,
  input  logic [CONTEXT_BITS-1:0] return_context,
  input  logic [BITMAP_BITS-1:0] return_bitmap,
  input  logic [SLOT_BITS-1:0] return_base
);

  // everything that the step unit drives into the rest of the tile
  typedef struct packed {
    logic [CONTEXTS-1:0] grant;
    logic pick_taken;
    logic [8:0] macro_index;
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
  } step_outputs_t;

  step_outputs_t original;
  step_outputs_t mutant;
  logic [CONTEXTS-1:0] original_ready;
  logic [CONTEXTS-1:0] mutant_ready;
  context_view_t original_view;
  context_view_t mutant_view;

  // original context file and step unit
  dda_context_file u_original_contexts (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .load_valid(load_valid), .load_ray_id(load_ray_id), .load_sign(load_sign),
    .load_static(load_static), .load_inverse(load_inverse), .load_cell(load_cell),
    .load_plane(load_plane), .load_t_entry(load_t_entry), .load_t_exit(load_t_exit),
    .ready(original_ready), .grant(original.grant), .read_view(original_view),
    .wb_advance(original.wb_advance), .wb_descend(original.wb_descend),
    .wb_finish(original.wb_finish), .wb_context(original.wb_context),
    .wb_plane_mask(original.wb_plane_mask), .wb_plane(original.wb_plane),
    .wb_cell_mask(original.wb_cell_mask), .wb_cell(original.wb_cell),
    .wb_level(original.wb_level), .wb_t_cur(original.wb_t_cur), .wb_open(original.wb_open),
    .wb_t_open(original.wb_t_open), .wb_count(original.wb_count),
    .return_valid(return_valid), .return_context(return_context),
    .return_bitmap(return_bitmap), .return_base(return_base)
  );

  dda_step_unit u_original_step (
    .clk(clk), .rst(rst), .scan_en(scan_en), .ready(original_ready), .pick_allow(pick_allow),
    .grant(original.grant), .pick_taken(original.pick_taken), .read_view(original_view),
    .macro_index(original.macro_index), .macro_bit(macro_bit),
    .stage1_valid(original.stage1_valid), .stage1_level(original.stage1_level),
    .stage1_sign(original.stage1_sign), .stage1_cells(original.stage1_cells),
    .stage1_plane(original.stage1_plane), .stage1_t_cur(original.stage1_t_cur),
    .stage1_brick_bitmap(original.stage1_brick_bitmap), .stage1_base(original.stage1_base),
    .stage2_level(original.stage2_level), .stage2_sign(original.stage2_sign),
    .stage2_static(original.stage2_static), .stage2_cell(original.stage2_cell),
    .stage2_inverse(original.stage2_inverse), .stage2_plane(original.stage2_plane),
    .stage2_triple(original.stage2_triple), .stage2_descend(original.stage2_descend),
    .align_plane(align_plane), .align_cell(align_cell),
    .descend_now(original.descend_now), .descend_context(original.descend_context),
    .descend_level(original.descend_level),
    .wb_advance(original.wb_advance), .wb_descend(original.wb_descend),
    .wb_finish(original.wb_finish), .wb_context(original.wb_context),
    .wb_plane_mask(original.wb_plane_mask), .wb_plane(original.wb_plane),
    .wb_cell_mask(original.wb_cell_mask), .wb_cell(original.wb_cell),
    .wb_level(original.wb_level), .wb_t_cur(original.wb_t_cur), .wb_open(original.wb_open),
    .wb_t_open(original.wb_t_open), .wb_count(original.wb_count),
    .record_valid(original.record_valid), .record(original.record),
    .record_release(original.record_release), .step_pulse(original.step_pulse)
  );

  // mutated context file with a step unit of its own
  dda_context_file_mutant u_mutant_contexts (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .load_valid(load_valid), .load_ray_id(load_ray_id), .load_sign(load_sign),
    .load_static(load_static), .load_inverse(load_inverse), .load_cell(load_cell),
    .load_plane(load_plane), .load_t_entry(load_t_entry), .load_t_exit(load_t_exit),
    .ready(mutant_ready), .grant(mutant.grant), .read_view(mutant_view),
    .wb_advance(mutant.wb_advance), .wb_descend(mutant.wb_descend),
    .wb_finish(mutant.wb_finish), .wb_context(mutant.wb_context),
    .wb_plane_mask(mutant.wb_plane_mask), .wb_plane(mutant.wb_plane),
    .wb_cell_mask(mutant.wb_cell_mask), .wb_cell(mutant.wb_cell),
    .wb_level(mutant.wb_level), .wb_t_cur(mutant.wb_t_cur), .wb_open(mutant.wb_open),
    .wb_t_open(mutant.wb_t_open), .wb_count(mutant.wb_count),
    .return_valid(return_valid), .return_context(return_context),
    .return_bitmap(return_bitmap), .return_base(return_base)
  );

  dda_step_unit u_mutant_step (
    .clk(clk), .rst(rst), .scan_en(scan_en), .ready(mutant_ready), .pick_allow(pick_allow),
    .grant(mutant.grant), .pick_taken(mutant.pick_taken), .read_view(mutant_view),
    .macro_index(mutant.macro_index), .macro_bit(macro_bit),
    .stage1_valid(mutant.stage1_valid), .stage1_level(mutant.stage1_level),
    .stage1_sign(mutant.stage1_sign), .stage1_cells(mutant.stage1_cells),
    .stage1_plane(mutant.stage1_plane), .stage1_t_cur(mutant.stage1_t_cur),
    .stage1_brick_bitmap(mutant.stage1_brick_bitmap), .stage1_base(mutant.stage1_base),
    .stage2_level(mutant.stage2_level), .stage2_sign(mutant.stage2_sign),
    .stage2_static(mutant.stage2_static), .stage2_cell(mutant.stage2_cell),
    .stage2_inverse(mutant.stage2_inverse), .stage2_plane(mutant.stage2_plane),
    .stage2_triple(mutant.stage2_triple), .stage2_descend(mutant.stage2_descend),
    .align_plane(align_plane), .align_cell(align_cell),
    .descend_now(mutant.descend_now), .descend_context(mutant.descend_context),
    .descend_level(mutant.descend_level),
    .wb_advance(mutant.wb_advance), .wb_descend(mutant.wb_descend),
    .wb_finish(mutant.wb_finish), .wb_context(mutant.wb_context),
    .wb_plane_mask(mutant.wb_plane_mask), .wb_plane(mutant.wb_plane),
    .wb_cell_mask(mutant.wb_cell_mask), .wb_cell(mutant.wb_cell),
    .wb_level(mutant.wb_level), .wb_t_cur(mutant.wb_t_cur), .wb_open(mutant.wb_open),
    .wb_t_open(mutant.wb_t_open), .wb_count(mutant.wb_count),
    .record_valid(mutant.record_valid), .record(mutant.record),
    .record_release(mutant.record_release), .step_pulse(mutant.step_pulse)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // track each context's request from its descent to its return
  logic [CONTEXTS-1:0] pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (original.descend_now && original.descend_context == CONTEXT_BITS'(c)) begin
          pending[c] <= 1'b1;
        end else if (return_valid && return_context == CONTEXT_BITS'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // Returns are left free only to show that the proof rests on this rule.
`ifndef FREE_RETURNS
  always_comb begin
    if (return_valid) begin
      assume (return_context < CONTEXT_BITS'(CONTEXTS));
      assume (pending[return_context[CONTEXT_INDEX_BITS-1:0]]);
    end
  end
`endif

  // both copies must drive the rest of the tile alike
  always_comb begin
    if (started) begin
      assert (mutant == original);
    end
  end

  // note when the two voxel bitmaps of context 2 part
  logic voxel_equal;
  logic parted;

  assign voxel_equal = u_mutant_contexts.g_context[2].voxel_bitmap == u_original_contexts.g_context[2].voxel_bitmap;

  always_ff @(posedge clk) begin
    if (rst) begin
      parted <= 1'b0;
    end else if (!voxel_equal) begin
      parted <= 1'b1;
    end
  end

  // contexts in each stage of the original step unit
  logic [CONTEXTS-1:0] in_stage1;
  logic [CONTEXTS-1:0] in_stage2;
  logic [CONTEXTS-1:0] in_stage3;
  logic [CONTEXTS-1:0] in_write_back;
  logic [CONTEXTS-1:0] live;
  logic write_back_valid;

  assign write_back_valid = original.wb_advance || original.wb_descend || original.wb_finish;
  assign live = u_original_contexts.live;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_check
    context_view_t original_state;
    context_view_t mutant_state;

    assign in_stage1[c] = u_original_step.s1_valid && u_original_step.s1_context == CONTEXT_BITS'(c);
    assign in_stage2[c] = u_original_step.s2_valid && u_original_step.s2_context == CONTEXT_BITS'(c);
    assign in_stage3[c] = u_original_step.s3_valid && u_original_step.s3_context == CONTEXT_BITS'(c);
    assign in_write_back[c] = write_back_valid && original.wb_context == CONTEXT_INDEX_BITS'(c);

    // compare every field but the voxel bitmap of context 2
    always_comb begin
      original_state = u_original_contexts.g_context[c].view;
      mutant_state = u_mutant_contexts.g_context[c].view;
      if (c == 2) begin
        mutant_state.voxel_bitmap = original_state.voxel_bitmap;
      end
    end

    // Strengthen the goal so that it holds by induction. A context is in
    // at most one pass, and a context in a pass or waiting for its return
    // is live and not ready.
    always_comb begin
      if (started) begin
        assert (mutant_state == original_state);
        assert (!original_ready[c] || live[c]);
        assert (!pending[c] || (live[c] && !original_ready[c]));
        assert (32'(in_stage1[c]) + 32'(in_stage2[c]) + 32'(in_stage3[c]) + 32'(in_write_back[c]) <= 32'd1);
        if (in_stage1[c] || in_stage2[c] || in_stage3[c] || in_write_back[c]) begin
          assert (live[c] && !original_ready[c]);
        end
        if (in_stage1[c] || in_stage2[c] || in_stage3[c] || (in_write_back[c] && !original.wb_descend)) begin
          assert (!pending[c]);
        end
      end
    end
  end

  // The bitmaps of context 2 may differ only while it is at level 0 or 1,
  // where no pass reads them.
  always_comb begin
    if (started) begin
      assert (mutant_ready == original_ready);
      assert (u_mutant_contexts.live == u_original_contexts.live);
      assert (u_mutant_step.above_last == u_original_step.above_last);
      if (u_original_contexts.g_context[2].level >= 2'd2) begin
        assert (voxel_equal);
      end
    end
  end

  // Stage registers keep their contents while the stage is empty, so the
  // two step units must also agree there. Only the voxel bitmap that a pass
  // below level 2 carried, and the bit read from it, may differ.
  context_view_t original_stage1;
  context_view_t mutant_stage1;

  always_comb begin
    original_stage1 = u_original_step.s1;
    mutant_stage1 = u_mutant_step.s1;
    if (original_stage1.level < 2'd2) begin
      mutant_stage1.voxel_bitmap = original_stage1.voxel_bitmap;
    end
  end

  always_comb begin
    if (started) begin
      assert (mutant_stage1 == original_stage1);
      assert (u_mutant_step.s1_valid == u_original_step.s1_valid);
      assert (u_mutant_step.s1_context == u_original_step.s1_context);
      assert (u_mutant_step.s2_valid == u_original_step.s2_valid);
      assert (u_mutant_step.s2_context == u_original_step.s2_context);
      assert (u_mutant_step.s2_t_cur == u_original_step.s2_t_cur);
      assert (u_mutant_step.s2_t_exit == u_original_step.s2_t_exit);
      assert (u_mutant_step.s2_open == u_original_step.s2_open);
      assert (u_mutant_step.s2_t_open == u_original_step.s2_t_open);
      assert (u_mutant_step.s2_count == u_original_step.s2_count);
      assert (u_mutant_step.s2_ray_id == u_original_step.s2_ray_id);
      assert (u_mutant_step.s2_x_first == u_original_step.s2_x_first);
      assert (u_mutant_step.s2_y_before_z == u_original_step.s2_y_before_z);
      assert (u_mutant_step.s2_nonzero == u_original_step.s2_nonzero);
      assert (u_mutant_step.s2_done == u_original_step.s2_done);
      assert (u_mutant_step.s2_brick_bit == u_original_step.s2_brick_bit);
      if (original.stage2_level >= 2'd2) begin
        assert (u_mutant_step.s2_voxel_bit == u_original_step.s2_voxel_bit);
      end
      assert (u_mutant_step.s3_valid == u_original_step.s3_valid);
      assert (u_mutant_step.s3_context == u_original_step.s3_context);
      assert (u_mutant_step.s3_level == u_original_step.s3_level);
      assert (u_mutant_step.s3_axis == u_original_step.s3_axis);
      assert (u_mutant_step.s3_static == u_original_step.s3_static);
      assert (u_mutant_step.s3_crossing == u_original_step.s3_crossing);
      assert (u_mutant_step.s3_advance_plane == u_original_step.s3_advance_plane);
      assert (u_mutant_step.s3_parent_plane == u_original_step.s3_parent_plane);
      assert (u_mutant_step.s3_ascend == u_original_step.s3_ascend);
      assert (u_mutant_step.s3_level_next == u_original_step.s3_level_next);
      assert (u_mutant_step.s3_cell_next == u_original_step.s3_cell_next);
      assert (u_mutant_step.s3_occupied == u_original_step.s3_occupied);
      assert (u_mutant_step.s3_nonzero == u_original_step.s3_nonzero);
      assert (u_mutant_step.s3_done == u_original_step.s3_done);
      assert (u_mutant_step.s3_t_cur == u_original_step.s3_t_cur);
      assert (u_mutant_step.s3_t_exit == u_original_step.s3_t_exit);
      assert (u_mutant_step.s3_open == u_original_step.s3_open);
      assert (u_mutant_step.s3_t_open == u_original_step.s3_t_open);
      assert (u_mutant_step.s3_count == u_original_step.s3_count);
      assert (u_mutant_step.s3_ray_id == u_original_step.s3_ray_id);
    end
  end

  // reach the mutated write, and a pass at level 2 after it
  always_comb begin
    if (started) begin
      cover (!voxel_equal);
      cover (parted && in_stage2[2] && original.stage2_level == 2'd2);
    end
  end

endmodule
