module dpd_top (clk, scan_in, scan_out, d, q);
  input clk;
  input scan_in;
  output scan_out;
  input d;
  output q;
  wire link_a;
  wire link_b;
  wire link_c;
  wire data_a;

  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(d), .SE(scan_in), .SI(scan_in), .QN(link_a));
  BUFx2_ASAP7_75t_R hold1 (.A(link_a), .Y(link_b));
  BUFx2_ASAP7_75t_R hold2 (.A(link_b), .Y(link_c));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(link_a), .SE(scan_in), .SI(link_c), .QN(scan_out));
  BUFx2_ASAP7_75t_R hold3 (.A(d), .Y(data_a));
  SDFHx1_ASAP7_75t_R third (.CLK(clk), .D(data_a), .SE(scan_in), .SI(scan_out), .QN(q));
endmodule
