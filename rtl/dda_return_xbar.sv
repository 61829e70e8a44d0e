// Return crossbar

module dda_return_xbar
  import dda_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // macro outputs, read at the last edge
  input  logic [1:0][63:0]             brick_rdata,
  input  logic [1:0][63:0]             base_rdata,
  input  logic [3:0][127:0]            pool_rdata,

  // tags from the arbiter
  input  logic [5:0]                   tag_valid,
  input  logic [5:0][7:0]              tag_tile,
  input  logic [5:0][CONTEXT_BITS-1:0] tag_context,
  input  logic [5:0]                   tag_half,

  // returns to the tile slices
  output logic [7:0]                   ret_valid,
  output logic [7:0][CONTEXT_BITS-1:0] ret_context,
  output logic [7:0][63:0]             ret_data,
  output logic [7:0][10:0]             ret_base
);

  localparam int RETURN_BITS = CONTEXT_BITS + 64 + 11;

  logic [5:0]                          word_valid;
  logic [5:0][7:0]                     word_tile;
  logic [5:0][CONTEXT_BITS-1:0]        word_context;
  logic [5:0][63:0]                    word_data;
  logic [5:0][10:0]                    word_base;
  logic [5:0][63:0]                    bank_data;
  logic [5:0][10:0]                    bank_base;

  // select the addressed half straight off each macro
  for (genvar side = 0; side < 2; side++) begin : gen_brick_half
    assign bank_data[side] = brick_rdata[side];
    assign bank_base[side] = tag_half[side] ? base_rdata[side][42:32] : base_rdata[side][10:0];
  end

  for (genvar pool = 0; pool < 4; pool++) begin : gen_pool_half
    assign bank_data[2 + pool] = tag_half[2 + pool] ? pool_rdata[pool][127:64] : pool_rdata[pool][63:0];
    assign bank_base[2 + pool] = '0;
  end

  // register each bank's word after a ray read
  for (genvar bank = 0; bank < 6; bank++) begin : gen_word
    logic        word_clk;
    logic [63:0] data_stored;
    logic [10:0] base_stored;

    dda_clock_gate u_gate (
      .clk(clk),
      .enable(tag_valid[bank] || rst),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        data_stored <= '0;
        base_stored <= '0;
      end else begin
        data_stored <= bank_data[bank];
        base_stored <= bank_base[bank];
      end
    end

    assign word_data[bank] = data_stored;
    assign word_base[bank] = base_stored;
  end

  // Move the tags along with the data. Each tile's hit (some bank holds a
  // word for it) is registered beside them, so that the tile slice's clock
  // gate is enabled straight from a flop.
  logic [7:0] word_hit;
  logic [7:0] tag_hit;

  always_comb begin
    tag_hit = '0;
    for (int bank = 0; bank < 6; bank++) begin
      tag_hit = tag_hit | ({8{tag_valid[bank]}} & tag_tile[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
      word_tile <= '0;
      word_context <= '0;
      word_hit <= '0;
    end else begin
      word_valid <= tag_valid;
      word_tile <= tag_tile;
      word_context <= tag_context;
      word_hit <= tag_hit;
    end
  end

  // route each bank to its tile and register at the center edge
  for (genvar tile = 0; tile < 8; tile++) begin : gen_tile
    logic [5:0]             select;
    logic                   valid;
    logic [RETURN_BITS-1:0] payload;

    for (genvar bank = 0; bank < 6; bank++) begin : gen_select
      assign select[bank] = word_valid[bank] && word_tile[bank][tile];
    end

    always_comb begin
      payload = '0;
      for (int bank = 0; bank < 6; bank++) begin
        if (select[bank]) begin
          payload = payload | {word_context[bank], word_data[bank], word_base[bank]};
        end
      end
    end

    assign valid = word_hit[tile];

    dda_spine_stage #(
      .VALIDS(1),
      .WIDTH(RETURN_BITS)
    ) u_slice (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .open_in(1'b0),
      .valid_in(valid),
      .data_in(payload),
      .valid_out(ret_valid[tile]),
      .data_out({ret_context[tile], ret_data[tile], ret_base[tile]})
    );

    // returns to one tile never collide
    always_ff @(posedge clk) begin
      if (checking) begin
        assert ((select & (select - 6'd1)) == 6'd0);
        assert (valid == (select != 6'd0));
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
