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

    localparam int STAGES = 7;

    // Retime the reset for this stage
    // The core reset reaches every flip-flop of the core, so this stage takes registered copies of
    // its own, one for each group of about 500 flip-flops. The copies are released one cycle after
    // the core reset, which is safe because no advance can come in the first cycle after a reset.
    // They are kept, because synthesis would otherwise merge them with each other and with the
    // copies of the defect stage.
    localparam int RESET_WINDOW = 0;
    localparam int RESET_TAPS   = 1;
    localparam int RESET_GREEN  = 2;
    localparam int RESET_SITES  = 3;
    localparam int RESET_OUTPUT = 4;

    logic [4:0] stage_reset;

    for (genvar copy = 0; copy < 5; copy++) begin : g_stage_reset
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                stage_reset[copy] <= 1'b1;
            end else begin
                stage_reset[copy] <= 1'b0;
            end
        end
    end

    // Gate the pipeline clock
    logic enable;
    logic gated_clk;

    always_ff @(posedge clk) begin
        if (stage_reset[RESET_WINDOW]) begin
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

    // Form the window of the next pair
    /* verilator lint_off UNUSEDSIGNAL */
    logic [359:0] window_bits;
    logic [11:0]  window_row;
    logic [10:0]  window_column;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [359:0] next_window_bits;
    logic         window_valid;
    logic         window_flush;
    logic         window_sof;
    logic         window_sol;
    logic         window_eol;
    logic         window_eof;
    logic         window_next_sof;
    logic         window_next_sol;

    line_window u_line_window (
        .clk             (gated_clk),
        .reset           (stage_reset[RESET_WINDOW]),
        .in_valid        (in_valid),
        .in_flush        (in_flush),
        .in_sof          (in_sof),
        .in_sol          (in_sol),
        .in_eol          (in_eol),
        .in_data         (in_data),
        .out_window      (window_bits),
        .out_next_window (next_window_bits),
        .out_valid       (window_valid),
        .out_flush       (window_flush),
        .out_sof         (window_sof),
        .out_sol         (window_sol),
        .out_eol         (window_eol),
        .out_eof         (window_eof),
        .out_row         (window_row),
        .out_column      (window_column),
        .out_next_sof    (window_next_sof),
        .out_next_sol    (window_next_sol)
    );

    logic [11:0] next_window [5][6];

    always_comb begin
        for (int row = 0; row < 5; row++) begin
            for (int column = 0; column < 6; column++) begin
                next_window[row][column] = next_window_bits[(row * 6 + column) * 12 +: 12];
            end
        end
    end

    // Track the Bayer phase of the centre row
    // green_even puts the X site at window column 3, else at column 2.
    logic green_even;
    logic next_green_even;
    logic row_phase;
    logic red_row;

    assign row_phase       = cfg_bayer[0] ^ cfg_bayer[1];
    assign next_green_even = window_next_sof ? row_phase : green_even ^ window_next_sol;
    assign red_row         = green_even ^ ~cfg_bayer[0];

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_TAPS]) begin
            green_even <= 1'b0;
        end else begin
            green_even <= next_green_even;
        end
    end

    // Register the taps of the next pair
    // The taps are picked from the next window, so the phase and mirror multiplexers sit ahead of
    // these registers and every stage 1 adder starts from a flip-flop.
    // Sites 0 and 1 are above and below the green site, 2 and 3 the other diagonals, 4 the X site
    // beyond the green site. site_outer is the tap of sites 0 to 3 away from the centre row, and
    // g_beyond the green site on the far side of the X site.
    localparam int SITES = 5;

    logic [11:0] x_centre;
    logic [11:0] g_centre;
    logic [11:0] g_left;
    logic [11:0] g_right;
    logic [11:0] g_up;
    logic [11:0] g_down;
    logic [11:0] g_beyond;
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
    logic [11:0] site_value [SITES];
    logic [11:0] site_right [SITES];
    logic [11:0] site_outer [4];

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_TAPS]) begin
            x_centre     <= 12'd0;
            g_centre     <= 12'd0;
            g_left       <= 12'd0;
            g_right      <= 12'd0;
            g_up         <= 12'd0;
            g_down       <= 12'd0;
            g_beyond     <= 12'd0;
            x_left       <= 12'd0;
            x_right      <= 12'd0;
            x_up         <= 12'd0;
            x_down       <= 12'd0;
            y_up_left    <= 12'd0;
            y_up_right   <= 12'd0;
            y_down_left  <= 12'd0;
            y_down_right <= 12'd0;
            x_up_left    <= 12'd0;
            x_up_right   <= 12'd0;
            x_down_left  <= 12'd0;
            x_down_right <= 12'd0;
            for (int site = 0; site < SITES; site++) begin
                site_value[site] <= 12'd0;
                site_right[site] <= 12'd0;
            end
            for (int site = 0; site < 4; site++) begin
                site_outer[site] <= 12'd0;
            end
        end else if (next_green_even) begin
            x_centre      <= next_window[2][3];
            g_centre      <= next_window[2][2];
            g_left        <= next_window[2][2];
            g_right       <= next_window[2][4];
            g_up          <= next_window[1][3];
            g_down        <= next_window[3][3];
            g_beyond      <= next_window[2][4];
            x_left        <= next_window[2][1];
            x_right       <= next_window[2][5];
            x_up          <= next_window[0][3];
            x_down        <= next_window[4][3];
            y_up_left     <= next_window[1][2];
            y_up_right    <= next_window[1][4];
            y_down_left   <= next_window[3][2];
            y_down_right  <= next_window[3][4];
            x_up_left     <= next_window[0][1];
            x_up_right    <= next_window[0][5];
            x_down_left   <= next_window[4][1];
            x_down_right  <= next_window[4][5];
            site_value[0] <= next_window[1][2];
            site_value[1] <= next_window[3][2];
            site_value[2] <= next_window[1][4];
            site_value[3] <= next_window[3][4];
            site_value[4] <= next_window[2][1];
            site_right[0] <= next_window[1][1];
            site_right[1] <= next_window[3][1];
            site_right[2] <= next_window[1][5];
            site_right[3] <= next_window[3][5];
            site_right[4] <= next_window[2][0];
            site_outer[0] <= next_window[0][2];
            site_outer[1] <= next_window[4][2];
            site_outer[2] <= next_window[0][4];
            site_outer[3] <= next_window[4][4];
        end else begin
            x_centre      <= next_window[2][2];
            g_centre      <= next_window[2][3];
            g_left        <= next_window[2][1];
            g_right       <= next_window[2][3];
            g_up          <= next_window[1][2];
            g_down        <= next_window[3][2];
            g_beyond      <= next_window[2][1];
            x_left        <= next_window[2][0];
            x_right       <= next_window[2][4];
            x_up          <= next_window[0][2];
            x_down        <= next_window[4][2];
            y_up_left     <= next_window[1][1];
            y_up_right    <= next_window[1][3];
            y_down_left   <= next_window[3][1];
            y_down_right  <= next_window[3][3];
            x_up_left     <= next_window[0][0];
            x_up_right    <= next_window[0][4];
            x_down_left   <= next_window[4][0];
            x_down_right  <= next_window[4][4];
            site_value[0] <= next_window[1][3];
            site_value[1] <= next_window[3][3];
            site_value[2] <= next_window[1][1];
            site_value[3] <= next_window[3][1];
            site_value[4] <= next_window[2][4];
            site_right[0] <= next_window[1][4];
            site_right[1] <= next_window[3][4];
            site_right[2] <= next_window[1][0];
            site_right[3] <= next_window[3][0];
            site_right[4] <= next_window[2][5];
            site_outer[0] <= next_window[0][3];
            site_outer[1] <= next_window[4][3];
            site_outer[2] <= next_window[0][1];
            site_outer[3] <= next_window[4][1];
        end
    end

    // Gather the taps of the five neighbour sites
    logic [11:0] site_left [SITES];
    logic [11:0] site_up [SITES];
    logic [11:0] site_down [SITES];

    always_comb begin
        site_left[0] = g_up;
        site_up[0]   = site_outer[0];
        site_down[0] = g_centre;

        site_left[1] = g_down;
        site_up[1]   = g_centre;
        site_down[1] = site_outer[1];

        site_left[2] = g_up;
        site_up[2]   = site_outer[2];
        site_down[2] = g_beyond;

        site_left[3] = g_down;
        site_up[3]   = g_beyond;
        site_down[3] = site_outer[3];

        site_left[4] = g_centre;
        site_up[4]   = site_right[0];
        site_down[4] = site_right[1];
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
        if (stage_reset[RESET_OUTPUT]) begin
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
        if (stage_reset[RESET_GREEN]) begin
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

    // Stage 1: pair differences and outer sums
    // The +1 in across_sum and along_sum supplies the +2 of every estimate.
    logic signed [12:0] pair_difference [GRAD_DIRS];
    logic        [12:0] outer_sum [GRAD_DIRS];
    logic        [12:0] across_sum;
    logic        [12:0] along_sum;

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_GREEN]) begin
            for (int direction = 0; direction < GRAD_DIRS; direction++) begin
                pair_difference[direction] <= 13'sd0;
                outer_sum[direction]       <= 13'd0;
            end
            across_sum <= 13'd0;
            along_sum  <= 13'd0;
        end else begin
            for (int direction = 0; direction < GRAD_DIRS; direction++) begin
                pair_difference[direction] <= $signed({1'b0, pair_first[direction]}) - $signed({1'b0, pair_second[direction]});
                outer_sum[direction]       <= {1'b0, outer_first[direction]} + {1'b0, outer_second[direction]};
            end
            across_sum <= {1'b0, g_left} + {1'b0, g_right} + 13'd1;
            along_sum  <= {1'b0, g_up} + {1'b0, g_down} + 13'd1;
        end
    end

    // Stage 2: Laplacians and pair magnitudes
    logic signed [13:0] laplacian_sum [GRAD_DIRS];
    logic signed [13:0] laplacian [GRAD_DIRS];
    logic        [11:0] pair_magnitude [GRAD_DIRS];
    logic        [12:0] across_sum_2;
    logic        [12:0] along_sum_2;
    logic        [13:0] cross_sum;

    always_comb begin
        for (int direction = 0; direction < GRAD_DIRS; direction++) begin
            laplacian_sum[direction] = $signed({1'b0, x_value[1], 1'b0}) - $signed({1'b0, outer_sum[direction]});
        end
    end

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_GREEN]) begin
            for (int direction = 0; direction < GRAD_DIRS; direction++) begin
                laplacian[direction]      <= 14'sd0;
                pair_magnitude[direction] <= 12'd0;
            end
            across_sum_2 <= 13'd0;
            along_sum_2  <= 13'd0;
            cross_sum    <= 14'd0;
        end else begin
            for (int direction = 0; direction < GRAD_DIRS; direction++) begin
                laplacian[direction]      <= laplacian_sum[direction];
                pair_magnitude[direction] <= magnitude(pair_difference[direction]);
            end
            across_sum_2 <= across_sum;
            along_sum_2  <= along_sum;
            cross_sum    <= {1'b0, across_sum} + {1'b0, along_sum};
        end
    end

    // Copy the sign of each Laplacian
    // Each copy drives seven of the XOR gates ahead of the stage 3 gradient adder, so that adder
    // starts from flip-flops without a buffer tree. The copies are kept, because synthesis would
    // otherwise merge them with the sign bit of laplacian.
    logic [1:0] laplacian_negative [GRAD_DIRS];

    for (genvar direction = 0; direction < GRAD_DIRS; direction++) begin : g_laplacian_sign
        for (genvar copy = 0; copy < 2; copy++) begin : g_copy
            (* keep *)
            always_ff @(posedge gated_clk) begin
                if (stage_reset[RESET_GREEN]) begin
                    laplacian_negative[direction][copy] <= 1'b0;
                end else begin
                    laplacian_negative[direction][copy] <= laplacian_sum[direction][13];
                end
            end
        end
    end

    // Stage 3: gradients and estimates
    logic        [13:0] gradient [GRAD_DIRS];
    logic signed [13:0] estimate [GRAD_DIRS];
    logic signed [15:0] estimate_sum [GRAD_DIRS];

    always_comb begin
        estimate_sum[0] = $signed({2'b0, across_sum_2, 1'b0}) + 16'(laplacian[0]);
        estimate_sum[1] = $signed({2'b0, along_sum_2, 1'b0}) + 16'(laplacian[1]);
        for (int direction = 2; direction < GRAD_DIRS; direction++) begin
            estimate_sum[direction] = $signed({2'b0, cross_sum}) + 16'(laplacian[direction]);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_GREEN]) begin
            for (int direction = 0; direction < GRAD_DIRS; direction++) begin
                gradient[direction] <= 14'd0;
                estimate[direction] <= 14'sd0;
            end
        end else begin
            for (int direction = 0; direction < GRAD_DIRS; direction++) begin
                gradient[direction] <= add_magnitude(pair_magnitude[direction], laplacian[direction], laplacian_negative[direction]);
                estimate[direction] <= estimate_sum[direction][15:2];
            end
        end
    end

    // Stage 4: first choice between directions
    logic [11:0] first_estimate;
    logic        vertical_first;

    assign vertical_first = gradient[1] < gradient[0];

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_GREEN]) begin
            first_estimate <= 12'd0;
        end else if (vertical_first) begin
            first_estimate <= clamp(16'(estimate[1]));
        end else begin
            first_estimate <= clamp(16'(estimate[0]));
        end
    end

    // Stage 5: green at the X site
    logic [11:0] x_green [STAGES-1:5];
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
            if (stage_reset[RESET_GREEN]) begin
                first_gradient  <= 14'd0;
                second_gradient <= 14'd0;
                second_estimate <= 12'd0;
            end else begin
                first_gradient  <= vertical_first ? gradient[1] : gradient[0];
                second_gradient <= falling_first ? gradient[GRAD_DIRS - 1] : gradient[2];
                second_estimate <= falling_first ? clamp(16'(estimate[GRAD_DIRS - 1])) : clamp(16'(estimate[2]));
            end
        end

        assign chosen_green = second_gradient < first_gradient ? second_estimate : first_estimate;
    end

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_GREEN]) begin
            x_green[5] <= 12'd0;
            x_green[6] <= 12'd0;
        end else begin
            x_green[5] <= chosen_green;
            x_green[6] <= x_green[5];
        end
    end

    // Stage 1: neighbour-site differences and sums
    logic [11:0] across_difference [SITES];
    logic [11:0] along_difference [SITES];
    logic [12:0] site_across_sum [SITES];
    logic [12:0] site_along_sum [SITES];
    logic [11:0] site_value_1 [SITES];

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_SITES]) begin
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
        if (stage_reset[RESET_SITES]) begin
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
        if (stage_reset[RESET_OUTPUT]) begin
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
        if (stage_reset[RESET_OUTPUT]) begin
            near_sum  <= 14'sd0;
            other_sum <= 14'sd0;
            row_sum   <= 15'sd0;
        end else begin
            near_sum  <= 14'(site_difference[0]) + 14'(site_difference[1]) + 14'sd1;
            other_sum <= 14'(site_difference[2]) + 14'(site_difference[3]) + 14'sd1;
            row_sum   <= $signed({2'b0, g_value[3], 1'b0}) + $signed({3'b0, x_value[3]}) + 15'(site_difference[4]) + 15'sd1;
        end
    end

    // Stage 5: diagonal and column sums
    logic signed [14:0] diagonal_sum;
    logic signed [14:0] green_column_sum;
    logic signed [14:0] row_sum_5;

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_OUTPUT]) begin
            diagonal_sum     <= 15'sd0;
            green_column_sum <= 15'sd0;
            row_sum_5        <= 15'sd0;
        end else begin
            diagonal_sum     <= 15'(near_sum) + 15'(other_sum);
            green_column_sum <= $signed({2'b0, g_value[4], 1'b0}) + 15'(near_sum);
            row_sum_5        <= row_sum;
        end
    end

    // Stage 6: sums with the X-site green
    // Adding 4 times the green commutes with the shift by 2, so the diagonal sum is shifted first.
    logic signed [15:0] x_other_sum;
    logic signed [14:0] green_row_sum;
    logic signed [14:0] green_column_sum_6;

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_OUTPUT]) begin
            x_other_sum        <= 16'sd0;
            green_row_sum      <= 15'sd0;
            green_column_sum_6 <= 15'sd0;
        end else begin
            x_other_sum        <= $signed({4'b0, x_green[5]}) + 16'(diagonal_sum >>> 2);
            green_row_sum      <= row_sum_5 - $signed({3'b0, x_green[5]});
            green_column_sum_6 <= green_column_sum;
        end
    end

    // Stage 7: clamp and place the colours
    logic [11:0] x_other;
    logic [11:0] green_column_colour;
    logic [11:0] green_row_colour;
    logic [35:0] x_pixel;
    logic [35:0] green_pixel;

    always_comb begin
        x_other             = clamp(x_other_sum);
        green_column_colour = clamp(16'(green_column_sum_6 >>> 1));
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
        if (stage_reset[RESET_OUTPUT]) begin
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

    function automatic logic [11:0] magnitude(input logic signed [12:0] value);
        return value[12] ? 12'(-value) : value[11:0];
    endfunction

    // Add the magnitude of a signed value, folding its negation into the carry
    function automatic logic [13:0] add_magnitude(input logic [11:0] base, input logic [13:0] value, input logic [1:0] negative);
        logic [13:0] ones;
        ones = value ^ {{7{negative[1]}}, {7{negative[0]}}};
        return {2'b0, base} + ones + 14'(negative[0]);
    endfunction

endmodule
