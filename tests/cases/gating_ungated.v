// Deliberate bad input for the clock-gating check: most flops on the ungated trunk and no row or bank gate
module hhd (clk_core, scan_en, d, q);
  input clk_core;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire enable;
  wire trunk;

  TIELOx1_ASAP7_75t_L tie (.L(enable));
  BUFx2_ASAP7_75t_L \clock_buffer  (.A(clk_core), .Y(trunk));
  ICGx1_ASAP7_75t_L \collector.unit_gate.gate  (.CLK(trunk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_L \collector.state  (.CLK(gated), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \g_row[0].sketch_row.count  (.CLK(trunk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \g_row[0].sketch_row.banks[0].bank_unit.head  (.CLK(clk_core), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \regs.value  (.CLK(trunk), .D(d[3]), .QN(q[3]));
endmodule
