// Column gain and offset

module column_gain (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        advance_next,
    input  logic        table_pending,
    input  logic        table_strobe_gain,
    input  logic        table_write,
    input  logic [11:0] table_index,
    input  logic [31:0] table_wdata,
    output logic [31:0] gain_rdata,
    input  logic        cfg_gain_en,
    input  logic        in_valid,
    input  logic        in_flush,
    input  logic        in_sof,
    input  logic        in_sol,
    input  logic        in_eol,
    input  logic        in_eof,
    input  logic [23:0] in_data,
    input  logic [10:0] in_index,
    output logic        out_valid,
    output logic        out_flush,
    output logic        out_sof,
    output logic        out_sol,
    output logic        out_eol,
    output logic        out_eof,
    output logic [23:0] out_data
);

    localparam int STAGES = 6;

    // Select the multiple of a pixel that two gain bits call for
    function automatic logic [13:0] pixel_multiple(input logic [1:0] digit, input logic [11:0] pixel, input logic [13:0] triple);
        case (digit)
            2'd0:    pixel_multiple = 14'd0;
            2'd1:    pixel_multiple = {2'd0, pixel};
            2'd2:    pixel_multiple = {1'b0, pixel, 1'b0};
            default: pixel_multiple = triple;
        endcase
    endfunction

    // Region enables
    logic pipe_enable;
    logic table_enable;

    always_ff @(posedge clk) begin
        if (reset) begin
            pipe_enable  <= 1'b1;
            table_enable <= 1'b1;
        end else begin
            pipe_enable  <= advance_next;
            table_enable <= advance_next || table_pending;
        end
    end

    logic pipe_clk;
    logic table_clk;

    clock_gate u_gate_pipe (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    clock_gate u_gate_table (
        .clk         (clk),
        .enable      (table_enable),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    // Gain tables
    logic [10:0] table_address;
    logic [38:0] table_word;
    logic [38:0] even_entry;
    logic [38:0] odd_entry;

    assign table_address = table_strobe_gain ? table_index[11:1] : in_index;
    assign table_word    = {15'd0, table_wdata[27:16], table_wdata[11:0]};

    ram_1p_2048x39 u_table_even (
        .clk          (table_clk),
        .address      (table_address),
        .write_enable (table_strobe_gain && table_write && !table_index[0]),
        .write_data   (table_word),
        .read_data    (even_entry)
    );

    ram_1p_2048x39 u_table_odd (
        .clk          (table_clk),
        .address      (table_address),
        .write_enable (table_strobe_gain && table_write && table_index[0]),
        .write_data   (table_word),
        .read_data    (odd_entry)
    );

    // Return the entry of a table read
    logic read_odd;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_odd <= 1'b0;
        end else if (table_strobe_gain) begin
            read_odd <= table_index[0];
        end
    end

    assign gain_rdata = read_odd ? {4'd0, odd_entry[23:12], 4'd0, odd_entry[11:0]}
                                 : {4'd0, even_entry[23:12], 4'd0, even_entry[11:0]};

    // Markers along the pipeline
    logic [STAGES-1:0] valid_stages;
    logic [STAGES-1:0] flush_stages;
    logic [STAGES-1:0] sof_stages;
    logic [STAGES-1:0] sol_stages;
    logic [STAGES-1:0] eol_stages;
    logic [STAGES-1:0] eof_stages;

    always_ff @(posedge pipe_clk) begin
        if (reset) begin
            valid_stages <= '0;
            flush_stages <= '0;
            sof_stages   <= '0;
            sol_stages   <= '0;
            eol_stages   <= '0;
            eof_stages   <= '0;
        end else begin
            valid_stages <= {valid_stages[STAGES-2:0], in_valid};
            flush_stages <= {flush_stages[STAGES-2:0], in_flush};
            sof_stages   <= {sof_stages[STAGES-2:0], in_sof};
            sol_stages   <= {sol_stages[STAGES-2:0], in_sol};
            eol_stages   <= {eol_stages[STAGES-2:0], in_eol};
            eof_stages   <= {eof_stages[STAGES-2:0], in_eof};
        end
    end

    assign out_valid = valid_stages[STAGES-1];
    assign out_flush = flush_stages[STAGES-1];
    assign out_sof   = sof_stages[STAGES-1];
    assign out_sol   = sol_stages[STAGES-1];
    assign out_eol   = eol_stages[STAGES-1];
    assign out_eof   = eof_stages[STAGES-1];

    // Register the reset once more for the datapath, so that the core reset
    // net ends at one register here. The datapath leaves reset a cycle after
    // the markers, while no valid pair can reach it yet. The register is kept
    // so that synthesis does not merge it with copies in other stages.
    logic datapath_reset;

    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            datapath_reset <= 1'b1;
        end else begin
            datapath_reset <= 1'b0;
        end
    end

    // Per-pixel arithmetic, even pixel in lane 0
    logic [1:0][11:0] results;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane

        logic [38:0] lane_entry;
        logic [11:0] lane_gain;
        logic [11:0] lane_offset;
        logic [11:0] in_pixel;

        assign lane_entry = (lane == 0) ? even_entry : odd_entry;
        assign in_pixel   = in_data[12*lane +: 12];

        // Pass the pixel as a gain of 1024 and no offset when the gain is off
        assign lane_gain   = cfg_gain_en ? lane_entry[11:0] : 12'd1024;
        assign lane_offset = cfg_gain_en ? lane_entry[23:12] : 12'd0;

        // Take the pixel and three times the pixel as the tables are read
        logic [11:0] read_pixel;
        logic [13:0] read_triple;

        always_ff @(posedge pipe_clk) begin
            if (datapath_reset) begin
                read_pixel  <= 12'd0;
                read_triple <= 14'd0;
            end else begin
                read_pixel  <= in_pixel;
                read_triple <= {2'd0, in_pixel} + {1'b0, in_pixel, 1'b0};
            end
        end

        // Select one pixel multiple per two gain bits of the table entry.
        // The multiples are registered in place of the gain so that the
        // next stage holds only an add.
        logic [5:0][13:0] entry_multiples;
        logic [11:0]      entry_offset;

        always_ff @(posedge pipe_clk) begin
            if (datapath_reset) begin
                entry_multiples <= '0;
                entry_offset    <= 12'd0;
            end else begin
                for (int digit = 0; digit < 6; digit++) begin
                    entry_multiples[digit] <= pixel_multiple(lane_gain[2*digit +: 2], read_pixel, read_triple);
                end
                entry_offset <= lane_offset;
            end
        end

        // Add pairs of multiples into three partial products of four gain bits each
        logic [15:0] product_low;
        logic [15:0] product_middle;
        logic [15:0] product_high;
        logic [11:0] product_offset;

        always_ff @(posedge pipe_clk) begin
            if (datapath_reset) begin
                product_low    <= 16'd0;
                product_middle <= 16'd0;
                product_high   <= 16'd0;
                product_offset <= 12'd0;
            end else begin
                product_low    <= {2'd0, entry_multiples[0]} + {entry_multiples[1], 2'd0};
                product_middle <= {2'd0, entry_multiples[2]} + {entry_multiples[3], 2'd0};
                product_high   <= {2'd0, entry_multiples[4]} + {entry_multiples[5], 2'd0};
                product_offset <= entry_offset;
            end
        end

        // Add the low and middle partial products. The rounding term 512
        // enters here as 2 on the high partial product, which sits eight bits
        // up, so that the next stage adds only two operands.
        logic [19:0] sum_low;
        logic [15:0] sum_high;
        logic [11:0] sum_offset;

        always_ff @(posedge pipe_clk) begin
            if (datapath_reset) begin
                sum_low    <= 20'd0;
                sum_high   <= 16'd0;
                sum_offset <= 12'd0;
            end else begin
                sum_low    <= {4'd0, product_low} + {product_middle, 4'd0};
                sum_high   <= product_high + 16'd2;
                sum_offset <= product_offset;
            end
        end

        // Add the high partial product, then drop ten fraction bits
        logic [23:0] product;
        logic [13:0] scaled;
        logic [11:0] scaled_offset;

        assign product = {4'd0, sum_low} + {sum_high, 8'd0};

        always_ff @(posedge pipe_clk) begin
            if (datapath_reset) begin
                scaled        <= 14'd0;
                scaled_offset <= 12'd0;
            end else begin
                scaled        <= product[23:10];
                scaled_offset <= sum_offset;
            end
        end

        // Add the offset and clamp to the pixel range
        logic [15:0] corrected;

        assign corrected = {2'd0, scaled} + {{4{scaled_offset[11]}}, scaled_offset};

        always_comb begin
            if (corrected[15]) begin
                results[lane] = 12'd0;
            end else if (corrected[14:12] != 3'd0) begin
                results[lane] = 12'd4095;
            end else begin
                results[lane] = corrected[11:0];
            end
        end

    end

    always_ff @(posedge pipe_clk) begin
        if (datapath_reset) begin
            out_data <= 24'd0;
        end else begin
            out_data <= results;
        end
    end

endmodule
