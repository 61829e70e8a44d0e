// Flat timing self-test, top
module flat_top (clk,
    data_in,
    data_out,
    spare_in);
 input clk;
 input data_in;
 output data_out;
 input spare_in;

 wire net_a;
 wire net_b;
 wire link;
 wire net_c;
 wire net_d;

 BUFx2_ASAP7_75t_R _1_ (.A(data_in),
    .Y(net_a));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk),
    .D(net_a),
    .QN(net_b));
 flat_block u_tile0 (.clk(clk),
    .d_in(net_b),
    .q_out(link));
 flat_block u_tile1 (.clk(clk),
    .d_in(link),
    .q_out(net_c));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk),
    .D(net_c),
    .QN(net_d));
 INVx1_ASAP7_75t_R _2_ (.A(net_d),
    .Y(data_out));
endmodule
