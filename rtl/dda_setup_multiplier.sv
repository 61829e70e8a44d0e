// Setup multiplier, radix 8

module dda_setup_multiplier (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               load,
  input  logic               advance,
  input  logic [2:0]         step,
  input  logic signed [25:0] multiplicand_in,
  input  logic [23:0]        multiplier_in,
  output logic signed [25:0] multiplicand,
  output logic [23:0]        multiplier,
  output logic signed [37:0] product
);

  logic               operand_clk;
  logic               accumulator_clk;
  logic signed [25:0] high;
  logic [8:0]         low;
  logic [2:0]         digit;
  logic signed [28:0] row0;
  logic signed [28:0] row1;
  logic signed [28:0] row2;
  logic signed [28:0] sum;

  // operands
  dda_clock_gate u_operand_gate (
    .clk(clk),
    .enable(load | rst),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (rst) begin
      multiplicand <= '0;
      multiplier <= '0;
    end else begin
      multiplicand <= multiplicand_in;
      multiplier <= multiplier_in;
    end
  end

  // add three multiplicand rows for one digit
  assign digit = multiplier[3 * step +: 3];
  assign row0 = digit[0] ? 29'(multiplicand) : 29'sd0;
  assign row1 = digit[1] ? 29'(multiplicand) <<< 1 : 29'sd0;
  assign row2 = digit[2] ? 29'(multiplicand) <<< 2 : 29'sd0;
  assign sum = 29'(high) + row0 + row1 + row2;

  // shift three product bits out per step
  dda_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(load | advance | rst),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (rst || load) begin
      high <= '0;
      low <= '0;
    end else begin
      high <= sum[28:3];
      low <= {sum[2:0], low[8:3]};
    end
  end

  // product bits 49 to 12, complete during step 7
  assign product = {sum, low};

endmodule
