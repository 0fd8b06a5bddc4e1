// ============================================================================
// gradient.sv : Sobel gradients and gradient energy of both lanes
// ============================================================================

module gradient (
    input  logic          clk,
    input  logic          core_rst_n,
    input  logic          advance,
    input  logic          scan_en,
    input  logic [1439:0] win_pixels,
    output logic [59:0]   sobel_gx,
    output logic [89:0]   sobel_gy,
    output logic [23:0]   grad_energy0,
    output logic [23:0]   grad_energy1
);

    localparam int DELAY_FIRST = 3;
    localparam int DELAY_LAST  = 18;

    logic pipeline_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    logic [11:0] luma [9][10];

    always_comb begin
        for (int r = 0; r < 9; r++) begin
            for (int c = 0; c < 10; c++) begin
                luma[r][c] = win_pixels[16 * (10 * r + c) +: 12];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: smoothing sums
    // ------------------------------------------------------------------------

    // Column sums cover columns 2 to 7 of rows 3 to 5, row sums cover rows
    // 2 to 6 around columns 4 and 5.
    logic [13:0] column_sum [2:7];
    logic [13:0] row_sum [2:6][4:5];

    always_ff @(posedge pipeline_clk) begin
        for (int c = 2; c <= 7; c++) begin
            column_sum[c] <= 14'(luma[3][c]) + {1'b0, luma[4][c], 1'b0} + 14'(luma[5][c]);
        end
        for (int r = 2; r <= 6; r++) begin
            for (int c = 4; c <= 5; c++) begin
                row_sum[r][c] <= 14'(luma[r][c - 1]) + {1'b0, luma[r][c], 1'b0} + 14'(luma[r][c + 1]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: full-precision gradients
    // ------------------------------------------------------------------------

    logic signed [14:0] gx [3:6];
    logic signed [14:0] gy [4:5][3:5];

    always_ff @(posedge pipeline_clk) begin
        for (int c = 3; c <= 6; c++) begin
            gx[c] <= signed'({1'b0, column_sum[c + 1]}) - signed'({1'b0, column_sum[c - 1]});
        end
        for (int c = 4; c <= 5; c++) begin
            for (int r = 3; r <= 5; r++) begin
                gy[c][r] <= signed'({1'b0, row_sum[r + 1][c]}) - signed'({1'b0, row_sum[r - 1][c]});
            end
        end
    end

    always_comb begin
        for (int c = 3; c <= 6; c++) begin
            sobel_gx[15 * (c - 3) +: 15] = gx[c];
        end
        for (int c = 4; c <= 5; c++) begin
            for (int r = 3; r <= 5; r++) begin
                sobel_gy[15 * (3 * (c - 4) + r - 3) +: 15] = gy[c][r];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stages 3 to 18: truncated gradients wait for the edge lanes
    // ------------------------------------------------------------------------

    // Order: gx12 and gy12 of lane 0, then of lane 1.
    logic [11:0] truncated [DELAY_FIRST:DELAY_LAST][4];

    always_ff @(posedge pipeline_clk) begin
        truncated[DELAY_FIRST][0] <= gx[4][14:3];
        truncated[DELAY_FIRST][1] <= gy[4][4][14:3];
        truncated[DELAY_FIRST][2] <= gx[5][14:3];
        truncated[DELAY_FIRST][3] <= gy[5][4][14:3];
        for (int s = DELAY_FIRST + 1; s <= DELAY_LAST; s++) begin
            truncated[s] <= truncated[s - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 19: square partial products
    // ------------------------------------------------------------------------

    // Each value is split as 64 * high + low with a signed high part, so
    // value^2 = (high^2 << 12) + (high * low << 7) + low^2.
    logic signed [5:0]  high [4];
    logic [5:0]         low [4];
    logic [10:0]        high_square [4];
    logic signed [12:0] cross_product [4];
    logic [11:0]        low_square [4];

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            high[v] = signed'(truncated[DELAY_LAST][v][11:6]);
            low[v]  = truncated[DELAY_LAST][v][5:0];
        end
    end

    always_ff @(posedge pipeline_clk) begin
        for (int v = 0; v < 4; v++) begin
            high_square[v]   <= 11'(12'(high[v]) * 12'(high[v]));
            cross_product[v] <= 13'(high[v]) * 13'(signed'({1'b0, low[v]}));
            low_square[v]    <= 12'(low[v]) * 12'(low[v]);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 20: gradient energy
    // ------------------------------------------------------------------------

    logic signed [24:0] energy [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            energy[l] = signed'({2'b00, high_square[2 * l], 12'd0})
                      + signed'({2'b00, high_square[2 * l + 1], 12'd0})
                      + (25'(cross_product[2 * l]) <<< 7)
                      + (25'(cross_product[2 * l + 1]) <<< 7)
                      + signed'({13'd0, low_square[2 * l]})
                      + signed'({13'd0, low_square[2 * l + 1]});
        end
    end

    always_ff @(posedge pipeline_clk) begin
        grad_energy0 <= energy[0][23:0];
        grad_energy1 <= energy[1][23:0];
    end

endmodule
