// Defect test and median replacement of one pixel

module defect_pixel (
    input  logic        clk,
    input  logic        reset,
    input  logic [95:0] neighbours,
    input  logic [11:0] pixel,
    input  logic        listed,
    input  logic        cfg_dynamic_en,
    input  logic [11:0] cfg_hot,
    input  logic [11:0] cfg_cold,
    output logic [11:0] out_pixel
);

    // Split the neighbours into two groups of four
    logic [11:0] first_group [4];
    logic [11:0] second_group [4];

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            first_group[index]  = neighbours[index * 12 +: 12];
            second_group[index] = neighbours[(index + 4) * 12 +: 12];
        end
    end

    // Stage 1: sort pairs within each group
    logic [11:0] first_1 [4];
    logic [11:0] second_1 [4];
    logic [11:0] pixel_1;

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int index = 0; index < 4; index++) begin
                first_1[index]  <= 12'd0;
                second_1[index] <= 12'd0;
            end
            pixel_1 <= 12'd0;
        end else begin
            for (int index = 0; index < 4; index += 2) begin
                first_1[index]      <= minimum(first_group[index], first_group[index + 1]);
                first_1[index + 1]  <= maximum(first_group[index], first_group[index + 1]);
                second_1[index]     <= minimum(second_group[index], second_group[index + 1]);
                second_1[index + 1] <= maximum(second_group[index], second_group[index + 1]);
            end
            pixel_1 <= pixel;
        end
    end

    // Stage 2: find each group's extremes
    logic [11:0] first_2 [4];
    logic [11:0] second_2 [4];
    logic [11:0] pixel_2;
    logic        listed_2;

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int index = 0; index < 4; index++) begin
                first_2[index]  <= 12'd0;
                second_2[index] <= 12'd0;
            end
            pixel_2  <= 12'd0;
            listed_2 <= 1'b0;
        end else begin
            for (int index = 0; index < 2; index++) begin
                first_2[index]      <= minimum(first_1[index], first_1[index + 2]);
                first_2[index + 2]  <= maximum(first_1[index], first_1[index + 2]);
                second_2[index]     <= minimum(second_1[index], second_1[index + 2]);
                second_2[index + 2] <= maximum(second_1[index], second_1[index + 2]);
            end
            pixel_2  <= pixel_1;
            listed_2 <= listed;
        end
    end

    // Stage 3: finish both sorts, merge the outer pairs and take the extremes
    // Position 1 and 2 of a group leave stage 2 unordered, so only the outer taps are merged here.
    logic [11:0] first_middle [2];
    logic [11:0] second_middle [2];
    logic [11:0] lower_outer [2];
    logic [11:0] upper_outer [2];
    logic [11:0] lowest;
    logic [11:0] highest;
    logic [11:0] pixel_3;
    logic signed [12:0] hot_limit;
    logic        [12:0] cold_limit;
    logic        listed_3;

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int index = 0; index < 2; index++) begin
                first_middle[index]  <= 12'd0;
                second_middle[index] <= 12'd0;
                lower_outer[index]   <= 12'd0;
                upper_outer[index]   <= 12'd0;
            end
            lowest     <= 12'd0;
            highest    <= 12'd0;
            pixel_3    <= 12'd0;
            hot_limit  <= 13'sd0;
            cold_limit <= 13'd0;
            listed_3   <= 1'b0;
        end else begin
            first_middle[0]  <= minimum(first_2[1], first_2[2]);
            first_middle[1]  <= maximum(first_2[1], first_2[2]);
            second_middle[0] <= minimum(second_2[1], second_2[2]);
            second_middle[1] <= maximum(second_2[1], second_2[2]);
            lower_outer[0]   <= minimum(first_2[0], second_2[3]);
            upper_outer[0]   <= maximum(first_2[0], second_2[3]);
            lower_outer[1]   <= minimum(first_2[3], second_2[0]);
            upper_outer[1]   <= maximum(first_2[3], second_2[0]);
            lowest           <= minimum(first_2[0], second_2[0]);
            highest          <= maximum(first_2[3], second_2[3]);
            pixel_3          <= pixel_2;
            hot_limit        <= $signed({1'b0, pixel_2}) - $signed({1'b0, cfg_hot});
            cold_limit       <= {1'b0, pixel_2} + {1'b0, cfg_cold};
            listed_3         <= listed_2;
        end
    end

    // Stage 4: merge the inner pairs and flag the pixel
    logic [11:0] lower_inner [2];
    logic [11:0] upper_inner [2];
    logic [11:0] lower_outer_top;
    logic [11:0] upper_outer_bottom;
    logic [11:0] pixel_4;
    logic        flagged_4;

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int index = 0; index < 2; index++) begin
                lower_inner[index] <= 12'd0;
                upper_inner[index] <= 12'd0;
            end
            lower_outer_top    <= 12'd0;
            upper_outer_bottom <= 12'd0;
            pixel_4            <= 12'd0;
            flagged_4          <= 1'b0;
        end else begin
            lower_inner[0]     <= minimum(first_middle[0], second_middle[1]);
            upper_inner[0]     <= maximum(first_middle[0], second_middle[1]);
            lower_inner[1]     <= minimum(first_middle[1], second_middle[0]);
            upper_inner[1]     <= maximum(first_middle[1], second_middle[0]);
            lower_outer_top    <= maximum(lower_outer[0], lower_outer[1]);
            upper_outer_bottom <= minimum(upper_outer[0], upper_outer[1]);
            pixel_4            <= pixel_3;
            flagged_4          <= listed_3 || (cfg_dynamic_en && (hot_limit > $signed({1'b0, highest}) || cold_limit < {1'b0, lowest}));
        end
    end

    // Stage 5: middle pair of the eight
    logic [11:0] lower_middle;
    logic [11:0] upper_middle;
    logic [11:0] pixel_5;
    logic        flagged_5;

    always_ff @(posedge clk) begin
        if (reset) begin
            lower_middle <= 12'd0;
            upper_middle <= 12'd0;
            pixel_5      <= 12'd0;
            flagged_5    <= 1'b0;
        end else begin
            lower_middle <= maximum_of_three(lower_outer_top, lower_inner[0], lower_inner[1]);
            upper_middle <= minimum_of_three(upper_outer_bottom, upper_inner[0], upper_inner[1]);
            pixel_5      <= pixel_4;
            flagged_5    <= flagged_4;
        end
    end

    // Stage 6: replace by the rounded median
    logic [11:0] median;

    assign median = 12'(({1'b0, lower_middle} + {1'b0, upper_middle} + 13'd1) >> 1);

    always_ff @(posedge clk) begin
        if (reset) begin
            out_pixel <= 12'd0;
        end else if (flagged_5) begin
            out_pixel <= median;
        end else begin
            out_pixel <= pixel_5;
        end
    end

    // Compare helpers
    function automatic logic [11:0] minimum(input logic [11:0] first, input logic [11:0] second);
        return second < first ? second : first;
    endfunction

    function automatic logic [11:0] maximum(input logic [11:0] first, input logic [11:0] second);
        return second > first ? second : first;
    endfunction

    // Compare all three pairs at once to keep one comparator level
    function automatic logic [11:0] maximum_of_three(input logic [11:0] first, input logic [11:0] second, input logic [11:0] third);
        logic first_over_second;
        logic first_over_third;
        logic second_over_third;
        first_over_second = first >= second;
        first_over_third  = first >= third;
        second_over_third = second >= third;
        if (first_over_second && first_over_third) begin
            return first;
        end
        return second_over_third ? second : third;
    endfunction

    function automatic logic [11:0] minimum_of_three(input logic [11:0] first, input logic [11:0] second, input logic [11:0] third);
        logic first_under_second;
        logic first_under_third;
        logic second_under_third;
        first_under_second = first <= second;
        first_under_third  = first <= third;
        second_under_third = second <= third;
        if (first_under_second && first_under_third) begin
            return first;
        end
        return second_under_third ? second : third;
    endfunction

endmodule
