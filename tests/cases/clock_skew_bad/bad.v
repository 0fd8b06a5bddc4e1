// ============================================================================
// bad.v : two clk flip-flops with a clock skew near 1 ns
// ============================================================================

module fescue_dfm (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;
  wire early_q;
  wire clock_delay_0;
  wire clock_delay_1;
  wire clock_delay_2;
  wire clock_delay_3;
  wire clock_delay_4;
  wire clock_delay_5;
  wire clock_delay_6;
  wire clock_delay_7;
  wire clock_delay_8;
  wire clock_delay_9;
  sg13g2_buf_1 clock_buffer_0 (.A(clk), .X(clock_delay_0));
  sg13g2_buf_1 clock_buffer_1 (.A(clock_delay_0), .X(clock_delay_1));
  sg13g2_buf_1 clock_buffer_2 (.A(clock_delay_1), .X(clock_delay_2));
  sg13g2_buf_1 clock_buffer_3 (.A(clock_delay_2), .X(clock_delay_3));
  sg13g2_buf_1 clock_buffer_4 (.A(clock_delay_3), .X(clock_delay_4));
  sg13g2_buf_1 clock_buffer_5 (.A(clock_delay_4), .X(clock_delay_5));
  sg13g2_buf_1 clock_buffer_6 (.A(clock_delay_5), .X(clock_delay_6));
  sg13g2_buf_1 clock_buffer_7 (.A(clock_delay_6), .X(clock_delay_7));
  sg13g2_buf_1 clock_buffer_8 (.A(clock_delay_7), .X(clock_delay_8));
  sg13g2_buf_1 clock_buffer_9 (.A(clock_delay_8), .X(clock_delay_9));
  sg13g2_dfrbpq_1 early_flop (.CLK(clk), .D(data_in), .RESET_B(rst_n), .Q(early_q));
  sg13g2_dfrbpq_1 late_flop (.CLK(clock_delay_9), .D(early_q), .RESET_B(rst_n), .Q(data_out));
endmodule
