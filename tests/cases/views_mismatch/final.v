module retimer (clk,
    rst_n,
    in_tdata,
    in_tvalid,
    in_tready,
    out_tdata,
    scan_en);
 input clk;
 input rst_n;
 input [3:0] in_tdata;
 input in_tvalid;
 output in_tready;
 output [1:0] out_tdata;
 input scan_en;

 wire ready_next;

 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk),
    .D(in_tvalid),
    .QN(ready_next));
 INVx1_ASAP7_75t_R ready_out (.A(ready_next),
    .Y(in_tready));
 BUFx2_ASAP7_75t_R data_out_0 (.A(in_tdata[0]),
    .Y(out_tdata[0]));
 BUFx2_ASAP7_75t_R data_out_1 (.A(in_tdata[1]),
    .Y(out_tdata[1]));
endmodule
