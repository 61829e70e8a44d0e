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

  logic [8*DEPTH-1:0][IVL_BITS-1:0] queue;
  logic [7:0][DEPTH-1:0]           entry_load;
  logic [8*DEPTH-1:0]              entry_select;
  logic [7:0][1:0]                 write_pointer;
  logic [7:0][1:0]                 read_pointer;
  logic [7:0][FILL_BITS-1:0]      count;
  logic [7:0]                      head_valid;
  logic [7:0]                      grant;
  logic [1:0]                      half_valid;
  logic [1:0]                      half_busy;
  logic [1:0]                      half_ready;
  logic [1:0]                      half_taken;
  logic [1:0][3:0]                 half_mask;
  logic [1:0][IVL_BITS-1:0]        half_data;
  logic                            east_first;
  logic                            push;
  logic [IVL_BITS-1:0]             push_data;
  logic                            space;

  logic [1:0]                      out_valid;
  logic [IVL_BITS-1:0]             out_head;
  logic [IVL_BITS-1:0]             out_skid;
  logic [1:0]                      out_load;
  logic [1:0]                      out_open;
  logic [1:0]                      out_clk;
  logic [1:0]                      out_valid_next;
  logic                            pop;

  // bit i set when any bit below i is set
  function automatic logic [3:0] below(input logic [3:0] bits);
    logic [3:0] result;
    for (int i = 0; i < 4; i++) begin
      result[i] = (bits & ((4'd1 << i) - 4'd1)) != 4'd0;
    end
    return result;
  endfunction

  // pick the first request above the last grant, else the first one
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] mask);
    logic [3:0] masked;
    masked = request & mask;
    if (masked != 4'd0) begin
      return masked & ~below(masked);
    end
    return request & ~below(request);
  endfunction

  // Each tile queue is a ring of four entries. Every entry loads only from
  // the tile, and the output picks one of all 32 entries.
  for (genvar tile = 0; tile < 8; tile++) begin : gen_queue
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
      logic                entry_clk;
      logic [IVL_BITS-1:0] stored;

      assign entry_load[tile][entry] = tile_valid[tile] && (int'(write_pointer[tile]) == entry);
      assign entry_select[tile * DEPTH + entry] = grant[tile] && (int'(read_pointer[tile]) == entry);

      dda_clock_gate u_gate (
        .clk(clk),
        .enable(entry_load[tile][entry] || rst),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (rst) begin
          stored <= '0;
        end else begin
          stored <= tile_data[tile];
        end
      end

      assign queue[tile * DEPTH + entry] = stored;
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
      if (checking) begin
        assert (!(tile_valid[tile] && !grant[tile] && (count[tile] == FILL_BITS'(DEPTH))));
      end
    end
  end

  // Each half of the cluster picks one of its four tiles into a two-entry
  // half buffer at its center edge, and the output stage picks between the
  // two halves. A half grants from its own registered count of reserved
  // slots only, so no signal from the output stage across the center
  // reaches the round robin or the half buffer's clock gates; a take only
  // moves the read pointer and the counts. The grant is registered and
  // the wide selection of the granted entry follows in the next cycle,
  // while the entry still holds its record: the tile can refill it only
  // after the credit that the grant frees has gone out and a new record
  // has come back.
  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic [3:0]              pick;
    logic [4*DEPTH-1:0]      select_q;
    logic                    fill_q;
    logic [IVL_BITS-1:0]     selected;
    logic [1:0]              half_count;
    logic [1:0]              half_filled;
    logic                    write_slot;
    logic                    read_slot;
    logic [1:0][IVL_BITS-1:0] slot_data;
    logic                    loading;

    assign half_ready[half] = half_count != 2'd2;
    assign pick = round_robin(head_valid[4 * half +: 4], half_mask[half]);
    assign grant[4 * half +: 4] = half_ready[half] ? pick : 4'd0;
    assign loading = grant[4 * half +: 4] != 4'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        select_q <= '0;
        fill_q <= 1'b0;
      end else begin
        select_q <= entry_select[4 * DEPTH * half +: 4 * DEPTH];
        fill_q <= loading;
      end
    end

    always_comb begin
      selected = '0;
      for (int slot = 0; slot < 4 * DEPTH; slot++) begin
        if (select_q[slot]) begin
          selected = selected | queue[4 * DEPTH * half + slot];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        half_count <= '0;
        half_filled <= '0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        half_mask[half] <= '0;
      end else begin
        half_count <= half_count + 2'(loading) - 2'(half_taken[half]);
        half_filled <= half_filled + 2'(fill_q) - 2'(half_taken[half]);
        write_slot <= write_slot ^ fill_q;
        read_slot <= read_slot ^ half_taken[half];
        if (loading) begin
          half_mask[half] <= below(pick);
        end
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      logic                slot_clk;
      logic [IVL_BITS-1:0] stored;

      dda_clock_gate u_gate (
        .clk(clk),
        .enable((fill_q && (write_slot == 1'(slot))) || rst),
        .scan_en(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (rst) begin
          stored <= '0;
        end else begin
          stored <= selected;
        end
      end

      assign slot_data[slot] = stored;
    end

    assign half_valid[half] = half_filled != 2'd0;
    assign half_busy[half] = half_count != 2'd0;
    assign half_data[half] = slot_data[read_slot];

    // the buffer never overflows or underflows, and a filled slot was
    // reserved first
    always_ff @(posedge clk) begin
      if (checking) begin
        assert (half_count <= 2'd2);
        assert (half_filled <= half_count);
        assert (!(half_taken[half] && (half_filled == 2'd0)));
        assert ((select_q == '0) == !fill_q);
      end
    end
  end

  // take a half when the output stage has room, alternating when both wait
  always_comb begin
    half_taken = 2'b00;
    if (space && half_valid[0] && half_valid[1]) begin
      half_taken[east_first ? 1 : 0] = 1'b1;
    end else if (space) begin
      half_taken = half_valid;
    end
  end

  assign push = half_taken != 2'b00;
  assign push_data = half_taken[1] ? half_data[1] : half_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      east_first <= 1'b0;
    end else if (push) begin
      east_first <= half_taken[0];
    end
  end

  // The output stage has two entries in shift order. Entry 0 drives the
  // port and always refills from a full skid. ivl_ready arrives late, so it
  // reaches neither clock gate: the head's gate opens whenever the head may
  // change (a push, or a full skid) and its data select holds the head
  // without a pop; the skid's gate opens on every push behind a full head,
  // and a skid loaded in a popping cycle stays invalid. A push comes only
  // with the skid empty (space).
  assign pop = ivl_valid && ivl_ready;
  assign out_load[0] = (push && !out_valid[0]) || (push && pop && !out_valid[1]) || (pop && out_valid[1]);
  assign out_load[1] = push && out_valid[0] && !pop;
  assign out_open[0] = push || out_valid[1];
  assign out_open[1] = push && out_valid[0];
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
      .enable(out_open[entry] || rst),
      .scan_en(scan_en),
      .gated_clk(out_clk[entry])
    );
  end

  always_ff @(posedge out_clk[0]) begin
    if (rst) begin
      out_head <= '0;
    end else if (!out_load[0]) begin
      out_head <= out_head;
    end else if (out_valid[1]) begin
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

  // a load always has its gate open, and a push finds the skid empty
  always_ff @(posedge clk) begin
    if (checking) begin
      assert ((out_load & ~out_open) == 2'b00);
      assert (!(push && out_valid[1]));
    end
  end

  // The unit's reset is one stage after the core synchronizer, so the port
  // closes with that stage, at the edge the interface names, while the
  // flip-flops here reset at the next; no record leaves that the port did
  // not show.
  assign ivl_valid = out_valid[0] && !rst;
  assign ivl_data = out_head;
  assign empty = (head_valid == 8'd0) && (half_busy == 2'b00) && !out_valid[0];

  // the output stage never overflows
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(push && out_valid[1] && !pop));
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
