// ============================================================================
// sram_512x64.sv : 512x64 single-port SRAM macro wrapper
// ============================================================================

module sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data,
  input  logic        test_mode
);

  logic memory_enable;
  logic read_enable;

  // Test mode holds the enable low, so scan shifting never touches the array.
  assign memory_enable = enable & ~test_mode;

  // Read enable stays low during a write, so the output keeps the last read
  // word instead of showing the written one.
  assign read_enable = ~write;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
