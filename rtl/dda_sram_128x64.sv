// 128 x 64 SRAM wrapper

module dda_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // The BIST walks 256 words, so drop its accesses to the upper half
  assign macro_ce = bist_active ? (bist_ce && !bist_addr[7]) : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr[6:0] : addr;
  assign macro_wdata = bist_active ? {64{bist_wbit}} : wdata;

  fakeram7_128x64 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

endmodule
