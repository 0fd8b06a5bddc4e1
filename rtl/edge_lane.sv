// ============================================================================
// edge_lane.sv : edge qualification and 10-90% width of one lane
// ============================================================================

module edge_lane #(
    parameter int LANE = 0
) (
    input  logic          clk,
    input  logic          core_rst_n,
    input  logic          advance,
    input  logic          scan_en,
    input  logic [1439:0] win_pixels,
    input  logic [44:0]   sobel_gx,
    input  logic [44:0]   sobel_gy,
    input  logic [14:0]   edge_threshold,
    input  logic [7:0]    offset_limit,
    output logic          edge_hit,
    output logic [6:0]    edge_width
);

    localparam int CENTRE = 4 + LANE;

    logic pipeline_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // ------------------------------------------------------------------------
    // Restoring divide step
    // ------------------------------------------------------------------------

    // Returns {quotient bit, remainder}. The remainder must be below the
    // divisor on entry and stays below it.
    function automatic logic [16:0] divide_step(
        input logic [15:0] remainder,
        input logic [15:0] divisor
    );
        logic [16:0] doubled;
        logic [16:0] trial;
        doubled = {remainder, 1'b0};
        trial   = doubled - {1'b0, divisor};
        if (trial[16]) begin
            divide_step = {1'b0, doubled[15:0]};
        end else begin
            divide_step = {1'b1, trial[15:0]};
        end
    endfunction

    function automatic logic [13:0] magnitude(input logic signed [14:0] value);
        logic [13:0] negated;
        negated = 14'(-value);
        if (value[14]) begin
            magnitude = negated;
        end else begin
            magnitude = value[13:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Applied configuration
    // ------------------------------------------------------------------------

    logic [14:0] threshold;
    logic [7:0]  limit;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            threshold <= 15'd512;
            limit     <= 8'd16;
        end else begin
            threshold <= edge_threshold;
            limit     <= offset_limit;
        end
    end

    // ------------------------------------------------------------------------
    // Window taps
    // ------------------------------------------------------------------------

    logic [11:0] row_taps [9];
    logic [11:0] column_taps [9];
    logic        bad_taps;

    always_comb begin
        for (int k = 0; k < 9; k++) begin
            row_taps[k]    = win_pixels[16 * (40 + CENTRE - 4 + k) +: 12];
            column_taps[k] = win_pixels[16 * (10 * k + CENTRE) +: 12];
        end
        bad_taps = 1'b0;
        for (int r = 3; r <= 5; r++) begin
            for (int c = CENTRE - 1; c <= CENTRE + 1; c++) begin
                bad_taps = bad_taps | win_pixels[16 * (10 * r + c) + 12];
                bad_taps = bad_taps | win_pixels[16 * (10 * r + c) + 13];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stages 1 to 3: profiles wait for the gradients
    // ------------------------------------------------------------------------

    logic [11:0] row_profile [3][9];
    logic [11:0] column_profile [3][9];
    logic        bad_near [3];

    always_ff @(posedge pipeline_clk) begin
        row_profile[0]    <= row_taps;
        column_profile[0] <= column_taps;
        bad_near[0]       <= bad_taps;
        for (int s = 1; s < 3; s++) begin
            row_profile[s]    <= row_profile[s - 1];
            column_profile[s] <= column_profile[s - 1];
            bad_near[s]       <= bad_near[s - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: gradient magnitudes
    // ------------------------------------------------------------------------

    logic signed [14:0] gx_before;
    logic signed [14:0] gx_centre;
    logic signed [14:0] gx_after;
    logic signed [14:0] gy_before;
    logic signed [14:0] gy_centre;
    logic signed [14:0] gy_after;

    assign gx_before = sobel_gx[14:0];
    assign gx_centre = sobel_gx[29:15];
    assign gx_after  = sobel_gx[44:30];
    assign gy_before = sobel_gy[14:0];
    assign gy_centre = sobel_gy[29:15];
    assign gy_after  = sobel_gy[44:30];

    logic [13:0] ax_before;
    logic [13:0] ax_centre;
    logic [13:0] ax_after;
    logic [13:0] ay_before;
    logic [13:0] ay_centre;
    logic [13:0] ay_after;

    always_ff @(posedge pipeline_clk) begin
        ax_before <= magnitude(gx_before);
        ax_centre <= magnitude(gx_centre);
        ax_after  <= magnitude(gx_after);
        ay_before <= magnitude(gy_before);
        ay_centre <= magnitude(gy_centre);
        ay_after  <= magnitude(gy_after);
    end

    // ------------------------------------------------------------------------
    // Stage 4: orientation class and profile choice
    // ------------------------------------------------------------------------

    logic        class_h;
    logic        class_v;

    assign class_h = {1'b0, ax_centre} >= {ay_centre, 1'b0};
    assign class_v = {1'b0, ay_centre} >= {ax_centre, 1'b0};

    logic        oriented;
    logic        bad_centre;
    logic [13:0] m_minus;
    logic [13:0] m_centre;
    logic [13:0] m_plus;
    logic [11:0] profile [9];

    always_ff @(posedge pipeline_clk) begin
        oriented   <= class_h | class_v;
        bad_centre <= bad_near[2];
        if (class_h) begin
            m_minus  <= ax_before;
            m_centre <= ax_centre;
            m_plus   <= ax_after;
            profile  <= row_profile[2];
        end else begin
            m_minus  <= ay_before;
            m_centre <= ay_centre;
            m_plus   <= ay_after;
            profile  <= column_profile[2];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: suppression, fit operands and profile differences
    // ------------------------------------------------------------------------

    logic        is_candidate;
    logic [14:0] plus_minus_difference;
    logic [13:0] minus_plus_difference;
    logic [15:0] curvature;

    assign is_candidate = oriented
                        & ~bad_centre
                        & ({1'b0, m_centre} >= threshold)
                        & (m_centre > m_minus)
                        & (m_centre >= m_plus);

    assign plus_minus_difference = {1'b0, m_plus} - {1'b0, m_minus};
    assign minus_plus_difference = m_minus - m_plus;
    assign curvature = {1'b0, m_centre, 1'b0} - {2'b00, m_minus} - {2'b00, m_plus};

    logic [14:5]        candidate;
    logic [13:0]        slope;
    logic signed [12:0] rise_forward [1:8];
    logic signed [12:0] rise_reverse [1:8];

    always_ff @(posedge pipeline_clk) begin
        if (plus_minus_difference[14]) begin
            slope <= minus_plus_difference;
        end else begin
            slope <= plus_minus_difference[13:0];
        end
        for (int k = 1; k <= 8; k++) begin
            rise_forward[k] <= signed'({1'b0, profile[k]}) - signed'({1'b0, profile[0]});
            rise_reverse[k] <= signed'({1'b0, profile[8 - k]}) - signed'({1'b0, profile[8]});
        end
    end

    // The tags load on clk with the advance as enable, and every core reset
    // clears them, so that no stage is read before it has loaded.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            candidate <= '0;
        end else if (advance) begin
            candidate[5] <= is_candidate;
            for (int s = 6; s <= 14; s++) begin
                candidate[s] <= candidate[s - 1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Candidate clocks of stages 6 to 14
    // ------------------------------------------------------------------------

    // Stage s loads only when candidate[s - 1] brings an edge candidate into
    // it, and holds otherwise. Its registers are read only under candidate[s]
    // (the assertions at the end of the module check this). Each gate sits
    // below the lane gate, so its enable comes straight from a tag register.
    logic stage_clk [5:14];

    // Stage 5 has no gate of its own and loads on every advance
    assign stage_clk[5] = pipeline_clk;

    for (genvar s = 6; s <= 14; s++) begin : g_stage_gate
        clock_gate u_clock_gate (
            .clk         (pipeline_clk),
            .enable      (candidate[s - 1]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[s])
        );
    end

    // Each stage register is declared in the loop of its array, under its own
    // stage clock, so that no array is written from two clocks. The arrays
    // only carry the values, and the element just below an array's first
    // register holds the value that this register loads.

    // ------------------------------------------------------------------------
    // Stages 6 to 9: parabolic fit, q = floor(8 |n| / d)
    // ------------------------------------------------------------------------

    logic        slope_negative [4:9];
    logic [15:0] divisor [4:8];
    logic        slope_reaches;
    logic [15:0] slope_remainder_now;
    logic [16:0] fit_step [6:9];
    logic [15:0] slope_remainder [6:8];
    logic        fit_bit3 [5:9];
    logic        fit_bit2 [6:9];
    logic        fit_bit1 [7:9];
    logic        fit_bit0;
    logic [3:0]  fit_quotient;

    assign slope_negative[4] = plus_minus_difference[14];
    assign divisor[4]        = curvature;

    for (genvar s = 5; s <= 9; s++) begin : g_slope_negative
        logic stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= slope_negative[s - 1];
        end

        assign slope_negative[s] = stored;
    end

    for (genvar s = 5; s <= 8; s++) begin : g_divisor
        logic [15:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= divisor[s - 1];
        end

        assign divisor[s] = stored;
    end

    // |n| never exceeds d for a candidate, so the first quotient bit is set
    // only when they are equal and the remainder then enters the usual steps.
    assign slope_reaches = {2'b00, slope} >= divisor[5];
    assign fit_quotient  = {fit_bit3[9], fit_bit2[9], fit_bit1[9], fit_bit0};

    always_comb begin
        if (slope_reaches) begin
            slope_remainder_now = {2'b00, slope} - divisor[5];
        end else begin
            slope_remainder_now = {2'b00, slope};
        end
    end

    always_comb begin
        fit_step[6] = {slope_reaches, slope_remainder_now};
        for (int s = 7; s <= 9; s++) begin
            fit_step[s] = divide_step(slope_remainder[s - 1], divisor[s - 1]);
        end
    end

    for (genvar s = 6; s <= 8; s++) begin : g_slope_remainder
        logic [15:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= fit_step[s][15:0];
        end

        assign slope_remainder[s] = stored;
    end

    // Quotient bit 9 - s is found in stage s
    assign fit_bit3[5] = fit_step[6][16];
    assign fit_bit2[6] = fit_step[7][16];
    assign fit_bit1[7] = fit_step[8][16];

    for (genvar s = 6; s <= 9; s++) begin : g_fit_bit3
        logic stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= fit_bit3[s - 1];
        end

        assign fit_bit3[s] = stored;
    end

    for (genvar s = 7; s <= 9; s++) begin : g_fit_bit2
        logic stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= fit_bit2[s - 1];
        end

        assign fit_bit2[s] = stored;
    end

    for (genvar s = 8; s <= 9; s++) begin : g_fit_bit1
        logic stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= fit_bit1[s - 1];
        end

        assign fit_bit1[s] = stored;
    end

    always_ff @(posedge stage_clk[9]) begin
        fit_bit0 <= fit_step[9][16];
    end

    // ------------------------------------------------------------------------
    // Stage 6: oriented profile scaled by five, and both levels
    // ------------------------------------------------------------------------

    logic               rising_now;
    logic               span_now;
    logic signed [12:0] rise_now [1:8];
    logic signed [15:0] half_scaled_now [1:8];
    logic [15:0]        level90_now;

    assign rising_now  = ~rise_forward[8][12];
    assign span_now    = rise_now[8] != 13'sd0;
    assign level90_now = {1'b0, rise_now[8][11:0], 3'b000} + {4'b0000, rise_now[8][11:0]};

    always_comb begin
        for (int k = 1; k <= 8; k++) begin
            if (rising_now) begin
                rise_now[k] = rise_forward[k];
            end else begin
                rise_now[k] = rise_reverse[k];
            end
            half_scaled_now[k] = (16'(rise_now[k]) <<< 2) + 16'(rise_now[k]);
        end
    end

    logic               rising [5:9];
    logic               has_span [5:14];
    // U[k] is even, so half_scaled holds U[k] / 2 and the low bit is
    // restored where U is used.
    logic signed [15:0] half_scaled [5:7][1:8];
    logic [11:0]        level10 [5:8];
    logic [15:0]        level90 [5:8];

    assign rising[5]      = rising_now;
    assign has_span[5]    = span_now;
    assign half_scaled[5] = half_scaled_now;
    assign level10[5]     = rise_now[8][11:0];
    assign level90[5]     = level90_now;

    for (genvar s = 6; s <= 9; s++) begin : g_rising
        logic stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= rising[s - 1];
        end

        assign rising[s] = stored;
    end

    for (genvar s = 6; s <= 14; s++) begin : g_has_span
        logic stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= has_span[s - 1];
        end

        assign has_span[s] = stored;
    end

    for (genvar s = 6; s <= 7; s++) begin : g_half_scaled
        logic signed [15:0] stored [1:8];

        always_ff @(posedge stage_clk[s]) begin
            stored <= half_scaled[s - 1];
        end

        assign half_scaled[s] = stored;
    end

    for (genvar s = 6; s <= 8; s++) begin : g_level10
        logic [11:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= level10[s - 1];
        end

        assign level10[s] = stored;
    end

    for (genvar s = 6; s <= 8; s++) begin : g_level90
        logic [15:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= level90[s - 1];
        end

        assign level90[s] = stored;
    end

    // ------------------------------------------------------------------------
    // Stage 7: compare every sample with both levels
    // ------------------------------------------------------------------------

    logic [8:1] above10_now;
    logic [8:1] above90_now;
    logic [8:1] above10;
    logic [8:1] above90;

    always_comb begin
        for (int k = 1; k <= 8; k++) begin
            above10_now[k] = signed'({half_scaled[6][k], 1'b0}) > signed'({5'b00000, level10[6]});
            above90_now[k] = signed'({half_scaled[6][k], 1'b0}) > signed'({1'b0, level90[6]});
        end
    end

    always_ff @(posedge stage_clk[7]) begin
        above10 <= above10_now;
        above90 <= above90_now;
    end

    // ------------------------------------------------------------------------
    // Stage 8: first crossing of each level
    // ------------------------------------------------------------------------

    logic [8:1]         first10;
    logic [8:1]         first90;
    logic [2:0]         index10_now;
    logic [2:0]         index90_now;
    logic signed [15:0] lower10_now;
    logic signed [15:0] upper10_now;
    logic signed [15:0] lower90_now;
    logic signed [15:0] upper90_now;

    always_comb begin
        index10_now = 3'd0;
        index90_now = 3'd0;
        lower10_now = 16'sd0;
        upper10_now = 16'sd0;
        lower90_now = 16'sd0;
        upper90_now = 16'sd0;
        for (int k = 1; k <= 8; k++) begin
            first10[k] = above10[k] & ~|(above10 & 8'((1 << (k - 1)) - 1));
            first90[k] = above90[k] & ~|(above90 & 8'((1 << (k - 1)) - 1));
            if (first10[k]) begin
                index10_now = index10_now | 3'(k - 1);
                upper10_now = upper10_now | half_scaled[7][k];
                if (k > 1) begin
                    lower10_now = lower10_now | half_scaled[7][k - 1];
                end
            end
            if (first90[k]) begin
                index90_now = index90_now | 3'(k - 1);
                upper90_now = upper90_now | half_scaled[7][k];
                if (k > 1) begin
                    lower90_now = lower90_now | half_scaled[7][k - 1];
                end
            end
        end
    end

    logic [2:0]         index10 [7:13];
    logic [2:0]         index90 [7:13];
    logic signed [15:0] lower10;
    logic signed [15:0] upper10;
    logic signed [15:0] lower90;
    logic signed [15:0] upper90;

    always_ff @(posedge stage_clk[8]) begin
        lower10 <= lower10_now;
        upper10 <= upper10_now;
        lower90 <= lower90_now;
        upper90 <= upper90_now;
    end

    assign index10[7] = index10_now;
    assign index90[7] = index90_now;

    for (genvar s = 8; s <= 13; s++) begin : g_index10
        logic [2:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= index10[s - 1];
        end

        assign index10[s] = stored;
    end

    for (genvar s = 8; s <= 13; s++) begin : g_index90
        logic [2:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= index90[s - 1];
        end

        assign index90[s] = stored;
    end

    // ------------------------------------------------------------------------
    // Stage 9: interpolation operands
    // ------------------------------------------------------------------------

    // Only the low 16 bits are kept. For a profile with a span both
    // differences lie in 0 to 40950, and without one the result is masked.
    logic [15:0] numerator10;
    logic [15:0] denominator10;
    logic [15:0] numerator90;
    logic [15:0] denominator90;

    assign numerator10   = 16'(signed'({5'b00000, level10[8]}) - signed'({lower10, 1'b0}));
    assign denominator10 = {15'(upper10 - lower10), 1'b0};
    assign numerator90   = 16'(signed'({1'b0, level90[8]}) - signed'({lower90, 1'b0}));
    assign denominator90 = {15'(upper90 - lower90), 1'b0};

    logic [15:0] step10_divisor [8:12];
    logic [15:0] step90_divisor [8:12];

    assign step10_divisor[8] = denominator10;
    assign step90_divisor[8] = denominator90;

    for (genvar s = 9; s <= 12; s++) begin : g_step10_divisor
        logic [15:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= step10_divisor[s - 1];
        end

        assign step10_divisor[s] = stored;
    end

    for (genvar s = 9; s <= 12; s++) begin : g_step90_divisor
        logic [15:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= step90_divisor[s - 1];
        end

        assign step90_divisor[s] = stored;
    end

    // ------------------------------------------------------------------------
    // Stages 10 to 13: both fractions, floor(16 (L - U[i]) / (U[i+1] - U[i]))
    // ------------------------------------------------------------------------

    logic [15:0] remainder10 [9:12];
    logic [15:0] remainder90 [9:12];
    logic [3:0]  fraction10_bit [10:13];
    logic [3:0]  fraction90_bit [10:13];
    logic [3:0]  fraction10;
    logic [3:0]  fraction90;

    assign fraction10 = fraction10_bit[13];
    assign fraction90 = fraction90_bit[13];

    // Stage 9 loads the numerator as its remainder, with no quotient bit.
    logic [16:0] step10 [9:13];
    logic [16:0] step90 [9:13];

    always_comb begin
        step10[9] = {1'b0, numerator10};
        step90[9] = {1'b0, numerator90};
        for (int s = 10; s <= 13; s++) begin
            step10[s] = divide_step(remainder10[s - 1], step10_divisor[s - 1]);
            step90[s] = divide_step(remainder90[s - 1], step90_divisor[s - 1]);
        end
    end

    for (genvar s = 9; s <= 12; s++) begin : g_remainder10
        logic [15:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= step10[s][15:0];
        end

        assign remainder10[s] = stored;
    end

    for (genvar s = 9; s <= 12; s++) begin : g_remainder90
        logic [15:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= step90[s][15:0];
        end

        assign remainder90[s] = stored;
    end

    // Quotient bit b is found in stage 13 - b and only then exists.
    for (genvar s = 10; s <= 13; s++) begin : g_fraction10_bit
        logic [3:13 - s] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored[13 - s] <= step10[s][16];
            for (int b = 14 - s; b <= 3; b++) begin
                stored[b] <= fraction10_bit[s - 1][b];
            end
        end

        assign fraction10_bit[s][3:13 - s] = stored;
    end

    for (genvar s = 10; s <= 13; s++) begin : g_fraction90_bit
        logic [3:13 - s] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored[13 - s] <= step90[s][16];
            for (int b = 14 - s; b <= 3; b++) begin
                stored[b] <= fraction90_bit[s - 1][b];
            end
        end

        assign fraction90_bit[s][3:13 - s] = stored;
    end

    // ------------------------------------------------------------------------
    // Stage 10: fitted peak in the oriented frame, c = 64 + dir * q
    // ------------------------------------------------------------------------

    logic       peak_left;
    logic [6:0] peak_now;
    logic [6:0] peak [9:13];

    assign peak_left = slope_negative[9] ^ ~rising[9];

    always_comb begin
        if (peak_left) begin
            peak_now = 7'd64 - {3'b000, fit_quotient};
        end else begin
            peak_now = 7'd64 + {3'b000, fit_quotient};
        end
    end

    assign peak[9] = peak_now;

    for (genvar s = 10; s <= 13; s++) begin : g_peak
        logic [6:0] stored;

        always_ff @(posedge stage_clk[s]) begin
            stored <= peak[s - 1];
        end

        assign peak[s] = stored;
    end

    // ------------------------------------------------------------------------
    // Stage 14: crossing positions, width and midpoint error
    // ------------------------------------------------------------------------

    logic [6:0] position10;
    logic [6:0] position90;

    assign position10 = {index10[13], fraction10};
    assign position90 = {index90[13], fraction90};

    logic [6:0]        width_now;
    logic signed [9:0] midpoint_error_now;
    logic [6:0]        width;
    logic signed [9:0] midpoint_error;

    assign width_now          = position90 - position10;
    assign midpoint_error_now = signed'({3'b000, position10})
                              + signed'({3'b000, position90})
                              - signed'({2'b00, peak[13], 1'b0});

    always_ff @(posedge stage_clk[14]) begin
        width          <= width_now;
        midpoint_error <= midpoint_error_now;
    end

    // ------------------------------------------------------------------------
    // Stage 15: measured edge
    // ------------------------------------------------------------------------

    logic signed [9:0] error_bound;
    logic              centred;

    assign error_bound = signed'({1'b0, limit, 1'b0});
    assign centred     = (midpoint_error <= error_bound) & (midpoint_error >= -error_bound);

    logic [7:0] result [15:20];

    always_ff @(posedge pipeline_clk) begin
        if (candidate[14] & has_span[14] & centred) begin
            result[15] <= {1'b1, width};
        end else begin
            result[15] <= 8'd0;
        end
        for (int s = 16; s <= 20; s++) begin
            result[s] <= result[s - 1];
        end
    end

    assign edge_hit   = result[20][7];
    assign edge_width = result[20][6:0];

    // ------------------------------------------------------------------------
    // Held values of the candidate stages
    // ------------------------------------------------------------------------

    // Under candidate[s] every register of stage s must hold what it would
    // have loaded on the previous advance had its stage gate been open.
    stage6_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
        candidate[6] |-> {fit_bit3[6], slope_remainder[6], divisor[6], slope_negative[6],
                          rising[6], has_span[6], level10[6], level90[6]}
                     === $past({slope_reaches, slope_remainder_now, divisor[5], slope_negative[5],
                                rising_now, span_now, rise_now[8][11:0], level90_now}))
        else $error("edge lane %0d: stage 6 read while held", LANE);

    stage7_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
        candidate[7] |-> {slope_remainder[7], divisor[7], fit_bit3[7], fit_bit2[7], slope_negative[7],
                          rising[7], has_span[7], above10, above90, level10[7], level90[7]}
                     === $past({fit_step[7][15:0], divisor[6], fit_bit3[6], fit_step[7][16], slope_negative[6],
                                rising[6], has_span[6], above10_now, above90_now, level10[6], level90[6]}))
        else $error("edge lane %0d: stage 7 read while held", LANE);

    for (genvar k = 1; k <= 8; k++) begin : g_scaled_check
        scaled6_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
            candidate[6] |-> half_scaled[6][k] === $past(half_scaled_now[k]))
            else $error("edge lane %0d: half_scaled[6][%0d] read while held", LANE, k);

        scaled7_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
            candidate[7] |-> half_scaled[7][k] === $past(half_scaled[6][k]))
            else $error("edge lane %0d: half_scaled[7][%0d] read while held", LANE, k);
    end

    stage8_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
        candidate[8] |-> {slope_remainder[8], divisor[8], fit_bit3[8], fit_bit2[8], fit_bit1[8],
                          slope_negative[8], rising[8], has_span[8], index10[8], index90[8],
                          lower10, upper10, lower90, upper90, level10[8], level90[8]}
                     === $past({fit_step[8][15:0], divisor[7], fit_bit3[7], fit_bit2[7], fit_step[8][16],
                                slope_negative[7], rising[7], has_span[7], index10_now, index90_now,
                                lower10_now, upper10_now, lower90_now, upper90_now, level10[7], level90[7]}))
        else $error("edge lane %0d: stage 8 read while held", LANE);

    stage9_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
        candidate[9] |-> {fit_bit3[9], fit_bit2[9], fit_bit1[9], fit_bit0, slope_negative[9], rising[9],
                          has_span[9], index10[9], index90[9], remainder10[9], remainder90[9],
                          step10_divisor[9], step90_divisor[9]}
                     === $past({fit_bit3[8], fit_bit2[8], fit_bit1[8], fit_step[9][16], slope_negative[8], rising[8],
                                has_span[8], index10[8], index90[8], numerator10, numerator90,
                                denominator10, denominator90}))
        else $error("edge lane %0d: stage 9 read while held", LANE);

    for (genvar s = 10; s <= 12; s++) begin : g_divide_check
        divide_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
            candidate[s] |-> {remainder10[s], remainder90[s], step10_divisor[s], step90_divisor[s]}
                         === $past({step10[s][15:0], step90[s][15:0], step10_divisor[s - 1], step90_divisor[s - 1]}))
            else $error("edge lane %0d: stage %0d divide read while held", LANE, s);
    end

    for (genvar s = 10; s <= 13; s++) begin : g_crossing_check
        if (s == 10) begin : g_first
            crossing_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
                candidate[s] |-> {index10[s], index90[s], has_span[s], peak[s]}
                             === $past({index10[s - 1], index90[s - 1], has_span[s - 1], peak_now}))
                else $error("edge lane %0d: stage %0d read while held", LANE, s);
        end else begin : g_later
            crossing_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
                candidate[s] |-> {index10[s], index90[s], has_span[s], peak[s]}
                             === $past({index10[s - 1], index90[s - 1], has_span[s - 1], peak[s - 1]}))
                else $error("edge lane %0d: stage %0d read while held", LANE, s);
        end

        for (genvar b = 13 - s; b <= 3; b++) begin : g_bit
            if (b == 13 - s) begin : g_found
                fraction_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
                    candidate[s] |-> {fraction10_bit[s][b], fraction90_bit[s][b]}
                                 === $past({step10[s][16], step90[s][16]}))
                    else $error("edge lane %0d: stage %0d fraction bit %0d read while held", LANE, s, b);
            end else begin : g_moved
                fraction_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
                    candidate[s] |-> {fraction10_bit[s][b], fraction90_bit[s][b]}
                                 === $past({fraction10_bit[s - 1][b], fraction90_bit[s - 1][b]}))
                    else $error("edge lane %0d: stage %0d fraction bit %0d read while held", LANE, s, b);
            end
        end
    end

    stage14_loaded: assert property (@(posedge pipeline_clk) disable iff (scan_en)
        candidate[14] |-> {width, midpoint_error, has_span[14]}
                      === $past({width_now, midpoint_error_now, has_span[13]}))
        else $error("edge lane %0d: stage 14 read while held", LANE);

endmodule
