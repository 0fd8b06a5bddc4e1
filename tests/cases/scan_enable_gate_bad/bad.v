// ============================================================================
// bad.v : clock gates whose scan enable misses scan_en
// ============================================================================

module scan_enable_gate_bad (clk, scan_en, d, q);
  input  clk;
  input  scan_en;
  input  d;
  output q;

  wire scan_en_buffered;
  wire scan_en_inverted;
  wire scan_en_restored;
  wire scan_en_and;
  wire open_clk;
  wire tied_clk;
  wire logic_clk;
  wire paired_clk;
  wire inverted_clk;
  wire first_q;
  wire second_q;
  wire third_q;
  wire fourth_q;

  // Shift opens this gate
  sg13g2_buf_1 u_scan_buffer (.A(scan_en), .X(scan_en_buffered));
  sg13g2_slgcp_1 u_open_gate (.GATE(d), .SCE(scan_en_buffered), .CLK(clk), .GCLK(open_clk));

  // An inverter pair keeps the polarity, so shift opens this gate too
  sg13g2_inv_1 u_scan_invert (.A(scan_en), .Y(scan_en_inverted));
  sg13g2_inv_1 u_scan_restore (.A(scan_en_inverted), .Y(scan_en_restored));
  sg13g2_slgcp_1 u_paired_gate (.GATE(d), .SCE(scan_en_restored), .CLK(clk), .GCLK(paired_clk));

  // Shift leaves these three closed or data-dependent
  sg13g2_slgcp_1 u_inverted_gate (.GATE(d), .SCE(scan_en_inverted), .CLK(clk), .GCLK(inverted_clk));
  sg13g2_slgcp_1 u_tied_gate (.GATE(d), .SCE(1'b0), .CLK(clk), .GCLK(tied_clk));
  sg13g2_and2_1 u_scan_and (.A(scan_en), .B(first_q), .X(scan_en_and));
  sg13g2_slgcp_1 u_logic_gate (.GATE(d), .SCE(scan_en_and), .CLK(clk), .GCLK(logic_clk));

  sg13g2_sdfrbpq_1 u_first (.D(d), .SCD(d), .SCE(scan_en), .CLK(open_clk), .RESET_B(1'b1), .Q(first_q));
  sg13g2_sdfrbpq_1 u_second (.D(first_q), .SCD(first_q), .SCE(scan_en), .CLK(tied_clk), .RESET_B(1'b1), .Q(second_q));
  sg13g2_sdfrbpq_1 u_third (.D(second_q), .SCD(second_q), .SCE(scan_en), .CLK(logic_clk), .RESET_B(1'b1), .Q(third_q));
  sg13g2_sdfrbpq_1 u_fourth (.D(third_q), .SCD(third_q), .SCE(scan_en), .CLK(paired_clk), .RESET_B(1'b1), .Q(fourth_q));
  sg13g2_sdfrbpq_1 u_fifth (.D(fourth_q), .SCD(fourth_q), .SCE(scan_en), .CLK(inverted_clk), .RESET_B(1'b1), .Q(q));
endmodule
