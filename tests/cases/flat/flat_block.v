// Flat timing self-test, block
module flat_block (clk,
    d_in,
    q_out);
 input clk;
 input d_in;
 output q_out;

 wire \u_sub/net1 ;
 wire net2;
 wire net3;

 BUFx2_ASAP7_75t_R \u_sub/_1_  (.A(d_in),
    .Y(\u_sub/net1 ));
 DFFHQNx1_ASAP7_75t_R \u_sub/state  (.CLK(clk),
    .D(\u_sub/net1 ),
    .QN(net2));
 INVx1_ASAP7_75t_R _2_ (.A(net2),
    .Y(q_out));
 INVx1_ASAP7_75t_R clkload0 (.A(clk));
 TIELOx1_ASAP7_75t_R _3_ (.L(net3));
endmodule
