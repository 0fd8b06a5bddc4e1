// ============================================================================
// band_filter.sv : separable 7-tap band filter and energy of one band
// ============================================================================

module band_filter #(
    parameter int BAND = 0
) (
    input  logic               clk,
    input  logic               core_rst_n,
    input  logic               advance,
    input  logic               scan_en,
    input  logic [1439:0]      win_pixels,
    input  logic signed [9:0]  coef_k0,
    input  logic signed [9:0]  coef_k1,
    input  logic signed [9:0]  coef_k2,
    input  logic signed [9:0]  coef_k3,
    output logic [22:0]        band_energy0,
    output logic [22:0]        band_energy1
);

    localparam int DELAY_LAST = 18;

    // Every Booth row enters the sums with its sign bit inverted, which adds
    // 2^(w-1) per row of width w. The biases remove those ten terms a group
    // so that no row is sign-extended.
    localparam logic [24:0] VERTICAL_BIAS   = 25'(-(682 << 14));
    localparam logic [27:0] HORIZONTAL_BIAS = 28'(-(682 << 17));

    logic pipeline_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // ------------------------------------------------------------------------
    // Booth row
    // ------------------------------------------------------------------------

    // Digit code {negative, two, one}. A negative row is only inverted here,
    // and its missing +1 comes from the correction term of the applied
    // coefficients.
    function automatic logic signed [17:0] booth_row(
        input logic signed [16:0] operand,
        input logic [2:0]         digit
    );
        logic signed [17:0] magnitude;
        magnitude = 18'sd0;
        if (digit[0]) begin
            magnitude = 18'(operand);
        end
        if (digit[1]) begin
            magnitude = 18'(operand) <<< 1;
        end
        booth_row = magnitude ^ {18{digit[2]}};
    endfunction

    // ------------------------------------------------------------------------
    // Applied coefficients, radix-4 Booth coded
    // ------------------------------------------------------------------------

    logic signed [9:0] coefficient [4];
    logic [2:0]        digit_next [4][5];
    logic [9:0]        correction_next [2];

    assign coefficient[0] = coef_k0;
    assign coefficient[1] = coef_k1;
    assign coefficient[2] = coef_k2;
    assign coefficient[3] = coef_k3;

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            for (int i = 0; i < 5; i++) begin
                logic [2:0] bits;
                bits[2] = coefficient[t][2 * i + 1];
                bits[1] = coefficient[t][2 * i];
                if (i == 0) begin
                    bits[0] = 1'b0;
                end else begin
                    bits[0] = coefficient[t][2 * i - 1];
                end
                digit_next[t][i][0] = bits[1] ^ bits[0];
                digit_next[t][i][1] = (bits == 3'b011) | (bits == 3'b100);
                digit_next[t][i][2] = bits[2] & ~(bits[1] & bits[0]);
            end
        end
        for (int g = 0; g < 2; g++) begin
            correction_next[g] = 10'd0;
            for (int t = 2 * g; t < 2 * g + 2; t++) begin
                for (int i = 0; i < 5; i++) begin
                    correction_next[g] = correction_next[g] + (10'(digit_next[t][i][2]) << (2 * i));
                end
            end
        end
    end

    logic [2:0] digit [4][5];
    logic [9:0] correction [2];

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int t = 0; t < 4; t++) begin
                for (int i = 0; i < 5; i++) begin
                    digit[t][i] <= 3'b000;
                end
            end
            correction[0] <= 10'd0;
            correction[1] <= 10'd0;
        end else begin
            digit      <= digit_next;
            correction <= correction_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: vertical symmetric pairs
    // ------------------------------------------------------------------------

    // Only columns 5 to 8 are filtered in each window. Together with the
    // windows of the two previous pairs of the same line they give V at
    // x - 3 to x + 4, which both lanes need.
    logic [11:0] luma [1:7][5:8];

    always_comb begin
        for (int r = 1; r <= 7; r++) begin
            for (int c = 5; c <= 8; c++) begin
                luma[r][c] = win_pixels[16 * (10 * r + c) +: 12];
            end
        end
    end

    logic [12:0] vertical_pair [5:8][4];

    always_ff @(posedge pipeline_clk) begin
        for (int c = 5; c <= 8; c++) begin
            vertical_pair[c][0] <= {1'b0, luma[4][c]};
            for (int t = 1; t < 4; t++) begin
                vertical_pair[c][t] <= 13'(luma[4 - t][c]) + 13'(luma[4 + t][c]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: vertical products of taps 0 and 1, and of taps 2 and 3
    // ------------------------------------------------------------------------

    logic [14:0] vertical_row [5:8][4][5];
    logic [24:0] vertical_group_now [5:8][2];
    logic [24:0] vertical_group [5:8][2];

    always_comb begin
        for (int c = 5; c <= 8; c++) begin
            for (int t = 0; t < 4; t++) begin
                for (int i = 0; i < 5; i++) begin
                    logic [14:0] row;
                    row = 15'(booth_row(signed'({4'd0, vertical_pair[c][t]}), digit[t][i]));
                    vertical_row[c][t][i] = {~row[14], row[13:0]};
                end
            end
            for (int g = 0; g < 2; g++) begin
                vertical_group_now[c][g] = VERTICAL_BIAS + 25'(correction[g]);
                for (int t = 2 * g; t < 2 * g + 2; t++) begin
                    for (int i = 0; i < 5; i++) begin
                        vertical_group_now[c][g] = vertical_group_now[c][g] + (25'(vertical_row[c][t][i]) << (2 * i));
                    end
                end
            end
        end
    end

    always_ff @(posedge pipeline_clk) begin
        vertical_group <= vertical_group_now;
    end

    // ------------------------------------------------------------------------
    // Stage 3: vertical pass, Vs = floor(V / 512)
    // ------------------------------------------------------------------------

    logic signed [24:0] vertical_sum [5:8];

    always_comb begin
        for (int c = 5; c <= 8; c++) begin
            vertical_sum[c] = signed'(vertical_group[c][0] + vertical_group[c][1]);
        end
    end

    // The previous windows are held beside stage 3 and shift on the same
    // advance, so they always belong to pairs n - 1 and n - 2.
    logic signed [15:0] vertical_now [5:8];
    logic signed [15:0] vertical_previous [5:8];
    logic signed [15:0] vertical_oldest [5:6];

    always_ff @(posedge pipeline_clk) begin
        for (int c = 5; c <= 8; c++) begin
            vertical_now[c]      <= vertical_sum[c][24:9];
            vertical_previous[c] <= vertical_now[c];
        end
        for (int c = 5; c <= 6; c++) begin
            vertical_oldest[c] <= vertical_previous[c];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: horizontal symmetric pairs
    // ------------------------------------------------------------------------

    // Index d holds Vs at pixel x + d.
    logic signed [15:0] across [-3:4];

    assign across[-3] = vertical_oldest[5];
    assign across[-2] = vertical_oldest[6];
    assign across[-1] = vertical_previous[5];
    assign across[0]  = vertical_previous[6];
    assign across[1]  = vertical_previous[7];
    assign across[2]  = vertical_previous[8];
    assign across[3]  = vertical_now[7];
    assign across[4]  = vertical_now[8];

    logic signed [16:0] horizontal_pair [2][4];

    always_ff @(posedge pipeline_clk) begin
        for (int l = 0; l < 2; l++) begin
            horizontal_pair[l][0] <= 17'(across[l]);
            for (int t = 1; t < 4; t++) begin
                horizontal_pair[l][t] <= 17'(across[l - t]) + 17'(across[l + t]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: horizontal products of taps 0 and 1, and of taps 2 and 3
    // ------------------------------------------------------------------------

    logic [17:0] horizontal_row [2][4][5];
    logic [27:0] horizontal_group_now [2][2];
    logic [27:0] horizontal_group [2][2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            for (int t = 0; t < 4; t++) begin
                for (int i = 0; i < 5; i++) begin
                    logic signed [17:0] row;
                    row = booth_row(horizontal_pair[l][t], digit[t][i]);
                    horizontal_row[l][t][i] = {~row[17], row[16:0]};
                end
            end
            for (int g = 0; g < 2; g++) begin
                horizontal_group_now[l][g] = HORIZONTAL_BIAS + 28'(correction[g]);
                for (int t = 2 * g; t < 2 * g + 2; t++) begin
                    for (int i = 0; i < 5; i++) begin
                        horizontal_group_now[l][g] = horizontal_group_now[l][g] + (28'(horizontal_row[l][t][i]) << (2 * i));
                    end
                end
            end
        end
    end

    always_ff @(posedge pipeline_clk) begin
        horizontal_group <= horizontal_group_now;
    end

    // ------------------------------------------------------------------------
    // Stage 6: horizontal pass
    // ------------------------------------------------------------------------

    logic signed [27:0] horizontal_sum [2];

    always_ff @(posedge pipeline_clk) begin
        for (int l = 0; l < 2; l++) begin
            horizontal_sum[l] <= signed'(horizontal_group[l][0] + horizontal_group[l][1]);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7: Fb = clamp(floor(Hb / 512), -2048, 2047)
    // ------------------------------------------------------------------------

    logic signed [18:0] scaled [2];
    logic signed [11:0] clamped [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            scaled[l] = horizontal_sum[l][27:9];
            if (scaled[l] > 19'sd2047) begin
                clamped[l] = 12'sd2047;
            end else if (scaled[l] < -19'sd2048) begin
                clamped[l] = -12'sd2048;
            end else begin
                clamped[l] = scaled[l][11:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stages 7 to 18: filter outputs wait for the edge lanes
    // ------------------------------------------------------------------------

    logic signed [11:0] output_delay [7:DELAY_LAST][2];

    always_ff @(posedge pipeline_clk) begin
        output_delay[7] <= clamped;
        for (int s = 8; s <= DELAY_LAST; s++) begin
            output_delay[s] <= output_delay[s - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 19: square partial products
    // ------------------------------------------------------------------------

    logic signed [5:0]  high [2];
    logic [5:0]         low [2];
    logic [10:0]        high_square [2];
    logic signed [12:0] cross_product [2];
    logic [11:0]        low_square [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            high[l] = output_delay[DELAY_LAST][l][11:6];
            low[l]  = output_delay[DELAY_LAST][l][5:0];
        end
    end

    always_ff @(posedge pipeline_clk) begin
        for (int l = 0; l < 2; l++) begin
            high_square[l]   <= 11'(12'(high[l]) * 12'(high[l]));
            cross_product[l] <= 13'(high[l]) * 13'(signed'({1'b0, low[l]}));
            low_square[l]    <= 12'(low[l]) * 12'(low[l]);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 20: band energy
    // ------------------------------------------------------------------------

    logic signed [23:0] energy [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            energy[l] = signed'({1'b0, high_square[l], 12'd0})
                      + (24'(cross_product[l]) <<< 7)
                      + signed'({12'd0, low_square[l]});
        end
    end

    always_ff @(posedge pipeline_clk) begin
        band_energy0 <= energy[0][22:0];
        band_energy1 <= energy[1][22:0];
    end

endmodule
