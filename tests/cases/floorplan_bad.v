module periconia_sfr (clk, scan_in, ingress0_valid, drain0_valid);
  input clk;
  input [15:0] scan_in;
  input ingress0_valid;
  output drain0_valid;

  DFFHQNx1_ASAP7_75t_SL \g_bank[0].u_buffer_bank.data_q[0]  (.CLK(clk), .D(ingress0_valid), .QN(drain0_valid));
  INVx1_ASAP7_75t_SL _000001_ (.A(scan_in[0]), .Y());
endmodule
