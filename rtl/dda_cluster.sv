// Hangzhou-DDA cluster

module dda_cluster
  import dda_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ray_valid,
  output logic                ray_ready,
  input  logic [RAY_BITS-1:0] ray_data,
  output logic                ivl_valid,
  input  logic                ivl_ready,
  output logic [IVL_BITS-1:0] ivl_data,
  input  logic                upd_valid,
  output logic                upd_ready,
  input  logic [UPD_BITS-1:0] upd_data,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                apb_sel,
  input  logic                apb_enable,
  input  logic                apb_write,
  input  logic [11:0]         apb_addr,
  input  logic [31:0]         apb_wdata,
  output logic [31:0]         apb_rdata,
  output logic                apb_ready,
  output logic                apb_slverr,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [19:0]         scan_in,
  output logic [19:0]         scan_out
);

  // West-end stages between the center and the APB block, matching the
  // link inside the status registers
  localparam int WEST_STAGES = 3;

  // resets
  logic                              rst_center;
  logic                              rst_dispatch;
  logic                              rst_arbiter;
  logic                              rst_xbar;
  logic                              rst_collector;
  logic                              rst_writer;
  logic                              rst_mbist;
  logic [7:0]                        rst_edge;
  logic [7:0]                        rst_tile;
  logic [WEST_STAGES:0]              rst_west_link;
  logic                              rst_west;
  logic [3:0]                        up_shift;
  logic                              core_up;
  logic [WEST_STAGES-1:0]            core_up_link;

  // tile ports
  logic [7:0]                        tile_disp_valid;
  logic [7:0][1:0]                   tile_disp_kind;
  logic [7:0][RAY_BITS-1:0]          tile_disp_data;
  logic [7:0]                        tile_queue_credit;
  logic [7:0]                        tile_req_valid;
  logic [7:0]                        tile_req_kind;
  logic [7:0][CONTEXT_BITS-1:0]      tile_req_context;
  logic [7:0][10:0]                  tile_req_addr;
  logic [7:0]                        tile_ret_valid;
  logic [7:0][CONTEXT_BITS-1:0]      tile_ret_context;
  logic [7:0][63:0]                  tile_ret_data;
  logic [7:0][10:0]                  tile_ret_base;
  logic [7:0]                        tile_ivl_valid;
  logic [7:0][IVL_BITS-1:0]          tile_ivl_data;
  logic [7:0]                        tile_ivl_credit;
  logic [7:0]                        tile_step;

  // dispatch bus
  logic [7:0]                        bus_valid;
  logic [1:0]                        bus_kind_west;
  logic [RAY_BITS-1:0]               bus_data_west;
  logic [1:0]                        bus_kind_east;
  logic [RAY_BITS-1:0]               bus_data_east;

  // spine slices at the tiles
  logic [7:0]                        slice_req_valid;
  logic [7:0]                        slice_req_kind;
  logic [7:0][CONTEXT_BITS-1:0]      slice_req_context;
  logic [7:0][10:0]                  slice_req_addr;
  logic [7:0]                        slice_queue_credit;
  logic [7:0]                        slice_step;
  logic [7:0]                        step_edge;

  // center
  logic                              ray_allow_quiet;
  logic                              ray_allow_offered;
  logic                              ray_taken;
  logic                              drained;
  logic                              broadcast_valid;
  logic [1:0]                        broadcast_kind;
  logic [74:0]                       broadcast_data;
  logic [7:0]                        context_return;
  logic [7:0]                        collector_credit;
  logic                              record_sent;
  logic                              collector_empty;
  logic [7:0]                        write_ce;
  logic                              write_we;
  logic [7:0]                        write_addr;
  logic [1:0][63:0]                  brick_wdata;
  logic [1:0][63:0]                  base_wdata;
  logic [3:0][127:0]                 pool_wdata;
  logic [7:0]                        sram_ce;
  logic [7:0]                        sram_we;
  logic [7:0][7:0]                   sram_addr;
  logic [5:0]                        tag_valid;
  logic [5:0][7:0]                   tag_tile;
  logic [5:0][CONTEXT_BITS-1:0]      tag_context;
  logic [5:0]                        tag_half;
  logic [7:0]                        fast_grant;
  logic [7:0][CONTEXT_BITS-1:0]      fast_context;
  logic                              arbiter_empty;
  logic [1:0][63:0]                  brick_rdata;
  logic [1:0][63:0]                  base_rdata;
  logic [3:0][127:0]                 pool_rdata;
  logic [7:0]                        xbar_valid;
  logic [7:0][CONTEXT_BITS-1:0]      xbar_context;
  logic [7:0][63:0]                  xbar_data;
  logic [7:0][10:0]                  xbar_base;

  // update writer, BIST and registers
  logic                              frame_open;
  logic                              bist_waiting;
  logic                              writer_idle;
  logic                              error_target;
  logic                              error_index;
  logic                              error_parity;
  logic                              frame_closed;
  logic                              bist_request;
  logic                              bist_start;
  logic                              bist_busy;
  logic                              bist_done;
  logic                              bist_fail;
  logic                              bist_active;
  logic                              bist_ce;
  logic                              bist_we;
  logic [7:0]                        bist_addr;
  logic                              bist_wbit;
  logic                              cluster_idle;
  logic                              status_frame_open;
  logic                              status_bist_waiting;
  logic                              status_bist_done;
  logic                              status_bist_fail;
  logic                              creg_valid;
  logic                              creg_write;
  logic [3:0]                        creg_index;
  logic [31:0]                       creg_wdata;
  logic [31:0]                       creg_rdata;

  // Chains 16 to 19 are stitched after synthesis, and the base macros
  // take seven address bits
  logic                              unused_scan;
  logic                              unused_base_addr;

  // synchronize the core reset once at the center
  dda_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst(rst_center)
  );

  // Pipeline it along the spine to every tile and to the west end, with
  // one stage instance per tile and step, so that each tile keeps its own
  // flip-flops
  for (genvar tile = 0; tile < 8; tile++) begin : gen_reset
    dda_reset_stage u_edge (
      .clk(clk),
      .rst_in(rst_center),
      .rst_out(rst_edge[tile])
    );

    dda_reset_stage u_tile (
      .clk(clk),
      .rst_in(rst_edge[tile]),
      .rst_out(rst_tile[tile])
    );
  end

  // Each unit at the center registers the reset once more in a stage of
  // its own, so that the synchronizer drives a few dozen loads and each
  // unit's reset tree starts beside the unit. The units close their ports
  // with that stage and reset at the next edge.
  dda_reset_stage u_dispatch_reset (
    .clk(clk),
    .rst_in(rst_center),
    .rst_out(rst_dispatch)
  );

  dda_reset_stage u_arbiter_reset (
    .clk(clk),
    .rst_in(rst_center),
    .rst_out(rst_arbiter)
  );

  dda_reset_stage u_xbar_reset (
    .clk(clk),
    .rst_in(rst_center),
    .rst_out(rst_xbar)
  );

  dda_reset_stage u_collector_reset (
    .clk(clk),
    .rst_in(rst_center),
    .rst_out(rst_collector)
  );

  dda_reset_stage u_writer_reset (
    .clk(clk),
    .rst_in(rst_center),
    .rst_out(rst_writer)
  );

  dda_reset_stage u_mbist_reset (
    .clk(clk),
    .rst_in(rst_center),
    .rst_out(rst_mbist)
  );

  assign rst_west_link[0] = rst_center;

  for (genvar stage = 0; stage < WEST_STAGES; stage++) begin : gen_west_reset
    dda_reset_stage u_stage (
      .clk(clk),
      .rst_in(rst_west_link[stage]),
      .rst_out(rst_west_link[stage + 1])
    );
  end

  assign rst_west = rst_west_link[WEST_STAGES];

  // The tiles leave reset three cycles after the center (two spine stages
  // and the tile's own port register), so the ports open one cycle after
  // that.
  always_ff @(posedge clk) begin
    if (rst_center) begin
      up_shift <= '0;
    end else begin
      up_shift <= {up_shift[2:0], 1'b1};
    end
  end

  assign core_up = up_shift[3];

  always_ff @(posedge clk) begin
    if (rst_west) begin
      core_up_link <= '0;
    end else begin
      core_up_link <= {core_up_link[WEST_STAGES-2:0], core_up};
    end
  end

  // take rays and dispatch them
  dda_ray_dispatch u_dispatch (
    .clk(clk),
    .rst(rst_dispatch),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .upd_valid(upd_valid),
    .ray_allow_quiet(ray_allow_quiet),
    .ray_allow_offered(ray_allow_offered),
    .broadcast_valid(broadcast_valid),
    .broadcast_kind(broadcast_kind),
    .broadcast_data(broadcast_data),
    .queue_credit(slice_queue_credit),
    .context_return(context_return),
    .disp_valid(bus_valid),
    .disp_kind_west(bus_kind_west),
    .disp_data_west(bus_data_west),
    .disp_kind_east(bus_kind_east),
    .disp_data_east(bus_data_east),
    .ray_taken(ray_taken),
    .drained(drained)
  );

  // Tiles 0 to 3 stand west of the center and 4 to 7 east. Each half
  // register sits between the two tile columns of its half.
  assign tile_disp_valid = bus_valid;
  assign tile_disp_kind = {{4{bus_kind_east}}, {4{bus_kind_west}}};
  assign tile_disp_data = {{4{bus_data_east}}, {4{bus_data_west}}};

  // register every tile's request, return and credit lines in its spine slice
  for (genvar tile = 0; tile < 8; tile++) begin : gen_spine
    dda_spine_stage #(
      .VALIDS(1),
      .WIDTH(1 + CONTEXT_BITS + 11)
    ) u_request (
      .clk(clk),
      .rst(rst_tile[tile]),
      .scan_en(scan_en),
      .open_in(1'b0),
      .valid_in(tile_req_valid[tile]),
      .data_in({tile_req_kind[tile], tile_req_context[tile], tile_req_addr[tile]}),
      .valid_out(slice_req_valid[tile]),
      .data_out({slice_req_kind[tile], slice_req_context[tile], slice_req_addr[tile]})
    );

    dda_spine_stage #(
      .VALIDS(1),
      .WIDTH(CONTEXT_BITS + 64 + 11)
    ) u_return (
      .clk(clk),
      .rst(rst_tile[tile]),
      .scan_en(scan_en),
      .open_in(1'b0),
      .valid_in(xbar_valid[tile]),
      .data_in({xbar_context[tile], xbar_data[tile], xbar_base[tile]}),
      .valid_out(tile_ret_valid[tile]),
      .data_out({tile_ret_context[tile], tile_ret_data[tile], tile_ret_base[tile]})
    );

    // credit and step lines, then the step line again at the center edge
    always_ff @(posedge clk) begin
      if (rst_tile[tile]) begin
        slice_queue_credit[tile] <= 1'b0;
        slice_step[tile] <= 1'b0;
        tile_ivl_credit[tile] <= 1'b0;
      end else begin
        slice_queue_credit[tile] <= tile_queue_credit[tile];
        slice_step[tile] <= tile_step[tile];
        tile_ivl_credit[tile] <= collector_credit[tile];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_center) begin
        step_edge[tile] <= 1'b0;
      end else begin
        step_edge[tile] <= slice_step[tile];
      end
    end
  end

  // tiles
  dda_tile u_tile0 (
    .clk(clk),
    .rst(rst_tile[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .disp_valid(tile_disp_valid[0]),
    .disp_kind(tile_disp_kind[0]),
    .disp_data(tile_disp_data[0]),
    .queue_credit(tile_queue_credit[0]),
    .req_valid(tile_req_valid[0]),
    .req_kind(tile_req_kind[0]),
    .req_context(tile_req_context[0]),
    .req_addr(tile_req_addr[0]),
    .ret_valid(tile_ret_valid[0]),
    .ret_context(tile_ret_context[0]),
    .ret_data(tile_ret_data[0]),
    .ret_base(tile_ret_base[0]),
    .tile_ivl_valid(tile_ivl_valid[0]),
    .tile_ivl_data(tile_ivl_data[0]),
    .tile_ivl_credit(tile_ivl_credit[0]),
    .tile_step(tile_step[0])
  );

  dda_tile u_tile1 (
    .clk(clk),
    .rst(rst_tile[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .disp_valid(tile_disp_valid[1]),
    .disp_kind(tile_disp_kind[1]),
    .disp_data(tile_disp_data[1]),
    .queue_credit(tile_queue_credit[1]),
    .req_valid(tile_req_valid[1]),
    .req_kind(tile_req_kind[1]),
    .req_context(tile_req_context[1]),
    .req_addr(tile_req_addr[1]),
    .ret_valid(tile_ret_valid[1]),
    .ret_context(tile_ret_context[1]),
    .ret_data(tile_ret_data[1]),
    .ret_base(tile_ret_base[1]),
    .tile_ivl_valid(tile_ivl_valid[1]),
    .tile_ivl_data(tile_ivl_data[1]),
    .tile_ivl_credit(tile_ivl_credit[1]),
    .tile_step(tile_step[1])
  );

  dda_tile u_tile2 (
    .clk(clk),
    .rst(rst_tile[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .disp_valid(tile_disp_valid[2]),
    .disp_kind(tile_disp_kind[2]),
    .disp_data(tile_disp_data[2]),
    .queue_credit(tile_queue_credit[2]),
    .req_valid(tile_req_valid[2]),
    .req_kind(tile_req_kind[2]),
    .req_context(tile_req_context[2]),
    .req_addr(tile_req_addr[2]),
    .ret_valid(tile_ret_valid[2]),
    .ret_context(tile_ret_context[2]),
    .ret_data(tile_ret_data[2]),
    .ret_base(tile_ret_base[2]),
    .tile_ivl_valid(tile_ivl_valid[2]),
    .tile_ivl_data(tile_ivl_data[2]),
    .tile_ivl_credit(tile_ivl_credit[2]),
    .tile_step(tile_step[2])
  );

  dda_tile u_tile3 (
    .clk(clk),
    .rst(rst_tile[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .disp_valid(tile_disp_valid[3]),
    .disp_kind(tile_disp_kind[3]),
    .disp_data(tile_disp_data[3]),
    .queue_credit(tile_queue_credit[3]),
    .req_valid(tile_req_valid[3]),
    .req_kind(tile_req_kind[3]),
    .req_context(tile_req_context[3]),
    .req_addr(tile_req_addr[3]),
    .ret_valid(tile_ret_valid[3]),
    .ret_context(tile_ret_context[3]),
    .ret_data(tile_ret_data[3]),
    .ret_base(tile_ret_base[3]),
    .tile_ivl_valid(tile_ivl_valid[3]),
    .tile_ivl_data(tile_ivl_data[3]),
    .tile_ivl_credit(tile_ivl_credit[3]),
    .tile_step(tile_step[3])
  );

  dda_tile u_tile4 (
    .clk(clk),
    .rst(rst_tile[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .disp_valid(tile_disp_valid[4]),
    .disp_kind(tile_disp_kind[4]),
    .disp_data(tile_disp_data[4]),
    .queue_credit(tile_queue_credit[4]),
    .req_valid(tile_req_valid[4]),
    .req_kind(tile_req_kind[4]),
    .req_context(tile_req_context[4]),
    .req_addr(tile_req_addr[4]),
    .ret_valid(tile_ret_valid[4]),
    .ret_context(tile_ret_context[4]),
    .ret_data(tile_ret_data[4]),
    .ret_base(tile_ret_base[4]),
    .tile_ivl_valid(tile_ivl_valid[4]),
    .tile_ivl_data(tile_ivl_data[4]),
    .tile_ivl_credit(tile_ivl_credit[4]),
    .tile_step(tile_step[4])
  );

  dda_tile u_tile5 (
    .clk(clk),
    .rst(rst_tile[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .disp_valid(tile_disp_valid[5]),
    .disp_kind(tile_disp_kind[5]),
    .disp_data(tile_disp_data[5]),
    .queue_credit(tile_queue_credit[5]),
    .req_valid(tile_req_valid[5]),
    .req_kind(tile_req_kind[5]),
    .req_context(tile_req_context[5]),
    .req_addr(tile_req_addr[5]),
    .ret_valid(tile_ret_valid[5]),
    .ret_context(tile_ret_context[5]),
    .ret_data(tile_ret_data[5]),
    .ret_base(tile_ret_base[5]),
    .tile_ivl_valid(tile_ivl_valid[5]),
    .tile_ivl_data(tile_ivl_data[5]),
    .tile_ivl_credit(tile_ivl_credit[5]),
    .tile_step(tile_step[5])
  );

  dda_tile u_tile6 (
    .clk(clk),
    .rst(rst_tile[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .disp_valid(tile_disp_valid[6]),
    .disp_kind(tile_disp_kind[6]),
    .disp_data(tile_disp_data[6]),
    .queue_credit(tile_queue_credit[6]),
    .req_valid(tile_req_valid[6]),
    .req_kind(tile_req_kind[6]),
    .req_context(tile_req_context[6]),
    .req_addr(tile_req_addr[6]),
    .ret_valid(tile_ret_valid[6]),
    .ret_context(tile_ret_context[6]),
    .ret_data(tile_ret_data[6]),
    .ret_base(tile_ret_base[6]),
    .tile_ivl_valid(tile_ivl_valid[6]),
    .tile_ivl_data(tile_ivl_data[6]),
    .tile_ivl_credit(tile_ivl_credit[6]),
    .tile_step(tile_step[6])
  );

  dda_tile u_tile7 (
    .clk(clk),
    .rst(rst_tile[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .disp_valid(tile_disp_valid[7]),
    .disp_kind(tile_disp_kind[7]),
    .disp_data(tile_disp_data[7]),
    .queue_credit(tile_queue_credit[7]),
    .req_valid(tile_req_valid[7]),
    .req_kind(tile_req_kind[7]),
    .req_context(tile_req_context[7]),
    .req_addr(tile_req_addr[7]),
    .ret_valid(tile_ret_valid[7]),
    .ret_context(tile_ret_context[7]),
    .ret_data(tile_ret_data[7]),
    .ret_base(tile_ret_base[7]),
    .tile_ivl_valid(tile_ivl_valid[7]),
    .tile_ivl_data(tile_ivl_data[7]),
    .tile_ivl_credit(tile_ivl_credit[7]),
    .tile_step(tile_step[7])
  );

  // queue and arbitrate the requests
  dda_mem_arbiter u_arbiter (
    .clk(clk),
    .rst(rst_arbiter),
    .scan_en(scan_en),
    .req_valid(slice_req_valid),
    .req_kind(slice_req_kind),
    .req_context(slice_req_context),
    .req_addr(slice_req_addr),
    .write_ce(write_ce),
    .write_we(write_we),
    .write_addr(write_addr),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .tag_valid(tag_valid),
    .tag_tile(tag_tile),
    .tag_context(tag_context),
    .tag_half(tag_half),
    .fast_grant(fast_grant),
    .fast_context(fast_context),
    .empty(arbiter_empty)
  );

  // SRAMs
  dda_sram_256x64 u_brick_bm0 (
    .clk(clk),
    .ce(sram_ce[0]),
    .we(sram_we[0]),
    .addr(sram_addr[0]),
    .wdata(brick_wdata[0]),
    .rdata(brick_rdata[0]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit)
  );

  dda_sram_256x64 u_brick_bm1 (
    .clk(clk),
    .ce(sram_ce[1]),
    .we(sram_we[1]),
    .addr(sram_addr[1]),
    .wdata(brick_wdata[1]),
    .rdata(brick_rdata[1]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit)
  );

  dda_sram_128x64 u_base0 (
    .clk(clk),
    .ce(sram_ce[2]),
    .we(sram_we[2]),
    .addr(sram_addr[2][6:0]),
    .wdata(base_wdata[0]),
    .rdata(base_rdata[0]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit)
  );

  dda_sram_128x64 u_base1 (
    .clk(clk),
    .ce(sram_ce[3]),
    .we(sram_we[3]),
    .addr(sram_addr[3][6:0]),
    .wdata(base_wdata[1]),
    .rdata(base_rdata[1]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit)
  );

  assign unused_base_addr = sram_addr[2][7] || sram_addr[3][7];

  dda_sram_256x128 u_pool0 (
    .clk(clk),
    .ce(sram_ce[4]),
    .we(sram_we[4]),
    .addr(sram_addr[4]),
    .wdata(pool_wdata[0]),
    .rdata(pool_rdata[0]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit)
  );

  dda_sram_256x128 u_pool1 (
    .clk(clk),
    .ce(sram_ce[5]),
    .we(sram_we[5]),
    .addr(sram_addr[5]),
    .wdata(pool_wdata[1]),
    .rdata(pool_rdata[1]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit)
  );

  dda_sram_256x128 u_pool2 (
    .clk(clk),
    .ce(sram_ce[6]),
    .we(sram_we[6]),
    .addr(sram_addr[6]),
    .wdata(pool_wdata[2]),
    .rdata(pool_rdata[2]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit)
  );

  dda_sram_256x128 u_pool3 (
    .clk(clk),
    .ce(sram_ce[7]),
    .we(sram_we[7]),
    .addr(sram_addr[7]),
    .wdata(pool_wdata[3]),
    .rdata(pool_rdata[3]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit)
  );

  // register the SRAM words and return them to the tiles
  dda_return_xbar u_return_xbar (
    .clk(clk),
    .rst(rst_xbar),
    .scan_en(scan_en),
    .brick_rdata(brick_rdata),
    .base_rdata(base_rdata),
    .pool_rdata(pool_rdata),
    .tag_valid(tag_valid),
    .tag_tile(tag_tile),
    .tag_context(tag_context),
    .tag_half(tag_half),
    .ret_valid(xbar_valid),
    .ret_context(xbar_context),
    .ret_data(xbar_data),
    .ret_base(xbar_base)
  );

  // collect intervals
  dda_interval_collector u_collector (
    .clk(clk),
    .rst(rst_collector),
    .scan_en(scan_en),
    .tile_valid(tile_ivl_valid),
    .tile_data(tile_ivl_data),
    .tile_credit(collector_credit),
    .context_return(context_return),
    .ivl_valid(ivl_valid),
    .ivl_ready(ivl_ready),
    .ivl_data(ivl_data),
    .record_sent(record_sent),
    .empty(collector_empty)
  );

  // write updates between ray batches
  dda_update_writer u_update_writer (
    .clk(clk),
    .rst(rst_writer),
    .scan_en(scan_en),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .core_up(core_up),
    .drained(drained),
    .ray_allow_quiet(ray_allow_quiet),
    .ray_allow_offered(ray_allow_offered),
    .broadcast_valid(broadcast_valid),
    .broadcast_kind(broadcast_kind),
    .broadcast_data(broadcast_data),
    .write_ce(write_ce),
    .write_we(write_we),
    .write_addr(write_addr),
    .brick_wdata(brick_wdata),
    .base_wdata(base_wdata),
    .pool_wdata(pool_wdata),
    .brick_rdata(brick_rdata),
    .base_rdata(base_rdata),
    .pool_rdata(pool_rdata),
    .bist_request(bist_request),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .frame_open(frame_open),
    .bist_waiting(bist_waiting),
    .writer_idle(writer_idle),
    .error_target(error_target),
    .error_index(error_index),
    .error_parity(error_parity),
    .frame_closed(frame_closed)
  );

  // test the SRAMs
  dda_mbist u_mbist (
    .clk(clk),
    .rst(rst_mbist),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .brick_rdata0(brick_rdata[0]),
    .brick_rdata1(brick_rdata[1]),
    .base_rdata0(base_rdata[0]),
    .base_rdata1(base_rdata[1]),
    .pool_rdata0(pool_rdata[0]),
    .pool_rdata1(pool_rdata[1]),
    .pool_rdata2(pool_rdata[2]),
    .pool_rdata3(pool_rdata[3])
  );

  // registers
  // Idle is gathered from the whole center, so it is registered there
  // before it enters the status link to the west end. The other STATUS
  // bits are registered beside it, so that every bit of a read comes
  // from the same cycle.
  always_ff @(posedge clk) begin
    if (rst_center) begin
      cluster_idle <= 1'b0;
      status_frame_open <= 1'b0;
      status_bist_waiting <= 1'b0;
      status_bist_done <= 1'b0;
      status_bist_fail <= 1'b0;
    end else begin
      cluster_idle <= writer_idle && drained && collector_empty && arbiter_empty;
      status_frame_open <= frame_open;
      status_bist_waiting <= bist_waiting;
      status_bist_done <= bist_done;
      status_bist_fail <= bist_fail;
    end
  end

  dda_apb_regs u_apb_regs (
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .clk(clk),
    .core_rst(rst_west),
    .core_up(core_up_link[WEST_STAGES-1]),
    .creg_valid(creg_valid),
    .creg_write(creg_write),
    .creg_index(creg_index),
    .creg_wdata(creg_wdata),
    .creg_rdata(creg_rdata)
  );

  dda_status_regs u_status_regs (
    .clk(clk),
    .rst(rst_west),
    .creg_valid(creg_valid),
    .creg_write(creg_write),
    .creg_index(creg_index),
    .creg_wdata(creg_wdata),
    .creg_rdata(creg_rdata),
    .step_pulses(step_edge),
    .ray_taken(ray_taken),
    .record_sent(record_sent),
    .error_target(error_target),
    .error_index(error_index),
    .error_parity(error_parity),
    .frame_closed(frame_closed),
    .frame_open(status_frame_open),
    .bist_waiting(status_bist_waiting),
    .bist_done(status_bist_done),
    .bist_fail(status_bist_fail),
    .cluster_idle(cluster_idle),
    .bist_request(bist_request)
  );

  // drive the top's own chains low until scan insertion
  assign scan_out[19:16] = 4'd0;
  assign unused_scan = ^scan_in[19:16];

  // Check the fixed latency at the tile ports. A request leaves the tile's
  // request register in the cycle counted as 0, and its return must sit on
  // the tile's inputs 6 cycles later, ahead of the tile's input register.
  // A request granted as soon as it reached an empty queue met no other
  // request, so it must take exactly that long.
  for (genvar tile = 0; tile < 8; tile++) begin : gen_latency_check
    logic [CONTEXTS-1:0]      in_flight;
    logic [CONTEXTS-1:0]      fast;
    logic [CONTEXTS-1:0][2:0] age;

    always_ff @(posedge clk) begin
      if (rst_center) begin
        in_flight <= '0;
        fast <= '0;
        age <= '0;
      end else begin
        for (int slot = 0; slot < CONTEXTS; slot++) begin
          if (tile_req_valid[tile] && (int'(tile_req_context[tile]) == slot)) begin
            in_flight[slot] <= 1'b1;
            fast[slot] <= 1'b0;
            age[slot] <= 3'd1;
          end else begin
            if (tile_ret_valid[tile] && (int'(tile_ret_context[tile]) == slot)) begin
              in_flight[slot] <= 1'b0;
            end
            if (fast_grant[tile] && (int'(fast_context[tile]) == slot)) begin
              fast[slot] <= 1'b1;
            end
            if (in_flight[slot] && (age[slot] != 3'd7)) begin
              age[slot] <= age[slot] + 3'd1;
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (checking) begin
        assert (!(tile_req_valid[tile] && (int'(tile_req_context[tile]) >= CONTEXTS)));
        for (int slot = 0; slot < CONTEXTS; slot++) begin
          if (tile_req_valid[tile] && (int'(tile_req_context[tile]) == slot)) begin
            assert (!in_flight[slot]);
          end
          if (tile_ret_valid[tile] && (int'(tile_ret_context[tile]) == slot)) begin
            assert (in_flight[slot]);
            assert (age[slot] >= 3'd6);
            assert (!fast[slot] || (age[slot] == 3'd6));
          end
          assert (!(in_flight[slot] && fast[slot] && (age[slot] > 3'd6)));
        end
      end
    end
  end

  // arm the assertions after the first reset
  logic checking;

  dda_check_enable u_check (
    .clk(clk),
    .rst(rst_center),
    .checking(checking)
  );

  // STATUS bit 1 (BIST pending or running) is low in the cycle in which
  // bit 2 (BIST done) rises
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(bist_done && !status_bist_done && bist_waiting));
    end
  end

endmodule
