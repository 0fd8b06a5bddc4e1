// ============================================================================
// line_buffer.sv : eight line memories and row rotation
// ============================================================================

module line_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         advance,
  input  logic [31:0]  pair_data,
  input  logic [7:0]   memory_select,
  input  logic         memory_write,
  input  logic [8:0]   memory_address,
  input  logic [23:0]  row_source,
  input  logic [7:0]   row_upper,
  output logic [287:0] line_column
);

  localparam int LINES = 8;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Write word
  // --------------------------------------------------------------------------

  // An odd pair writes itself and the even pair before it.
  logic [31:0] held_pair_q;
  logic [63:0] write_data;

  always_ff @(posedge gated_clk) begin
    held_pair_q <= pair_data;
  end

  assign write_data = {pair_data, held_pair_q};

  // --------------------------------------------------------------------------
  // Line memories
  // --------------------------------------------------------------------------

  logic [LINES-1:0][63:0] read_data;
  logic [LINES-1:0][63:0] read_capture_q;
  logic [LINES-1:0]       read_pending_q;

  for (genvar line = 0; line < LINES; line++) begin : memory

    sram_512x64 u_sram (
      .clk        (clk),
      .enable     (advance & memory_select[line]),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (write_data),
      .bit_mask   ({64{1'b1}}),
      .read_data  (read_data[line]),
      .test_mode  (test_mode)
    );

    // The macro holds its output until the next read, so the capture loads
    // only in the first advance after a read. It takes the output straight,
    // with no logic.
    logic capture_clk;

    always_ff @(posedge gated_clk) begin
      read_pending_q[line] <= memory_select[line] & ~memory_write;
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (advance & read_pending_q[line]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      read_capture_q[line] <= read_data[line];
    end

    // A skipped advance must see the macro output unchanged, or the capture
    // would miss a word.
    always_ff @(posedge clk) begin
      if (advance && !read_pending_q[line]) begin
        assert (read_data[line] === $past(read_data[line]))
          else $error("line memory %0d output changed while its capture was not clocked", line);
      end
    end

  end

  // --------------------------------------------------------------------------
  // Row rotation
  // --------------------------------------------------------------------------

  // Row r takes memory row_source[r] and, for an odd pair, the upper half of
  // the word.
  for (genvar row = 0; row < LINES; row++) begin : rotation
    logic [63:0] word;

    assign word = read_capture_q[row_source[3*row +: 3]];
    assign line_column[32*row +: 32] = row_upper[row] ? word[63:32] : word[31:0];
  end

  assign line_column[287:256] = pair_data;

endmodule
