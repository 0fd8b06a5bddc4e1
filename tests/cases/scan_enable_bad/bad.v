// ============================================================================
// bad.v : scan flip-flop whose scan enable is tied low
// ============================================================================

module scan_enable_bad (clk, scan_en, d, q);
  input  clk;
  input  scan_en;
  input  d;
  output q;

  wire gated_clk;
  wire first_q;

  sg13g2_slgcp_1 u_gate (.GATE(d), .SCE(scan_en), .CLK(clk), .GCLK(gated_clk));
  sg13g2_sdfrbpq_1 u_first (.D(d), .SCD(d), .SCE(scan_en), .CLK(gated_clk), .RESET_B(1'b1), .Q(first_q));
  sg13g2_sdfrbpq_1 u_second (.D(first_q), .SCD(first_q), .SCE(1'b0), .CLK(clk), .RESET_B(1'b1), .Q(q));
endmodule
