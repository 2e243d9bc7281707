module periconia_sfr (clk, ingress0_valid, drain0_valid);
  input clk;
  input ingress0_valid;
  output drain0_valid;
  wire _000001_;

  DFFHQNx1_ASAP7_75t_L \g_port[0].u_unpacker.valid_q$_DFF_P_  (
    .CLK(clk),
    .D(_000001_),
    .QN(drain0_valid)
  );
  INVx1_ASAP7_75t_R _000002_ (
    .A(ingress0_valid),
    .Y(_000001_)
