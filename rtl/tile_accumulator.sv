// ============================================================================
// tile_accumulator.sv : working tile sums, spill, reload and jobs
// ============================================================================

module tile_accumulator #(
  parameter int BAND_COUNT = 3
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         advance,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         win_meas,
  input  logic [9:0]   win_pair,
  input  logic [10:0]  win_line,
  input  logic [3:0]   win_frame,
  input  logic         frame_abandon,

  input  logic [23:0]  grad_energy0,
  input  logic [23:0]  grad_energy1,
  input  logic [114:0] band_energy0,
  input  logic [114:0] band_energy1,
  input  logic         edge_hit0,
  input  logic         edge_hit1,
  input  logic [6:0]   edge_width0,
  input  logic [6:0]   edge_width1,

  input  logic [4:0]   tiles_x,
  input  logic [4:0]   tiles_y,

  output logic         job_valid,
  output logic [265:0] job_sums,
  output logic [3:0]   job_row,
  output logic [4:0]   job_col,
  output logic [3:0]   job_frame,
  output logic         job_last
);

  // --------------------------------------------------------------------------
  // Sum layout
  // --------------------------------------------------------------------------

  localparam int MAX_BANDS   = 5;
  localparam int SUM_BITS    = 266;
  localparam int G_LOW       = 0;
  localparam int G_BITS      = 37;
  localparam int B_LOW       = 37;
  localparam int B_BITS      = 36;
  localparam int PIXELS_LOW  = 217;
  localparam int EDGES_LOW   = 231;
  localparam int COUNT_BITS  = 14;
  localparam int WIDTHS_LOW  = 245;
  localparam int WIDTHS_BITS = 21;
  localparam int LATENCY     = 20;

  // Absent bands are held at zero so that synthesis drops their registers.
  function automatic logic [SUM_BITS-1:0] present_fields();
    logic [SUM_BITS-1:0] mask;
    mask = '1;
    for (int band = BAND_COUNT; band < MAX_BANDS; band++) begin
      mask[B_LOW + B_BITS * band +: B_BITS] = '0;
    end
    return mask;
  endfunction

  localparam logic [SUM_BITS-1:0] PRESENT = present_fields();

  // --------------------------------------------------------------------------
  // Frame limits
  // --------------------------------------------------------------------------

  logic [9:0]  last_pair;
  logic [10:0] last_line;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_pair <= '0;
      last_line <= '0;
    end else begin
      last_pair <= {tiles_x, 5'd0} + {1'b0, tiles_x, 4'd0} - 10'd3;
      last_line <= {tiles_y, 6'd0} + {1'b0, tiles_y, 5'd0} - 11'd5;
    end
  end

  // --------------------------------------------------------------------------
  // Advance clock
  // --------------------------------------------------------------------------

  logic advance_clk;

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // --------------------------------------------------------------------------
  // Tag delay line
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0] frame;
    logic [3:0] row;
    logic [4:0] col;
    logic       pair_first;
    logic       pair_last;
    logic       line_first;
    logic       line_last;
    logic       line_final;
  } tile_tag_t;

  logic [LATENCY:1] meas_pipe;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      meas_pipe <= '0;
    end else if (frame_abandon) begin
      meas_pipe <= '0;
    end else if (advance) begin
      meas_pipe <= {meas_pipe[LATENCY-1:1], win_meas};
    end
  end

  // Stage 1: tag as received
  logic [9:0]  received_pair;
  logic [10:0] received_line;
  logic [3:0]  received_frame;

  always_ff @(posedge advance_clk) begin
    received_pair  <= win_pair;
    received_line  <= win_line;
    received_frame <= win_frame;
  end

  // Stage 2: tile boundaries
  logic [19:1] pair_above;
  logic [15:1] line_above;
  logic        pair_first;
  logic        pair_last;
  logic        line_first;
  logic        line_last;

  always_comb begin
    pair_first = (received_pair == 10'd2);
    pair_last  = (received_pair == last_pair);
    for (int k = 1; k < 20; k++) begin
      pair_above[k] = (received_pair >= 10'(48 * k));
      pair_first    = pair_first | (received_pair == 10'(48 * k));
      pair_last     = pair_last | (received_pair == 10'(48 * k - 1));
    end

    line_first = (received_line == 11'd4);
    line_last  = (received_line == last_line);
    for (int k = 1; k < 16; k++) begin
      line_above[k] = (received_line >= 11'(96 * k));
      line_first    = line_first | (received_line == 11'(96 * k));
      line_last     = line_last | (received_line == 11'(96 * k - 1));
    end
  end

  logic [19:1] bound_pair_above;
  logic [15:1] bound_line_above;
  logic [3:0]  bound_frame;
  logic        bound_pair_first;
  logic        bound_pair_last;
  logic        bound_line_first;
  logic        bound_line_last;
  logic        bound_line_final;

  always_ff @(posedge advance_clk) begin
    bound_pair_above <= pair_above;
    bound_line_above <= line_above;
    bound_frame      <= received_frame;
    bound_pair_first <= pair_first;
    bound_pair_last  <= pair_last;
    bound_line_first <= line_first;
    bound_line_last  <= line_last;
    bound_line_final <= (received_line == last_line);
  end

  // Stage 3: tile row and column from the thermometer codes
  tile_tag_t located_tag;

  always_comb begin
    located_tag.frame      = bound_frame;
    located_tag.row        = '0;
    located_tag.col        = '0;
    located_tag.pair_first = bound_pair_first;
    located_tag.pair_last  = bound_pair_last;
    located_tag.line_first = bound_line_first;
    located_tag.line_last  = bound_line_last;
    located_tag.line_final = bound_line_final;
    for (int k = 1; k < 20; k++) begin
      if (bound_pair_above[k] && (k == 19 || !bound_pair_above[k + 1])) begin
        located_tag.col = located_tag.col | 5'(k);
      end
    end
    for (int k = 1; k < 16; k++) begin
      if (bound_line_above[k] && (k == 15 || !bound_line_above[k + 1])) begin
        located_tag.row = located_tag.row | 4'(k);
      end
    end
  end

  tile_tag_t tag_pipe [LATENCY:3];

  always_ff @(posedge advance_clk) begin
    tag_pipe[3] <= located_tag;
    for (int stage = 4; stage <= LATENCY; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Pair sums
  // --------------------------------------------------------------------------

  logic                pair_meas;
  tile_tag_t           pair_tag;
  logic [SUM_BITS-1:0] pair_sums;
  logic [SUM_BITS-1:0] pair_sums_next;

  always_comb begin
    pair_sums_next = '0;
    pair_sums_next[G_LOW +: G_BITS] = G_BITS'({1'b0, grad_energy0} + {1'b0, grad_energy1});
    for (int band = 0; band < BAND_COUNT; band++) begin
      pair_sums_next[B_LOW + B_BITS * band +: B_BITS] =
        B_BITS'({1'b0, band_energy0[23 * band +: 23]} + {1'b0, band_energy1[23 * band +: 23]});
    end
    pair_sums_next[PIXELS_LOW +: COUNT_BITS] = COUNT_BITS'(2);
    pair_sums_next[EDGES_LOW +: COUNT_BITS]  = COUNT_BITS'({1'b0, edge_hit0} + {1'b0, edge_hit1});
    pair_sums_next[WIDTHS_LOW +: WIDTHS_BITS] =
      WIDTHS_BITS'({1'b0, edge_width0 & {7{edge_hit0}}} + {1'b0, edge_width1 & {7{edge_hit1}}});
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_meas <= 1'b0;
    end else if (frame_abandon) begin
      pair_meas <= 1'b0;
    end else if (advance) begin
      pair_meas <= meas_pipe[LATENCY];
    end
  end

  always_ff @(posedge advance_clk) begin
    pair_tag  <= tag_pipe[LATENCY];
    pair_sums <= pair_sums_next;
  end

  // --------------------------------------------------------------------------
  // Working sums and swap buffer
  // --------------------------------------------------------------------------

  // The buffer holds the prefetched sums of the next tile until the swap, one
  // advance after a tile's last pair, and then the finished sums until they
  // are spilled.

  logic                swap_pending;
  logic                swap;
  logic                zero_base;
  logic [SUM_BITS-1:0] working;
  logic [SUM_BITS-1:0] buffer;
  logic [SUM_BITS-1:0] base;
  logic [SUM_BITS-1:0] accumulated;

  assign swap      = advance & swap_pending & ~frame_abandon;
  assign zero_base = pair_meas & pair_tag.pair_first & pair_tag.line_first;
  assign base      = zero_base ? '0 : (swap ? buffer : working);

  always_comb begin
    accumulated = '0;
    accumulated[G_LOW +: G_BITS] = base[G_LOW +: G_BITS] + pair_sums[G_LOW +: G_BITS];
    for (int band = 0; band < BAND_COUNT; band++) begin
      accumulated[B_LOW + B_BITS * band +: B_BITS] =
        base[B_LOW + B_BITS * band +: B_BITS] + pair_sums[B_LOW + B_BITS * band +: B_BITS];
    end
    accumulated[PIXELS_LOW +: COUNT_BITS] =
      base[PIXELS_LOW +: COUNT_BITS] + pair_sums[PIXELS_LOW +: COUNT_BITS];
    accumulated[EDGES_LOW +: COUNT_BITS] =
      base[EDGES_LOW +: COUNT_BITS] + pair_sums[EDGES_LOW +: COUNT_BITS];
    accumulated[WIDTHS_LOW +: WIDTHS_BITS] =
      base[WIDTHS_LOW +: WIDTHS_BITS] + pair_sums[WIDTHS_LOW +: WIDTHS_BITS];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      swap_pending <= 1'b0;
    end else if (frame_abandon) begin
      swap_pending <= 1'b0;
    end else if (advance) begin
      swap_pending <= pair_meas & pair_tag.pair_last;
    end
  end

  logic working_clk;

  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (advance & (pair_meas | (swap_pending & ~frame_abandon))),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (pair_meas) begin
      working <= accumulated & PRESENT;
    end else begin
      working <= buffer & PRESENT;
    end
  end

  // --------------------------------------------------------------------------
  // Finished tile
  // --------------------------------------------------------------------------

  logic       tile_done;
  logic [4:0] done_col;
  logic       done_line_first;
  logic       done_line_last;

  assign tile_done = advance & pair_meas & pair_tag.pair_last;

  always_ff @(posedge advance_clk) begin
    if (pair_meas && pair_tag.pair_last) begin
      done_col        <= pair_tag.col;
      done_line_first <= pair_tag.line_first;
      done_line_last  <= pair_tag.line_last;
    end
  end

  // The job leaves in the advance that adds the tile's last pair. The final
  // sums stay in the working register for the cycle that job_valid is high.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_valid <= 1'b0;
      job_row   <= '0;
      job_col   <= '0;
      job_frame <= '0;
      job_last  <= 1'b0;
    end else begin
      job_valid <= tile_done & pair_tag.line_last & ~frame_abandon;
      if (tile_done) begin
        job_row   <= pair_tag.row;
        job_col   <= pair_tag.col;
        job_frame <= pair_tag.frame;
        job_last  <= pair_tag.line_final & (pair_tag.col == tiles_x - 5'd1);
      end
    end
  end

  assign job_sums = working;

  // --------------------------------------------------------------------------
  // Spill and prefetch sequence
  // --------------------------------------------------------------------------

  // Steps count advances after the swap. Steps 1 to 3 spill the finished
  // tile, steps 5, 7 and 9 read the tile after next, and steps 7, 9 and 11
  // move the read words into the buffer. A capture register loads in the
  // clock after each read, stalled or not, so reads are kept two advances
  // apart: a read in the next advance would replace the word before a stalled
  // move could take it.

  logic [5:0] spill_base_a;
  logic [5:0] spill_base_b;
  logic [5:0] prefetch_base_a;
  logic [5:0] prefetch_base_b;
  logic       prefetch_needed;
  logic       sequence_active;
  logic [3:0] sequence_step;
  logic [4:0] prefetch_col;
  logic       prefetch_wanted;

  always_comb begin
    if ({1'b0, done_col} + 6'd3 <= {1'b0, tiles_x}) begin
      prefetch_col    = done_col + 5'd2;
      prefetch_wanted = ~done_line_first;
    end else if (done_col + 5'd2 == tiles_x) begin
      prefetch_col    = 5'd0;
      prefetch_wanted = ~done_line_last;
    end else begin
      prefetch_col    = 5'd1;
      prefetch_wanted = ~done_line_last;
    end
  end

  always_ff @(posedge advance_clk) begin
    if (swap_pending) begin
      spill_base_a    <= 6'({1'b0, done_col} + {done_col, 1'b0});
      spill_base_b    <= 6'({done_col, 1'b0});
      prefetch_base_a <= 6'({1'b0, prefetch_col} + {prefetch_col, 1'b0});
      prefetch_base_b <= 6'({prefetch_col, 1'b0});
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefetch_needed <= 1'b0;
    end else if (swap) begin
      prefetch_needed <= prefetch_wanted;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sequence_active <= 1'b0;
      sequence_step   <= '0;
    end else if (frame_abandon) begin
      sequence_active <= 1'b0;
      sequence_step   <= '0;
    end else if (swap) begin
      sequence_active <= 1'b1;
      sequence_step   <= 4'd1;
    end else if (advance && sequence_active) begin
      sequence_step <= sequence_step + 4'd1;
      if (sequence_step == (prefetch_needed ? 4'd11 : 4'd3)) begin
        sequence_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile-sum memories
  // --------------------------------------------------------------------------

  logic        step_enable;
  logic        fetch_enable;
  logic        enable_a;
  logic        write_a;
  logic [5:0]  address_a;
  logic [63:0] write_data_a;
  logic [63:0] read_data_a;
  logic [63:0] capture_a;
  logic        enable_b;
  logic        write_b;
  logic [5:0]  address_b;
  logic [63:0] write_data_b;
  logic [63:0] read_data_b;
  logic [63:0] capture_b;

  assign step_enable  = advance & sequence_active;
  assign fetch_enable = step_enable & prefetch_needed;

  always_comb begin
    enable_a     = 1'b0;
    write_a      = 1'b0;
    address_a    = prefetch_base_a;
    write_data_a = buffer[63:0];
    enable_b     = 1'b0;
    write_b      = 1'b0;
    address_b    = prefetch_base_b;
    write_data_b = buffer[255:192];
    case (sequence_step)
      4'd1: begin
        enable_a     = step_enable;
        write_a      = 1'b1;
        address_a    = spill_base_a;
        write_data_a = buffer[63:0];
        enable_b     = step_enable;
        write_b      = 1'b1;
        address_b    = spill_base_b;
        write_data_b = buffer[255:192];
      end
      4'd2: begin
        enable_a     = step_enable;
        write_a      = 1'b1;
        address_a    = spill_base_a + 6'd1;
        write_data_a = buffer[127:64];
        enable_b     = step_enable;
        write_b      = 1'b1;
        address_b    = spill_base_b + 6'd1;
        write_data_b = {54'd0, buffer[265:256]};
      end
      4'd3: begin
        enable_a     = step_enable;
        write_a      = 1'b1;
        address_a    = spill_base_a + 6'd2;
        write_data_a = buffer[191:128];
      end
      4'd5: begin
        enable_a  = fetch_enable;
        address_a = prefetch_base_a;
        enable_b  = fetch_enable;
        address_b = prefetch_base_b;
      end
      4'd7: begin
        enable_a  = fetch_enable;
        address_a = prefetch_base_a + 6'd1;
        enable_b  = fetch_enable;
        address_b = prefetch_base_b + 6'd1;
      end
      4'd9: begin
        enable_a  = fetch_enable;
        address_a = prefetch_base_a + 6'd2;
      end
      default: begin
      end
    endcase
  end

  sram_64x64 u_sums_a (
    .clk        (clk),
    .enable     (enable_a),
    .write      (write_a),
    .address    (address_a),
    .write_data (write_data_a),
    .bit_mask   ({64{1'b1}}),
    .read_data  (read_data_a),
    .test_mode  (test_mode)
  );

  sram_64x64 u_sums_b (
    .clk        (clk),
    .enable     (enable_b),
    .write      (write_b),
    .address    (address_b),
    .write_data (write_data_b),
    .bit_mask   ({64{1'b1}}),
    .read_data  (read_data_b),
    .test_mode  (test_mode)
  );

  // Read data is captured with no logic in front, because it arrives late in
  // the cycle. The macro holds it until its next read, so each capture is
  // clocked only in the cycle after a read of its macro.
  logic read_done_a;
  logic read_done_b;
  logic capture_a_clk;
  logic capture_b_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_done_a <= 1'b0;
      read_done_b <= 1'b0;
    end else begin
      read_done_a <= enable_a & ~write_a;
      read_done_b <= enable_b & ~write_b;
    end
  end

  clock_gate u_capture_a_gate (
    .clk         (clk),
    .enable      (read_done_a),
    .test_enable (scan_en),
    .gated_clk   (capture_a_clk)
  );

  clock_gate u_capture_b_gate (
    .clk         (clk),
    .enable      (read_done_b),
    .test_enable (scan_en),
    .gated_clk   (capture_b_clk)
  );

  always_ff @(posedge capture_a_clk) begin
    capture_a <= read_data_a;
  end

  always_ff @(posedge capture_b_clk) begin
    capture_b <= read_data_b;
  end

  // Any change of a macro output outside the cycle after its read would be
  // lost, so the skipped clocks must see the output unchanged.
  always_ff @(posedge clk) begin
    if (core_rst_n && !read_done_a) begin
      assert (read_data_a === $past(read_data_a))
        else $error("tile-sum read data A changed while its capture was not clocked");
    end
    if (core_rst_n && !read_done_b) begin
      assert (read_data_b === $past(read_data_b))
        else $error("tile-sum read data B changed while its capture was not clocked");
    end
  end

  // Buffer loads
  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (advance & ((swap_pending & ~frame_abandon) | (sequence_active & prefetch_needed))),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (swap_pending && !frame_abandon) begin
      buffer <= working & PRESENT;
    end else begin
      case (sequence_step)
        4'd7: begin
          buffer[63:0]    <= capture_a & PRESENT[63:0];
          buffer[255:192] <= capture_b & PRESENT[255:192];
        end
        4'd9: begin
          buffer[127:64]  <= capture_a & PRESENT[127:64];
          buffer[265:256] <= capture_b[9:0];
        end
        4'd11: begin
          buffer[191:128] <= capture_a & PRESENT[191:128];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
