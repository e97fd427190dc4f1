module retimer (clk, d, q);
 input clk;
 input d;
 output q;

 DFFHQNx1_ASAP7_75t_R \held$_DFF_P_  (.CLK(clk),
    .QN(q),
    .D(d));
endmodule
