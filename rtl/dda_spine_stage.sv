// Spine register slice

module dda_spine_stage #(
  parameter int VALIDS = 1,
  parameter int WIDTH = 1,
  // 1: the payload's gate opens on open_in, a registered superset of the
  // valid bits, for a slice that stands far from the logic that makes them
  parameter bit OPEN_INPUT = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              open_in,
  input  logic [VALIDS-1:0] valid_in,
  input  logic [WIDTH-1:0]  data_in,
  output logic [VALIDS-1:0] valid_out,
  output logic [WIDTH-1:0]  data_out
);

  logic data_clk;

  // keep the valid bits on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // load the payload only with a valid bit, or when open_in says one may come
  logic load;

  assign load = OPEN_INPUT ? open_in : (|valid_in);

  dda_clock_gate u_gate (
    .clk(clk),
    .enable(load || rst),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
