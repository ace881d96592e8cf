module clock_gates (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q;
  wire gated_r;
  wire gated_l;
  wire gated_sl;
  wire n1;
  wire n2;

  ICGx1_ASAP7_75t_R u_gate_r (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_r));
  ICGx2_ASAP7_75t_L u_gate_l (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_l));
  ICGx1_ASAP7_75t_SL u_gate_sl (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_sl));
  DFFHQNx1_ASAP7_75t_R u_flop_r (.CLK(gated_r), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_L u_flop_l (.CLK(gated_l), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_R u_flop_sl (.CLK(gated_sl), .D(n2), .QN(q));
endmodule
