module retimer(clk, rst_n, in_tdata, in_tvalid, in_tready, in_tlast, in_tuser, out_tdata,
    out_tvalid, out_tready, out_tlast, out_tuser, ring_clk, ring_rst_n, ring_in_valid, ring_in_data,
    ring_out_valid, ring_out_data, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input [127:0] in_tdata;
  input in_tvalid;
  output in_tready;
  input in_tlast;
  input [2:0] in_tuser;
  output [63:0] out_tdata;
  output out_tvalid;
  input out_tready;
  output out_tlast;
  output out_tuser;
  input ring_clk;
  input ring_rst_n;
  input ring_in_valid;
  input [7:0] ring_in_data;
  output ring_out_valid;
  output [7:0] ring_out_data;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire select_qn;
  wire select_d;

  // the BIST select register is named apart from the pattern, so the constraints must stop
  DFFHQNx1_ASAP7_75t_R \u_bist.bist_select_next$_DFF_P_  (.CLK(clk), .D(select_d), .QN(select_qn));
  INVx1_ASAP7_75t_R u_invert (.A(select_qn), .Y(select_d));
  TIELOx1_ASAP7_75t_R u_tie (.L(in_tready));
endmodule
