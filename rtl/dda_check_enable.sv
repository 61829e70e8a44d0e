// Assertion enable after reset

module dda_check_enable (
  input  logic clk,
  input  logic rst,
  output logic checking
);

  // Every flip-flop starts unknown at power-up, the reset synchronizer too,
  // so assertions wait for eight consecutive reset cycles. Only assertions
  // read this, so synthesis removes it with them, and its start value is
  // the one place where a declaration initializer is needed.
  logic [3:0] reset_cycles = 4'd0;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst && !reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else if (!rst && !armed) begin
      reset_cycles <= 4'd0;
    end
    if (rst && reset_cycles[3]) begin
      armed <= 1'b1;
    end
  end

  assign checking = armed && !rst;

endmodule
