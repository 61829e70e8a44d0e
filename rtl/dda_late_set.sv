// Late input set

// Keep every instance whole through synthesis, so that the late input
// reaches its flip-flops through this one gate. Flattened, the input was
// merged into the logic ahead of it, several gates from the flops.
(* keep_hierarchy *)
module dda_late_set #(
  parameter int WIDTH = 1
) (
  input  logic             late,
  input  logic [WIDTH-1:0] set,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] result
);

  assign result = value | ({WIDTH{late}} & set);

endmodule
