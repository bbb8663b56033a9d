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

    localparam logic [3:0]  FRAME_START = 4'd1;
    localparam logic [3:0]  LINE_START = 4'd2;
    localparam logic [3:0]  FRAME_END = 4'd3;
    localparam logic [3:0]  FRAME_CUT = 4'd4;
    localparam logic [7:0]  LAST_GROUP = 8'd134;
    localparam logic [7:0]  LAST_PAYLOAD_GROUP = 8'd133;

    // The start group carries the SOF at position 1, and its first two
    // positions enter the CRC as zeros. Starting from this value, the CRC
    // register holds the specification's initial value 0xFFFFFFFF after
    // those 64 zero bits.
    localparam logic [31:0] CRC_START = 32'hF50B27F7;

    // Residue after the CRC word (0xC704DD7B), advanced over the 4, 3, 2
    // or 1 zeroed words that follow it in the EOF's group
    localparam logic [31:0] CRC_RESIDUE_AT_0 = 32'h4E26540F;
    localparam logic [31:0] CRC_RESIDUE_AT_1 = 32'h552D22C8;
    localparam logic [31:0] CRC_RESIDUE_AT_2 = 32'h099C5421;
    localparam logic [31:0] CRC_RESIDUE_AT_3 = 32'h6904BB59;

    // Align the link words
    logic         group_valid;
    logic [127:0] group_data;
    logic [3:0]   group_sof;
    logic         group_sofi3;
    logic [3:0]   group_eof;
    logic [3:0]   group_kchar;
    logic [31:0]  group_word [4];

    link_word_align u_word_align (
        .clk         (clk),
        .reset       (reset),
        .link_data   (link_data),
        .link_kchar  (link_kchar),
        .link_valid  (link_valid),
        .group_valid (group_valid),
        .group_data  (group_data),
        .group_sof   (group_sof),
        .group_sofi3 (group_sofi3),
        .group_eof   (group_eof),
        .group_kchar (group_kchar)
    );

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            group_word[word] = group_data[32*word +: 32];
        end
    end

    logic abort;

    assign abort = ~write_running;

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

    // Find the frame's words and where they stop
    logic       start;
    logic       in_frame;
    logic [7:0] group_index;
    logic [3:0] member;
    logic [3:0] terminator;
    logic [2:0] stop;
    logic       stop_eof;
    logic [3:0] body;
    logic       overrun;
    logic       frame_ends;
    logic       normal_end;
    logic       old_frame_cut;

    always_comb begin
        start = group_valid & group_sof[1];
        in_frame = group_valid & (start | frame_open);
        group_index = start ? 8'd0 : frame_group;
        member = 4'b1111;
        if (start) begin
            member = 4'b1100;
        end else if (frame_group == LAST_GROUP) begin
            member = 4'b0011;
        end
        terminator = (group_eof | group_sof) & member;
        stop = 3'd4;
        for (int position = 3; position >= 0; position--) begin
            if (terminator[position]) begin
                stop = 3'(position);
            end
        end
        stop_eof = stop != 3'd4 && group_eof[stop[1:0]];
        body = member & ((4'b0001 << stop) - 4'b0001);
        overrun = !start && frame_group == LAST_GROUP && stop == 3'd4;
        frame_ends = in_frame & (stop != 3'd4 | overrun);
        normal_end = in_frame & stop_eof & (group_index >= 8'd2);
        old_frame_cut = start & frame_open;
    end

    // Check the CRC over the frame's words up to the EOF
    logic [127:0] crc_data;
    logic [31:0]  crc_next;
    logic [31:0]  crc_residue;

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            crc_data[32*word +: 32] = body[word] ? group_word[word] : 32'd0;
        end
        case (stop[1:0])
            2'd0: crc_residue = CRC_RESIDUE_AT_0;
            2'd1: crc_residue = CRC_RESIDUE_AT_1;
            2'd2: crc_residue = CRC_RESIDUE_AT_2;
            default: crc_residue = CRC_RESIDUE_AT_3;
        endcase
    end

    link_crc_step u_crc_step (
        .crc_in  (start ? CRC_START : crc),
        .data    (crc_data),
        .crc_out (crc_next)
    );

    // Read the FC header
    logic        header_group;
    logic        video;
    logic        container_here;
    logic        continue_here;
    logic        video_open;
    logic        start_video;
    logic        cut_video;
    logic        line_here;
    logic        end_video;

    always_comb begin
        header_group = in_frame & ~start & (frame_group == 8'd1) & (stop == 3'd4);
        video = frame_rctl_ok && group_word[0][31:24] == 8'h61;
        container_here = header_group & video & frame_sofi3;
        continue_here = header_group & video & ~frame_sofi3 & video_open;
        start_video = container_here & rx_enable & write_running;
        cut_video = container_here & video_open;
        line_here = continue_here & ~group_word[3][30] & group_word[3][31];
        end_video = normal_end & frame_member & frame_end_sequence;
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
        container_check = in_frame & ~start & frame_container & (frame_group == 8'd4) & body[3];
        container_bad = group_word[2][31:16] != {3'd0, frame_width}
                      || group_word[2][15:0] != {3'd0, frame_height}
                      || group_word[3][7:0] != 8'h0C;
        container_short = ({group_index, 2'b00} + {7'd0, stop}) < 10'd31;
        if (old_frame_cut) begin
            container_error = frame_container & (frame_group <= 8'd7 | frame_header_bad);
        end else begin
            container_error = frame_ends & frame_container & (container_short | frame_header_bad);
        end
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
        end else begin
            if (in_frame) begin
                frame_open <= ~frame_ends;
                frame_group <= group_index + 8'd1;
                crc <= crc_next;
            end
            if (start) begin
                frame_sofi3 <= group_sofi3;
                frame_rctl_ok <= group_word[2][31:24] == 8'h44;
                frame_member <= 1'b0;
                frame_pass <= 1'b0;
                frame_container <= 1'b0;
                frame_end_sequence <= 1'b0;
                frame_header_bad <= 1'b0;
            end else if (abort || frame_ends) begin
                frame_member <= 1'b0;
                frame_pass <= 1'b0;
                frame_container <= 1'b0;
            end else if (header_group) begin
                frame_member <= start_video | continue_here;
                frame_pass <= continue_here & ~group_word[3][30];
                frame_container <= start_video;
                frame_end_sequence <= group_word[0][19];
            end else if (container_check) begin
                frame_header_bad <= container_bad;
            end
        end
    end

    // Count idle cycles for the link time-out
    logic [19:0] idle_count;
    logic        idle;
    logic        timeout_hit;

    assign idle = video_open & ~frame_open;
    assign timeout_hit = idle & (idle_count + 20'd1 == frame_link_timeout);

    always_ff @(posedge clk) begin
        if (reset) begin
            idle_count <= 20'd0;
        end else if (start_video || continue_here) begin
            idle_count <= 20'd0;
        end else if (idle) begin
            idle_count <= idle_count + 20'd1;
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
            end else if (cut_video || end_video || timeout_hit) begin
                video_open <= 1'b0;
            end
            if (start_video) begin
                frame_width <= cfg_width;
                frame_height <= cfg_height;
                frame_link_timeout <= cfg_link_timeout;
            end
        end
    end

    // Hold back the last payload word until the next word shows whether it
    // is the CRC word
    logic         held_valid;
    logic         held_resolved;
    logic [2:0]   held_count;
    logic [127:0] held_data;
    logic         payload_group;
    logic [2:0]   payload_count;
    logic         emit;
    logic [2:0]   emit_count;

    always_comb begin
        payload_group = in_frame & ~start & frame_pass & (frame_group >= 8'd2) & (frame_group <= LAST_PAYLOAD_GROUP);
        if (stop == 3'd4) begin
            payload_count = 3'd4;
        end else if (stop_eof) begin
            payload_count = (stop == 3'd0) ? 3'd0 : stop - 3'd1;
        end else begin
            payload_count = stop;
        end
        emit = held_valid & (held_resolved | group_valid);
        if (held_resolved) begin
            emit_count = held_count;
        end else if (~start & frame_open & group_eof[0]) begin
            emit_count = 3'd3;
        end else begin
            emit_count = 3'd4;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || abort) begin
            held_valid <= 1'b0;
            held_resolved <= 1'b0;
            held_count <= 3'd0;
            held_data <= '0;
        end else if (payload_group && payload_count != 3'd0) begin
            held_valid <= 1'b1;
            held_resolved <= stop != 3'd4;
            held_count <= payload_count;
            held_data <= group_data;
        end else if (emit) begin
            held_valid <= 1'b0;
        end
    end

    // Queue the markers
    // A marker follows a flush of the open entry and waits for the held
    // payload, and one command goes to the packer per cycle. A new request
    // replaces a pending one, which happens only when the link breaks the
    // spacing between FC frames.
    logic        request;
    logic        request_first;
    logic [3:0]  request_type;
    logic [11:0] request_line;
    logic        request_second;
    logic        pending_flush;
    logic        pending_first;
    logic [3:0]  pending_type;
    logic [11:0] pending_line;
    logic        pending_second;
    logic        queue_flush;
    logic        queue_first;
    logic [3:0]  queue_type;
    logic [11:0] queue_line;
    logic        queue_second;

    always_comb begin
        request = cut_video | start_video | line_here | end_video | timeout_hit;
        request_first = cut_video | line_here | end_video | timeout_hit;
        request_second = cut_video & start_video;
        request_line = 12'd0;
        if (line_here) begin
            request_type = LINE_START;
            request_line = group_word[3][11:0];
        end else if (end_video) begin
            request_type = FRAME_END;
        end else if (request_first) begin
            request_type = FRAME_CUT;
        end else begin
            request_type = FRAME_START;
        end
        if (request) begin
            queue_flush = 1'b1;
            queue_first = 1'b1;
            queue_type = request_type;
            queue_line = request_line;
            queue_second = request_second;
        end else begin
            queue_flush = pending_flush;
            queue_first = pending_first;
            queue_type = pending_type;
            queue_line = pending_line;
            queue_second = pending_second;
        end
    end

    // Send one command per cycle to the packer
    logic         command_append;
    logic [2:0]   command_count;
    logic [127:0] command_data;
    logic         command_flush;
    logic         command_marker;
    logic [3:0]   command_type;
    logic [11:0]  command_line;

    always_ff @(posedge clk) begin
        if (reset || abort) begin
            pending_flush <= 1'b0;
            pending_first <= 1'b0;
            pending_type <= 4'd0;
            pending_line <= 12'd0;
            pending_second <= 1'b0;
            command_append <= 1'b0;
            command_count <= 3'd0;
            command_data <= '0;
            command_flush <= 1'b0;
            command_marker <= 1'b0;
            command_type <= 4'd0;
            command_line <= 12'd0;
        end else begin
            pending_flush <= queue_flush;
            pending_first <= queue_first;
            pending_type <= queue_type;
            pending_line <= queue_line;
            pending_second <= queue_second;
            command_append <= emit;
            command_count <= emit_count;
            command_data <= held_data;
            command_flush <= 1'b0;
            command_marker <= 1'b0;
            if (!held_valid) begin
                if (queue_flush) begin
                    pending_flush <= 1'b0;
                    command_flush <= 1'b1;
                end else if (queue_first) begin
                    pending_first <= 1'b0;
                    command_marker <= 1'b1;
                    command_type <= queue_type;
                    command_line <= queue_line;
                end else if (queue_second) begin
                    pending_second <= 1'b0;
                    command_marker <= 1'b1;
                    command_type <= FRAME_START;
                    command_line <= 12'd0;
                end
            end
        end
    end

    // Pack the payload and write the FIFO
    logic         item_valid;
    logic         item_marker;
    logic [127:0] item_data;

    link_payload_packer u_packer (
        .clk          (clk),
        .reset        (reset),
        .abort        (abort),
        .append       (command_append),
        .append_count (command_count),
        .append_data  (command_data),
        .flush        (command_flush),
        .marker       (command_marker),
        .marker_type  (command_type),
        .marker_line  (command_line),
        .item_valid   (item_valid),
        .item_marker  (item_marker),
        .item_data    (item_data)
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
        .event_overflow (event_overflow)
    );

    // Report link events
    always_ff @(posedge clk) begin
        if (reset) begin
            event_crc_error <= 1'b0;
            event_fc_error <= 1'b0;
            event_header_error <= 1'b0;
            event_link_timeout <= 1'b0;
        end else begin
            event_crc_error <= normal_end & (crc_next != crc_residue);
            event_fc_error <= old_frame_cut | (frame_ends & ~normal_end) | (in_frame & (|(group_kchar & body)));
            event_header_error <= container_error;
            event_link_timeout <= timeout_hit;
        end
    end

endmodule
