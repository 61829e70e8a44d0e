// fakeram_256x64 macro model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A cell stuck at 1 for the BIST bench (tests/bist): with +sram_fault=1
  // on the command line, bit 5 of word 0x21 of every fakeram_256x64 reads 1.
  // Without it the model is exact.
  logic stuck;
  initial stuck = $test$plusargs("sram_fault=1");

  // replace the word on a write, register the old word on every access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (stuck && addr_in == 8'h21) begin
        rd_out[5] <= 1'b1;
      end
    end
  end

endmodule
