// Ray context file

module dda_context_file
  import dda_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // new context from ray setup
  input  logic load_valid,
  input  logic [RAY_ID_BITS-1:0] load_ray_id,
  input  logic [2:0] load_sign,
  input  logic [2:0] load_static,
  input  logic [2:0][INV_BITS-1:0] load_inverse,
  input  logic [2:0][CELL_BITS-1:0] load_cell,
  input  logic [2:0][TIME_BITS-1:0] load_plane,
  input  logic [RAY_TIME_BITS-1:0] load_t_entry,
  input  logic [RAY_TIME_BITS-1:0] load_t_exit,

  // pick and read
  output logic [CONTEXTS-1:0] ready,
  input  logic [CONTEXTS-1:0] grant,
  output context_view_t read_view,

  // write-back of a pass
  input  logic wb_advance,
  input  logic wb_descend,
  input  logic wb_finish,
  input  logic [CONTEXT_INDEX_BITS-1:0] wb_context,
  input  logic [2:0] wb_plane_mask,
  input  logic [2:0][TIME_BITS-1:0] wb_plane,
  input  logic [2:0] wb_cell_mask,
  input  logic [2:0][CELL_BITS-1:0] wb_cell,
  input  logic [LEVEL_BITS-1:0] wb_level,
  input  logic [RAY_TIME_BITS-1:0] wb_t_cur,
  input  logic wb_open,
  input  logic [RAY_TIME_BITS-1:0] wb_t_open,
  input  logic [COUNT_BITS-1:0] wb_count,

  // memory return
  input  logic return_valid,
  input  logic [CONTEXT_BITS-1:0] return_context,
  input  logic [BITMAP_BITS-1:0] return_bitmap,
  input  logic [SLOT_BITS-1:0] return_base
);

  logic [CONTEXTS-1:0] live;
  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] free_first;
  logic [CONTEXTS-1:0] load_select;
  logic [CONTEXTS-1:0] advance_select;
  logic [CONTEXTS-1:0] descend_select;
  logic [CONTEXTS-1:0] finish_select;
  logic [CONTEXTS-1:0] return_select;
  context_view_t view_term [CONTEXTS];

  // choose the lowest free context for a load
  assign free = ~live;
  assign free_first = free & (~free + CONTEXTS'(1));

  // decode the writers
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      load_select[i] = load_valid && free_first[i];
      advance_select[i] = wb_advance && (wb_context == CONTEXT_INDEX_BITS'(i));
      descend_select[i] = wb_descend && (wb_context == CONTEXT_INDEX_BITS'(i));
      finish_select[i] = wb_finish && (wb_context == CONTEXT_INDEX_BITS'(i));
      return_select[i] = return_valid && (return_context == CONTEXT_BITS'(i));
    end
  end

  // track live and ready contexts on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      ready <= '0;
    end else begin
      live <= (live | load_select) & ~finish_select;
      ready <= (ready & ~grant) | load_select | advance_select | return_select;
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic ray_clk;
    logic state_clk;
    logic brick_clk;
    logic voxel_clk;
    logic [2:0] plane_clk;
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
    logic pass_here;
    logic brick_return;
    logic voxel_return;
    context_view_t view;

    assign pass_here = advance_select[i] || descend_select[i];
    assign brick_return = return_select[i] && (level == 2'd0);
    assign voxel_return = return_select[i] && (level != 2'd0);

    // fields fixed for the whole ray, written by the load only
    dda_clock_gate u_ray_gate (
      .clk(clk),
      .enable(load_select[i] || rst),
      .scan_en(scan_en),
      .gated_clk(ray_clk)
    );

    always_ff @(posedge ray_clk) begin
      if (rst) begin
        ray_id <= '0;
        sign <= '0;
        static_axis <= '0;
        inverse <= '0;
        t_exit <= '0;
      end else begin
        ray_id <= load_ray_id;
        sign <= load_sign;
        static_axis <= load_static;
        inverse <= load_inverse;
        t_exit <= load_t_exit;
      end
    end

    // crossing times, one gate per axis
    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic [TIME_BITS-1:0] value;

      dda_clock_gate u_plane_gate (
        .clk(clk),
        .enable(load_select[i] || (pass_here && wb_plane_mask[a]) || rst),
        .scan_en(scan_en),
        .gated_clk(plane_clk[a])
      );

      always_ff @(posedge plane_clk[a]) begin
        if (rst) begin
          value <= '0;
        end else if (load_select[i]) begin
          value <= load_plane[a];
        end else begin
          value <= wb_plane[a];
        end
      end

      assign plane[a] = value;
    end

    // cells, level, time and interval
    dda_clock_gate u_state_gate (
      .clk(clk),
      .enable(load_select[i] || pass_here || return_select[i] || rst),
      .scan_en(scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        cells <= '0;
        level <= '0;
        t_cur <= '0;
        interval_open <= 1'b0;
        t_open <= '0;
        count <= '0;
      end else if (load_select[i]) begin
        cells <= load_cell;
        level <= '0;
        t_cur <= load_t_entry;
        interval_open <= 1'b0;
        t_open <= '0;
        count <= '0;
      end else begin
        // advance: new level, time and interval
        if (advance_select[i]) begin
          level <= wb_level;
          t_cur <= wb_t_cur;
          interval_open <= wb_open;
          t_open <= wb_t_open;
          count <= wb_count;
        end

        // cells of both kinds of pass
        if (pass_here) begin
          for (int a = 0; a < 3; a++) begin
            if (wb_cell_mask[a]) begin
              cells[a] <= wb_cell[a];
            end
          end
        end

        // a return moves one level down
        if (return_select[i]) begin
          level <= level + 2'd1;
        end
      end
    end

    // brick bitmap and base from a kind 0 return
    dda_clock_gate u_brick_gate (
      .clk(clk),
      .enable(brick_return || rst),
      .scan_en(scan_en),
      .gated_clk(brick_clk)
    );

    always_ff @(posedge brick_clk) begin
      if (rst) begin
        brick_bitmap <= '0;
        base <= '0;
      end else begin
        brick_bitmap <= return_bitmap;
        base <= return_base;
      end
    end

    // voxel bitmap from a kind 1 return
    dda_clock_gate u_voxel_gate (
      .clk(clk),
      .enable(voxel_return || rst),
      .scan_en(scan_en),
      .gated_clk(voxel_clk)
    );

    always_ff @(posedge voxel_clk) begin
      if (rst) begin
        voxel_bitmap <= '0;
      end else begin
        voxel_bitmap <= return_bitmap;
      end
    end

    // gather the view of this context
    always_comb begin
      view.ray_id = ray_id;
      view.sign = sign;
      view.static_axis = static_axis;
      view.inverse = inverse;
      view.cells = cells;
      view.plane = plane;
      view.level = level;
      view.t_cur = t_cur;
      view.t_exit = t_exit;
      view.brick_bitmap = brick_bitmap;
      view.base = base;
      view.voxel_bitmap = voxel_bitmap;
      view.interval_open = interval_open;
      view.t_open = t_open;
      view.count = count;
    end

    assign view_term[i] = grant[i] ? view : '0;
  end

  // read the granted context, one-hot select
  always_comb begin
    read_view = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      read_view = read_view | view_term[i];
    end
  end

  // The tile is hardened from its netlist, and synthesis ignores
  // assertions, so they and their enable stand only in simulation. They are
  // armed after the first reset, as at the center.
`ifndef SYNTHESIS
  logic checking;

  dda_check_enable u_check (
    .clk(clk),
    .rst(rst),
    .checking(checking)
  );

  // dispatch reserves a context, and only a parked context gets a return
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!load_valid || (free != '0));
      assert ((return_select & (ready | ~live)) == '0);
      assert (((advance_select | descend_select | finish_select) & ~live) == '0);
    end
  end
`endif

endmodule
