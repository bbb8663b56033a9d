// Link word classifier and aligner

module link_word_align (
    input  logic         clk,
    input  logic         reset,
    input  logic [127:0] link_data,
    input  logic [15:0]  link_kchar,
    input  logic         link_valid,
    input  logic         timeout,
    output logic         group_valid,
    output logic         group_timeout,
    output logic [127:0] view_data,
    output logic [4:0]   view_stop,
    output logic [4:0]   view_eof,
    output logic [3:0]   view_kchar,
    output logic [1:0]   view_offset,
    output logic         start,
    output logic         start_sofi3,
    output logic [63:0]  start_data,
    output logic [2:0]   start_stop,
    output logic [1:0]   start_kchar,
    output logic         lost_sof
);

    localparam logic [31:0] SOFI3 = 32'hBCB55656;
    localparam logic [31:0] SOFN3 = 32'hBCB53636;
    // Each EOF comes in two forms, chosen by the running disparity after the
    // CRC word: K28.5 D21.4 (0x95) or K28.5 D21.5 (0xB5) ahead of its two
    // D21.3 (EOFt) or D21.6 (EOFn) characters.
    localparam logic [31:0] EOFT = 32'hBC957575;
    localparam logic [31:0] EOFN = 32'hBC95D5D5;
    localparam logic [31:0] EOFT_POSITIVE = 32'hBCB57575;
    localparam logic [31:0] EOFN_POSITIVE = 32'hBCB5D5D5;

    // Register the link inputs
    logic [127:0] input_data;
    logic [15:0]  input_kchar;
    logic         input_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            input_data <= '0;
            input_kchar <= '0;
            input_valid <= 1'b0;
        end else begin
            input_data <= link_data;
            input_kchar <= link_kchar;
            input_valid <= link_valid;
        end
    end

    // Classify each word
    logic [3:0] word_ordered;
    logic [3:0] word_sof;
    logic [3:0] word_sofi3;
    logic [3:0] word_eof;
    logic [3:0] word_kchar;

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            word_ordered[word] = input_data[32*word+24 +: 8] == 8'hBC && input_kchar[4*word +: 4] == 4'b1000;
            word_sofi3[word] = word_ordered[word] && input_data[32*word +: 32] == SOFI3;
            word_sof[word] = word_sofi3[word] || (word_ordered[word] && input_data[32*word +: 32] == SOFN3);
            word_eof[word] = word_ordered[word]
                          && (input_data[32*word +: 32] == EOFT || input_data[32*word +: 32] == EOFN
                              || input_data[32*word +: 32] == EOFT_POSITIVE || input_data[32*word +: 32] == EOFN_POSITIVE);
            word_kchar[word] = !word_ordered[word] && input_kchar[4*word +: 4] != 4'b0000;
        end
    end

    logic [127:0] current_data;
    logic [3:0]   current_ordered;
    logic [3:0]   current_sof;
    logic [3:0]   current_sofi3;
    logic [3:0]   current_eof;
    logic [3:0]   current_kchar;
    logic         current_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            current_data <= '0;
            current_ordered <= '0;
            current_sof <= '0;
            current_sofi3 <= '0;
            current_eof <= '0;
            current_kchar <= '0;
            current_valid <= 1'b0;
        end else begin
            current_data <= input_data;
            current_ordered <= word_ordered;
            current_sof <= word_sof;
            current_sofi3 <= word_sofi3;
            current_eof <= word_eof;
            current_kchar <= word_kchar;
            current_valid <= input_valid;
        end
    end

    // Step on each valid cycle
    // A time-out with no cycle to mark steps on a cycle of stop words
    // instead, so that the words still held for the group ahead are looked
    // at before the cut and not after the link resumes.
    logic         drain;
    logic         step;
    logic [127:0] cycle_data;
    logic [3:0]   cycle_ordered;
    logic [3:0]   cycle_sof;
    logic [3:0]   cycle_sofi3;
    logic [3:0]   cycle_eof;
    logic [3:0]   cycle_kchar;

    assign drain = timeout & ~current_valid;
    assign step = current_valid | drain;

    always_comb begin
        if (current_valid) begin
            cycle_data = current_data;
            cycle_ordered = current_ordered;
            cycle_sof = current_sof;
            cycle_sofi3 = current_sofi3;
            cycle_eof = current_eof;
            cycle_kchar = current_kchar;
        end else begin
            cycle_data = '0;
            cycle_ordered = 4'b1111;
            cycle_sof = 4'b0000;
            cycle_sofi3 = 4'b0000;
            cycle_eof = 4'b0000;
            cycle_kchar = 4'b0000;
        end
    end

    // Choose the offset from the last SOF of the cycle
    // An SOF at position p goes to position 1 of a group. For p = 0 that
    // group starts with the previous cycle's last word and goes out now. For
    // the other positions it starts in this cycle's words and goes out with
    // the next step, so the new offset applies from then on.
    logic [1:0] offset;
    logic [1:0] offset_now;
    logic [1:0] offset_next;

    always_comb begin
        offset_now = offset;
        offset_next = offset;
        if (cycle_sof[3]) begin
            offset_next = 2'd2;
        end else if (cycle_sof[2]) begin
            offset_next = 2'd1;
        end else if (cycle_sof[1]) begin
            offset_next = 2'd0;
        end else if (cycle_sof[0]) begin
            offset_now = 2'd3;
            offset_next = 2'd3;
        end
    end

    // Flag an SOF that never gets its own group
    // Such an SOF is followed by another within four words, so its FC frame
    // is cut before its header.
    logic start_pending;
    logic sof_lost_now;

    assign sof_lost_now = (cycle_sof & (cycle_sof - 4'd1)) != 4'd0 || (start_pending && cycle_sof == 4'b0001);

    // Join the previous and current cycles
    logic [127:0] previous_data;
    logic [3:0]   previous_ordered;
    logic [3:0]   previous_sof;
    logic [3:0]   previous_sofi3;
    logic [3:0]   previous_eof;
    logic [3:0]   previous_kchar;
    logic [255:0] window_data;
    logic [7:0]   window_ordered;
    logic [7:0]   window_sof;
    logic [7:0]   window_sofi3;
    logic [7:0]   window_eof;
    logic [7:0]   window_kchar;

    assign window_data = {cycle_data, previous_data};
    assign window_ordered = {cycle_ordered, previous_ordered};
    assign window_sof = {cycle_sof, previous_sof};
    assign window_sofi3 = {cycle_sofi3, previous_sofi3};
    assign window_eof = {cycle_eof, previous_eof};
    assign window_kchar = {cycle_kchar, previous_kchar};

    // View the open FC frame in the alignment of its last group
    // The view holds the four words after that group and, at position 4,
    // the word after them, which has always arrived. At a new SOF the open
    // FC frame ends in this view, so no word between its last group and the
    // new start group is skipped. Words of this cycle come after a time-out.
    logic [1:0] uncovered;
    logic [4:0] view_after;
    logic [4:0] view_late;

    always_comb begin
        for (int position = 0; position < 5; position++) begin
            view_after[position] = {1'b0, uncovered} + 3'(position) >= 3'd4;
        end
        view_late = timeout ? view_after : 5'b00000;
    end

    // View the new FC frame from its start group
    // Its words after a time-out stop it only if its SOF came before.
    logic [2:0] sof_index;
    logic [2:0] start_late;

    assign sof_index = {1'b0, offset_now} + 3'd1;

    always_comb begin
        for (int word = 0; word < 3; word++) begin
            start_late[word] = timeout && sof_index < 3'd4 && sof_index + 3'(word) + 3'd1 >= 3'd4;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            offset <= 2'd0;
            uncovered <= 2'd0;
            start_pending <= 1'b0;
            previous_data <= '0;
            previous_ordered <= '0;
            previous_sof <= '0;
            previous_sofi3 <= '0;
            previous_eof <= '0;
            previous_kchar <= '0;
        end else if (step) begin
            offset <= offset_next;
            uncovered <= offset_now;
            start_pending <= cycle_sof[3:1] != 3'd0;
            previous_data <= cycle_data;
            previous_ordered <= cycle_ordered;
            previous_sof <= cycle_sof;
            previous_sofi3 <= cycle_sofi3;
            previous_eof <= cycle_eof;
            previous_kchar <= cycle_kchar;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            group_valid <= 1'b0;
            group_timeout <= 1'b0;
            view_data <= '0;
            view_stop <= '0;
            view_eof <= '0;
            view_kchar <= '0;
            view_offset <= 2'd0;
            start <= 1'b0;
            start_sofi3 <= 1'b0;
            start_data <= '0;
            start_stop <= '0;
            start_kchar <= '0;
            lost_sof <= 1'b0;
        end else begin
            group_valid <= step;
            if (step) begin
                group_timeout <= timeout;
                view_data <= window_data[32*uncovered +: 128];
                view_stop <= window_ordered[{1'b0, uncovered} +: 5] | view_late;
                view_eof <= window_eof[{1'b0, uncovered} +: 5] & ~view_late;
                view_kchar <= window_kchar[{1'b0, uncovered} +: 4];
                view_offset <= uncovered;
                start <= window_sof[sof_index];
                start_sofi3 <= window_sofi3[sof_index];
                start_data <= window_data[32*sof_index+32 +: 64];
                start_stop <= window_ordered[sof_index+3'd1 +: 3] | start_late;
                start_kchar <= window_kchar[sof_index+3'd1 +: 2];
                lost_sof <= sof_lost_now;
            end
        end
    end

endmodule
