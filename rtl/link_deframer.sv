// ARINC 818 link deframer

module link_deframer (
    input  logic         clk,
    input  logic         reset,
    input  logic [127:0] link_data,
    input  logic [15:0]  link_kchar,
    input  logic         link_valid,
    input  logic         rx_enable,
    input  logic [12:0]  cfg_width,
    input  logic [12:0]  cfg_height,
    input  logic [19:0]  cfg_link_timeout,
    input  logic         write_space,
    input  logic         write_running,
    output logic         write_push,
    output logic [127:0] write_data,
    output logic         write_marker,
    output logic         event_crc_error,
    output logic         event_fc_error,
    output logic         event_header_error,
    output logic         event_overflow,
    output logic         event_link_timeout
);

    localparam logic [3:0] FRAME_START = 4'd1;
    localparam logic [3:0] LINE_START = 4'd2;
    localparam logic [3:0] FRAME_END = 4'd3;
    localparam logic [3:0] FRAME_CUT = 4'd4;
    localparam logic [7:0] LAST_PAYLOAD_GROUP = 8'd133;
    localparam logic [7:0] OVERLONG_GROUP = 8'd134;
    localparam logic [7:0] FINAL_GROUP = 8'd135;

    // The start group carries the SOF at position 1, and its first two
    // positions enter the CRC as zeros. Starting from this value, the CRC
    // register holds the specification's initial value 0xFFFFFFFF after
    // those 64 zero bits.
    localparam logic [31:0] CRC_START = 32'hF50B27F7;

    // Residue after the CRC word (0xC704DD7B), advanced over the 3, 2, 1 or
    // 0 zeroed words that follow it in the group whose position 1, 2, 3 or
    // 4 holds the EOF
    localparam logic [31:0] CRC_RESIDUE_AT_1 = 32'h552D22C8;
    localparam logic [31:0] CRC_RESIDUE_AT_2 = 32'h099C5421;
    localparam logic [31:0] CRC_RESIDUE_AT_3 = 32'h6904BB59;
    localparam logic [31:0] CRC_RESIDUE_AT_4 = 32'hC704DD7B;

    logic abort;

    assign abort = ~write_running;

    // Align the link words
    logic         timeout_due;
    logic         group_valid;
    logic         group_timeout;
    logic [127:0] view_data;
    logic [4:0]   view_stop;
    logic [4:0]   view_eof;
    logic [3:0]   view_kchar;
    logic [1:0]   view_offset;
    logic         start;
    logic         start_sofi3;
    logic [63:0]  start_data;
    logic [2:0]   start_stop;
    logic [1:0]   start_kchar;
    logic         lost_sof;
    logic [31:0]  view_word [4];

    link_word_align u_word_align (
        .clk           (clk),
        .reset         (reset),
        .link_data     (link_data),
        .link_kchar    (link_kchar),
        .link_valid    (link_valid),
        .timeout       (timeout_due),
        .group_valid   (group_valid),
        .group_timeout (group_timeout),
        .view_data     (view_data),
        .view_stop     (view_stop),
        .view_eof      (view_eof),
        .view_kchar    (view_kchar),
        .view_offset   (view_offset),
        .start         (start),
        .start_sofi3   (start_sofi3),
        .start_data    (start_data),
        .start_stop    (start_stop),
        .start_kchar   (start_kchar),
        .lost_sof      (lost_sof)
    );

    // Mark the view's words that arrived in the cycle of the word after it
    logic [3:0] view_current;

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            view_word[word] = view_data[32*word +: 32];
            view_current[word] = {1'b0, view_offset} + 3'(word) >= 3'd4;
        end
    end

    // Track the FC frame
    logic        frame_open;
    logic [7:0]  frame_group;
    logic        frame_sofi3;
    logic        frame_rctl_ok;
    logic        frame_member;
    logic        frame_pass;
    logic        frame_container;
    logic        frame_end_sequence;
    logic        frame_header_bad;
    logic [31:0] crc;

    // Find where the open FC frame stops
    // Group g holds the words 4g-1 to 4g+2 after the SOF, and position 4 is
    // the word after the group. The word before the stop is dropped, since
    // it may be the CRC word, so a frame that goes on passes all four.
    logic       open;
    logic       new_start;
    logic [4:0] first_stop;
    logic [2:0] stop;
    logic [3:0] body;
    logic       ends;
    logic       eof_end;
    logic       short_frame;
    logic       proper_end;
    logic       overlong;
    logic [2:0] kept_count;
    logic       last_current;

    always_comb begin
        open = group_valid & frame_open;
        new_start = group_valid & start;
        first_stop = view_stop & ~(view_stop - 5'd1);
        stop = 3'd5;
        for (int position = 4; position >= 0; position--) begin
            if (view_stop[position]) begin
                stop = 3'(position);
            end
        end
        for (int position = 0; position < 4; position++) begin
            body[position] = 3'(position) < stop;
        end
        ends = open & (first_stop != 5'd0);
        eof_end = ends & ((first_stop & view_eof) != 5'd0);
        short_frame = frame_group == 8'd1;
        proper_end = eof_end & ~short_frame;
        overlong = open & (frame_group == OVERLONG_GROUP) & (stop >= 3'd2);
        if (first_stop == 5'd0) begin
            kept_count = 3'd4;
        end else if (first_stop[0]) begin
            kept_count = 3'd0;
        end else begin
            kept_count = stop - 3'd1;
        end
        if (first_stop == 5'd0) begin
            last_current = 1'b1;
        end else if (eof_end) begin
            last_current = (first_stop & {1'b1, view_current}) != 5'd0;
        end else begin
            last_current = (first_stop[4:1] & view_current[3:0]) != 4'd0;
        end
    end

    // Check the CRC over the frame's words up to the stop
    logic [31:0]  crc_in;
    logic [127:0] crc_data;
    logic [31:0]  crc_next;
    logic [31:0]  crc_residue;
    logic [1:0]   start_body;

    always_comb begin
        start_body[0] = ~start_stop[0];
        start_body[1] = start_stop[1:0] == 2'b00;
        if (new_start) begin
            crc_in = CRC_START;
            crc_data[63:0] = 64'd0;
            crc_data[95:64] = start_body[0] ? start_data[31:0] : 32'd0;
            crc_data[127:96] = start_body[1] ? start_data[63:32] : 32'd0;
        end else begin
            crc_in = crc;
            for (int word = 0; word < 4; word++) begin
                crc_data[32*word +: 32] = body[word] ? view_word[word] : 32'd0;
            end
        end
        case (stop)
            3'd1: crc_residue = CRC_RESIDUE_AT_1;
            3'd2: crc_residue = CRC_RESIDUE_AT_2;
            3'd3: crc_residue = CRC_RESIDUE_AT_3;
            default: crc_residue = CRC_RESIDUE_AT_4;
        endcase
    end

    link_crc_step u_crc_step (
        .crc_in  (crc_in),
        .data    (crc_data),
        .crc_out (crc_next)
    );

    // Take the FC header once the word after it arrives
    logic video_open;
    logic header_here;
    logic video;
    logic container_here;
    logic continue_here;
    logic start_video;
    logic cut_video;
    logic line_here;
    logic end_video;

    always_comb begin
        header_here = open & (frame_group == 8'd1) & ~ends;
        video = frame_rctl_ok && view_word[0][31:24] == 8'h61;
        container_here = header_here & video & frame_sofi3;
        continue_here = header_here & video & ~frame_sofi3 & video_open;
        start_video = container_here & rx_enable & ~abort;
        cut_video = container_here & video_open;
        line_here = continue_here & view_word[3][31] & ~view_word[3][30];
        end_video = proper_end & frame_member & frame_end_sequence;
    end

    // Check the container header
    logic [12:0] frame_width;
    logic [12:0] frame_height;
    logic [19:0] frame_link_timeout;
    logic        container_check;
    logic        container_bad;
    logic        container_short;
    logic        container_error;

    always_comb begin
        container_check = open & frame_container & (frame_group == 8'd4);
        container_bad = view_word[2][31:16] != {3'd0, frame_width}
                      || view_word[2][15:0] != {3'd0, frame_height}
                      || view_word[3][7:0] != 8'h0C;
        container_short = {frame_group, 2'b00} + {7'd0, stop} < 10'd31;
        container_error = ends & frame_container & (container_short | frame_header_bad);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_open <= 1'b0;
            frame_group <= 8'd0;
            frame_sofi3 <= 1'b0;
            frame_rctl_ok <= 1'b0;
            frame_member <= 1'b0;
            frame_pass <= 1'b0;
            frame_container <= 1'b0;
            frame_end_sequence <= 1'b0;
            frame_header_bad <= 1'b0;
            crc <= 32'd0;
        end else if (new_start) begin
            frame_open <= start_stop == 3'b000;
            frame_group <= 8'd1;
            frame_sofi3 <= start_sofi3;
            frame_rctl_ok <= start_data[31:24] == 8'h44;
            frame_member <= 1'b0;
            frame_pass <= 1'b0;
            frame_container <= 1'b0;
            frame_end_sequence <= 1'b0;
            frame_header_bad <= 1'b0;
            crc <= crc_next;
        end else if (open) begin
            frame_open <= ~ends;
            if (frame_group != FINAL_GROUP) begin
                frame_group <= frame_group + 8'd1;
            end
            crc <= crc_next;
            if (abort) begin
                frame_member <= 1'b0;
                frame_pass <= 1'b0;
                frame_container <= 1'b0;
            end else if (header_here) begin
                frame_member <= start_video | continue_here;
                frame_pass <= continue_here & ~view_word[3][30];
                frame_container <= start_video;
                frame_end_sequence <= view_word[0][19];
            end else if (container_check) begin
                frame_header_bad <= container_bad;
            end
        end else if (abort) begin
            frame_member <= 1'b0;
            frame_pass <= 1'b0;
            frame_container <= 1'b0;
        end
    end

    // Count clk_rx cycles since the video frame's last word
    // A word counts for the cycle in which it reached the aligner, which
    // for a group is the cycle of its current words and of the word after
    // it. The time-out marks the cycle that the aligner groups now as
    // coming after the cut, or steps on stop words in its place when there
    // is none, so that every word that arrived earlier is looked at first.
    logic        refresh;
    logic        timeout_cut;
    logic [19:0] idle_count;
    logic [19:0] idle_count_next;

    always_comb begin
        refresh = container_here | continue_here | (open & frame_member & last_current);
        timeout_cut = group_valid & group_timeout & video_open & ~end_video;
        if (refresh) begin
            idle_count_next = 20'd0;
        end else if (idle_count == 20'hFFFFF) begin
            idle_count_next = idle_count;
        end else begin
            idle_count_next = idle_count + 20'd1;
        end
        timeout_due = video_open & ~abort & (idle_count_next >= frame_link_timeout);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            idle_count <= 20'd0;
        end else if (timeout_due) begin
            idle_count <= 20'd0;
        end else begin
            idle_count <= idle_count_next;
        end
    end

    // Track the video frame
    always_ff @(posedge clk) begin
        if (reset) begin
            video_open <= 1'b0;
            frame_width <= 13'd0;
            frame_height <= 13'd0;
            frame_link_timeout <= 20'd0;
        end else begin
            if (abort) begin
                video_open <= 1'b0;
            end else if (start_video) begin
                video_open <= 1'b1;
            end else if (cut_video || end_video || timeout_cut) begin
                video_open <= 1'b0;
            end
            if (start_video) begin
                frame_width <= cfg_width;
                frame_height <= cfg_height;
                frame_link_timeout <= cfg_link_timeout;
            end
        end
    end

    // Queue the payload and markers for the packer
    logic         payload_valid;
    logic         marker_valid;
    logic [3:0]   marker_type;
    logic [11:0]  marker_line;
    logic         packer_overflow;

    always_comb begin
        payload_valid = open & frame_pass & (frame_group >= 8'd2) & (frame_group <= LAST_PAYLOAD_GROUP)
                      & (kept_count != 3'd0);
        marker_valid = cut_video | line_here | end_video | timeout_cut | start_video;
        marker_line = 12'd0;
        if (line_here) begin
            marker_type = LINE_START;
            marker_line = view_word[3][11:0];
        end else if (end_video) begin
            marker_type = FRAME_END;
        end else if (cut_video || timeout_cut) begin
            marker_type = FRAME_CUT;
        end else begin
            marker_type = FRAME_START;
        end
    end

    // Pack the payload and write the FIFO
    logic         item_valid;
    logic         item_marker;
    logic [127:0] item_data;
    logic         writer_overflow;

    link_payload_packer u_packer (
        .clk           (clk),
        .reset         (reset),
        .abort         (abort),
        .payload_valid (payload_valid),
        .payload_count (kept_count),
        .payload_data  (view_data),
        .marker_valid  (marker_valid),
        .marker_type   (marker_type),
        .marker_line   (marker_line),
        .start_valid   (cut_video & start_video),
        .overflow      (packer_overflow),
        .item_valid    (item_valid),
        .item_marker   (item_marker),
        .item_data     (item_data)
    );

    link_fifo_writer u_writer (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .item_valid     (item_valid),
        .item_marker    (item_marker),
        .item_data      (item_data),
        .write_space    (write_space),
        .write_push     (write_push),
        .write_data     (write_data),
        .write_marker   (write_marker),
        .event_overflow (writer_overflow)
    );

    // Report link events
    // A start group takes the CRC unit, so an FC frame whose EOF comes
    // within four words of the next SOF, closer than Fibre Channel allows,
    // is not checked.
    logic start_error;
    logic kchar_error;
    logic lost_error;

    always_comb begin
        start_error = new_start & (start_stop != 3'b000);
        lost_error = group_valid & lost_sof;
        kchar_error = (open & |(view_kchar & body)) | (new_start & |(start_kchar & start_body));
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            event_crc_error <= 1'b0;
            event_fc_error <= 1'b0;
            event_header_error <= 1'b0;
            event_overflow <= 1'b0;
            event_link_timeout <= 1'b0;
        end else begin
            event_crc_error <= proper_end & ~new_start & (crc_next != crc_residue);
            event_fc_error <= (ends & ~proper_end) | overlong | kchar_error | start_error | lost_error;
            event_header_error <= container_error;
            event_overflow <= packer_overflow | writer_overflow;
            event_link_timeout <= timeout_cut;
        end
    end

endmodule
