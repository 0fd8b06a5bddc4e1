// ============================================================================
// tile_statistics.sv : tile ratios, drift filter, records and output
// ============================================================================

module tile_statistics #(
  parameter int BAND_COUNT = 3
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         job_valid,
  input  logic [265:0] job_sums,
  input  logic [3:0]   job_row,
  input  logic [4:0]   job_col,
  input  logic [3:0]   job_frame,
  input  logic         job_last,

  input  logic [39:0]  weights,
  input  logic [2:0]   gain_shift,
  input  logic [14:0]  sharp_limit,
  input  logic [14:0]  width_limit,
  input  logic [8:0]   blur_tiles,
  input  logic [3:0]   blur_frames,

  input  logic         base_request,
  input  logic         base_write,
  input  logic         base_read,
  input  logic [8:0]   base_index,
  input  logic [31:0]  base_write_data,
  output logic         base_acknowledge,
  output logic [63:0]  base_read_data,

  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_ready,

  output logic         event_drift,
  output logic         event_blur,
  output logic         event_overflow
);

  localparam int MAX_BANDS = 5;

  // --------------------------------------------------------------------------
  // Job schedule
  // --------------------------------------------------------------------------

  // Cycle numbers after the job is taken. Divider slots start at 0, 9 and 18,
  // and each result is taken when the next slot starts.
  localparam logic [5:0] STEP_SLOT1  = 6'd9;
  localparam logic [5:0] STEP_SLOT2  = 6'd18;
  localparam logic [5:0] STEP_RATIOS = 6'd27;
  localparam logic [5:0] STEP_SHARP  = 6'd31;
  localparam logic [5:0] STEP_READ   = 6'd30;
  localparam logic [5:0] STEP_ERROR  = 6'd32;
  localparam logic [5:0] STEP_ROUND  = 6'd33;
  localparam logic [5:0] STEP_UPDATE = 6'd34;
  localparam logic [5:0] STEP_WRITE  = 6'd35;
  localparam logic [5:0] STEP_R0     = 6'd36;
  localparam logic [5:0] STEP_R1     = 6'd37;
  localparam logic [5:0] STEP_R2     = 6'd38;

  logic       busy;
  logic [5:0] step;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (job_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 6'd1;
      if (step == STEP_R2) begin
        busy <= 1'b0;
      end
    end
  end

  // Jobs come at least 46 cycles apart, one tile width at full rate.
  always_ff @(posedge clk) begin
    if (job_valid) begin
      assert (!busy) else $error("tile job arrived while the previous one was in progress");
    end
  end

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  logic [36:0] sum_g;
  logic [35:0] sum_b [MAX_BANDS];
  logic [13:0] edges;
  logic [13:0] pixels;
  logic [20:0] widths;
  logic [3:0]  tile_row;
  logic [4:0]  tile_col;
  logic [3:0]  tile_frame;
  logic        tile_last;
  logic [7:0]  weight [MAX_BANDS];
  logic [2:0]  gain;
  logic [14:0] limit_s;
  logic [14:0] limit_w;
  logic [8:0]  blur_limit_tiles;
  logic [3:0]  blur_limit_frames;
  logic        job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_valid),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    sum_g  <= job_sums[36:0];
    edges  <= job_sums[244:231];
    pixels <= job_sums[230:217];
    widths <= job_sums[265:245];
    gain   <= gain_shift;
    limit_s <= sharp_limit;
    limit_w <= width_limit;
    blur_limit_tiles  <= blur_tiles;
    blur_limit_frames <= blur_frames;
  end

  always_ff @(posedge job_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tile_row   <= '0;
      tile_col   <= '0;
      tile_frame <= '0;
      tile_last  <= 1'b0;
    end else begin
      tile_row   <= job_row;
      tile_col   <= job_col;
      tile_frame <= job_frame;
      tile_last  <= job_last;
    end
  end

  for (genvar band = 0; band < MAX_BANDS; band++) begin : g_band_input
    if (band < BAND_COUNT) begin : g_present
      always_ff @(posedge job_clk) begin
        sum_b[band]  <= job_sums[37 + 36 * band +: 36];
        weight[band] <= weights[8 * band +: 8];
      end
    end else begin : g_absent
      assign sum_b[band]  = '0;
      assign weight[band] = '0;
    end
  end

  logic no_data;

  assign no_data = (edges == 14'd0) | (sum_g == 37'd0);

  // --------------------------------------------------------------------------
  // Dividers
  // --------------------------------------------------------------------------

  // Divider 0 takes R0, R2 and R4, divider 1 takes R1, R3 and MEAN_W. Each
  // division is a setup cycle and eight radix-4 steps of floor(65536 A / B)
  // for A < B.

  // Every register from here to the blur run loads only while a job is busy
  logic busy_clk;

  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  logic       slot_setup;
  logic [1:0] slot;
  logic       slot_result;
  logic [1:0] result_slot;

  always_comb begin
    slot_setup  = busy & ((step == 6'd0) | (step == STEP_SLOT1) | (step == STEP_SLOT2));
    slot        = (step == STEP_SLOT2) ? 2'd2 : ((step == STEP_SLOT1) ? 2'd1 : 2'd0);
    slot_result = busy & ((step == STEP_SLOT1) | (step == STEP_SLOT2) | (step == STEP_RATIOS));
    result_slot = (step == STEP_RATIOS) ? 2'd2 : ((step == STEP_SLOT2) ? 2'd1 : 2'd0);
  end

  logic [15:0] ratio [MAX_BANDS];
  logic [15:0] mean_w;
  logic [15:0] division_result [2];
  logic [15:0] mac_operand [2];
  logic [7:0]  mac_weight [2];

  for (genvar divider = 0; divider < 2; divider++) begin : g_divider
    logic [36:0] remainder;
    logic [36:0] divisor;
    logic [38:0] divisor_triple;
    logic        divisor_zero;
    logic        saturated;
    logic [15:0] quotient;
    logic [36:0] numerator;
    logic [36:0] denominator;
    logic [38:0] remainder_times4;
    logic [39:0] less_once;
    logic [39:0] less_twice;
    logic [39:0] less_thrice;

    // Operands
    always_comb begin
      numerator   = '0;
      denominator = sum_g;
      for (int band = 0; band < MAX_BANDS; band++) begin
        if (band < BAND_COUNT && 32'(band) == 32'(2 * slot + 2'(divider))) begin
          numerator = {1'b0, sum_b[band]};
        end
      end
      if (divider == 1 && slot == 2'd2) begin
        numerator   = {16'd0, widths};
        denominator = {16'd0, edges, 7'd0};
      end
    end

    // Radix-4 step
    assign remainder_times4 = {remainder, 2'b00};
    assign less_once   = {1'b0, remainder_times4} - {3'b000, divisor};
    assign less_twice  = {1'b0, remainder_times4} - {2'b00, divisor, 1'b0};
    assign less_thrice = {1'b0, remainder_times4} - {1'b0, divisor_triple};

    always_ff @(posedge busy_clk) begin
      if (slot_setup) begin
        remainder      <= numerator;
        divisor        <= denominator;
        divisor_triple <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
        divisor_zero   <= (denominator == 37'd0);
        saturated      <= (numerator >= denominator);
      end else if (!less_thrice[39]) begin
        remainder <= less_thrice[36:0];
        quotient  <= {quotient[13:0], 2'd3};
      end else if (!less_twice[39]) begin
        remainder <= less_twice[36:0];
        quotient  <= {quotient[13:0], 2'd2};
      end else if (!less_once[39]) begin
        remainder <= less_once[36:0];
        quotient  <= {quotient[13:0], 2'd1};
      end else begin
        remainder <= remainder_times4[36:0];
        quotient  <= {quotient[13:0], 2'd0};
      end
    end

    assign division_result[divider] = divisor_zero ? 16'd0 : (saturated ? 16'hFFFF : quotient);

    // Weighted ratio into the sharpness sum
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        mac_operand[divider] <= '0;
        mac_weight[divider]  <= '0;
      end else if (slot_result) begin
        mac_operand[divider] <= division_result[divider];
        mac_weight[divider]  <= '0;
        for (int band = 0; band < MAX_BANDS; band++) begin
          if (32'(band) == 32'(2 * result_slot + 2'(divider))) begin
            mac_weight[divider] <= weight[band];
          end
        end
      end else begin
        mac_weight[divider] <= '0;
      end
    end
  end

  // Ratio and mean registers
  for (genvar band = 0; band < MAX_BANDS; band++) begin : g_ratio
    if (band < BAND_COUNT) begin : g_present
      always_ff @(posedge busy_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          ratio[band] <= '0;
        end else if (slot_result && 32'(result_slot) == 32'(band / 2)) begin
          ratio[band] <= division_result[band % 2];
        end
      end
    end else begin : g_absent
      assign ratio[band] = '0;
    end
  end

  always_ff @(posedge busy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mean_w <= '0;
    end else if (busy && step == STEP_RATIOS) begin
      mean_w <= division_result[1];
    end
  end

  // --------------------------------------------------------------------------
  // Sharpness index
  // --------------------------------------------------------------------------

  logic [19:0] product_low [2];
  logic [19:0] product_high [2];
  logic [23:0] product [2];
  logic [26:0] sharp_sum;
  logic [15:0] sharp;

  always_ff @(posedge clk) begin
    for (int divider = 0; divider < 2; divider++) begin
      product_low[divider]  <= 20'(mac_operand[divider] * mac_weight[divider][3:0]);
      product_high[divider] <= 20'(mac_operand[divider] * mac_weight[divider][7:4]);
      product[divider]      <= {4'd0, product_low[divider]} + {product_high[divider], 4'd0};
    end
  end

  always_ff @(posedge busy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sharp_sum <= '0;
      sharp     <= '0;
    end else begin
      if (busy && step == 6'd0) begin
        sharp_sum <= '0;
      end else if (busy && (step == 6'd12 || step == 6'd21 || step == 6'd30)) begin
        sharp_sum <= sharp_sum + {3'd0, product[0]} + {3'd0, product[1]};
      end
      if (busy && step == STEP_SHARP) begin
        sharp <= (sharp_sum[26:24] != 3'd0) ? 16'hFFFF : sharp_sum[23:8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Baseline store
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    BASE_IDLE,
    BASE_PENDING,
    BASE_READ_DATA,
    BASE_READ_HOLD,
    BASE_DONE
  } base_state_t;

  base_state_t base_state;
  logic        command_write;
  logic [8:0]  command_index;
  logic [31:0] command_data;
  logic        drift_owns;
  logic        drift_read;
  logic        drift_write;
  logic        host_access;
  logic        store_enable;
  logic        store_write;
  logic [8:0]  store_address;
  logic [63:0] store_write_data;
  logic [63:0] store_bit_mask;
  logic [63:0] store_read_data;
  logic [63:0] store_capture;
  logic [15:0] drift_s_new;
  logic [15:0] drift_w_new;

  // The host waits while the drift filter is between its read and its write.
  assign drift_owns  = busy & (step >= STEP_READ) & (step <= STEP_WRITE);
  assign drift_read  = busy & (step == STEP_READ);
  assign drift_write = busy & (step == STEP_WRITE) & ~no_data;
  assign host_access = (base_state == BASE_PENDING) & ~drift_owns;

  always_comb begin
    store_enable = drift_read | drift_write | host_access;
    if (drift_owns) begin
      store_write      = drift_write;
      store_address    = {tile_row, tile_col};
      store_write_data = {drift_w_new, drift_s_new, 32'd0};
      store_bit_mask   = {{32{1'b1}}, 32'd0};
    end else begin
      store_write      = command_write;
      store_address    = command_index;
      store_write_data = {32'd0, command_data};
      store_bit_mask   = {64{1'b1}};
    end
  end

  sram_512x64 u_baseline (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .bit_mask   (store_bit_mask),
    .read_data  (store_read_data),
    .test_mode  (test_mode)
  );

  // Read data arrives late in the cycle, so it is captured with no logic in
  // front. The macro holds it until its next read, so the capture is clocked
  // only in the cycle after a read.
  logic store_read_done;
  logic store_capture_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      store_read_done <= 1'b0;
    end else begin
      store_read_done <= store_enable & ~store_write;
    end
  end

  clock_gate u_store_capture_gate (
    .clk         (clk),
    .enable      (store_read_done),
    .test_enable (scan_en),
    .gated_clk   (store_capture_clk)
  );

  always_ff @(posedge store_capture_clk) begin
    store_capture <= store_read_data;
  end

  // Any change of the macro output outside the cycle after a read would be
  // lost, so the skipped clocks must see the output unchanged.
  always_ff @(posedge clk) begin
    if (core_rst_n && !store_read_done) begin
      assert (store_read_data === $past(store_read_data))
        else $error("baseline read data changed while its capture was not clocked");
    end
  end

  // Host access, core side of the four-phase handshake
  logic command_clk;
  logic read_data_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      ((base_state == BASE_IDLE) & base_request | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (base_state == BASE_READ_HOLD),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge command_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_write <= 1'b0;
      command_index <= '0;
      command_data  <= '0;
    end else begin
      command_write <= base_write;
      command_index <= base_index;
      command_data  <= base_write_data;
    end
  end

  // The read data is kept through a core reset, since the APB side may load
  // it after the acknowledge that it answers has crossed.
  always_ff @(posedge read_data_clk) begin
    base_read_data <= store_capture;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      base_state       <= BASE_IDLE;
      base_acknowledge <= 1'b0;
    end else begin
      case (base_state)
        BASE_IDLE: begin
          if (base_request) begin
            base_state <= (base_write | base_read) ? BASE_PENDING : BASE_DONE;
          end
        end
        BASE_PENDING: begin
          if (host_access) begin
            base_state <= command_write ? BASE_DONE : BASE_READ_DATA;
          end
        end
        BASE_READ_DATA: begin
          base_state <= BASE_READ_HOLD;
        end
        BASE_READ_HOLD: begin
          base_state <= BASE_DONE;
        end
        default: begin
          if (!base_request) begin
            base_state <= BASE_IDLE;
          end
        end
      endcase
      base_acknowledge <= (base_state == BASE_DONE) ? base_request
                        : (base_state == BASE_READ_HOLD) | (host_access & command_write)
                        | ((base_state == BASE_IDLE) & base_request & ~base_write & ~base_read);
    end
  end

  // --------------------------------------------------------------------------
  // Drift filter
  // --------------------------------------------------------------------------

  function automatic logic [15:0] clamp16(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Revision 2: only a drift towards defocus or shift passes its limit
  function automatic logic exceeds(input logic [15:0] value, input logic [14:0] limit);
    logic signed [16:0] wide;
    logic signed [16:0] bound;
    wide  = {value[15], value};
    bound = {2'b00, limit};
    return wide > bound;
  endfunction

  logic [15:0] base_s;
  logic [15:0] base_w;
  logic [15:0] drift_s_old;
  logic [15:0] drift_w_old;
  logic [15:0] error_s;
  logic [15:0] error_w;
  logic [17:0] rounded_s;
  logic [17:0] rounded_w;
  logic [17:0] half;
  logic        tile_event;

  assign base_s = store_capture[15:0];
  assign base_w = store_capture[31:16];
  assign half   = (gain == 3'd0) ? 18'd0 : (18'd1 << (gain - 3'd1));

  always_ff @(posedge busy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drift_s_old <= '0;
      drift_w_old <= '0;
      error_s     <= '0;
      error_w     <= '0;
      rounded_s   <= '0;
      rounded_w   <= '0;
      drift_s_new <= '0;
      drift_w_new <= '0;
      tile_event  <= 1'b0;
    end else begin
      if (busy && step == STEP_ERROR) begin
        drift_s_old <= store_capture[47:32];
        drift_w_old <= store_capture[63:48];
        error_s     <= clamp16({1'b0, base_s} - {1'b0, sharp});
        error_w     <= clamp16({1'b0, mean_w} - {1'b0, base_w});
      end
      if (busy && step == STEP_ROUND) begin
        rounded_s <= {{2{error_s[15]}}, error_s} - {{2{drift_s_old[15]}}, drift_s_old} + half;
        rounded_w <= {{2{error_w[15]}}, error_w} - {{2{drift_w_old[15]}}, drift_w_old} + half;
      end
      if (busy && step == STEP_UPDATE) begin
        if (no_data) begin
          drift_s_new <= drift_s_old;
          drift_w_new <= drift_w_old;
        end else if (gain == 3'd0) begin
          drift_s_new <= error_s;
          drift_w_new <= error_w;
        end else begin
          drift_s_new <= drift_s_old + 16'($signed(rounded_s) >>> gain);
          drift_w_new <= drift_w_old + 16'($signed(rounded_w) >>> gain);
        end
      end
      if (busy && step == STEP_WRITE) begin
        tile_event <= ~no_data & (exceeds(drift_s_new, limit_s) | exceeds(drift_w_new, limit_w));
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_drift <= 1'b0;
    end else begin
      event_drift <= busy & (step == STEP_WRITE) & ~no_data
                   & (exceeds(drift_s_new, limit_s) | exceeds(drift_w_new, limit_w));
    end
  end

  // --------------------------------------------------------------------------
  // Blur run
  // --------------------------------------------------------------------------

  logic [8:0] zero_tiles;
  logic [3:0] blur_run;
  logic [3:0] blur_run_next;
  logic       blurred;

  assign blurred       = (blur_limit_tiles != 9'd0) & (zero_tiles >= blur_limit_tiles);
  assign blur_run_next = blurred ? ((blur_run == 4'd15) ? 4'd15 : blur_run + 4'd1) : 4'd0;

  always_ff @(posedge busy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      zero_tiles <= '0;
      blur_run   <= '0;
    end else begin
      if (busy && step == STEP_R0) begin
        zero_tiles <= ((tile_row == 4'd0 && tile_col == 5'd0) ? 9'd0 : zero_tiles)
                    + {8'd0, edges == 14'd0};
      end
      if (busy && step == STEP_R1 && tile_last) begin
        blur_run <= blur_run_next;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_blur <= 1'b0;
    end else begin
      event_blur <= busy & (step == STEP_R1) & tile_last & (blur_run_next != blur_run)
                  & (blur_run_next == blur_limit_frames) & (blur_limit_frames != 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Record FIFO
  // --------------------------------------------------------------------------

  logic [63:0] record_0;
  logic [63:0] record_1;
  logic [63:0] record_2;
  logic        report_accepted;
  logic        push;
  logic        pop;
  logic [63:0] push_data;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  fill;
  logic        fifo_ready;
  logic [63:0] fifo_head;

  assign record_0 = {2'b00, tile_event, no_data, tile_frame, tile_row, tile_col, 1'b0,
                     edges, mean_w, sharp};
  assign record_1 = {ratio[3], ratio[2], ratio[1], ratio[0]};
  assign record_2 = {2'b10, pixels, drift_w_new, drift_s_new, ratio[4]};

  // The free places are checked once, at the first record. Only pops can
  // happen while the other two are written.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      report_accepted <= 1'b0;
      event_overflow  <= 1'b0;
    end else begin
      event_overflow <= busy & (step == STEP_R0) & (fill > 6'd29);
      if (busy && step == STEP_R0) begin
        report_accepted <= (fill <= 6'd29);
      end
    end
  end

  always_comb begin
    push      = 1'b0;
    push_data = record_0;
    if (busy && step == STEP_R0) begin
      push = (fill <= 6'd29);
    end else if (busy && step == STEP_R1) begin
      push      = report_accepted;
      push_data = record_1;
    end else if (busy && step == STEP_R2) begin
      push      = report_accepted;
      push_data = record_2;
    end
  end

  logic [31:0][63:0] fifo_words;

  assign fifo_ready = (fill != 6'd0);
  assign fifo_head  = fifo_words[read_pointer];

  // Each entry is a register of its own behind its own gate, read through
  // the multiplexer on read_pointer, so that no array is written from
  // several clocks.
  for (genvar entry = 0; entry < 32; entry++) begin : g_fifo_entry
    logic        entry_clk;
    logic [63:0] word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign fifo_words[entry] = word;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      fill <= fill + {5'd0, push} - {5'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  // rec_ready is used only as the load enable of this stage. The FIFO pops on
  // registered state alone, into rec_data or into the next-word register.

  logic        load;
  logic        next_valid;
  logic [63:0] next_data;

  assign load = ~rec_valid | rec_ready;
  assign pop  = fifo_ready & ~next_valid;

  // The next-word gate takes rec_ready as it stands, like the stage itself
  logic next_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      ((pop & ~load) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_data <= '0;
    end else begin
      next_data <= fifo_head;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rec_valid  <= 1'b0;
      rec_data   <= '0;
      next_valid <= 1'b0;
    end else if (load) begin
      if (next_valid) begin
        rec_valid  <= 1'b1;
        rec_data   <= next_data;
        next_valid <= 1'b0;
      end else begin
        rec_valid  <= fifo_ready;
        rec_data   <= fifo_head;
      end
    end else if (pop) begin
      next_valid <= 1'b1;
    end
  end

endmodule
