// Edge-directed demosaic

module demosaic #(
    parameter int GRAD_DIRS = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        advance_next,
    input  logic        in_valid,
    input  logic        in_flush,
    input  logic        in_sof,
    input  logic        in_sol,
    input  logic        in_eol,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        in_eof,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [23:0] in_data,
    input  logic [1:0]  cfg_bayer,
    output logic        out_valid,
    output logic        out_flush,
    output logic        out_sof,
    output logic        out_sol,
    output logic        out_eol,
    output logic        out_eof,
    output logic [71:0] out_data
);

    localparam int STAGES = 6;

    // Gate the pipeline clock
    logic enable;
    logic gated_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            enable <= 1'b1;
        end else begin
            enable <= advance_next;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Form the mirrored window
    logic [359:0] window_bits;
    logic         window_valid;
    logic         window_flush;
    logic         window_sof;
    logic         window_sol;
    logic         window_eol;
    logic         window_eof;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0]  window_row;
    logic [10:0]  window_column;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         green_even;

    line_window u_line_window (
        .clk           (gated_clk),
        .reset         (reset),
        .in_valid      (in_valid),
        .in_flush      (in_flush),
        .in_sof        (in_sof),
        .in_sol        (in_sol),
        .in_eol        (in_eol),
        .in_data       (in_data),
        .row_phase     (cfg_bayer[0] ^ cfg_bayer[1]),
        .out_window    (window_bits),
        .out_valid     (window_valid),
        .out_flush     (window_flush),
        .out_sof       (window_sof),
        .out_sol       (window_sol),
        .out_eol       (window_eol),
        .out_eof       (window_eof),
        .out_row       (window_row),
        .out_column    (window_column),
        .out_row_phase (green_even)
    );

    logic [11:0] window [5][6];

    always_comb begin
        for (int row = 0; row < 5; row++) begin
            for (int column = 0; column < 6; column++) begin
                window[row][column] = window_bits[(row * 6 + column) * 12 +: 12];
            end
        end
    end

    // Find the green and X sites of the pair
    // green_even puts the X site at window column 3, else at column 2.
    logic red_row;

    assign red_row = green_even ^ ~cfg_bayer[0];

    // Take the taps around the X site
    logic [11:0] x_centre;
    logic [11:0] g_centre;
    logic [11:0] g_left;
    logic [11:0] g_right;
    logic [11:0] g_up;
    logic [11:0] g_down;
    logic [11:0] x_left;
    logic [11:0] x_right;
    logic [11:0] x_up;
    logic [11:0] x_down;
    logic [11:0] y_up_left;
    logic [11:0] y_up_right;
    logic [11:0] y_down_left;
    logic [11:0] y_down_right;
    logic [11:0] x_up_left;
    logic [11:0] x_up_right;
    logic [11:0] x_down_left;
    logic [11:0] x_down_right;

    assign x_centre     = green_even ? window[2][3] : window[2][2];
    assign g_centre     = green_even ? window[2][2] : window[2][3];
    assign g_left       = green_even ? window[2][2] : window[2][1];
    assign g_right      = green_even ? window[2][4] : window[2][3];
    assign g_up         = green_even ? window[1][3] : window[1][2];
    assign g_down       = green_even ? window[3][3] : window[3][2];
    assign x_left       = green_even ? window[2][1] : window[2][0];
    assign x_right      = green_even ? window[2][5] : window[2][4];
    assign x_up         = green_even ? window[0][3] : window[0][2];
    assign x_down       = green_even ? window[4][3] : window[4][2];
    assign y_up_left    = green_even ? window[1][2] : window[1][1];
    assign y_up_right   = green_even ? window[1][4] : window[1][3];
    assign y_down_left  = green_even ? window[3][2] : window[3][1];
    assign y_down_right = green_even ? window[3][4] : window[3][3];
    assign x_up_left    = green_even ? window[0][1] : window[0][0];
    assign x_up_right   = green_even ? window[0][5] : window[0][4];
    assign x_down_left  = green_even ? window[4][1] : window[4][0];
    assign x_down_right = green_even ? window[4][5] : window[4][4];

    // Take the taps of the five neighbour sites
    // Sites 0 and 1 are above and below the green site, 2 and 3 the other diagonals, 4 the X site beyond the green site.
    localparam int SITES = 5;

    logic [11:0] site_value [SITES];
    logic [11:0] site_left [SITES];
    logic [11:0] site_right [SITES];
    logic [11:0] site_up [SITES];
    logic [11:0] site_down [SITES];

    always_comb begin
        site_value[0] = green_even ? y_up_left : y_up_right;
        site_left[0]  = g_up;
        site_right[0] = green_even ? window[1][1] : window[1][4];
        site_up[0]    = green_even ? window[0][2] : window[0][3];
        site_down[0]  = g_centre;

        site_value[1] = green_even ? y_down_left : y_down_right;
        site_left[1]  = g_down;
        site_right[1] = green_even ? window[3][1] : window[3][4];
        site_up[1]    = g_centre;
        site_down[1]  = green_even ? window[4][2] : window[4][3];

        site_value[2] = green_even ? y_up_right : y_up_left;
        site_left[2]  = g_up;
        site_right[2] = green_even ? window[1][5] : window[1][0];
        site_up[2]    = green_even ? window[0][4] : window[0][1];
        site_down[2]  = green_even ? g_right : g_left;

        site_value[3] = green_even ? y_down_right : y_down_left;
        site_left[3]  = g_down;
        site_right[3] = green_even ? window[3][5] : window[3][0];
        site_up[3]    = green_even ? g_right : g_left;
        site_down[3]  = green_even ? window[4][4] : window[4][1];

        site_value[4] = green_even ? x_left : x_right;
        site_left[4]  = g_centre;
        site_right[4] = green_even ? window[2][0] : window[2][5];
        site_up[4]    = green_even ? window[1][1] : window[1][4];
        site_down[4]  = green_even ? window[3][1] : window[3][4];
    end

    // Group the taps of each direction
    logic [11:0] pair_first [4];
    logic [11:0] pair_second [4];
    logic [11:0] outer_first [4];
    logic [11:0] outer_second [4];

    always_comb begin
        pair_first[0]   = g_left;
        pair_second[0]  = g_right;
        outer_first[0]  = x_left;
        outer_second[0] = x_right;
        pair_first[1]   = g_up;
        pair_second[1]  = g_down;
        outer_first[1]  = x_up;
        outer_second[1] = x_down;
        pair_first[2]   = y_up_right;
        pair_second[2]  = y_down_left;
        outer_first[2]  = x_up_right;
        outer_second[2] = x_down_left;
        pair_first[3]   = y_up_left;
        pair_second[3]  = y_down_right;
        outer_first[3]  = x_up_left;
        outer_second[3] = x_down_right;
    end

    // Delay the pair flags
    logic [STAGES:1] stage_valid;
    logic [STAGES:1] stage_flush;
    logic [STAGES:1] stage_sof;
    logic [STAGES:1] stage_sol;
    logic [STAGES:1] stage_eol;
    logic [STAGES:1] stage_eof;
    logic [STAGES:1] stage_green_even;
    logic [STAGES:1] stage_red_row;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            stage_valid      <= '0;
            stage_flush      <= '0;
            stage_sof        <= '0;
            stage_sol        <= '0;
            stage_eol        <= '0;
            stage_eof        <= '0;
            stage_green_even <= '0;
            stage_red_row    <= '0;
        end else begin
            stage_valid      <= {stage_valid[STAGES-1:1], window_valid};
            stage_flush      <= {stage_flush[STAGES-1:1], window_flush};
            stage_sof        <= {stage_sof[STAGES-1:1], window_sof};
            stage_sol        <= {stage_sol[STAGES-1:1], window_sol};
            stage_eol        <= {stage_eol[STAGES-1:1], window_eol};
            stage_eof        <= {stage_eof[STAGES-1:1], window_eof};
            stage_green_even <= {stage_green_even[STAGES-1:1], green_even};
            stage_red_row    <= {stage_red_row[STAGES-1:1], red_row};
        end
    end

    assign out_valid = stage_valid[STAGES];
    assign out_flush = stage_flush[STAGES];
    assign out_sof   = stage_sof[STAGES];
    assign out_sol   = stage_sol[STAGES];
    assign out_eol   = stage_eol[STAGES];
    assign out_eof   = stage_eof[STAGES];

    // Carry the site values
    logic [11:0] x_value [STAGES-1:1];
    logic [11:0] g_value [STAGES-1:1];

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            for (int stage = 1; stage < STAGES; stage++) begin
                x_value[stage] <= 12'd0;
                g_value[stage] <= 12'd0;
            end
        end else begin
            x_value[1] <= x_centre;
            g_value[1] <= g_centre;
            for (int stage = 2; stage < STAGES; stage++) begin
                x_value[stage] <= x_value[stage - 1];
                g_value[stage] <= g_value[stage - 1];
            end
        end
    end

    // Stage 1: direction differences and Laplacians
    // The +1 in across_sum and along_sum supplies the +2 of every estimate.
    logic signed [12:0] pair_difference [GRAD_DIRS];
    logic signed [13:0] laplacian [GRAD_DIRS];
    logic        [12:0] across_sum;
    logic        [12:0] along_sum;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            for (int direction = 0; direction < GRAD_DIRS; direction++) begin
                pair_difference[direction] <= 13'sd0;
                laplacian[direction]       <= 14'sd0;
            end
            across_sum <= 13'd0;
            along_sum  <= 13'd0;
        end else begin
            for (int direction = 0; direction < GRAD_DIRS; direction++) begin
                pair_difference[direction] <= $signed({1'b0, pair_first[direction]}) - $signed({1'b0, pair_second[direction]});
                laplacian[direction]       <= $signed({1'b0, x_centre, 1'b0}) - $signed({2'b0, outer_first[direction]}) - $signed({2'b0, outer_second[direction]});
            end
            across_sum <= {1'b0, g_left} + {1'b0, g_right} + 13'd1;
            along_sum  <= {1'b0, g_up} + {1'b0, g_down} + 13'd1;
        end
    end

    // Stage 2: gradients and estimates
    logic        [13:0] gradient [GRAD_DIRS];
    logic signed [13:0] estimate [GRAD_DIRS];
    logic signed [15:0] estimate_sum [GRAD_DIRS];

    always_comb begin
        estimate_sum[0] = $signed({2'b0, across_sum, 1'b0}) + 16'(laplacian[0]);
        estimate_sum[1] = $signed({2'b0, along_sum, 1'b0}) + 16'(laplacian[1]);
        for (int direction = 2; direction < GRAD_DIRS; direction++) begin
            estimate_sum[direction] = $signed({3'b0, across_sum}) + $signed({3'b0, along_sum}) + 16'(laplacian[direction]);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            for (int direction = 0; direction < GRAD_DIRS; direction++) begin
                gradient[direction] <= 14'd0;
                estimate[direction] <= 14'sd0;
            end
        end else begin
            for (int direction = 0; direction < GRAD_DIRS; direction++) begin
                gradient[direction] <= absolute_sum(pair_difference[direction], laplacian[direction]);
                estimate[direction] <= estimate_sum[direction][15:2];
            end
        end
    end

    // Stage 3: first choice between directions
    logic [11:0] first_estimate;
    logic        vertical_first;

    assign vertical_first = gradient[1] < gradient[0];

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            first_estimate <= 12'd0;
        end else if (vertical_first) begin
            first_estimate <= clamp(16'(estimate[1]));
        end else begin
            first_estimate <= clamp(16'(estimate[0]));
        end
    end

    // Stage 4: green at the X site
    logic [11:0] x_green [STAGES-1:4];
    logic [11:0] chosen_green;

    if (GRAD_DIRS == 2) begin : g_two_directions
        assign chosen_green = first_estimate;
    end else begin : g_diagonal_directions
        logic [13:0] first_gradient;
        logic [13:0] second_gradient;
        logic [11:0] second_estimate;
        logic        falling_first;

        if (GRAD_DIRS == 4) begin : g_falling
            assign falling_first = gradient[GRAD_DIRS - 1] < gradient[2];
        end else begin : g_rising
            assign falling_first = 1'b0;
        end

        always_ff @(posedge gated_clk) begin
            if (reset) begin
                first_gradient  <= 14'd0;
                second_gradient <= 14'd0;
                second_estimate <= 12'd0;
            end else begin
                first_gradient  <= vertical_first ? gradient[1] : gradient[0];
                second_gradient <= falling_first ? gradient[GRAD_DIRS - 1] : gradient[2];
                second_estimate <= clamp(16'(falling_first ? estimate[GRAD_DIRS - 1] : estimate[2]));
            end
        end

        assign chosen_green = second_gradient < first_gradient ? second_estimate : first_estimate;
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            x_green[4] <= 12'd0;
            x_green[5] <= 12'd0;
        end else begin
            x_green[4] <= chosen_green;
            x_green[5] <= x_green[4];
        end
    end

    // Stage 1: neighbour-site differences and sums
    logic [11:0] across_difference [SITES];
    logic [11:0] along_difference [SITES];
    logic [12:0] site_across_sum [SITES];
    logic [12:0] site_along_sum [SITES];
    logic [11:0] site_value_1 [SITES];

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            for (int site = 0; site < SITES; site++) begin
                across_difference[site] <= 12'd0;
                along_difference[site]  <= 12'd0;
                site_across_sum[site]   <= 13'd0;
                site_along_sum[site]    <= 13'd0;
                site_value_1[site]      <= 12'd0;
            end
        end else begin
            for (int site = 0; site < SITES; site++) begin
                across_difference[site] <= absolute_difference(site_left[site], site_right[site]);
                along_difference[site]  <= absolute_difference(site_up[site], site_down[site]);
                site_across_sum[site]   <= {1'b0, site_left[site]} + {1'b0, site_right[site]} + 13'd1;
                site_along_sum[site]    <= {1'b0, site_up[site]} + {1'b0, site_down[site]} + 13'd1;
                site_value_1[site]      <= site_value[site];
            end
        end
    end

    // Stage 2: neighbour-site direction
    logic [11:0] site_half [SITES];
    logic [11:0] site_quarter [SITES];
    logic        site_level [SITES];
    logic [11:0] site_value_2 [SITES];
    logic [13:0] site_total [SITES];

    always_comb begin
        for (int site = 0; site < SITES; site++) begin
            site_total[site] = {1'b0, site_across_sum[site]} + {1'b0, site_along_sum[site]};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            for (int site = 0; site < SITES; site++) begin
                site_half[site]    <= 12'd0;
                site_quarter[site] <= 12'd0;
                site_level[site]   <= 1'b0;
                site_value_2[site] <= 12'd0;
            end
        end else begin
            for (int site = 0; site < SITES; site++) begin
                if (across_difference[site] < along_difference[site]) begin
                    site_half[site] <= site_across_sum[site][12:1];
                end else begin
                    site_half[site] <= site_along_sum[site][12:1];
                end
                site_quarter[site] <= site_total[site][13:2];
                site_level[site]   <= across_difference[site] == along_difference[site];
                site_value_2[site] <= site_value_1[site];
            end
        end
    end

    // Stage 3: colour differences at the neighbour sites
    logic signed [12:0] site_difference [SITES];

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            for (int site = 0; site < SITES; site++) begin
                site_difference[site] <= 13'sd0;
            end
        end else begin
            for (int site = 0; site < SITES; site++) begin
                site_difference[site] <= $signed({1'b0, site_value_2[site]}) - $signed({1'b0, site_level[site] ? site_quarter[site] : site_half[site]});
            end
        end
    end

    // Stage 4: sums that need no X-site green
    logic signed [13:0] near_sum;
    logic signed [13:0] other_sum;
    logic signed [14:0] row_sum;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            near_sum  <= 14'sd0;
            other_sum <= 14'sd0;
            row_sum   <= 15'sd0;
        end else begin
            near_sum  <= 14'(site_difference[0]) + 14'(site_difference[1]) + 14'sd1;
            other_sum <= 14'(site_difference[2]) + 14'(site_difference[3]) + 14'sd1;
            row_sum   <= $signed({2'b0, g_value[3], 1'b0}) + $signed({3'b0, x_value[3]}) + 15'(site_difference[4]) + 15'sd1;
        end
    end

    // Stage 5: sums with the X-site green
    logic signed [15:0] x_other_sum;
    logic signed [14:0] green_column_sum;
    logic signed [14:0] green_row_sum;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            x_other_sum      <= 16'sd0;
            green_column_sum <= 15'sd0;
            green_row_sum    <= 15'sd0;
        end else begin
            x_other_sum      <= $signed({2'b0, x_green[4], 2'b0}) + 16'(near_sum) + 16'(other_sum);
            green_column_sum <= $signed({2'b0, g_value[4], 1'b0}) + 15'(near_sum);
            green_row_sum    <= row_sum - $signed({3'b0, x_green[4]});
        end
    end

    // Stage 6: clamp and place the colours
    logic [11:0] x_other;
    logic [11:0] green_column_colour;
    logic [11:0] green_row_colour;
    logic [35:0] x_pixel;
    logic [35:0] green_pixel;

    always_comb begin
        x_other             = clamp(x_other_sum >>> 2);
        green_column_colour = clamp(16'(green_column_sum >>> 1));
        green_row_colour    = clamp(16'(green_row_sum >>> 1));
        if (stage_red_row[STAGES - 1]) begin
            x_pixel     = {x_value[STAGES - 1], x_green[STAGES - 1], x_other};
            green_pixel = {green_row_colour, g_value[STAGES - 1], green_column_colour};
        end else begin
            x_pixel     = {x_other, x_green[STAGES - 1], x_value[STAGES - 1]};
            green_pixel = {green_column_colour, g_value[STAGES - 1], green_row_colour};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            out_data <= 72'd0;
        end else if (stage_green_even[STAGES - 1]) begin
            out_data <= {x_pixel, green_pixel};
        end else begin
            out_data <= {green_pixel, x_pixel};
        end
    end

    // Arithmetic helpers
    function automatic logic [11:0] clamp(input logic signed [15:0] value);
        if (value < 0) begin
            return 12'd0;
        end
        if (value > 16'sd4095) begin
            return 12'd4095;
        end
        return value[11:0];
    endfunction

    function automatic logic [11:0] absolute_difference(input logic [11:0] first, input logic [11:0] second);
        logic [12:0] forward;
        logic [11:0] backward;
        forward  = {1'b0, first} - {1'b0, second};
        backward = second - first;
        return forward[12] ? backward[11:0] : forward[11:0];
    endfunction

    // Add two magnitudes, folding each negation into the one adder
    function automatic logic [13:0] absolute_sum(input logic signed [12:0] first, input logic signed [13:0] second);
        logic [13:0] first_ones;
        logic [13:0] second_ones;
        first_ones  = {14{first[12]}} ^ 14'(first);
        second_ones = {14{second[13]}} ^ second;
        return first_ones + second_ones + 14'(first[12]) + 14'(second[13]);
    endfunction

endmodule
