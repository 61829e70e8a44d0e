// FP32 to U12.12 magnitude

module dda_float_to_fixed (
  input  logic [31:0] value,
  output logic        sign,
  output logic [23:0] mantissa,
  output logic [4:0]  shift,
  output logic [23:0] magnitude,
  output logic        above_range,
  output logic        nan
);

  logic [7:0] exponent;
  logic       below_range;

  // split the fields
  assign sign = value[31];
  assign exponent = value[30:23];
  assign mantissa = {exponent != 8'd0, value[22:0]};

  // classify against 2^-12 and 4096
  assign above_range = exponent > 8'd138;
  assign below_range = exponent < 8'd115;
  assign nan = (exponent == 8'hFF) && (value[22:0] != 23'd0);

  // scale by 4096, a right shift by 138 - exponent, which is 10 - exponent modulo 32
  // a shift of 31 clears the magnitude out of range and leaves every bit below 2^-12
  assign shift = (above_range || below_range) ? 5'd31 : 5'd10 - exponent[4:0];
  assign magnitude = mantissa >> shift;

endmodule
