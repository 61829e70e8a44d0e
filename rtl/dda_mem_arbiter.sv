// Memory request arbiter

module dda_mem_arbiter
  import dda_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // requests from the tile slices
  input  logic [7:0]                   req_valid,
  input  logic [7:0]                   req_kind,
  input  logic [7:0][CONTEXT_BITS-1:0] req_context,
  input  logic [7:0][10:0]             req_addr,

  // update writer access, macros 0-1 brick, 2-3 base, 4-7 pool
  input  logic [7:0]                   write_ce,
  input  logic                         write_we,
  input  logic [7:0]                   write_addr,

  // macro pins
  output logic [7:0]                   sram_ce,
  output logic [7:0]                   sram_we,
  output logic [7:0][7:0]              sram_addr,

  // return tags of the six banks, registered with the SRAM capture
  output logic [5:0]                   tag_valid,
  output logic [5:0][7:0]              tag_tile,
  output logic [5:0][CONTEXT_BITS-1:0] tag_context,
  output logic [5:0]                   tag_half,

  // grants of requests that met an empty queue and a free bank
  output logic [7:0]                   fast_grant,
  output logic [7:0][CONTEXT_BITS-1:0] fast_context,
  output logic                         empty
);

  localparam int ENTRY_BITS = 1 + CONTEXT_BITS + 11;
  localparam int HEAD_BITS = CONTEXT_BITS + 11;
  localparam int RING = CONTEXTS - 1;
  localparam int RING_BITS = CONTEXT_BITS;

  logic [7:0][RING:0][ENTRY_BITS-1:0]  ring_chain;
  logic [7:0]                          head_valid;
  logic [7:0]                          fresh;
  logic [7:0][5:0]                     head_bank;
  logic [7:0][CONTEXT_BITS-1:0]        head_context;
  logic [7:0][10:0]                    head_addr;
  logic [5:0][7:0]                     bank_request;
  logic [5:0][7:0]                     bank_grant;
  logic [5:0][7:0]                     priority_mask;
  logic [7:0]                          granted;
  logic [5:0][10:0]                    bank_addr;
  logic [5:0][CONTEXT_BITS-1:0]        bank_context;
  logic [5:0]                          bank_half;
  logic [7:0]                          ray_ce;
  logic [7:0][7:0]                     ray_addr;

  // bit i set when any bit below i is set
  function automatic logic [7:0] below(input logic [7:0] bits);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = (bits & ((8'd1 << i) - 8'd1)) != 8'd0;
    end
    return result;
  endfunction

  // one-hot bank of a request
  function automatic logic [5:0] bank_of(input logic kind, input logic [1:0] addr);
    logic [5:0] bank;
    bank = 6'd0;
    if (kind == REQ_BRICK) begin
      bank[int'(addr[0])] = 1'b1;
    end else begin
      bank[2 + int'(addr[1:0])] = 1'b1;
    end
    return bank;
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

  // Each tile queue is a head register, which the SRAM input path starts
  // from, and a ring for the requests behind it. A request that finds the
  // ring empty and the head free goes straight into the head and is offered
  // in the next cycle. The ring is written at its write pointer on every
  // request, and the entry only counts when the request stays in the ring,
  // so no ring enable waits for the grant.
  for (genvar tile = 0; tile < 8; tile++) begin : gen_queue
    logic [ENTRY_BITS-1:0]   request;
    logic [RING_BITS-1:0]    write_pointer;
    logic [RING_BITS-1:0]    read_pointer;
    logic [RING_BITS-1:0]    ring_count;
    logic                    ring_empty;
    logic                    head_free;
    logic                    take_ring;
    logic                    take_request;
    logic [ENTRY_BITS-1:0]   ring_head;
    logic [HEAD_BITS-1:0]    head_next;
    logic [5:0]              bank_next;
    logic                    head_clk;
    logic [HEAD_BITS-1:0]    head_stored;

    assign request = {req_kind[tile], req_context[tile], req_addr[tile]};

    for (genvar entry = 0; entry < RING; entry++) begin : gen_ring
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      dda_clock_gate u_gate (
        .clk(clk),
        .enable((req_valid[tile] && (int'(write_pointer) == entry)) || rst),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (rst) begin
          stored <= '0;
        end else begin
          stored <= request;
        end
      end

      // pick the entry at the read pointer
      localparam int NEXT = entry + 1;

      assign ring_chain[tile][NEXT] = ring_chain[tile][entry] | ((int'(read_pointer) == entry) ? stored : '0);
    end

    // refill the head from the ring, else from the new request
    assign ring_empty = ring_count == '0;

    assign ring_chain[tile][0] = '0;
    assign ring_head = ring_chain[tile][RING];

    assign head_free = !head_valid[tile] || granted[tile];
    assign take_ring = head_free && !ring_empty;
    assign take_request = head_free && ring_empty && req_valid[tile];
    assign head_next = take_ring ? ring_head[ENTRY_BITS-2:0] : request[ENTRY_BITS-2:0];
    assign bank_next = take_ring ? bank_of(ring_head[ENTRY_BITS-1], ring_head[1:0])
                                 : bank_of(request[ENTRY_BITS-1], request[1:0]);

    dda_clock_gate u_head_gate (
      .clk(clk),
      .enable(take_ring || take_request || rst),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst) begin
        head_stored <= '0;
      end else begin
        head_stored <= head_next;
      end
    end

    // The bank bits of the head stay on the free clock and clear when it
    // leaves, so they are the bank requests themselves
    always_ff @(posedge clk) begin
      if (rst) begin
        head_bank[tile] <= '0;
      end else if (take_ring || take_request) begin
        head_bank[tile] <= bank_next;
      end else if (granted[tile]) begin
        head_bank[tile] <= '0;
      end
    end

    // move the pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid[tile] <= 1'b0;
        fresh[tile] <= 1'b0;
        write_pointer <= '0;
        read_pointer <= '0;
        ring_count <= '0;
      end else begin
        head_valid[tile] <= !head_free || take_ring || take_request;
        fresh[tile] <= take_request;
        if (req_valid[tile] && !take_request) begin
          write_pointer <= (write_pointer == RING_BITS'(RING - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (take_ring) begin
          read_pointer <= (read_pointer == RING_BITS'(RING - 1)) ? '0 : read_pointer + 1'b1;
        end
        ring_count <= ring_count + RING_BITS'(req_valid[tile] && !take_request) - RING_BITS'(take_ring);
      end
    end

    assign {head_context[tile], head_addr[tile]} = head_stored;
    assign fast_grant[tile] = fresh[tile] && granted[tile];
    assign fast_context[tile] = head_context[tile];

    // a queue of one entry per context never overflows
    always_ff @(posedge clk) begin
      if (checking) begin
        assert (!(req_valid[tile] && !take_request && (ring_count == RING_BITS'(RING)) && !take_ring));
      end
    end
  end

  // arbitrate each bank over the queue heads
  for (genvar bank = 0; bank < 6; bank++) begin : gen_bank
    for (genvar tile = 0; tile < 8; tile++) begin : gen_request
      assign bank_request[bank][tile] = head_bank[tile][bank];
    end

    assign bank_grant[bank] = round_robin(bank_request[bank], priority_mask[bank]);

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask[bank] <= '0;
      end else if (bank_grant[bank] != 8'd0) begin
        priority_mask[bank] <= below(bank_grant[bank]);
      end
    end

    // select the granted head
    always_comb begin
      bank_addr[bank] = '0;
      bank_context[bank] = '0;
      for (int tile = 0; tile < 8; tile++) begin
        if (bank_grant[bank][tile]) begin
          bank_addr[bank] = bank_addr[bank] | head_addr[tile];
          bank_context[bank] = bank_context[bank] | head_context[tile];
        end
      end
    end
  end

  // a head wants one bank, so at most one bank grants a tile
  always_comb begin
    granted = '0;
    for (int bank = 0; bank < 6; bank++) begin
      granted = granted | bank_grant[bank];
    end
  end

  // map banks onto macros
  assign bank_half[0] = bank_addr[0][1];
  assign bank_half[1] = bank_addr[1][1];
  for (genvar pool = 0; pool < 4; pool++) begin : gen_pool_half
    assign bank_half[2 + pool] = bank_addr[2 + pool][2];
  end

  for (genvar side = 0; side < 2; side++) begin : gen_brick_map
    assign ray_ce[side] = bank_request[side] != 8'd0;
    assign ray_addr[side] = bank_addr[side][8:1];
    assign ray_ce[2 + side] = bank_request[side] != 8'd0;
    assign ray_addr[2 + side] = {1'b0, bank_addr[side][8:2]};
  end

  for (genvar pool = 0; pool < 4; pool++) begin : gen_pool_map
    assign ray_ce[4 + pool] = bank_request[2 + pool] != 8'd0;
    assign ray_addr[4 + pool] = bank_addr[2 + pool][10:3];
  end

  // The writer runs only on a drained cluster, so it simply takes the pins
  for (genvar macro = 0; macro < 8; macro++) begin : gen_pins
    assign sram_ce[macro] = ray_ce[macro] || write_ce[macro];
    assign sram_we[macro] = write_ce[macro] && write_we;
    assign sram_addr[macro] = write_ce[macro] ? write_addr : ray_addr[macro];
  end

  // register the tags with the SRAM capture
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_tile <= '0;
      tag_context <= '0;
      tag_half <= '0;
    end else begin
      for (int bank = 0; bank < 6; bank++) begin
        tag_valid[bank] <= bank_request[bank] != 8'd0;
        tag_tile[bank] <= bank_grant[bank];
        tag_context[bank] <= bank_context[bank];
        tag_half[bank] <= bank_half[bank];
      end
    end
  end

  assign empty = head_valid == 8'd0;

  // the writer never meets ray traffic
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!((write_ce != 8'd0) && (ray_ce != 8'd0)));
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
