// Pixel unpacker

module pixel_unpack (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         advance_next,
    input  logic         read_available,
    output logic         read_pop,
    input  logic [127:0] read_data,
    input  logic         read_marker,
    input  logic         read_cleared,
    input  logic         enable,
    input  logic [11:0]  geometry_pairs,
    input  logic [12:0]  geometry_height,
    input  logic         mode_gain_en,
    input  logic         mode_static_en,
    input  logic         mode_dynamic_en,
    input  logic [1:0]   mode_bayer,
    input  logic [11:0]  threshold_hot,
    input  logic [11:0]  threshold_cold,
    output logic         cfg_gain_en,
    output logic         cfg_static_en,
    output logic         cfg_dynamic_en,
    output logic [1:0]   cfg_bayer,
    output logic [11:0]  cfg_hot,
    output logic [11:0]  cfg_cold,
    output logic         idle,
    output logic         pair_next,
    output logic         event_line_short,
    output logic         event_line_long,
    output logic         event_line_missing,
    output logic         event_line_order,
    output logic         out_valid,
    output logic         out_flush,
    output logic         out_sof,
    output logic         out_sol,
    output logic         out_eol,
    output logic         out_eof,
    output logic [23:0]  out_data,
    output logic [10:0]  out_index
);

    localparam logic [2:0] MODE_IDLE  = 3'd0;
    localparam logic [2:0] MODE_DATA  = 3'd1;
    localparam logic [2:0] MODE_PAD   = 3'd2;
    localparam logic [2:0] MODE_FILL  = 3'd3;
    localparam logic [2:0] MODE_FLUSH = 3'd4;
    localparam logic [2:0] MODE_DRAIN = 3'd5;

    localparam logic [3:0] CODE_FRAME_START = 4'd1;
    localparam logic [3:0] CODE_LINE_START  = 4'd2;
    localparam logic [3:0] CODE_FRAME_END   = 4'd3;
    localparam logic [3:0] CODE_FRAME_CUT   = 4'd4;

    localparam logic [5:0] DRAIN_LAST = 6'd63;

    // Word slots form a ring of three
    function automatic logic [1:0] slot_after(input logic [1:0] slot);
        slot_after = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    // Compare what is left with the pairs the next two advances take
    function automatic logic covers(input logic [11:0] left, input logic [1:0] needed);
        covers = {10'd0, needed} <= left;
    endfunction

    // The region enables reset to 1 so that the gated registers see edges in
    // reset. The mode is idle in the first cycle after the release, so the
    // extra pixel edge then loads only an empty pair.
    logic advance;
    logic word_enable;

    always_ff @(posedge clk) begin
        if (reset) begin
            advance     <= 1'b1;
            word_enable <= 1'b1;
        end else begin
            advance     <= advance_next;
            word_enable <= read_pop;
        end
    end

    logic pixel_clk;
    logic word_clk;

    clock_gate u_gate_pixel (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    clock_gate u_gate_word (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    // Control state
    logic [2:0]  mode;
    logic        frame_open;
    logic        front_valid;
    logic        cut_pending;
    logic [15:0] stall_count;
    logic        stall_full;
    logic [12:0] rows_taken;
    logic        rows_missing;
    logic        line_open;
    logic [11:0] pairs_left;
    logic [1:0]  byte_phase;
    logic [11:0] pad_last_row;
    logic        pad_partial;
    logic        end_pending;
    logic [1:0]  write_slot;
    logic [1:0]  word_count;
    logic [4:0]  buffered_pairs;

    // Frame configuration
    logic [11:0] pairs_per_row;
    logic [10:0] last_column;
    logic [10:0] column_before_last;
    logic [11:0] last_row;

    // Pixel path state
    logic [12:0] row;
    logic [10:0] column;
    logic [1:0]  read_slot;
    logic [3:0]  byte_offset;

    // Word slots
    logic [2:0][127:0] word_slots;

    // Decode the front entry
    logic [3:0]  marker_code;
    logic [11:0] marker_line;
    logic        front_payload;
    logic        front_frame_start;
    logic        front_line_start;
    logic        front_frame_end;

    assign marker_code       = read_data[127:124];
    assign marker_line       = read_data[11:0];
    assign front_payload     = front_valid && !read_marker;
    assign front_frame_start = front_valid && read_marker && marker_code == CODE_FRAME_START;
    assign front_line_start  = front_valid && read_marker && marker_code == CODE_LINE_START;
    assign front_frame_end   = front_valid && read_marker && (marker_code == CODE_FRAME_END || marker_code == CODE_FRAME_CUT);

    // Line and frame checks
    logic cut_request;
    logic caught_up;
    logic line_short;
    logic line_next;
    logic line_fast;
    logic rows_complete;

    assign cut_request   = cut_pending || stall_full;
    assign caught_up     = mode == MODE_DATA && buffered_pairs == 5'd0;
    assign line_short    = line_open && pairs_left != 12'd0;
    assign line_next     = {1'b0, marker_line} == rows_taken;
    assign line_fast     = line_next && rows_missing && !line_short;
    assign rows_complete = !line_short && !rows_missing;

    // Check the line number a cycle ahead, off the path from the FIFO. The
    // front entry and the rows taken hold while nothing is consumed, so the
    // check stays valid for an entry that waits.
    logic line_in_order;
    logic line_checked;

    // Pairs that a payload entry completes
    logic [2:0]  base_pairs;
    logic [2:0]  added_pairs;

    assign base_pairs  = (byte_phase == 2'd2) ? 3'd6 : 3'd5;
    assign added_pairs = (pairs_left[11:3] == 9'd0 && pairs_left[2:0] < base_pairs) ? pairs_left[2:0] : base_pairs;

    // Entry actions
    logic consume;
    logic load;
    logic start_frame;
    logic open_line;
    logic close_line;
    logic pad_command;
    logic end_command;
    logic short_found;
    logic long_found;
    logic missing_found;
    logic order_found;

    always_comb begin
        consume       = 1'b0;
        load          = 1'b0;
        start_frame   = 1'b0;
        open_line     = 1'b0;
        close_line    = 1'b0;
        pad_command   = 1'b0;
        end_command   = 1'b0;
        short_found   = 1'b0;
        long_found    = 1'b0;
        missing_found = 1'b0;
        order_found   = 1'b0;

        if (mode == MODE_IDLE) begin
            consume     = front_valid;
            start_frame = front_frame_start && enable;
        end else if (frame_open) begin
            if (front_payload) begin
                consume    = 1'b1;
                load       = line_open && pairs_left != 12'd0;
                long_found = line_open && pairs_left == 12'd0;
            end else if (front_line_start) begin
                if (line_fast) begin
                    consume   = 1'b1;
                    open_line = 1'b1;
                end else if (line_checked && !line_in_order && !line_short) begin
                    consume     = 1'b1;
                    close_line  = 1'b1;
                    order_found = 1'b1;
                end else if (line_checked && caught_up) begin
                    consume       = 1'b1;
                    pad_command   = 1'b1;
                    open_line     = line_in_order;
                    close_line    = !line_in_order;
                    short_found   = line_short;
                    missing_found = line_in_order && !line_next;
                    order_found   = !line_in_order;
                end
            end else if (front_frame_end || front_frame_start || (!front_valid && cut_request)) begin
                if (caught_up || rows_complete) begin
                    consume       = front_frame_end;
                    end_command   = 1'b1;
                    short_found   = line_short;
                    missing_found = rows_missing;
                end
            end else begin
                consume = front_valid;
            end
        end
    end

    // Pop only into a free front and a free word slot
    always_comb begin
        if (mode == MODE_IDLE) begin
            read_pop = read_available && !front_valid;
        end else if (frame_open) begin
            read_pop = read_available && !front_valid && !cut_request && word_count != 2'd3;
        end else begin
            read_pop = 1'b0;
        end
    end

    // Select the pair bytes
    logic [31:0][7:0] window;
    logic [4:0]       byte_index;
    logic [7:0]       pair_byte0;
    logic [7:0]       pair_byte1;
    logic [7:0]       pair_byte2;
    logic [11:0]      even_pixel;
    logic [11:0]      odd_pixel;

    // The first byte of the stream sits at the top of the window
    assign window     = {word_slots[read_slot], word_slots[slot_after(read_slot)]};
    assign byte_index = 5'd31 - {1'b0, byte_offset};
    assign pair_byte0 = window[byte_index];
    assign pair_byte1 = window[byte_index - 5'd1];
    assign pair_byte2 = window[byte_index - 5'd2];
    assign even_pixel = {pair_byte0, pair_byte1[7:4]};
    assign odd_pixel  = {pair_byte1[3:0], pair_byte2};

    // Classify the pair at the current position
    logic row_end;
    logic before_row_end;
    logic first_row;
    logic image_row_last;
    logic image_mode;
    logic flush_mode;
    logic keep_even;

    assign row_end        = column == last_column;
    assign before_row_end = column == column_before_last;
    assign first_row      = row == 13'd0;
    assign image_row_last = row == {1'b0, last_row};
    assign image_mode     = mode == MODE_DATA || mode == MODE_PAD || mode == MODE_FILL;
    assign flush_mode     = mode == MODE_FLUSH;
    assign keep_even      = pad_partial && byte_offset == 4'd14;

    // Words used up by this advance
    logic [1:0] words_done;

    always_comb begin
        words_done = 2'd0;
        if (advance) begin
            if (mode == MODE_DATA) begin
                if (row_end) begin
                    words_done = (byte_offset >= 4'd14) ? 2'd2 : 2'd1;
                end else begin
                    words_done = {1'b0, byte_offset >= 4'd13};
                end
            end else if (mode == MODE_PAD || mode == MODE_FILL) begin
                words_done = {1'b0, pad_partial};
            end
        end
    end

    // Step the pixel path
    logic [12:0] row_step;
    logic [10:0] column_step;
    logic [3:0]  offset_step;

    always_comb begin
        row_step    = row;
        column_step = column;
        offset_step = byte_offset;
        if (mode == MODE_DRAIN) begin
            column_step = column + 11'd1;
            if (column[5:0] == DRAIN_LAST) begin
                row_step    = 13'd0;
                column_step = 11'd0;
            end
        end else if (mode != MODE_IDLE) begin
            column_step = column + 11'd1;
            if (row_end) begin
                row_step    = row + 13'd1;
                column_step = 11'd0;
            end
        end
        if (mode == MODE_DATA) begin
            offset_step = byte_offset + 4'd3;
            if (row_end) begin
                offset_step = 4'd0;
            end
        end else if (pad_partial) begin
            offset_step = 4'd0;
        end
    end

    // Pixel path registers
    always_ff @(posedge pixel_clk) begin
        if (reset) begin
            row         <= 13'd0;
            column      <= 11'd0;
            read_slot   <= 2'd0;
            byte_offset <= 4'd0;
            out_valid   <= 1'b0;
            out_flush   <= 1'b0;
            out_sof     <= 1'b0;
            out_sol     <= 1'b0;
            out_eol     <= 1'b0;
            out_eof     <= 1'b0;
            out_data    <= 24'd0;
            out_index   <= 11'd0;
        end else begin
            row         <= row_step;
            column      <= column_step;
            byte_offset <= offset_step;
            out_valid   <= image_mode;
            out_flush   <= flush_mode;
            out_sof     <= image_mode && first_row && column == 11'd0;
            out_sol     <= (image_mode || flush_mode) && column == 11'd0;
            out_eol     <= (image_mode || flush_mode) && row_end;
            out_eof     <= image_mode && image_row_last && row_end;
            out_index   <= column;
            if (words_done == 2'd2) begin
                read_slot <= slot_after(slot_after(read_slot));
            end else if (words_done == 2'd1) begin
                read_slot <= slot_after(read_slot);
            end
            if (mode == MODE_DATA) begin
                out_data <= {odd_pixel, even_pixel};
            end else if (keep_even) begin
                out_data <= {12'd0, even_pixel};
            end else begin
                out_data <= 24'd0;
            end
        end
    end

    // Load the popped entry into the free slot
    always_ff @(posedge word_clk) begin
        if (reset) begin
            word_slots <= '0;
        end else begin
            word_slots[write_slot] <= read_data;
        end
    end

    // Predict a pair two cycles ahead, after this cycle's advance and the
    // next one. Loads still in flight are left out, so the guess is safe.
    logic [1:0]  needed_held;
    logic [1:0]  needed_moved;
    logic [4:0]  data_ahead;
    logic [5:0]  drain_left;
    logic        pad_rows_left;
    logic        ahead_held;
    logic        ahead_moved;

    assign needed_held   = {1'b0, advance};
    assign needed_moved  = {1'b0, advance} + 2'd1;
    assign data_ahead    = buffered_pairs + (load ? {2'd0, added_pairs} : 5'd0);
    assign drain_left    = DRAIN_LAST - column[5:0];
    assign pad_rows_left = row[11:0] != pad_last_row;

    // Predict for both outcomes of the next advance
    always_comb begin
        case (mode)
            MODE_DATA: begin
                ahead_held  = {3'd0, needed_held} < data_ahead || end_pending;
                ahead_moved = {3'd0, needed_moved} < data_ahead || end_pending;
            end
            // The padded row covers the pairs needed unless it ends at this
            // column, or at the next one when two are needed
            MODE_PAD: begin
                ahead_held  = pad_rows_left || !advance || !row_end;
                ahead_moved = pad_rows_left || (!row_end && !(advance && before_row_end));
            end
            MODE_FILL, MODE_FLUSH: begin
                ahead_held  = 1'b1;
                ahead_moved = 1'b1;
            end
            MODE_DRAIN: begin
                ahead_held  = covers({6'd0, drain_left}, needed_held);
                ahead_moved = covers({6'd0, drain_left}, needed_moved);
            end
            default: begin
                ahead_held  = 1'b0;
                ahead_moved = 1'b0;
            end
        endcase
    end

    // Register both predictions and let a copy of the advance decision pick
    // one. The decision arrives late from the output side, so it drives only
    // this select after the registers, where synthesis cannot move it into
    // the prediction logic.
    logic pair_held;
    logic pair_moved;
    logic advance_taken;

    always_ff @(posedge clk) begin
        if (reset) begin
            pair_held     <= 1'b0;
            pair_moved    <= 1'b0;
            advance_taken <= 1'b0;
        end else begin
            pair_held     <= ahead_held;
            pair_moved    <= ahead_moved;
            advance_taken <= advance_next;
        end
    end

    assign pair_next = advance_taken ? pair_moved : pair_held;

    // Mode sequence
    logic [2:0] mode_step;
    logic       flush_after_data;
    logic       flush_row_last;

    // The four flush rows differ in their low two bits, and the last one,
    // HEIGHT + 3, shares them with the last image row
    assign flush_row_last = row[1:0] == last_row[1:0];

    assign flush_after_data = end_pending || (end_command && rows_complete);

    // A frame end that arrives while the last row is padded flushes after the padding
    logic [2:0] pad_done_step;

    assign pad_done_step = (flush_after_data && image_row_last) ? MODE_FLUSH : MODE_DATA;

    always_comb begin
        mode_step = mode;
        if (start_frame) begin
            mode_step = MODE_DATA;
        end else if (pad_command) begin
            mode_step = MODE_PAD;
        end else if (end_command && !rows_complete) begin
            mode_step = MODE_FILL;
        end else if (end_command && caught_up) begin
            mode_step = MODE_FLUSH;
        end else if (advance) begin
            case (mode)
                MODE_DATA:  mode_step = (flush_after_data && image_row_last && row_end) ? MODE_FLUSH : MODE_DATA;
                MODE_PAD:   mode_step = (row[11:0] == pad_last_row && row_end) ? pad_done_step : MODE_PAD;
                MODE_FILL:  mode_step = (image_row_last && row_end) ? MODE_FLUSH : MODE_FILL;
                MODE_FLUSH: mode_step = (flush_row_last && row_end) ? MODE_DRAIN : MODE_FLUSH;
                MODE_DRAIN: mode_step = (column[5:0] == DRAIN_LAST) ? MODE_IDLE : MODE_DRAIN;
                default:    mode_step = mode;
            endcase
        end
    end

    // Control registers
    logic stall_clear;

    assign stall_clear = !frame_open || front_valid || read_available || enable;

    always_ff @(posedge clk) begin
        if (reset) begin
            mode           <= MODE_IDLE;
            frame_open     <= 1'b0;
            front_valid    <= 1'b0;
            cut_pending    <= 1'b0;
            stall_count    <= 16'd0;
            stall_full     <= 1'b0;
            rows_taken     <= 13'd0;
            rows_missing   <= 1'b1;
            line_open      <= 1'b0;
            pairs_left     <= 12'd0;
            byte_phase     <= 2'd0;
            pad_last_row   <= 12'd0;
            pad_partial    <= 1'b0;
            end_pending    <= 1'b0;
            write_slot     <= 2'd0;
            word_count     <= 2'd0;
            buffered_pairs <= 5'd0;
            line_in_order  <= 1'b0;
            line_checked   <= 1'b0;
        end else begin
            mode        <= mode_step;
            front_valid <= read_pop || (front_valid && !consume);

            // Line number check for the next cycle
            line_in_order <= {1'b0, marker_line} >= rows_taken && marker_line <= last_row;
            line_checked  <= front_valid && !consume;

            // Frame open from FRAME_START to the end command
            if (start_frame) begin
                frame_open <= 1'b1;
            end else if (end_command) begin
                frame_open <= 1'b0;
            end

            // Cut the frame when the FIFO was cleared under it
            cut_pending <= frame_open && !end_command && (cut_pending || read_cleared);

            // Count cycles without data while disabled. The full count is
            // flagged in a register as it is reached, to keep the wide AND
            // off the entry decode.
            if (stall_clear) begin
                stall_count <= 16'd0;
            end else if (!stall_full) begin
                stall_count <= stall_count + 16'd1;
            end
            stall_full <= !stall_clear && (&stall_count[15:1]);

            // Rows taken by the line sequence
            if (start_frame) begin
                rows_taken <= 13'd0;
            end else if (open_line) begin
                rows_taken <= {1'b0, marker_line} + 13'd1;
            end

            // Keep the rows missing flag in a register, so that the entry
            // decode does not wait for a row compare. A line that opens is
            // never past the last row, so only opening the last row leaves no
            // row missing.
            if (start_frame) begin
                rows_missing <= 1'b1;
            end else if (open_line) begin
                rows_missing <= marker_line != last_row;
            end

            // Open line
            if (start_frame || close_line || end_command) begin
                line_open <= 1'b0;
            end else if (open_line) begin
                line_open <= 1'b1;
            end

            if (open_line) begin
                pairs_left <= pairs_per_row;
                byte_phase <= 2'd0;
            end else if (load) begin
                pairs_left <= pairs_left - {9'd0, added_pairs};
                byte_phase <= (byte_phase == 2'd2) ? 2'd0 : byte_phase + 2'd1;
            end

            // Padding command
            if (pad_command) begin
                pad_last_row <= line_in_order ? marker_line - 12'd1 : rows_taken[11:0] - 12'd1;
            end

            if (pad_command || (end_command && !rows_complete)) begin
                pad_partial <= word_count != 2'd0;
            end else if (advance) begin
                pad_partial <= 1'b0;
            end

            // Flush straight after the data when every row is complete
            end_pending <= flush_after_data && !caught_up && mode_step != MODE_FLUSH;

            // Word ring
            if (load) begin
                write_slot <= slot_after(write_slot);
            end
            word_count     <= word_count + {1'b0, load} - words_done;
            buffered_pairs <= data_ahead - {4'd0, advance && mode == MODE_DATA};
        end
    end

    // Capture the configuration for the frame
    always_ff @(posedge clk) begin
        if (reset) begin
            pairs_per_row      <= 12'd0;
            last_column        <= 11'd0;
            column_before_last <= 11'd0;
            last_row           <= 12'd0;
            cfg_gain_en        <= 1'b0;
            cfg_static_en      <= 1'b0;
            cfg_dynamic_en     <= 1'b0;
            cfg_bayer          <= 2'd0;
            cfg_hot            <= 12'd0;
            cfg_cold           <= 12'd0;
        end else if (start_frame) begin
            pairs_per_row      <= geometry_pairs;
            last_column        <= geometry_pairs[10:0] - 11'd1;
            column_before_last <= geometry_pairs[10:0] - 11'd2;
            last_row           <= 12'(geometry_height - 13'd1);
            cfg_gain_en        <= mode_gain_en;
            cfg_static_en      <= mode_static_en;
            cfg_dynamic_en     <= mode_dynamic_en;
            cfg_bayer          <= mode_bayer;
            cfg_hot            <= threshold_hot;
            cfg_cold           <= threshold_cold;
        end
    end

    // Line events
    always_ff @(posedge clk) begin
        if (reset) begin
            event_line_short   <= 1'b0;
            event_line_long    <= 1'b0;
            event_line_missing <= 1'b0;
            event_line_order   <= 1'b0;
        end else begin
            event_line_short   <= short_found;
            event_line_long    <= long_found;
            event_line_missing <= missing_found;
            event_line_order   <= order_found;
        end
    end

    assign idle = mode == MODE_IDLE;

endmodule
