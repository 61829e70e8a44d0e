// Bench wrapper that dumps an activity window

`timescale 1ns/1ps

`ifndef POWER_BENCH
`define POWER_BENCH dda_cluster_tb
`endif

module power_top;

  real from_ns;
  real to_ns;
  string file;

  `POWER_BENCH bench ();

  // Dump the cluster's own nets and one tile's, not the cells' insides.
  // A build by Verilator ignores the scopes and $dumpoff and dumps what its
  // configuration file leaves on, so the reader stops at the window's end.
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file)) begin
      $display("activity_dump: FAIL no +dump_from_ns, +dump_to_ns or +dump_file");
      $finish;
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_tile0);
    $display("activity_dump: dumping from %0.2f ns", $realtime);
    #(to_ns - from_ns);
    $dumpoff;
    $display("activity_dump: window ends at %0.2f ns", $realtime);
  end

endmodule
