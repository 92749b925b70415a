module dpd_top (clk,
    frz_ack,
    frz_req);
 input clk;
 input frz_ack;
 output frz_req;

 wire clknet_0_clk;
 wire _000001_;
 wire _000002_;
 wire _000003_;
 wire _000004_;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \u_seq.frz_req$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_000001_),
    .D(_000002_));
 SDFHx1_ASAP7_75t_R \u_seq.state[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_000003_),
    .D(_000004_));
 INVx1_ASAP7_75t_R _000005_ (.A(frz_ack),
    .Y(_000002_));
 XOR2xp5_ASAP7_75t_R _000006_ (.A(_000001_),
    .B(_000003_),
    .Y(_000004_));
 BUFx2_ASAP7_75t_R output1 (.A(_000001_),
    .Y(frz_req));
endmodule
