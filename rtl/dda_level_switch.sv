// Level-switch controller

module dda_level_switch
  import dda_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // stage registers of the step unit
  input  logic stage1_valid,
  input  logic [LEVEL_BITS-1:0] stage1_level,
  input  logic [2:0] stage1_sign,
  input  logic [2:0][CELL_BITS-1:0] stage1_cells,
  input  logic [2:0][TIME_BITS-1:0] stage1_plane,
  input  logic [RAY_TIME_BITS-1:0] stage1_t_cur,
  input  logic [BITMAP_BITS-1:0] stage1_brick_bitmap,
  input  logic [SLOT_BITS-1:0] stage1_base,
  input  logic [LEVEL_BITS-1:0] stage2_level,
  input  logic [2:0] stage2_sign,
  input  logic [2:0] stage2_static,
  input  logic [2:0][CELL_BITS-1:0] stage2_cell,
  input  logic [2:0][INV_BITS-1:0] stage2_inverse,
  input  logic [2:0][TIME_BITS-1:0] stage2_plane,
  input  logic [2:0][INV_BITS+1:0] stage2_triple,
  input  logic stage2_descend,

  // child planes and cells, in the fourth stage
  output logic [2:0][TIME_BITS-1:0] align_plane,
  output logic [2:0][CELL_BITS-1:0] align_cell,

  // descent from the fourth stage
  input  logic descend_now,
  input  logic [CONTEXT_BITS-1:0] descend_context,
  input  logic [LEVEL_BITS-1:0] descend_level,

  // request register
  output logic req_valid,
  output logic req_kind,
  output logic [CONTEXT_BITS-1:0] req_context,
  output logic [SLOT_BITS-1:0] req_addr,

  // return ports
  input  logic ret_valid,
  input  logic [CONTEXT_BITS-1:0] ret_context,
  input  logic [BITMAP_BITS-1:0] ret_data,
  input  logic [SLOT_BITS-1:0] ret_base,

  // return load into the context file
  output logic return_valid,
  output logic [CONTEXT_BITS-1:0] return_context,
  output logic [BITMAP_BITS-1:0] return_bitmap,
  output logic [SLOT_BITS-1:0] return_base
);

  // first stage: distance to each plane, partial counts
  logic [2:0][TIME_BITS-1:0] distance;
  logic [7:0][3:0] group_count;
  logic [SLOT_BITS-1:0] base;
  logic distance_clk;
  logic count_clk;

  // second stage: k times the child width, child index, address
  logic [2:0][INV_BITS+3:0] back_off;
  logic [2:0][1:0] child_index;
  logic [2:0][TIME_BITS-1:0] far_plane;
  logic [LEVEL_BITS-1:0] level;
  logic [2:0] static_axis;
  logic [2:0][CELL_BITS-1:0] cells;
  logic [SLOT_BITS-1:0] address;
  logic align_clk;

  logic [2:0][CELL_BITS-1:0] position1;
  logic [5:0] brick_index;
  logic [BITMAP_BITS-1:0] below_mask;
  logic [BITMAP_BITS-1:0] below;
  logic [7:0][3:0] group_next;
  logic [3:0][4:0] pair_sum;
  logic [1:0][5:0] quad_sum;
  logic [2:0][CELL_BITS-1:0] position2;
  logic [8:0] macro;
  logic [6:0] rank;
  logic [SLOT_BITS-1:0] slot;
  logic [2:0][TIME_BITS-1:0] distance_next;
  logic [2:0][INV_BITS+3:0] back_off_next;
  logic [2:0][1:0] child_next;
  logic request_clk;
  logic return_clk;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic [INV_BITS+1:0] width;
    logic [INV_BITS+2:0] width2;
    logic [INV_BITS+3:0] width3;

    // grid positions in the first and second stages
    assign position1[a] = stage1_cells[a] ^ {CELL_BITS{stage1_sign[a]}};
    assign position2[a] = stage2_cell[a] ^ {CELL_BITS{stage2_sign[a]}};

    // distance to the far plane
    assign distance_next[a] = stage1_plane[a] - TIME_BITS'(stage1_t_cur);

    // widths of one, two and three child cells
    assign width = (stage2_level == 2'd0) ? {stage2_inverse[a], 2'b00} : {2'b00, stage2_inverse[a]};
    assign width2 = {width, 1'b0};
    assign width3 = (stage2_level == 2'd0) ? {stage2_triple[a], 2'b00} : {2'b00, stage2_triple[a]};

    // take the largest k of 0 to 3 whose plane lies after t_cur
    always_comb begin
      if (distance[a] > TIME_BITS'(width3)) begin
        back_off_next[a] = width3;
        child_next[a] = 2'd0;
      end else if (distance[a] > TIME_BITS'(width2)) begin
        back_off_next[a] = (INV_BITS+4)'(width2);
        child_next[a] = 2'd1;
      end else if (distance[a] > TIME_BITS'(width)) begin
        back_off_next[a] = (INV_BITS+4)'(width);
        child_next[a] = 2'd2;
      end else begin
        back_off_next[a] = '0;
        child_next[a] = 2'd3;
      end
    end

    // third stage: child plane and cell; a static axis keeps its own
    always_comb begin
      if (static_axis[a]) begin
        align_plane[a] = TIME_INF;
        align_cell[a] = cells[a];
      end else begin
        align_plane[a] = far_plane[a] - TIME_BITS'(back_off[a]);
        if (level == 2'd0) begin
          align_cell[a] = {cells[a][6:4], child_index[a], 2'b00};
        end else begin
          align_cell[a] = {cells[a][6:2], child_index[a]};
        end
      end
    end
  end

  // mask the bricks below the current one
  assign brick_index = {position1[2][3:2], position1[1][3:2], position1[0][3:2]};

  always_comb begin
    for (int j = 0; j < BITMAP_BITS; j++) begin
      below_mask[j] = 6'(j) < brick_index;
    end
  end

  assign below = stage1_brick_bitmap & below_mask;

  // count each byte of the masked bitmap
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_next[g] = '0;
      for (int j = 0; j < 8; j++) begin
        group_next[g] = group_next[g] + 4'(below[8*g + j]);
      end
    end
  end

  // first stage registers, distances for a pass that can descend
  dda_clock_gate u_distance_gate (
    .clk(clk),
    .enable((stage1_valid && (stage1_level != 2'd2)) || rst),
    .scan_en(scan_en),
    .gated_clk(distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    if (rst) begin
      distance <= '0;
    end else begin
      distance <= distance_next;
    end
  end

  // counts and base for a brick pass, the only one that needs a slot
  dda_clock_gate u_count_gate (
    .clk(clk),
    .enable((stage1_valid && (stage1_level == 2'd1)) || rst),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      group_count <= '0;
      base <= '0;
    end else begin
      group_count <= group_next;
      base <= stage1_base;
    end
  end

  // form the slot and the macrocell of the request
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      pair_sum[g] = 5'(group_count[2*g]) + 5'(group_count[2*g + 1]);
    end
    for (int g = 0; g < 2; g++) begin
      quad_sum[g] = 6'(pair_sum[2*g]) + 6'(pair_sum[2*g + 1]);
    end
    rank = 7'(quad_sum[0]) + 7'(quad_sum[1]);
  end

  assign slot = base + SLOT_BITS'(rank);
  assign macro = {position2[2][6:4], position2[1][6:4], position2[0][6:4]};

  // second stage registers, loaded only for a descent
  dda_clock_gate u_align_gate (
    .clk(clk),
    .enable(stage2_descend || rst),
    .scan_en(scan_en),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (rst) begin
      back_off <= '0;
      child_index <= '0;
      far_plane <= '0;
      level <= '0;
      static_axis <= '0;
      cells <= '0;
      address <= '0;
    end else begin
      back_off <= back_off_next;
      child_index <= child_next;
      far_plane <= stage2_plane;
      level <= stage2_level;
      static_axis <= stage2_static;
      cells <= stage2_cell;
      address <= (stage2_level == 2'd0) ? SLOT_BITS'(macro) : slot;
    end
  end

  // request register, edge 0 of the memory latency
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= descend_now;
    end
  end

  dda_clock_gate u_request_gate (
    .clk(clk),
    .enable(descend_now || rst),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      req_kind <= 1'b0;
      req_context <= '0;
      req_addr <= '0;
    end else begin
      req_kind <= (descend_level == 2'd0) ? REQ_BRICK : REQ_POOL;
      req_context <= descend_context;
      req_addr <= address;
    end
  end

  // return input register, payload loaded only with a return
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ret_valid;
    end
  end

  dda_clock_gate u_return_gate (
    .clk(clk),
    .enable(ret_valid || rst),
    .scan_en(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (rst) begin
      return_context <= '0;
      return_bitmap <= '0;
      return_base <= '0;
    end else begin
      return_context <= ret_context;
      return_bitmap <= ret_data;
      return_base <= ret_base;
    end
  end

endmodule
