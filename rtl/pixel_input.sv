// ============================================================================
// pixel_input.sv : pixel pin stage, frame control and advance enable
// ============================================================================

module pixel_input (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic [31:0] pix_data,
  input  logic [4:0]  committed_tiles_x,
  input  logic [4:0]  committed_tiles_y,
  output logic        config_apply,
  output logic [5:0]  advance,
  output logic [31:0] pair_data,
  output logic [9:0]  pair_index,
  output logic [10:0] pair_line,
  output logic [3:0]  pair_frame,
  output logic        pair_meas,
  output logic [7:0]  memory_select,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [23:0] row_source,
  output logic [7:0]  row_upper,
  output logic        frame_abandon,
  output logic        event_err_gap,
  output logic        event_err_sof,
  output logic        event_err_line
);

  localparam logic [6:0] FRAME_GAP_LOAD = 7'd127;
  localparam logic [5:0] DRAIN_CYCLES   = 6'd40;

  typedef enum logic [1:0] {
    IDLE       = 2'd0,
    IN_FRAME   = 2'd1,
    DISCARDING = 2'd2
  } frame_state_t;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        pin_valid_q;
  logic        pin_sof_q;
  logic        pin_sol_q;
  logic [31:0] pin_data_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_valid_q <= 1'b0;
      pin_sof_q   <= 1'b0;
      pin_sol_q   <= 1'b0;
    end else begin
      pin_valid_q <= pix_valid;
      pin_sof_q   <= pix_sof;
      pin_sol_q   <= pix_sol;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= pix_data;
  end

  // --------------------------------------------------------------------------
  // Start-up window
  // --------------------------------------------------------------------------

  // The input stays closed for two edges after the core reset ends. With the
  // two synchronizer stages, the pairs sampled at the first three edges after
  // rst_n rises are then ignored.
  logic [1:0] startup_q;
  logic       pair_present;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      startup_q <= 2'b00;
    end else begin
      startup_q <= {startup_q[0], 1'b1};
    end
  end

  assign pair_present = pin_valid_q & startup_q[1];

  // --------------------------------------------------------------------------
  // Frame state and input cases
  // --------------------------------------------------------------------------

  frame_state_t state_q;
  logic [6:0]   gap_count_q;
  logic [5:0]   drain_count_q;
  logic [9:0]   next_pair_q;
  logic [10:0]  next_line_q;
  logic [9:0]   last_pair_q;
  logic [9:0]   last_meas_pair_q;
  logic [10:0]  last_line_q;
  logic [3:0]   frame_count_q;

  logic in_gap;
  logic line_start_expected;
  logic line_end;
  logic frame_end;
  logic start_frame;
  logic take_pair;
  logic accept;
  logic frame_done;
  logic error_gap;
  logic error_sof;
  logic error_line;
  logic draining;
  logic advance_next;
  logic meas_position;

  assign in_gap              = gap_count_q != 7'd0;
  assign line_start_expected = next_pair_q == 10'd0;
  assign line_end            = next_pair_q == last_pair_q;
  assign frame_end           = next_line_q == last_line_q;

  always_comb begin
    start_frame = 1'b0;
    take_pair   = 1'b0;
    error_gap   = 1'b0;
    error_sof   = 1'b0;
    error_line  = 1'b0;
    if (pair_present) begin
      case (state_q)
        IN_FRAME: begin
          if (pin_sof_q) begin
            error_sof   = 1'b1;
            start_frame = 1'b1;
          end else if (pin_sol_q != line_start_expected) begin
            error_line = 1'b1;
          end else begin
            take_pair = 1'b1;
          end
        end
        DISCARDING: begin
          start_frame = pin_sof_q;
        end
        default: begin
          if (pin_sof_q && !in_gap) begin
            start_frame = 1'b1;
          end else begin
            error_gap = 1'b1;
          end
        end
      endcase
    end
  end

  assign accept       = start_frame | take_pair;
  assign frame_done   = take_pair & line_end & frame_end;
  assign draining     = drain_count_q != 6'd0;
  assign advance_next = accept | draining;
  assign config_apply = start_frame;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
    end else if (start_frame) begin
      state_q <= IN_FRAME;
    end else if (frame_done) begin
      state_q <= IDLE;
    end else if (error_line) begin
      state_q <= DISCARDING;
    end
  end

  // --------------------------------------------------------------------------
  // Frame gap and drain counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gap_count_q <= 7'd0;
    end else if (frame_done) begin
      gap_count_q <= FRAME_GAP_LOAD;
    end else if (in_gap) begin
      gap_count_q <= gap_count_q - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_count_q <= 6'd0;
    end else if (frame_done) begin
      drain_count_q <= DRAIN_CYCLES;
    end else if (draining) begin
      drain_count_q <= drain_count_q - 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame size
  // --------------------------------------------------------------------------

  // Pairs per line are 48 per tile column and lines are 96 per tile row.
  logic [9:0]  frame_pairs;
  logic [10:0] frame_lines;

  assign frame_pairs = {committed_tiles_x, 5'd0} + {1'b0, committed_tiles_x, 4'd0};
  assign frame_lines = {committed_tiles_y, 6'd0} + {1'b0, committed_tiles_y, 5'd0};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_pair_q      <= 10'd0;
      last_meas_pair_q <= 10'd0;
      last_line_q      <= 11'd0;
    end else if (start_frame) begin
      last_pair_q      <= frame_pairs - 10'd1;
      last_meas_pair_q <= frame_pairs - 10'd3;
      last_line_q      <= frame_lines - 11'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Position and frame number
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_pair_q <= 10'd0;
      next_line_q <= 11'd0;
    end else if (start_frame) begin
      next_pair_q <= 10'd1;
      next_line_q <= 11'd0;
    end else if (take_pair && line_end) begin
      next_pair_q <= 10'd0;
      next_line_q <= next_line_q + 11'd1;
    end else if (take_pair) begin
      next_pair_q <= next_pair_q + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count_q <= 4'd0;
    end else if (start_frame) begin
      frame_count_q <= frame_count_q + 4'd1;
    end
  end

  // The centre of the window that this pair completes lies two pairs to the
  // left and four lines up, so its bounds are checked here on the pair.
  assign meas_position = (next_pair_q >= 10'd2) &
                         (next_pair_q <= last_meas_pair_q) &
                         (next_line_q >= 11'd8);

  // --------------------------------------------------------------------------
  // Pair stage
  // --------------------------------------------------------------------------

  logic [31:0] pair_data_q;
  logic [9:0]  pair_index_q;
  logic [10:0] pair_line_q;
  logic [3:0]  pair_frame_q;
  logic        pair_meas_q;

  // The pair data is read only in the cycle after its pair was accepted, so
  // it loads every cycle and keeps the accept decision off its 32 enables.
  always_ff @(posedge clk) begin
    pair_data_q <= pin_data_q;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_index_q <= 10'd0;
      pair_line_q  <= 11'd0;
      pair_frame_q <= 4'd0;
    end else if (start_frame) begin
      pair_index_q <= 10'd0;
      pair_line_q  <= 11'd0;
      pair_frame_q <= frame_count_q;
    end else if (take_pair) begin
      pair_index_q <= next_pair_q;
      pair_line_q  <= next_line_q;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_meas_q <= 1'b0;
    end else begin
      pair_meas_q <= take_pair & meas_position;
    end
  end

  assign pair_data  = pair_data_q;
  assign pair_index = pair_index_q;
  assign pair_line  = pair_line_q;
  assign pair_frame = pair_frame_q;
  assign pair_meas  = pair_meas_q;

  // --------------------------------------------------------------------------
  // Line memory controls
  // --------------------------------------------------------------------------

  // The memory pins and the row rotation have registers of their own, apart
  // from the pair tags, so that no register fans out to every row. All but
  // the select load every cycle, because they are read only in the cycle
  // after an accepted pair.

  // An even pair reads the next word of every line, and an odd pair writes
  // both pairs of the word into the memory of the oldest line. The last word
  // of a line reads word 0 ahead for the next line.
  logic       pair_odd;
  logic [2:0] pair_slot;
  logic [8:0] pair_word;
  logic       word_last;
  logic [8:0] read_address;

  logic [7:0]      memory_select_q;
  logic            memory_write_q;
  logic [8:0]      memory_address_q;
  logic [7:0][2:0] row_source_q;
  logic [7:0]      row_upper_q;

  assign pair_odd     = ~start_frame & next_pair_q[0];
  assign pair_slot    = start_frame ? 3'd0 : next_line_q[2:0];
  assign pair_word    = start_frame ? 9'd0 : next_pair_q[9:1];
  assign word_last    = ~start_frame & (next_pair_q[9:1] == last_pair_q[9:1]);
  assign read_address = word_last ? 9'd0 : pair_word + 9'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_select_q <= 8'd0;
    end else begin
      for (int line = 0; line < 8; line++) begin
        memory_select_q[line] <= accept & (~pair_odd | (pair_slot == 3'(line)));
      end
    end
  end

  // Line y is kept in memory y mod 8, so row r of the column that line y
  // completes (line y - 8 + r) is read from memory (y + r) mod 8.
  always_ff @(posedge clk) begin
    memory_write_q   <= pair_odd;
    memory_address_q <= pair_odd ? pair_word : read_address;
    for (int row = 0; row < 8; row++) begin
      row_source_q[row] <= pair_slot + 3'(row);
      row_upper_q[row]  <= pair_odd;
    end
  end

  assign memory_select  = memory_select_q;
  assign memory_write   = memory_write_q;
  assign memory_address = memory_address_q;
  assign row_source     = row_source_q;
  assign row_upper      = row_upper_q;

  // --------------------------------------------------------------------------
  // Advance enable copies
  // --------------------------------------------------------------------------

  // Six equal registers, one per unit region, all loaded from advance_next.
  logic [5:0] adv_copy_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adv_copy_q <= 6'd0;
    end else begin
      adv_copy_q <= {6{advance_next}};
    end
  end

  assign advance = adv_copy_q;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic frame_abandon_q;
  logic event_err_gap_q;
  logic event_err_sof_q;
  logic event_err_line_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_abandon_q  <= 1'b0;
      event_err_gap_q  <= 1'b0;
      event_err_sof_q  <= 1'b0;
      event_err_line_q <= 1'b0;
    end else begin
      frame_abandon_q  <= error_sof | error_line;
      event_err_gap_q  <= error_gap;
      event_err_sof_q  <= error_sof;
      event_err_line_q <= error_line;
    end
  end

  assign frame_abandon  = frame_abandon_q;
  assign event_err_gap  = event_err_gap_q;
  assign event_err_sof  = event_err_sof_q;
  assign event_err_line = event_err_line_q;

endmodule
