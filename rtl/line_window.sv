// Line buffers and mirrored window

module line_window (
    input  logic         clk,
    input  logic         reset,
    input  logic         in_valid,
    input  logic         in_flush,
    input  logic         in_sof,
    input  logic         in_sol,
    input  logic         in_eol,
    input  logic [23:0]  in_data,
    output logic [359:0] out_window,
    output logic [359:0] out_next_window,
    output logic         out_valid,
    output logic         out_flush,
    output logic         out_sof,
    output logic         out_sol,
    output logic         out_eol,
    output logic         out_eof,
    output logic [11:0]  out_row,
    output logic [10:0]  out_column,
    output logic         out_next_sof,
    output logic         out_next_sol
);

    // Count the input rows of the frame
    logic [2:0]  image_rows;
    logic [1:0]  flush_rows;
    logic [2:0]  image_row;
    logic [1:0]  flush_row;

    always_comb begin
        image_row = image_rows;
        flush_row = flush_rows;
        if (in_sof) begin
            image_row = 3'd0;
            flush_row = 2'd0;
        end else if (in_sol) begin
            if (image_rows != 3'd4) begin
                image_row = image_rows + 3'd1;
            end
            if (in_flush && flush_rows != 2'd3) begin
                flush_row = flush_rows + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            image_rows <= 3'd0;
            flush_rows <= 2'd0;
        end else begin
            image_rows <= image_row;
            flush_rows <= flush_row;
        end
    end

    // Classify the output row of this pair
    logic image_pair;
    logic first_row;
    logic second_row;
    logic next_to_last_row;
    logic last_row;
    logic centre_valid;
    logic centre_flush;

    assign image_pair       = in_valid && image_row >= 3'd2;
    assign first_row        = in_valid && image_row == 3'd2;
    assign second_row       = in_valid && image_row == 3'd3;
    assign next_to_last_row = in_flush && flush_row == 2'd1;
    assign last_row         = in_flush && flush_row == 2'd2;
    assign centre_valid     = image_pair || next_to_last_row || last_row;
    assign centre_flush     = in_flush && flush_row == 2'd3;

    // Rotate the buffer that takes the new row
    logic [4:0] write_buffers;
    logic [4:0] write_buffer;

    assign write_buffer = in_sol ? {write_buffers[3:0], write_buffers[4]} : write_buffers;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_buffers <= 5'b00001;
        end else begin
            write_buffers <= write_buffer;
        end
    end

    // Address the pair column
    logic [10:0] next_address;
    logic [10:0] address;

    assign address = in_sol ? 11'd0 : next_address;

    always_ff @(posedge clk) begin
        if (reset) begin
            next_address <= 11'd0;
        end else begin
            next_address <= address + 11'd1;
        end
    end

    // Pick the source of each window row, counted back from the incoming row
    // Rows outside the frame are moved four rows inward here, ahead of the window register.
    // Row -1 of output row 0 would be row 3, which has not arrived yet, so it reads row 1.
    // The last output row finds row HEIGHT-4 in the buffer that skipped flush row 2.
    logic [2:0] row_age [5];
    logic [4:0] row_buffer [5];

    always_comb begin
        row_age[0] = first_row || second_row ? 3'd0 : 3'd4;
        row_age[1] = first_row ? 3'd1 : 3'd3;
        row_age[2] = 3'd2;
        row_age[3] = last_row ? 3'd5 : 3'd1;
        row_age[4] = next_to_last_row || last_row ? 3'd4 : 3'd0;
        for (int row = 0; row < 5; row++) begin
            for (int buffer = 0; buffer < 5; buffer++) begin
                row_buffer[row][buffer] = write_buffer[(buffer + int'(row_age[row])) % 5] && row_age[row] != 3'd0;
            end
        end
    end

    // Register the pair being read
    logic [23:0] held_pair;
    logic        hold_top;
    logic        hold_bottom;
    logic [4:0]  read_select [5];
    logic        read_valid;
    logic        read_flush;
    logic        read_sof;
    logic        read_sol;
    logic        read_eol;
    logic        read_eof;

    always_ff @(posedge clk) begin
        if (reset) begin
            held_pair   <= 24'd0;
            hold_top    <= 1'b0;
            hold_bottom <= 1'b0;
            read_valid  <= 1'b0;
            read_flush  <= 1'b0;
            read_sof    <= 1'b0;
            read_sol    <= 1'b0;
            read_eol    <= 1'b0;
            read_eof    <= 1'b0;
            for (int row = 0; row < 5; row++) begin
                read_select[row] <= 5'd0;
            end
        end else begin
            held_pair   <= in_data;
            hold_top    <= row_age[0] == 3'd0;
            hold_bottom <= row_age[4] == 3'd0;
            read_valid  <= centre_valid;
            read_flush  <= centre_flush;
            read_sof    <= first_row && in_sol;
            read_sol    <= in_sol && (centre_valid || centre_flush);
            read_eol    <= in_eol && (centre_valid || centre_flush);
            read_eof    <= last_row && in_eol;
            for (int row = 0; row < 5; row++) begin
                read_select[row] <= row_buffer[row];
            end
        end
    end

    // Write and read the line buffers
    // Only image pairs are written, so flush rows leave the last image rows in place for the bottom mirror.
    logic [38:0] read_data [5];
    logic [38:0] write_data;
    logic [4:0]  write_enable;

    assign write_data   = {15'd0, in_data};
    assign write_enable = write_buffer & {5{in_valid}};

    ram_1p_2048x39 u_line0 (
        .clk          (clk),
        .address      (address),
        .write_enable (write_enable[0]),
        .write_data   (write_data),
        .read_data    (read_data[0])
    );

    ram_1p_2048x39 u_line1 (
        .clk          (clk),
        .address      (address),
        .write_enable (write_enable[1]),
        .write_data   (write_data),
        .read_data    (read_data[1])
    );

    ram_1p_2048x39 u_line2 (
        .clk          (clk),
        .address      (address),
        .write_enable (write_enable[2]),
        .write_data   (write_data),
        .read_data    (read_data[2])
    );

    ram_1p_2048x39 u_line3 (
        .clk          (clk),
        .address      (address),
        .write_enable (write_enable[3]),
        .write_data   (write_data),
        .read_data    (read_data[3])
    );

    ram_1p_2048x39 u_line4 (
        .clk          (clk),
        .address      (address),
        .write_enable (write_enable[4]),
        .write_data   (write_data),
        .read_data    (read_data[4])
    );

    // Select the new window column
    logic [23:0] new_column [5];

    always_comb begin
        for (int row = 0; row < 5; row++) begin
            new_column[row] = 24'd0;
            for (int buffer = 0; buffer < 5; buffer++) begin
                new_column[row] = new_column[row] | (read_data[buffer][23:0] & {24{read_select[row][buffer]}});
            end
        end
        new_column[0] = new_column[0] | (held_pair & {24{hold_top}});
        new_column[4] = new_column[4] | (held_pair & {24{hold_bottom}});
    end

    // Register the new column
    // The column is registered before it fans out into the window, because the wires from the
    // line buffer macros are long.
    logic [23:0] fetched_column [5];
    logic        fetched_valid;
    logic        fetched_flush;
    logic        fetched_sof;
    logic        fetched_sol;
    logic        fetched_eol;
    logic        fetched_eof;

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int row = 0; row < 5; row++) begin
                fetched_column[row] <= 24'd0;
            end
            fetched_valid <= 1'b0;
            fetched_flush <= 1'b0;
            fetched_sof   <= 1'b0;
            fetched_sol   <= 1'b0;
            fetched_eol   <= 1'b0;
            fetched_eof   <= 1'b0;
        end else begin
            for (int row = 0; row < 5; row++) begin
                fetched_column[row] <= new_column[row];
            end
            fetched_valid <= read_valid;
            fetched_flush <= read_flush;
            fetched_sof   <= read_sof;
            fetched_sol   <= read_sol;
            fetched_eol   <= read_eol;
            fetched_eof   <= read_eof;
        end
    end

    // Shift the window by one pair
    // The left mirror is loaded here rather than selected at the output. At the first pair of a
    // line the fetched column is the pair that columns 0 and 1 must show, and they shift no further.
    logic [11:0] window [5][6];
    logic        right_valid;
    logic        right_flush;
    logic        right_sof;
    logic        right_sol;
    logic        right_eol;
    logic        right_eof;

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int row = 0; row < 5; row++) begin
                for (int column = 0; column < 6; column++) begin
                    window[row][column] <= 12'd0;
                end
            end
            right_valid <= 1'b0;
            right_flush <= 1'b0;
            right_sof   <= 1'b0;
            right_sol   <= 1'b0;
            right_eol   <= 1'b0;
            right_eof   <= 1'b0;
            out_valid   <= 1'b0;
            out_flush   <= 1'b0;
            out_sof     <= 1'b0;
            out_sol     <= 1'b0;
            out_eol     <= 1'b0;
            out_eof     <= 1'b0;
        end else begin
            for (int row = 0; row < 5; row++) begin
                if (right_sol) begin
                    window[row][0] <= fetched_column[row][11:0];
                    window[row][1] <= fetched_column[row][23:12];
                end else begin
                    window[row][0] <= window[row][2];
                    window[row][1] <= window[row][3];
                end
                window[row][2] <= window[row][4];
                window[row][3] <= window[row][5];
                window[row][4] <= fetched_column[row][11:0];
                window[row][5] <= fetched_column[row][23:12];
            end
            right_valid <= fetched_valid;
            right_flush <= fetched_flush;
            right_sof   <= fetched_sof;
            right_sol   <= fetched_sol;
            right_eol   <= fetched_eol;
            right_eof   <= fetched_eof;
            out_valid   <= right_valid;
            out_flush   <= right_flush;
            out_sof     <= right_sof;
            out_sol     <= right_sol;
            out_eol     <= right_eol;
            out_eof     <= right_eof;
        end
    end

    // Form the window of the next pair
    // This is the window that out_window shows after the next advance, for a consumer that
    // registers its own taps. Its multiplexers repeat the mirroring of out_window one cycle ahead.
    logic [23:0] next_left [5];

    always_comb begin
        for (int row = 0; row < 5; row++) begin
            next_left[row] = right_sol ? fetched_column[row] : {window[row][3], window[row][2]};
            out_next_window[(row * 6 + 0) * 12 +: 24] = next_left[row];
            out_next_window[(row * 6 + 2) * 12 +: 24] = {window[row][5], window[row][4]};
            out_next_window[(row * 6 + 4) * 12 +: 24] = right_eol ? next_left[row] : fetched_column[row];
        end
    end

    assign out_next_sof = right_sof;
    assign out_next_sol = right_sol;

    // Count the centre position
    always_ff @(posedge clk) begin
        if (reset) begin
            out_row    <= 12'd0;
            out_column <= 11'd0;
        end else begin
            if (right_sof) begin
                out_row <= 12'd0;
            end else if (right_sol) begin
                out_row <= out_row + 12'd1;
            end
            if (right_sol) begin
                out_column <= 11'd0;
            end else begin
                out_column <= out_column + 11'd1;
            end
        end
    end

    // Copy the last-pair marker for each mirrored column
    // Each copy drives the 12 multiplexers of one column. The copies are kept, because
    // synthesis would otherwise merge them back into one flip-flop with a 120-load tree.
    logic [9:0] mirror_right;

    for (genvar copy = 0; copy < 10; copy++) begin : g_mirror_right
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                mirror_right[copy] <= 1'b0;
            end else begin
                mirror_right[copy] <= right_eol;
            end
        end
    end

    // Mirror the right border columns by one tile
    always_comb begin
        for (int row = 0; row < 5; row++) begin
            for (int column = 0; column < 4; column++) begin
                out_window[(row * 6 + column) * 12 +: 12] = window[row][column];
            end
            out_window[(row * 6 + 4) * 12 +: 12] = mirror_right[row * 2] ? window[row][0] : window[row][4];
            out_window[(row * 6 + 5) * 12 +: 12] = mirror_right[row * 2 + 1] ? window[row][1] : window[row][5];
        end
    end

endmodule
