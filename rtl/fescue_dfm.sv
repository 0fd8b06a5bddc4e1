// ============================================================================
// fescue_dfm.sv : Fescue-DFM focus and lens-shift monitor
// ============================================================================

module fescue_dfm #(
  parameter int BAND_COUNT = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic [31:0] pix_data,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int MAX_BANDS = 5;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_apb_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // Configuration and events
  // --------------------------------------------------------------------------

  logic         config_apply;
  logic [4:0]   committed_tiles_x;
  logic [4:0]   committed_tiles_y;
  logic [4:0]   tiles_x;
  logic [4:0]   tiles_y;
  logic [14:0]  edge_threshold;
  logic [7:0]   offset_limit;
  logic [2:0]   gain_shift;
  logic [14:0]  sharp_limit;
  logic [14:0]  width_limit;
  logic [8:0]   blur_tiles;
  logic [3:0]   blur_frames;
  logic [39:0]  weights;
  logic [199:0] band_coefficients;

  logic         base_request;
  logic         base_write;
  logic         base_read;
  logic [8:0]   base_index;
  logic [31:0]  base_write_data;
  logic         base_acknowledge;
  logic [63:0]  base_read_data;

  logic         event_drift;
  logic         event_blur;
  logic         event_err_gap;
  logic         event_err_sof;
  logic         event_err_line;
  logic         event_overflow;

  apb_registers #(
    .BAND_COUNT (BAND_COUNT)
  ) u_apb_registers (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .event_drift       (event_drift),
    .event_blur        (event_blur),
    .event_err_gap     (event_err_gap),
    .event_err_sof     (event_err_sof),
    .event_err_line    (event_err_line),
    .event_overflow    (event_overflow),
    .config_apply      (config_apply),
    .committed_tiles_x (committed_tiles_x),
    .committed_tiles_y (committed_tiles_y),
    .tiles_x           (tiles_x),
    .tiles_y           (tiles_y),
    .edge_threshold    (edge_threshold),
    .offset_limit      (offset_limit),
    .gain_shift        (gain_shift),
    .sharp_limit       (sharp_limit),
    .width_limit       (width_limit),
    .blur_tiles        (blur_tiles),
    .blur_frames       (blur_frames),
    .weights           (weights),
    .band_coefficients (band_coefficients),
    .base_request      (base_request),
    .base_write        (base_write),
    .base_read         (base_read),
    .base_index        (base_index),
    .base_write_data   (base_write_data),
    .base_acknowledge  (base_acknowledge),
    .base_read_data    (base_read_data)
  );

  // --------------------------------------------------------------------------
  // Window cluster
  // --------------------------------------------------------------------------

  logic [5:0]    advance;
  logic [31:0]   pair_data;
  logic [9:0]    pair_index;
  logic [10:0]   pair_line;
  logic [3:0]    pair_frame;
  logic          pair_meas;
  logic [7:0]    memory_select;
  logic          memory_write;
  logic [8:0]    memory_address;
  logic [23:0]   row_source;
  logic [7:0]    row_upper;
  logic          frame_abandon;
  logic [287:0]  line_column;
  logic [1439:0] win_pixels;
  logic          win_meas;
  logic [9:0]    win_pair;
  logic [10:0]   win_line;
  logic [3:0]    win_frame;

  pixel_input u_pixel_input (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_sol           (pix_sol),
    .pix_data          (pix_data),
    .committed_tiles_x (committed_tiles_x),
    .committed_tiles_y (committed_tiles_y),
    .config_apply      (config_apply),
    .advance           (advance),
    .pair_data         (pair_data),
    .pair_index        (pair_index),
    .pair_line         (pair_line),
    .pair_frame        (pair_frame),
    .pair_meas         (pair_meas),
    .memory_select     (memory_select),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .row_source        (row_source),
    .row_upper         (row_upper),
    .frame_abandon     (frame_abandon),
    .event_err_gap     (event_err_gap),
    .event_err_sof     (event_err_sof),
    .event_err_line    (event_err_line)
  );

  line_buffer u_line_buffer (
    .clk            (clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .advance        (advance[0]),
    .pair_data      (pair_data),
    .memory_select  (memory_select),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .row_source     (row_source),
    .row_upper      (row_upper),
    .line_column    (line_column)
  );

  window u_window (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .advance       (advance[1]),
    .line_column   (line_column),
    .pair_index    (pair_index),
    .pair_line     (pair_line),
    .pair_frame    (pair_frame),
    .pair_meas     (pair_meas),
    .frame_abandon (frame_abandon),
    .win_pixels    (win_pixels),
    .win_meas      (win_meas),
    .win_pair      (win_pair),
    .win_line      (win_line),
    .win_frame     (win_frame)
  );

  // --------------------------------------------------------------------------
  // Measures
  // --------------------------------------------------------------------------

  logic [59:0]  sobel_gx;
  logic [89:0]  sobel_gy;
  logic [23:0]  grad_energy0;
  logic [23:0]  grad_energy1;
  logic [114:0] band_energy0;
  logic [114:0] band_energy1;
  logic         edge_hit0;
  logic         edge_hit1;
  logic [6:0]   edge_width0;
  logic [6:0]   edge_width1;

  gradient u_gradient (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .advance      (advance[2]),
    .scan_en      (scan_en),
    .win_pixels   (win_pixels),
    .sobel_gx     (sobel_gx),
    .sobel_gy     (sobel_gy),
    .grad_energy0 (grad_energy0),
    .grad_energy1 (grad_energy1)
  );

  for (genvar band = 0; band < BAND_COUNT; band++) begin : u_band
    band_filter #(
      .BAND (band)
    ) u_filter (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .advance      (advance[3]),
      .scan_en      (scan_en),
      .win_pixels   (win_pixels),
      .coef_k0      (band_coefficients[40 * band +: 10]),
      .coef_k1      (band_coefficients[40 * band + 10 +: 10]),
      .coef_k2      (band_coefficients[40 * band + 20 +: 10]),
      .coef_k3      (band_coefficients[40 * band + 30 +: 10]),
      .band_energy0 (band_energy0[23 * band +: 23]),
      .band_energy1 (band_energy1[23 * band +: 23])
    );
  end

  // Bands that are not built read as zero
  if (BAND_COUNT < MAX_BANDS) begin : absent_bands
    assign band_energy0[114:23 * BAND_COUNT] = '0;
    assign band_energy1[114:23 * BAND_COUNT] = '0;
  end

  // Lane 0 takes the centre at window column 4, lane 1 at column 5, so each
  // lane reads the gradient columns and rows around its own centre.
  logic [1:0]      edge_hit;
  logic [1:0][6:0] edge_width;

  for (genvar lane = 0; lane < 2; lane++) begin : u_edge
    edge_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .advance        (advance[4]),
      .scan_en        (scan_en),
      .win_pixels     (win_pixels),
      .sobel_gx       (sobel_gx[15 * lane +: 45]),
      .sobel_gy       (sobel_gy[45 * lane +: 45]),
      .edge_threshold (edge_threshold),
      .offset_limit   (offset_limit),
      .edge_hit       (edge_hit[lane]),
      .edge_width     (edge_width[lane])
    );
  end

  assign edge_hit0   = edge_hit[0];
  assign edge_hit1   = edge_hit[1];
  assign edge_width0 = edge_width[0];
  assign edge_width1 = edge_width[1];

  // --------------------------------------------------------------------------
  // Tile unit
  // --------------------------------------------------------------------------

  logic         job_valid;
  logic [265:0] job_sums;
  logic [3:0]   job_row;
  logic [4:0]   job_col;
  logic [3:0]   job_frame;
  logic         job_last;

  tile_accumulator #(
    .BAND_COUNT (BAND_COUNT)
  ) u_tile_accumulator (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .advance       (advance[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .win_meas      (win_meas),
    .win_pair      (win_pair),
    .win_line      (win_line),
    .win_frame     (win_frame),
    .frame_abandon (frame_abandon),
    .grad_energy0  (grad_energy0),
    .grad_energy1  (grad_energy1),
    .band_energy0  (band_energy0),
    .band_energy1  (band_energy1),
    .edge_hit0     (edge_hit0),
    .edge_hit1     (edge_hit1),
    .edge_width0   (edge_width0),
    .edge_width1   (edge_width1),
    .tiles_x       (tiles_x),
    .tiles_y       (tiles_y),
    .job_valid     (job_valid),
    .job_sums      (job_sums),
    .job_row       (job_row),
    .job_col       (job_col),
    .job_frame     (job_frame),
    .job_last      (job_last)
  );

  tile_statistics #(
    .BAND_COUNT (BAND_COUNT)
  ) u_tile_statistics (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_sums         (job_sums),
    .job_row          (job_row),
    .job_col          (job_col),
    .job_frame        (job_frame),
    .job_last         (job_last),
    .weights          (weights),
    .gain_shift       (gain_shift),
    .sharp_limit      (sharp_limit),
    .width_limit      (width_limit),
    .blur_tiles       (blur_tiles),
    .blur_frames      (blur_frames),
    .base_request     (base_request),
    .base_write       (base_write),
    .base_read        (base_read),
    .base_index       (base_index),
    .base_write_data  (base_write_data),
    .base_acknowledge (base_acknowledge),
    .base_read_data   (base_read_data),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .event_drift      (event_drift),
    .event_blur       (event_blur),
    .event_overflow   (event_overflow)
  );

endmodule
