// Late input mask

// Keep every instance whole through synthesis, so that the late input
// reaches its flip-flop through this one gate. Flattened, the input was
// merged into the logic ahead of it, several gates from the flop.
(* keep_hierarchy *)
module dda_late_mask (
  input  logic late,
  input  logic clear,
  input  logic value,
  output logic result
);

  assign result = value && !(late && clear);

endmodule
