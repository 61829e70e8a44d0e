// Reset synchronizer

module dda_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;

  // shift in the reset pin
  dda_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(rst_n_synced)
  );

  // bypass in scan test so the pin controls the reset
  assign rst = test_mode ? !rst_n_in : !rst_n_synced;

endmodule
