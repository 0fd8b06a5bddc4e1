// Clock gate whose enable comes through twelve buffers on a 0.5 ns clock,
// so its clock-gating setup must fail.
module gate_timing_bad (clk, rst_n, d, q);
  input clk, rst_n, d;
  output q;
  wire start, gated;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  wire n10;
  wire n11;
  wire n12;
  sg13g2_dfrbpq_1 u_start (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(n0));
  sg13g2_buf_1 u_buffer_0 (.A(n0), .X(n1));
  sg13g2_buf_1 u_buffer_1 (.A(n1), .X(n2));
  sg13g2_buf_1 u_buffer_2 (.A(n2), .X(n3));
  sg13g2_buf_1 u_buffer_3 (.A(n3), .X(n4));
  sg13g2_buf_1 u_buffer_4 (.A(n4), .X(n5));
  sg13g2_buf_1 u_buffer_5 (.A(n5), .X(n6));
  sg13g2_buf_1 u_buffer_6 (.A(n6), .X(n7));
  sg13g2_buf_1 u_buffer_7 (.A(n7), .X(n8));
  sg13g2_buf_1 u_buffer_8 (.A(n8), .X(n9));
  sg13g2_buf_1 u_buffer_9 (.A(n9), .X(n10));
  sg13g2_buf_1 u_buffer_10 (.A(n10), .X(n11));
  sg13g2_buf_1 u_buffer_11 (.A(n11), .X(n12));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(n12), .SCE(1'b0), .GCLK(gated));
  sg13g2_dfrbpq_1 u_end (.CLK(gated), .RESET_B(rst_n), .D(d), .Q(q));
endmodule
