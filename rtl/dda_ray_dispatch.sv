// Ray dispatch

module dda_ray_dispatch
  import dda_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // ray port
  input  logic                     ray_valid,
  output logic                     ray_ready,
  input  logic [RAY_BITS-1:0]      ray_data,

  // frame state, for upd_valid low and high
  input  logic                     upd_valid,
  input  logic                     ray_allow_quiet,
  input  logic                     ray_allow_offered,

  // broadcast words from the update writer
  input  logic                     broadcast_valid,
  input  logic [1:0]               broadcast_kind,
  input  logic [74:0]              broadcast_data,

  // credits coming home
  input  logic [7:0]               queue_credit,
  input  logic [7:0]               context_return,

  // dispatch bus, one register per half
  output logic [7:0]               disp_valid,
  output logic [1:0]               disp_kind_west,
  output logic [RAY_BITS-1:0]      disp_data_west,
  output logic [1:0]               disp_kind_east,
  output logic [RAY_BITS-1:0]      disp_data_east,

  // status
  output logic                     ray_taken,
  output logic                     drained
);

  localparam logic [CONTEXT_BITS-1:0] CONTEXT_FULL = CONTEXT_BITS'(CONTEXTS);
  localparam logic [1:0] QUEUE_FULL = 2'd2;

  logic [1:0]                      entry_valid;
  logic [RAY_BITS-1:0]             entry_head;
  logic [RAY_BITS-1:0]             entry_skid;
  logic [1:0]                      entry_load;
  logic [1:0]                      entry_clk;
  logic                            push;
  logic                            pop;
  logic [1:0]                      entry_valid_next;
  logic                            head_kept;
  logic                            head_from_port;
  logic                            skid_kept;
  logic                            skid_filled;
  logic                            room_quiet;
  logic                            ready_quiet;
  logic                            ready_next;
  logic                            ready_q;

  logic [7:0]                      queue_credit_edge;
  logic [7:0][CONTEXT_BITS-1:0]    context_count;
  logic [7:0][1:0]                 queue_count;
  logic [7:0]                      context_left;
  logic [7:0]                      queue_left;
  logic [7:0]                      eligible;
  logic [7:0]                      grant;
  logic [7:0]                      priority_mask;
  logic [7:0]                      bus_valid;
  logic [1:0]                      bus_kind;
  logic [RAY_BITS-1:0]             bus_data;
  logic [7:0]                      home;

  // bit i set when any bit below i is set
  function automatic logic [7:0] below(input logic [7:0] bits);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = (bits & ((8'd1 << i) - 8'd1)) != 8'd0;
    end
    return result;
  endfunction

  // pick the first request above the last grant, else the first one
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] mask);
    logic [7:0] masked;
    masked = request & mask;
    if (masked != 8'd0) begin
      return masked & ~below(masked);
    end
    return request & ~below(request);
  endfunction

  // The unit's reset is one stage after the core synchronizer, so the port
  // closes with that stage, at the edge the interface names, while the
  // flip-flops here reset at the next; no ray is taken inside that the port
  // did not show.
  assign ray_ready = ready_q && !rst;

  // take a ray when the buffer can hold it
  assign push = ray_valid && ray_ready;

  // pick a tile that holds both credits; broadcasts take the bus first
  for (genvar tile = 0; tile < 8; tile++) begin : gen_eligible
    assign eligible[tile] = context_left[tile] && queue_left[tile];
  end

  assign grant = (entry_valid[0] && !broadcast_valid) ? round_robin(eligible, priority_mask) : 8'd0;
  assign pop = entry_valid[0] && !broadcast_valid && (eligible != 8'd0);

  // Two entries in shift order: entry 0 is the head, entry 1 the skid.
  // The port only writes entry 1 when entry 0 stays full, and entry 0
  // always refills from a full skid, so its data select is a flop.
  // ray_valid arrives late, so it enters each valid term last and no clock
  // gate enable: an entry that may take the port's ray is clocked while
  // ray_ready is high whether or not a ray comes, and stays invalid
  // without one.
  assign head_kept = entry_valid[1] || (entry_valid[0] && !pop);
  assign head_from_port = ray_ready && (!entry_valid[0] || (pop && !entry_valid[1]));
  assign skid_kept = entry_valid[1] && !pop;
  assign skid_filled = ray_ready && entry_valid[0] && !pop;

  assign entry_load[0] = head_from_port || (pop && entry_valid[1]);
  assign entry_load[1] = skid_filled;
  assign entry_valid_next[0] = head_kept || push;
  assign entry_valid_next[1] = skid_kept || (ray_valid && skid_filled);

  // Clear the port's next ready with the late inputs at the last gates:
  // ray_valid when its ray fills the skid, upd_valid unless rays are still
  // allowed with a beat offered.
  assign room_quiet = !skid_kept;

  dda_late_mask u_room_mask (
    .late(ray_valid),
    .clear(skid_filled),
    .value(ray_allow_quiet && room_quiet),
    .result(ready_quiet)
  );

  dda_late_mask u_ready_mask (
    .late(upd_valid),
    .clear(!ray_allow_offered),
    .value(ready_quiet),
    .result(ready_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      ready_q <= 1'b0;
      ray_taken <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      ready_q <= ready_next;
      ray_taken <= push;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry_gate
    dda_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[entry] || rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk[entry])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    if (rst) begin
      entry_head <= '0;
    end else if (entry_valid[1]) begin
      entry_head <= entry_skid;
    end else begin
      entry_head <= ray_data;
    end
  end

  always_ff @(posedge entry_clk[1]) begin
    if (rst) begin
      entry_skid <= '0;
    end else begin
      entry_skid <= ray_data;
    end
  end

  // Count credits per tile. The grant comes late, so each count and its
  // flags (nonzero, all home) are found for both outcomes and the grant
  // selects last.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_credit_edge <= '0;
      priority_mask <= '0;
      for (int tile = 0; tile < 8; tile++) begin
        context_count[tile] <= CONTEXT_FULL;
        queue_count[tile] <= QUEUE_FULL;
        context_left[tile] <= 1'b1;
        queue_left[tile] <= 1'b1;
        home[tile] <= 1'b1;
      end
    end else begin
      queue_credit_edge <= queue_credit;
      if (pop) begin
        priority_mask <= below(grant);
      end
      for (int tile = 0; tile < 8; tile++) begin
        if (grant[tile]) begin
          context_count[tile] <= context_return[tile] ? context_count[tile] : context_count[tile] - CONTEXT_BITS'(1);
          context_left[tile] <= context_return[tile] || (context_count[tile] != CONTEXT_BITS'(1));
          home[tile] <= context_return[tile] && home[tile];
          queue_count[tile] <= queue_credit_edge[tile] ? queue_count[tile] : queue_count[tile] - 2'd1;
          queue_left[tile] <= queue_credit_edge[tile] || (queue_count[tile] != 2'd1);
        end else begin
          context_count[tile] <= context_return[tile] ? context_count[tile] + CONTEXT_BITS'(1) : context_count[tile];
          context_left[tile] <= context_return[tile] || context_left[tile];
          home[tile] <= context_return[tile] ? (context_count[tile] == CONTEXT_FULL - CONTEXT_BITS'(1)) : home[tile];
          queue_count[tile] <= queue_credit_edge[tile] ? queue_count[tile] + 2'd1 : queue_count[tile];
          queue_left[tile] <= queue_credit_edge[tile] || queue_left[tile];
        end
      end
    end
  end

  // drive the dispatch bus
  always_comb begin
    if (broadcast_valid) begin
      bus_valid = 8'hFF;
      bus_kind = broadcast_kind;
      bus_data = {{(RAY_BITS - 75){1'b0}}, broadcast_data};
    end else begin
      bus_valid = grant;
      bus_kind = DISP_RAY;
      bus_data = entry_head;
    end
  end

  // The bus registers stand far from the round robin, so their payload
  // gates open whenever the bus may carry something: a ray at the head or a
  // broadcast. The tiles load the bus only with a valid bit.
  logic bus_open;

  assign bus_open = entry_valid[0] || broadcast_valid;

  // Each half's bus register stands in the spine between that half's two
  // tile columns, far from the rest of dispatch, so it takes its reset
  // through a stage of its own beside it: the long wire then carries only
  // data. The register leaves reset one cycle after dispatch, before
  // anything can be granted.
  logic rst_bus_west;
  logic rst_bus_east;

  dda_reset_stage u_bus_west_reset (
    .clk(clk),
    .rst_in(rst),
    .rst_out(rst_bus_west)
  );

  dda_reset_stage u_bus_east_reset (
    .clk(clk),
    .rst_in(rst),
    .rst_out(rst_bus_east)
  );

  dda_spine_stage #(
    .VALIDS(4),
    .WIDTH(2 + RAY_BITS),
    .OPEN_INPUT(1'b1)
  ) u_bus_west (
    .clk(clk),
    .rst(rst_bus_west),
    .scan_en(scan_en),
    .open_in(bus_open),
    .valid_in(bus_valid[3:0]),
    .data_in({bus_kind, bus_data}),
    .valid_out(disp_valid[3:0]),
    .data_out({disp_kind_west, disp_data_west})
  );

  dda_spine_stage #(
    .VALIDS(4),
    .WIDTH(2 + RAY_BITS),
    .OPEN_INPUT(1'b1)
  ) u_bus_east (
    .clk(clk),
    .rst(rst_bus_east),
    .scan_en(scan_en),
    .open_in(bus_open),
    .valid_in(bus_valid[7:4]),
    .data_in({bus_kind, bus_data}),
    .valid_out(disp_valid[7:4]),
    .data_out({disp_kind_east, disp_data_east})
  );

  // Every ray holds a context credit from dispatch to its last record, so
  // full counters and an empty buffer mean no ray is inside the cluster.
  assign drained = !entry_valid[0] && (home == 8'hFF);

  // check the credit counters
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!((bus_valid != 8'd0) && !bus_open));
      for (int tile = 0; tile < 8; tile++) begin
        assert (!(grant[tile] && !eligible[tile]));
        assert (!(context_return[tile] && !grant[tile] && home[tile]));
        assert (!(queue_credit_edge[tile] && !grant[tile] && (queue_count[tile] == QUEUE_FULL)));
        assert (context_left[tile] == (context_count[tile] != '0));
        assert (queue_left[tile] == (queue_count[tile] != '0));
        assert (home[tile] == (context_count[tile] == CONTEXT_FULL));
      end
    end
  end

  // arm the assertions after the first reset
  logic checking;

  dda_check_enable u_check (
    .clk(clk),
    .rst(rst),
    .checking(checking)
  );

endmodule
