// Scan shift bench of the cluster

`timescale 1ns/10ps

module scan_tb;

  parameter int CYCLES = 1;

  logic clk = 1'b0;
  wire pclk;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic [19:0] stimulus [CYCLES];
  string stimulus_file;
  string trace_file;
  integer trace;

  // Run pclk a quarter period behind clk
  // A chain link from a clk flop to a pclk flop then shifts two places in
  // one cycle, and the chain reads one flop short.
  assign #2.5 pclk = clk;

  // Shift mode, functional inputs idle
  dda_cluster dut (
    .clk(clk),
    .rst_n(1'b1),
    .ray_valid(1'b0),
    .ray_ready(),
    .ray_data(272'b0),
    .ivl_valid(),
    .ivl_ready(1'b0),
    .ivl_data(),
    .upd_valid(1'b0),
    .upd_ready(),
    .upd_data(96'b0),
    .pclk(pclk),
    .presetn(1'b1),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'b0),
    .apb_wdata(32'b0),
    .apb_rdata(),
    .apb_ready(),
    .apb_slverr(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Sample and drive at each falling edge of a 10 ns clock
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_tb: +stimulus= and +trace= are needed");
    end
    $readmemb(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b0;
      #0.1;
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
      #4.9;
      clk = 1'b1;
      #5;
    end
    $fclose(trace);
    $finish;
  end

endmodule
