// ============================================================================
// mux.v : clock gate output that reaches a multiplexer
// ============================================================================

module gate_enables_mux (clk, scan_en, enable, select, d, q);
  input  clk;
  input  scan_en;
  input  enable;
  input  select;
  input  d;
  output q;

  wire gated_clk;
  wire chosen_clk;

  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_mux2_1 u_clock_mux (.A0(gated_clk), .A1(clk), .S(select), .X(chosen_clk));
  sg13g2_dfrbpq_1 u_flop (.CLK(chosen_clk), .D(d), .RESET_B(1'b1), .Q(q));
endmodule
