// ============================================================================
// bad.v : an advance-enable copy too slow for its clock gate
// ============================================================================

module fescue_dfm (clk, rst_n, pix_valid, gated_clk, sum_out);
  input clk;
  input rst_n;
  input pix_valid;
  output gated_clk;
  output sum_out;
  wire advance_0;
  wire advance_1;
  wire advance_5;
  wire enable_delay_0;
  wire enable_delay_1;
  wire enable_delay_2;
  wire enable_delay_3;
  wire enable_delay_4;
  wire enable_delay_5;
  wire enable_delay_6;
  wire enable_delay_7;
  wire enable_delay_8;
  wire enable_delay_9;
  wire enable_delay_10;
  wire enable_delay_11;
  wire enable_delay_12;
  wire enable_delay_13;
  sg13g2_dfrbpq_1 \u_pixel_input.adv_copy_q[0]$_DFF_PP0_  (.CLK(clk), .D(pix_valid), .RESET_B(rst_n), .Q(advance_0));
  sg13g2_dfrbpq_1 \u_pixel_input.adv_copy_q[1]$_DFF_PP0_  (.CLK(clk), .D(pix_valid), .RESET_B(rst_n), .Q(advance_1));
  sg13g2_dfrbpq_1 \u_pixel_input.adv_copy_q[5]$_DFF_PP0_  (.CLK(clk), .D(pix_valid), .RESET_B(rst_n), .Q(advance_5));
  sg13g2_dlygate4sd3_1 enable_delay_cell_0 (.A(advance_0), .X(enable_delay_0));
  sg13g2_dlygate4sd3_1 enable_delay_cell_1 (.A(enable_delay_0), .X(enable_delay_1));
  sg13g2_dlygate4sd3_1 enable_delay_cell_2 (.A(enable_delay_1), .X(enable_delay_2));
  sg13g2_dlygate4sd3_1 enable_delay_cell_3 (.A(enable_delay_2), .X(enable_delay_3));
  sg13g2_dlygate4sd3_1 enable_delay_cell_4 (.A(enable_delay_3), .X(enable_delay_4));
  sg13g2_dlygate4sd3_1 enable_delay_cell_5 (.A(enable_delay_4), .X(enable_delay_5));
  sg13g2_dlygate4sd3_1 enable_delay_cell_6 (.A(enable_delay_5), .X(enable_delay_6));
  sg13g2_dlygate4sd3_1 enable_delay_cell_7 (.A(enable_delay_6), .X(enable_delay_7));
  sg13g2_dlygate4sd3_1 enable_delay_cell_8 (.A(enable_delay_7), .X(enable_delay_8));
  sg13g2_dlygate4sd3_1 enable_delay_cell_9 (.A(enable_delay_8), .X(enable_delay_9));
  sg13g2_dlygate4sd3_1 enable_delay_cell_10 (.A(enable_delay_9), .X(enable_delay_10));
  sg13g2_dlygate4sd3_1 enable_delay_cell_11 (.A(enable_delay_10), .X(enable_delay_11));
  sg13g2_dlygate4sd3_1 enable_delay_cell_12 (.A(enable_delay_11), .X(enable_delay_12));
  sg13g2_dlygate4sd3_1 enable_delay_cell_13 (.A(enable_delay_12), .X(enable_delay_13));
  sg13g2_slgcp_1 \u_window.u_clock_gate.u_cell  (.CLK(clk), .GATE(enable_delay_13), .SCE(1'b0), .GCLK(gated_clk));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_tile_accumulator.u_sums_a.u_macro  (.A_CLK(clk), .A_MEN(advance_1), .A_WEN(1'b0), .A_REN(1'b1));
  sg13g2_dfrbpq_1 \u_tile_accumulator.sum_q$_DFF_P_  (.CLK(clk), .D(advance_5), .RESET_B(rst_n), .Q(sum_out));
endmodule
