// Scan shift bench of the tile

`timescale 1ns/10ps

module scan_tb;

  parameter int CYCLES = 1;

  logic clk = 1'b0;
  logic [1:0] scan_in = '0;
  wire [1:0] scan_out;
  logic [1:0] stimulus [CYCLES];
  string stimulus_file;
  string trace_file;
  integer trace;

  // Shift mode, functional inputs idle
  dda_tile dut (
    .clk(clk),
    .rst(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(1'b0),
    .disp_kind(2'b0),
    .disp_data(272'b0),
    .queue_credit(),
    .req_valid(),
    .req_kind(),
    .req_context(),
    .req_addr(),
    .ret_valid(1'b0),
    .ret_context(4'b0),
    .ret_data(64'b0),
    .ret_base(11'b0),
    .tile_ivl_valid(),
    .tile_ivl_data(),
    .tile_ivl_credit(1'b0),
    .tile_step()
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
