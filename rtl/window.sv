// ============================================================================
// window.sv : 9 x 10 pixel window register and its tag
// ============================================================================

module window (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          advance,
  input  logic [287:0]  line_column,
  input  logic [9:0]    pair_index,
  input  logic [10:0]   pair_line,
  input  logic [3:0]    pair_frame,
  input  logic          pair_meas,
  input  logic          frame_abandon,
  output logic [1439:0] win_pixels,
  output logic          win_meas,
  output logic [9:0]    win_pair,
  output logic [10:0]   win_line,
  output logic [3:0]    win_frame
);

  localparam int ROWS    = 9;
  localparam int COLUMNS = 10;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Pixel register
  // --------------------------------------------------------------------------

  logic [ROWS-1:0][COLUMNS-1:0][15:0] pixels_q;

  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS - 2; column++) begin
        pixels_q[row][column] <= pixels_q[row][column + 2];
      end
      pixels_q[row][COLUMNS-2] <= line_column[32*row +: 16];
      pixels_q[row][COLUMNS-1] <= line_column[32*row + 16 +: 16];
    end
  end

  assign win_pixels = pixels_q;

  // --------------------------------------------------------------------------
  // Tag
  // --------------------------------------------------------------------------

  // The centre pair entered two advances before the newest one, so the tag
  // passes two stages before it reaches the window's own tag.
  logic [1:0][9:0]  tag_pair_q;
  logic [1:0][10:0] tag_line_q;
  logic [1:0][3:0]  tag_frame_q;
  logic [9:0]       win_pair_q;
  logic [10:0]      win_line_q;
  logic [3:0]       win_frame_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_pair_q  <= '0;
      tag_line_q  <= '0;
      tag_frame_q <= '0;
      win_pair_q  <= 10'd0;
      win_line_q  <= 11'd0;
      win_frame_q <= 4'd0;
    end else if (advance) begin
      tag_pair_q  <= {tag_pair_q[0], pair_index};
      tag_line_q  <= {tag_line_q[0], pair_line};
      tag_frame_q <= {tag_frame_q[0], pair_frame};
      win_pair_q  <= tag_pair_q[1];
      win_line_q  <= tag_line_q[1] - 11'd4;
      win_frame_q <= tag_frame_q[1];
    end
  end

  assign win_pair  = win_pair_q;
  assign win_line  = win_line_q;
  assign win_frame = win_frame_q;

  // An abandoned frame clears the measure flags at once, without waiting for
  // an advance.
  logic [1:0] tag_meas_q;
  logic       win_meas_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_meas_q <= 2'b00;
      win_meas_q <= 1'b0;
    end else if (frame_abandon) begin
      tag_meas_q <= 2'b00;
      win_meas_q <= 1'b0;
    end else if (advance) begin
      tag_meas_q <= {tag_meas_q[0], pair_meas};
      win_meas_q <= tag_meas_q[1];
    end
  end

  assign win_meas = win_meas_q;

endmodule
