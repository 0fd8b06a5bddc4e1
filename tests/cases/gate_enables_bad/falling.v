// ============================================================================
// falling.v : flip-flop on the inverted output of a clock gate
// ============================================================================

module gate_enables_falling (clk, scan_en, enable, d, q);
  input  clk;
  input  scan_en;
  input  enable;
  input  d;
  output q;

  wire gated_clk;
  wire buffered_clk;
  wire inverted_clk;

  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_buf_1 u_buffer (.A(gated_clk), .X(buffered_clk));
  sg13g2_inv_1 u_inverter (.A(buffered_clk), .Y(inverted_clk));
  sg13g2_dfrbpq_1 u_flop (.CLK(inverted_clk), .D(d), .RESET_B(1'b1), .Q(q));
endmodule
