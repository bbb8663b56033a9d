// Link word classifier and aligner

module link_word_align (
    input  logic         clk,
    input  logic         reset,
    input  logic [127:0] link_data,
    input  logic [15:0]  link_kchar,
    input  logic         link_valid,
    output logic         group_valid,
    output logic [127:0] group_data,
    output logic [3:0]   group_sof,
    output logic         group_sofi3,
    output logic [3:0]   group_eof,
    output logic [3:0]   group_kchar
);

    localparam logic [31:0] SOFI3 = 32'hBCB55656;
    localparam logic [31:0] SOFN3 = 32'hBCB53636;
    localparam logic [31:0] EOFT = 32'hBC957575;
    localparam logic [31:0] EOFN = 32'hBC95D5D5;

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
    logic [3:0] word_ordered_set;
    logic [3:0] word_sof;
    logic [3:0] word_sofi3;
    logic [3:0] word_eof;
    logic [3:0] word_kchar;

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            word_ordered_set[word] = input_data[32*word+24 +: 8] == 8'hBC && input_kchar[4*word +: 4] == 4'b1000;
            word_sofi3[word] = word_ordered_set[word] && input_data[32*word +: 32] == SOFI3;
            word_sof[word] = word_sofi3[word] || (word_ordered_set[word] && input_data[32*word +: 32] == SOFN3);
            word_eof[word] = word_ordered_set[word] && (input_data[32*word +: 32] == EOFT || input_data[32*word +: 32] == EOFN);
            word_kchar[word] = |input_kchar[4*word +: 4];
        end
    end

    logic [127:0] current_data;
    logic [3:0]   current_sof;
    logic [3:0]   current_sofi3;
    logic [3:0]   current_eof;
    logic [3:0]   current_kchar;
    logic         current_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            current_data <= '0;
            current_sof <= '0;
            current_sofi3 <= '0;
            current_eof <= '0;
            current_kchar <= '0;
            current_valid <= 1'b0;
        end else begin
            current_data <= input_data;
            current_sof <= word_sof;
            current_sofi3 <= word_sofi3;
            current_eof <= word_eof;
            current_kchar <= word_kchar;
            current_valid <= input_valid;
        end
    end

    // Choose the offset from the last SOF of the cycle
    // An SOF at position p goes to position 1 of a group. For p = 0 that
    // group starts with the previous cycle's last word and goes out now. For
    // the other positions it starts in this cycle's words and goes out with
    // the next valid cycle, so the new offset applies from then on.
    logic [1:0] offset;
    logic [1:0] offset_now;
    logic [1:0] offset_next;

    always_comb begin
        offset_now = offset;
        offset_next = offset;
        if (current_sof[3]) begin
            offset_next = 2'd2;
        end else if (current_sof[2]) begin
            offset_next = 2'd1;
        end else if (current_sof[1]) begin
            offset_next = 2'd0;
        end else if (current_sof[0]) begin
            offset_now = 2'd3;
            offset_next = 2'd3;
        end
    end

    // Select four words from the previous and current cycles
    logic [127:0] previous_data;
    logic [3:0]   previous_sof;
    logic [3:0]   previous_sofi3;
    logic [3:0]   previous_eof;
    logic [3:0]   previous_kchar;
    logic [255:0] window_data;
    logic [7:0]   window_sof;
    logic [7:0]   window_sofi3;
    logic [7:0]   window_eof;
    logic [7:0]   window_kchar;

    assign window_data = {current_data, previous_data};
    assign window_sof = {current_sof, previous_sof};
    assign window_sofi3 = {current_sofi3, previous_sofi3};
    assign window_eof = {current_eof, previous_eof};
    assign window_kchar = {current_kchar, previous_kchar};

    always_ff @(posedge clk) begin
        if (reset) begin
            offset <= 2'd0;
            previous_data <= '0;
            previous_sof <= '0;
            previous_sofi3 <= '0;
            previous_eof <= '0;
            previous_kchar <= '0;
        end else if (current_valid) begin
            offset <= offset_next;
            previous_data <= current_data;
            previous_sof <= current_sof;
            previous_sofi3 <= current_sofi3;
            previous_eof <= current_eof;
            previous_kchar <= current_kchar;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            group_valid <= 1'b0;
            group_data <= '0;
            group_sof <= '0;
            group_sofi3 <= 1'b0;
            group_eof <= '0;
            group_kchar <= '0;
        end else begin
            group_valid <= current_valid;
            if (current_valid) begin
                group_data <= window_data[32*offset_now +: 128];
                group_sof <= window_sof[{1'b0, offset_now} +: 4];
                group_sofi3 <= window_sofi3[{1'b0, offset_now} + 3'd1];
                group_eof <= window_eof[{1'b0, offset_now} +: 4];
                group_kchar <= window_kchar[{1'b0, offset_now} +: 4];
            end
        end
    end

endmodule
