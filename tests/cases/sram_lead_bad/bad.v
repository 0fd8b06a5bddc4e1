// ============================================================================
// bad.v : SRAM clocks that lead their captures by too much, too little and right
// ============================================================================

module fescue_dfm (clk, rst_n, data_out);
  input clk;
  input rst_n;
  output [2:0] data_out;
  wire tie_low;
  wire tie_high;
  wire [63:0] early_data;
  wire [63:0] late_data;
  wire [63:0] right_data;
  wire capture_delay_0;
  wire capture_delay_1;
  wire capture_delay_2;
  wire capture_delay_3;
  wire capture_delay_4;
  wire capture_delay_5;
  wire sram_delay_0;
  wire sram_delay_1;
  wire sram_delay_2;
  wire sram_delay_3;
  wire sram_delay_4;
  wire sram_delay_5;
  sg13g2_tielo tie_low_cell (.L_LO(tie_low));
  sg13g2_tiehi tie_high_cell (.L_HI(tie_high));
  sg13g2_buf_1 capture_buffer_0 (.A(clk), .X(capture_delay_0));
  sg13g2_buf_1 capture_buffer_1 (.A(capture_delay_0), .X(capture_delay_1));
  sg13g2_buf_1 capture_buffer_2 (.A(capture_delay_1), .X(capture_delay_2));
  sg13g2_buf_1 capture_buffer_3 (.A(capture_delay_2), .X(capture_delay_3));
  sg13g2_buf_1 capture_buffer_4 (.A(capture_delay_3), .X(capture_delay_4));
  sg13g2_buf_1 capture_buffer_5 (.A(capture_delay_4), .X(capture_delay_5));
  sg13g2_buf_1 sram_buffer_0 (.A(clk), .X(sram_delay_0));
  sg13g2_buf_1 sram_buffer_1 (.A(sram_delay_0), .X(sram_delay_1));
  sg13g2_buf_1 sram_buffer_2 (.A(sram_delay_1), .X(sram_delay_2));
  sg13g2_buf_1 sram_buffer_3 (.A(sram_delay_2), .X(sram_delay_3));
  sg13g2_buf_1 sram_buffer_4 (.A(sram_delay_3), .X(sram_delay_4));
  sg13g2_buf_1 sram_buffer_5 (.A(sram_delay_4), .X(sram_delay_5));
  RM_IHPSG13_1P_64x64_c2_bm_bist early_sram (
    .A_CLK(clk), .A_DOUT(early_data), .A_DLY(tie_high), .A_MEN(tie_high), .A_WEN(tie_low), .A_REN(tie_high),
    .A_BIST_EN(tie_low), .A_BIST_WEN(tie_low), .A_BIST_REN(tie_low), .A_BIST_MEN(tie_low), .A_BIST_CLK(tie_low),
    .A_ADDR({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}), .A_BIST_ADDR({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_DIN({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_BM({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_BIST_DIN({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_BIST_BM({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low})
  );
  RM_IHPSG13_1P_64x64_c2_bm_bist right_sram (
    .A_CLK(clk), .A_DOUT(right_data), .A_DLY(tie_high), .A_MEN(tie_high), .A_WEN(tie_low), .A_REN(tie_high),
    .A_BIST_EN(tie_low), .A_BIST_WEN(tie_low), .A_BIST_REN(tie_low), .A_BIST_MEN(tie_low), .A_BIST_CLK(tie_low),
    .A_ADDR({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}), .A_BIST_ADDR({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_DIN({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_BM({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_BIST_DIN({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_BIST_BM({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low})
  );
  RM_IHPSG13_1P_64x64_c2_bm_bist late_sram (
    .A_CLK(sram_delay_5), .A_DOUT(late_data), .A_DLY(tie_high), .A_MEN(tie_high), .A_WEN(tie_low), .A_REN(tie_high),
    .A_BIST_EN(tie_low), .A_BIST_WEN(tie_low), .A_BIST_REN(tie_low), .A_BIST_MEN(tie_low), .A_BIST_CLK(tie_low),
    .A_ADDR({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}), .A_BIST_ADDR({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_DIN({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_BM({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_BIST_DIN({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_BIST_BM({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low})
  );
  sg13g2_dfrbpq_1 early_capture (.CLK(capture_delay_5), .D(early_data[0]), .RESET_B(rst_n), .Q(data_out[0]));
  sg13g2_dfrbpq_1 late_capture (.CLK(clk), .D(late_data[0]), .RESET_B(rst_n), .Q(data_out[1]));
  sg13g2_dfrbpq_1 right_capture (.CLK(capture_delay_2), .D(right_data[0]), .RESET_B(rst_n), .Q(data_out[2]));
endmodule
