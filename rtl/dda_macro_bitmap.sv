// Macrocell bitmap copy

module dda_macro_bitmap (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // broadcast word or clear
  input  logic write_valid,
  input  logic [2:0] write_word,
  input  logic [7:0] write_enables,
  input  logic [63:0] write_data,
  input  logic clear,

  // lookup over two cycles: index in, bit out one cycle later
  input  logic [8:0] lookup_index,
  output logic lookup_bit
);

  logic [7:0][63:0] bitmap;
  logic [7:0] word_bits;
  logic [2:0] word_select;

  for (genvar w = 0; w < 8; w++) begin : g_word
    for (genvar i = 0; i < 8; i++) begin : g_byte
      logic byte_clk;
      logic byte_write;
      logic [7:0] value;

      assign byte_write = write_valid && (write_word == 3'(w)) && write_enables[i];

      // one gate per byte of each word
      dda_clock_gate u_gate (
        .clk(clk),
        .enable(byte_write || clear || rst),
        .scan_en(scan_en),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (rst || clear) begin
          value <= '0;
        end else begin
          value <= write_data[8*i +: 8];
        end
      end

      assign bitmap[w][8*i +: 8] = value;
    end

    // select one bit of the word
    always_ff @(posedge clk) begin
      if (rst) begin
        word_bits[w] <= 1'b0;
      end else begin
        word_bits[w] <= bitmap[w][lookup_index[5:0]];
      end
    end
  end

  // then select the word
  always_ff @(posedge clk) begin
    if (rst) begin
      word_select <= '0;
    end else begin
      word_select <= lookup_index[8:6];
    end
  end

  assign lookup_bit = word_bits[word_select];

endmodule
