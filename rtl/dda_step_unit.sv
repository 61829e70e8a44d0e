// DDA step unit

module dda_step_unit
  import dda_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // pick and read
  input  logic [CONTEXTS-1:0] ready,
  input  logic pick_allow,
  output logic [CONTEXTS-1:0] grant,
  output logic pick_taken,
  input  context_view_t read_view,

  // macrocell bitmap lookup, bit returned in the third stage
  output logic [8:0] macro_index,
  input  logic macro_bit,

  // stage registers shared with the level switch
  output logic stage1_valid,
  output logic [LEVEL_BITS-1:0] stage1_level,
  output logic [2:0] stage1_sign,
  output logic [2:0][CELL_BITS-1:0] stage1_cells,
  output logic [2:0][TIME_BITS-1:0] stage1_plane,
  output logic [RAY_TIME_BITS-1:0] stage1_t_cur,
  output logic [BITMAP_BITS-1:0] stage1_brick_bitmap,
  output logic [SLOT_BITS-1:0] stage1_base,
  output logic [LEVEL_BITS-1:0] stage2_level,
  output logic [2:0] stage2_sign,
  output logic [2:0] stage2_static,
  output logic [2:0][CELL_BITS-1:0] stage2_cell,
  output logic [2:0][INV_BITS-1:0] stage2_inverse,
  output logic [2:0][TIME_BITS-1:0] stage2_plane,
  output logic [2:0][INV_BITS+1:0] stage2_triple,
  output logic stage2_descend,

  // re-aligned child planes and cells, valid in the fourth stage
  input  logic [2:0][TIME_BITS-1:0] align_plane,
  input  logic [2:0][CELL_BITS-1:0] align_cell,

  // descent decided in the fourth stage
  output logic descend_now,
  output logic [CONTEXT_BITS-1:0] descend_context,
  output logic [LEVEL_BITS-1:0] descend_level,

  // write-back
  output logic wb_advance,
  output logic wb_descend,
  output logic wb_finish,
  output logic [CONTEXT_INDEX_BITS-1:0] wb_context,
  output logic [2:0] wb_plane_mask,
  output logic [2:0][TIME_BITS-1:0] wb_plane,
  output logic [2:0] wb_cell_mask,
  output logic [2:0][CELL_BITS-1:0] wb_cell,
  output logic [LEVEL_BITS-1:0] wb_level,
  output logic [RAY_TIME_BITS-1:0] wb_t_cur,
  output logic wb_open,
  output logic [RAY_TIME_BITS-1:0] wb_t_open,
  output logic [COUNT_BITS-1:0] wb_count,

  // interval record and FIFO reservation release
  output logic record_valid,
  output fixed_record_t record,
  output logic record_release,

  // one pulse per step
  output logic step_pulse
);

  // stage 1 pick
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] above_last;
  logic [CONTEXTS-1:0] high;
  logic [CONTEXTS-1:0] request;
  logic [CONTEXT_BITS-1:0] grant_index;

  // stage 1 registers
  logic stage1_clk;
  logic s1_valid;
  logic [CONTEXT_BITS-1:0] s1_context;
  context_view_t s1;

  // stage 2 logic and registers
  logic [2:0][CELL_BITS-1:0] s1_position;
  logic [5:0] s1_brick_index;
  logic [5:0] s1_voxel_index;
  logic [BITMAP_BITS-1:0] s1_voxel_bitmap;
  logic stage2_clk;
  logic s2_valid;
  logic [CONTEXT_BITS-1:0] s2_context;
  logic [RAY_TIME_BITS-1:0] s2_t_cur;
  logic [RAY_TIME_BITS-1:0] s2_t_exit;
  logic s2_open;
  logic [RAY_TIME_BITS-1:0] s2_t_open;
  logic [COUNT_BITS-1:0] s2_count;
  logic [RAY_ID_BITS-1:0] s2_ray_id;
  logic s2_x_first;
  logic s2_y_before_z;
  logic s2_nonzero;
  logic s2_done;
  logic s2_brick_bit;
  logic s2_voxel_bit;
  logic [2:0][INV_BITS+1:0] s1_triple;

  // stage 3 logic and registers
  logic [2:0] s2_axis;
  logic [TIME_BITS-1:0] s2_crossing;
  logic [INV_BITS-1:0] s2_step_inverse;
  logic [CELL_BITS-1:0] s2_axis_cell;
  logic [CELL_BITS-1:0] s2_cell_next;
  logic s2_occupied;
  logic s2_cross_brick;
  logic s2_cross_macro;
  logic [LEVEL_BITS-1:0] s2_level_next;
  logic [TIME_BITS-1:0] s2_advance_plane;
  logic [2:0][TIME_BITS-1:0] s2_parent_plane;
  logic stage3_clk;
  logic s3_valid;
  logic [CONTEXT_BITS-1:0] s3_context;
  logic [LEVEL_BITS-1:0] s3_level;
  logic [2:0] s3_axis;
  logic [2:0] s3_static;
  logic [RAY_TIME_BITS-1:0] s3_crossing;
  logic [TIME_BITS-1:0] s3_advance_plane;
  logic [2:0][TIME_BITS-1:0] s3_parent_plane;
  logic s3_ascend;
  logic [LEVEL_BITS-1:0] s3_level_next;
  logic [CELL_BITS-1:0] s3_cell_next;
  logic s3_occupied;
  logic s3_nonzero;
  logic s3_done;
  logic [RAY_TIME_BITS-1:0] s3_t_cur;
  logic [RAY_TIME_BITS-1:0] s3_t_exit;
  logic s3_open;
  logic [RAY_TIME_BITS-1:0] s3_t_open;
  logic [COUNT_BITS-1:0] s3_count;
  logic [RAY_ID_BITS-1:0] s3_ray_id;

  // stage 4 decision
  logic s3_step;
  logic s3_hit;
  logic s3_closed;
  logic s3_open_next;
  logic [RAY_TIME_BITS-1:0] s3_t_open_next;
  logic [COUNT_BITS-1:0] s3_count_next;
  logic s3_record_valid;
  fixed_record_t s3_record;
  logic [2:0][TIME_BITS-1:0] s3_wb_plane;
  logic [2:0][CELL_BITS-1:0] s3_wb_cell;
  logic pass_clk;
  logic advance_clk;
  logic record_clk;

  // stage 1: pick a ready context by round robin and read it
  assign eligible = ready & {CONTEXTS{pick_allow}};
  assign high = eligible & above_last;
  assign request = (|high) ? high : eligible;
  assign grant = request & (~request + CONTEXTS'(1));
  assign pick_taken = |eligible;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (grant[i]) begin
        grant_index = CONTEXT_BITS'(i);
      end
    end
  end

  // rotate priority past the last grant
  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '0;
    end else if (pick_taken) begin
      above_last <= ~((grant << 1) - CONTEXTS'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pick_taken;
    end
  end

  // load the context only with a pick
  dda_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(pick_taken || rst),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (rst) begin
      s1_context <= '0;
      s1 <= '0;
    end else begin
      s1_context <= grant_index;
      s1 <= read_view;
    end
  end

  assign stage1_valid = s1_valid;
  assign stage1_level = s1.level;
  assign stage1_sign = s1.sign;
  assign stage1_cells = s1.cells;
  assign stage1_plane = s1.plane;
  assign stage1_t_cur = s1.t_cur;
  assign stage1_brick_bitmap = s1.brick_bitmap;
  assign stage1_base = s1.base;
  assign s1_voxel_bitmap = s1.voxel_bitmap;

  // form the grid position and three times the inverse direction
  for (genvar a = 0; a < 3; a++) begin : g_stage1_axis
    assign s1_position[a] = s1.cells[a] ^ {CELL_BITS{s1.sign[a]}};
    assign s1_triple[a] = {2'b00, s1.inverse[a]} + {1'b0, s1.inverse[a], 1'b0};
  end

  // indices of the current cell at each level
  assign macro_index = {s1_position[2][6:4], s1_position[1][6:4], s1_position[0][6:4]};
  assign s1_brick_index = {s1_position[2][3:2], s1_position[1][3:2], s1_position[0][3:2]};
  assign s1_voxel_index = {s1_position[2][1:0], s1_position[1][1:0], s1_position[0][1:0]};

  // stage 2: compare crossing times and bounds, look up bitmap bits
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  dda_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(s1_valid || rst),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      s2_context <= '0;
      stage2_level <= '0;
      stage2_sign <= '0;
      stage2_static <= '0;
      stage2_cell <= '0;
      stage2_inverse <= '0;
      stage2_plane <= '0;
      s2_t_cur <= '0;
      s2_t_exit <= '0;
      s2_open <= 1'b0;
      s2_t_open <= '0;
      s2_count <= '0;
      s2_ray_id <= '0;
      s2_x_first <= 1'b0;
      s2_y_before_z <= 1'b0;
      s2_nonzero <= 1'b0;
      s2_done <= 1'b0;
      s2_brick_bit <= 1'b0;
      s2_voxel_bit <= 1'b0;
      stage2_triple <= '0;
    end else begin
      s2_context <= s1_context;
      stage2_level <= s1.level;
      stage2_sign <= s1.sign;
      stage2_static <= s1.static_axis;
      stage2_cell <= s1.cells;
      stage2_inverse <= s1.inverse;
      stage2_plane <= s1.plane;
      s2_t_cur <= s1.t_cur;
      s2_t_exit <= s1.t_exit;
      s2_open <= s1.interval_open;
      s2_t_open <= s1.t_open;
      s2_count <= s1.count;
      s2_ray_id <= s1.ray_id;
      s2_x_first <= (s1.plane[0] <= s1.plane[1]) && (s1.plane[0] <= s1.plane[2]);
      s2_y_before_z <= s1.plane[1] <= s1.plane[2];
      s2_nonzero <= (s1.t_cur < s1.t_exit)
                 && (TIME_BITS'(s1.t_cur) < s1.plane[0])
                 && (TIME_BITS'(s1.t_cur) < s1.plane[1])
                 && (TIME_BITS'(s1.t_cur) < s1.plane[2]);
      s2_done <= (s1.plane[0] >= TIME_BITS'(s1.t_exit))
              && (s1.plane[1] >= TIME_BITS'(s1.t_exit))
              && (s1.plane[2] >= TIME_BITS'(s1.t_exit));
      s2_brick_bit <= stage1_brick_bitmap[s1_brick_index];
      s2_voxel_bit <= s1_voxel_bitmap[s1_voxel_index];
      stage2_triple <= s1_triple;
    end
  end

  // break ties in the order x, y, z
  assign s2_axis[0] = s2_x_first;
  assign s2_axis[1] = !s2_x_first && s2_y_before_z;
  assign s2_axis[2] = !s2_x_first && !s2_y_before_z;

  // select the crossing axis
  assign s2_crossing = ({TIME_BITS{s2_axis[0]}} & stage2_plane[0])
                     | ({TIME_BITS{s2_axis[1]}} & stage2_plane[1])
                     | ({TIME_BITS{s2_axis[2]}} & stage2_plane[2]);
  assign s2_step_inverse = ({INV_BITS{s2_axis[0]}} & stage2_inverse[0])
                         | ({INV_BITS{s2_axis[1]}} & stage2_inverse[1])
                         | ({INV_BITS{s2_axis[2]}} & stage2_inverse[2]);
  assign s2_axis_cell = ({CELL_BITS{s2_axis[0]}} & stage2_cell[0])
                      | ({CELL_BITS{s2_axis[1]}} & stage2_cell[1])
                      | ({CELL_BITS{s2_axis[2]}} & stage2_cell[2]);

  // step the cells along the crossing axis
  always_comb begin
    case (stage2_level)
      2'd0: s2_cell_next = {s2_axis_cell[6:4] + 3'd1, 4'b0000};
      2'd1: s2_cell_next = {s2_axis_cell[6:2] + 5'd1, 2'b00};
      default: s2_cell_next = s2_axis_cell + 7'd1;
    endcase
  end

  // pick the occupancy bit of the current level
  always_comb begin
    case (stage2_level)
      2'd0: s2_occupied = macro_bit;
      2'd1: s2_occupied = s2_brick_bit;
      default: s2_occupied = s2_voxel_bit;
    endcase
  end

  // tell the level switch of a descent one stage early
  assign stage2_descend = s2_valid && s2_nonzero && s2_occupied && (stage2_level != 2'd2);

  // find the level after the step
  assign s2_cross_brick = s2_cell_next[1:0] == 2'b00;
  assign s2_cross_macro = s2_cell_next[3:0] == 4'b0000;

  always_comb begin
    case (stage2_level)
      2'd0: s2_level_next = 2'd0;
      2'd1: s2_level_next = s2_cross_macro ? 2'd0 : 2'd1;
      default: s2_level_next = s2_cross_macro ? 2'd0 : (s2_cross_brick ? 2'd1 : 2'd2);
    endcase
  end

  // next plane of the crossing axis at the new level
  always_comb begin
    case (s2_level_next)
      2'd0: s2_advance_plane = s2_crossing + {4'b0000, s2_step_inverse, 4'b0000};
      2'd1: s2_advance_plane = s2_crossing + {6'b000000, s2_step_inverse, 2'b00};
      default: s2_advance_plane = s2_crossing + {8'b00000000, s2_step_inverse};
    endcase
  end

  // far planes of the parent cell on the other axes
  for (genvar a = 0; a < 3; a++) begin : g_stage2_axis
    logic [3:0] low_cell;
    logic [INV_BITS+1:0] single;
    logic [INV_BITS+1:0] voxels_left;
    logic [INV_BITS+1:0] bricks_left;
    logic [TIME_BITS-1:0] near_plane;
    logic [TIME_BITS-1:0] far_plane;

    assign low_cell = stage2_cell[a][3:0];
    assign single = {2'b00, stage2_inverse[a]};

    // inverse direction times the cells left in the brick and the macrocell
    always_comb begin
      case (low_cell[1:0])
        2'd0: voxels_left = stage2_triple[a];
        2'd1: voxels_left = {single[INV_BITS:0], 1'b0};
        2'd2: voxels_left = single;
        default: voxels_left = '0;
      endcase
      case (low_cell[3:2])
        2'd0: bricks_left = stage2_triple[a];
        2'd1: bricks_left = {single[INV_BITS:0], 1'b0};
        2'd2: bricks_left = single;
        default: bricks_left = '0;
      endcase
    end

    assign near_plane = stage2_plane[a] + ((stage2_level == 2'd2) ? TIME_BITS'(voxels_left) : TIME_BITS'({bricks_left, 2'b00}));
    assign far_plane = stage2_plane[a] + TIME_BITS'(voxels_left) + TIME_BITS'({bricks_left, 2'b00});
    assign s2_parent_plane[a] = ((stage2_level == 2'd2) && s2_cross_macro) ? far_plane : near_plane;
  end

  // stage 3: next planes of the crossing axis and of the parent cell
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  dda_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(s2_valid || rst),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (rst) begin
      s3_context <= '0;
      s3_level <= '0;
      s3_axis <= '0;
      s3_static <= '0;
      s3_crossing <= '0;
      s3_advance_plane <= '0;
      s3_parent_plane <= '0;
      s3_ascend <= 1'b0;
      s3_level_next <= '0;
      s3_cell_next <= '0;
      s3_occupied <= 1'b0;
      s3_nonzero <= 1'b0;
      s3_done <= 1'b0;
      s3_t_cur <= '0;
      s3_t_exit <= '0;
      s3_open <= 1'b0;
      s3_t_open <= '0;
      s3_count <= '0;
      s3_ray_id <= '0;
    end else begin
      s3_context <= s2_context;
      s3_level <= stage2_level;
      s3_axis <= s2_axis;
      s3_static <= stage2_static;
      s3_crossing <= s2_crossing[RAY_TIME_BITS-1:0];
      s3_advance_plane <= s2_advance_plane;
      s3_parent_plane <= s2_parent_plane;
      s3_ascend <= s2_level_next != stage2_level;
      s3_level_next <= s2_level_next;
      s3_cell_next <= s2_cell_next;
      s3_occupied <= s2_occupied;
      s3_nonzero <= s2_nonzero;
      s3_done <= s2_done;
      s3_t_cur <= s2_t_cur;
      s3_t_exit <= s2_t_exit;
      s3_open <= s2_open;
      s3_t_open <= s2_t_open;
      s3_count <= s2_count;
      s3_ray_id <= s2_ray_id;
    end
  end

  // stage 4: descend, advance or finish
  assign descend_now = s3_valid && s3_nonzero && s3_occupied && (s3_level != 2'd2);
  assign descend_context = s3_context;
  assign descend_level = s3_level;
  assign s3_step = s3_valid && !descend_now;

  // extend, open or close the interval
  assign s3_hit = s3_nonzero && s3_occupied;
  assign s3_closed = s3_nonzero && !s3_occupied && s3_open;
  assign s3_open_next = s3_hit || (s3_open && !s3_closed);
  assign s3_t_open_next = (s3_hit && !s3_open) ? s3_t_cur : s3_t_open;

  always_comb begin
    if (!s3_hit) begin
      s3_count_next = s3_count;
    end else if (!s3_open) begin
      s3_count_next = COUNT_BITS'(1);
    end else if (s3_count == COUNT_LIMIT) begin
      s3_count_next = COUNT_LIMIT;
    end else begin
      s3_count_next = s3_count + COUNT_BITS'(1);
    end
  end

  // form the record of the pass
  always_comb begin
    s3_record.ray_id = s3_ray_id;
    s3_record.t_enter = s3_t_open;
    s3_record.t_exit = s3_t_cur;
    s3_record.empty = 1'b0;
    s3_record.last = s3_done;
    s3_record.count = s3_count;
    if (s3_done && s3_open_next) begin
      s3_record.t_enter = s3_t_open_next;
      s3_record.t_exit = s3_t_exit;
      s3_record.count = s3_count_next;
    end else if (s3_done && !s3_closed) begin
      s3_record.t_enter = '0;
      s3_record.t_exit = '0;
      s3_record.empty = 1'b1;
      s3_record.count = '0;
    end
  end

  assign s3_record_valid = s3_step && (s3_done || s3_closed);

  // free the FIFO slot of a pass without a record as soon as that is known
  assign record_release = s3_valid && !s3_record_valid;

  // planes and cells to write back
  for (genvar a = 0; a < 3; a++) begin : g_stage3_axis
    assign s3_wb_plane[a] = descend_now ? align_plane[a] : (s3_axis[a] ? s3_advance_plane : s3_parent_plane[a]);
    assign s3_wb_cell[a] = descend_now ? align_cell[a] : s3_cell_next;
  end

  // stage 4 registers drive the write-back
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_advance <= 1'b0;
      wb_descend <= 1'b0;
      wb_finish <= 1'b0;
      record_valid <= 1'b0;
      step_pulse <= 1'b0;
    end else begin
      wb_advance <= s3_step && !s3_done;
      wb_descend <= descend_now;
      wb_finish <= s3_step && s3_done;
      record_valid <= s3_record_valid;
      step_pulse <= s3_step;
    end
  end

  // context, planes and cells of every pass
  dda_clock_gate u_pass_gate (
    .clk(clk),
    .enable(s3_valid || rst),
    .scan_en(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      wb_context <= '0;
      wb_plane_mask <= '0;
      wb_plane <= '0;
      wb_cell_mask <= '0;
      wb_cell <= '0;
    end else begin
      wb_context <= s3_context[CONTEXT_INDEX_BITS-1:0];
      wb_plane <= s3_wb_plane;
      wb_cell <= s3_wb_cell;

      // an ascent rewrites every moving axis, a plain step only the crossing one
      wb_plane_mask <= (descend_now || s3_ascend) ? ~s3_static : s3_axis;
      wb_cell_mask <= descend_now ? 3'b111 : s3_axis;
    end
  end

  // level, time and interval of an advance
  dda_clock_gate u_advance_gate (
    .clk(clk),
    .enable((s3_step && !s3_done) || rst),
    .scan_en(scan_en),
    .gated_clk(advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    if (rst) begin
      wb_level <= '0;
      wb_t_cur <= '0;
      wb_open <= 1'b0;
      wb_t_open <= '0;
      wb_count <= '0;
    end else begin
      wb_level <= s3_level_next;
      wb_t_cur <= s3_crossing;
      wb_open <= s3_open_next;
      wb_t_open <= s3_t_open_next;
      wb_count <= s3_count_next;
    end
  end

  // record of the pass
  dda_clock_gate u_record_gate (
    .clk(clk),
    .enable(s3_record_valid || rst),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      record <= '0;
    end else begin
      record <= s3_record;
    end
  end

endmodule
