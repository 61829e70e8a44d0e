// Reset pipeline stage

// Keep every instance whole through synthesis, which would otherwise merge
// all stages with one input into a single flip-flop. The front end names
// each instance's module apart, so the attribute marks them all.
(* keep_hierarchy *)
module dda_reset_stage (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // register the reset, which has no reset of its own
  always_ff @(posedge clk) begin
    rst_out <= rst_in;
  end

endmodule
