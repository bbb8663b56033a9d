// Payload packer for FIFO entries

module link_payload_packer (
    input  logic         clk,
    input  logic         reset,
    input  logic         abort,
    input  logic         append,
    input  logic [2:0]   append_count,
    input  logic [127:0] append_data,
    input  logic         flush,
    input  logic         marker,
    input  logic [3:0]   marker_type,
    input  logic [11:0]  marker_line,
    output logic         item_valid,
    output logic         item_marker,
    output logic [127:0] item_data
);

    localparam logic [3:0] LINE_START = 4'd2;

    // Join the partial entry and the new words
    logic [31:0] partial_word [3];
    logic [1:0]  fill;
    logic        line_open;
    logic [31:0] joined_word [7];
    logic [2:0]  total;

    always_comb begin
        for (int index = 0; index < 7; index++) begin
            if (index < 3 && index < fill) begin
                joined_word[index] = partial_word[index];
            end else if (index - int'(fill) < 4) begin
                joined_word[index] = append_data[32*(index-int'(fill)) +: 32];
            end else begin
                joined_word[index] = 32'd0;
            end
        end
        total = {1'b0, fill} + append_count;
    end

    // Close a partial entry with zeros
    logic [127:0] flush_data;

    always_comb begin
        flush_data = '0;
        for (int index = 0; index < 3; index++) begin
            if (index < fill) begin
                flush_data[127-32*index -: 32] = partial_word[index];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || abort) begin
            for (int index = 0; index < 3; index++) begin
                partial_word[index] <= 32'd0;
            end
            fill <= 2'd0;
            line_open <= 1'b0;
            item_valid <= 1'b0;
            item_marker <= 1'b0;
            item_data <= '0;
        end else begin
            item_valid <= 1'b0;
            item_marker <= 1'b0;
            if (append && line_open) begin
                if (total >= 3'd4) begin
                    item_valid <= 1'b1;
                    item_data <= {joined_word[0], joined_word[1], joined_word[2], joined_word[3]};
                    for (int index = 0; index < 3; index++) begin
                        partial_word[index] <= joined_word[index+4];
                    end
                    fill <= 2'(total - 3'd4);
                end else begin
                    for (int index = 0; index < 3; index++) begin
                        partial_word[index] <= joined_word[index];
                    end
                    fill <= total[1:0];
                end
            end else if (flush) begin
                item_valid <= fill != 2'd0;
                item_data <= flush_data;
                fill <= 2'd0;
            end else if (marker) begin
                item_valid <= 1'b1;
                item_marker <= 1'b1;
                item_data <= {marker_type, 112'd0, marker_line};
                fill <= 2'd0;
                line_open <= marker_type == LINE_START;
            end
        end
    end

endmodule
