// Interval collector

module dda_interval_collector
  import dda_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // records from the tile slices
  input  logic [7:0]               tile_valid,
  input  logic [7:0][IVL_BITS-1:0] tile_data,
  output logic [7:0]               tile_credit,
  output logic [7:0]               context_return,

  // interval port
  output logic                     ivl_valid,
  input  logic                     ivl_ready,
  output logic [IVL_BITS-1:0]      ivl_data,

  // status
  output logic                     record_sent,
  output logic                     empty
);

  localparam int DEPTH = TILE_IVL_CREDITS;
  localparam int FILL_BITS = 3;
  localparam int LAST_BIT = 15;

  logic [IVL_BITS-1:0]             queue [8][DEPTH];
  logic [7:0][DEPTH-1:0]           entry_load;
  logic [7:0][DEPTH-1:0]           entry_select;
  logic [7:0][1:0]                 write_pointer;
  logic [7:0][1:0]                 read_pointer;
  logic [7:0][DEPTH-1:0]           entry_clk;
  logic [7:0][FILL_BITS-1:0]      count;
  logic [7:0]                      head_valid;
  logic [7:0]                      grant;
  logic [7:0]                      priority_mask;
  logic                            push;
  logic [IVL_BITS-1:0]             push_data;
  logic                            space;

  logic [1:0]                      out_valid;
  logic [IVL_BITS-1:0]             out_head;
  logic [IVL_BITS-1:0]             out_skid;
  logic [1:0]                      out_load;
  logic [1:0]                      out_clk;
  logic [1:0]                      out_valid_next;
  logic                            pop;

  // bit i set when any bit below i is set
  function automatic logic [7:0] below(input logic [7:0] bits);
    logic [7:0] result;
    result[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      result[i] = result[i-1] || bits[i-1];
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

  // Each tile queue is a ring of four entries. Every entry loads only from
  // the tile, and the output picks one of all 32 entries.
  for (genvar tile = 0; tile < 8; tile++) begin : gen_queue
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
      logic [IVL_BITS-1:0] stored;

      assign entry_load[tile][entry] = tile_valid[tile] && (int'(write_pointer[tile]) == entry);
      assign entry_select[tile][entry] = grant[tile] && (int'(read_pointer[tile]) == entry);

      dda_clock_gate u_gate (
        .clk(clk),
        .enable(entry_load[tile][entry] || rst),
        .scan_en(scan_en),
        .gated_clk(entry_clk[tile][entry])
      );

      always_ff @(posedge entry_clk[tile][entry]) begin
        if (rst) begin
          stored <= '0;
        end else begin
          stored <= tile_data[tile];
        end
      end

      assign queue[tile][entry] = stored;
    end

    // count entries, free a credit per pop, return the context on a last record
    always_ff @(posedge clk) begin
      if (rst) begin
        count[tile] <= '0;
        write_pointer[tile] <= '0;
        read_pointer[tile] <= '0;
        tile_credit[tile] <= 1'b0;
        context_return[tile] <= 1'b0;
      end else begin
        count[tile] <= count[tile] + FILL_BITS'(tile_valid[tile]) - FILL_BITS'(grant[tile]);
        write_pointer[tile] <= write_pointer[tile] + 2'(tile_valid[tile]);
        read_pointer[tile] <= read_pointer[tile] + 2'(grant[tile]);
        tile_credit[tile] <= grant[tile];
        context_return[tile] <= tile_valid[tile] && tile_data[tile][LAST_BIT];
      end
    end

    assign head_valid[tile] = count[tile] != '0;

    // the tile holds one credit per entry
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(tile_valid[tile] && !grant[tile] && (count[tile] == FILL_BITS'(DEPTH))));
      end
    end
  end

  // pick a tile when the output stage has room
  assign grant = space ? round_robin(head_valid, priority_mask) : 8'd0;
  assign push = grant != 8'd0;

  always_comb begin
    push_data = '0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_select[tile][entry]) begin
          push_data = push_data | queue[tile][entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (push) begin
      priority_mask <= below(grant);
    end
  end

  // The output stage has two entries in shift order. Entry 0 drives the
  // port, and only its load and the skid depend on ivl_ready.
  assign pop = out_valid[0] && ivl_ready;
  assign out_load[0] = (push && !out_valid[0]) || (push && pop && !out_valid[1]) || (pop && out_valid[1]);
  assign out_load[1] = push && out_valid[0] && !pop;
  assign out_valid_next[0] = out_valid[1] || (out_valid[0] && !pop) || push;
  assign out_valid_next[1] = (out_valid[1] && !pop) || out_load[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
      space <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      space <= !out_valid_next[1];
      record_sent <= pop;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_out_gate
    dda_clock_gate u_gate (
      .clk(clk),
      .enable(out_load[entry] || rst),
      .scan_en(scan_en),
      .gated_clk(out_clk[entry])
    );
  end

  always_ff @(posedge out_clk[0]) begin
    if (rst) begin
      out_head <= '0;
    end else if (pop && out_valid[1]) begin
      out_head <= out_skid;
    end else begin
      out_head <= push_data;
    end
  end

  always_ff @(posedge out_clk[1]) begin
    if (rst) begin
      out_skid <= '0;
    end else begin
      out_skid <= push_data;
    end
  end

  assign ivl_valid = out_valid[0];
  assign ivl_data = out_head;
  assign empty = (head_valid == 8'd0) && !out_valid[0];

  // the output stage never overflows
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && out_valid[1] && !pop));
    end
  end

endmodule
