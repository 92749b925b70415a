module dpd_top(clk, d, q, scan_out);
  input clk;
  input d;
  output q;
  output [0:0] scan_out;
  wire _1_;
  wire _2_;
  INVx1_ASAP7_75t_R _3_ (
    .Y(_1_),
    .A(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_reg.value$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(q)
  );
  TIELOx1_ASAP7_75t_R _4_ (
    .L(_2_)
  );
  BUFx2_ASAP7_75t_R _5_ (
    .Y(scan_out[0]),
    .A(_2_)
  );
endmodule
