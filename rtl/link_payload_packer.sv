// Payload packer for FIFO entries

module link_payload_packer (
    input  logic         clk,
    input  logic         reset,
    input  logic         abort,
    input  logic         payload_valid,
    input  logic [2:0]   payload_count,
    input  logic [127:0] payload_data,
    input  logic         marker_valid,
    input  logic [3:0]   marker_type,
    input  logic [11:0]  marker_line,
    input  logic         start_valid,
    output logic         overflow,
    output logic         item_valid,
    output logic         item_marker,
    output logic [127:0] item_data
);

    localparam logic [3:0] FRAME_START = 4'd1;

    // Command queue
    // Each group's payload goes in ahead of its markers. A marker that
    // follows a partial entry takes two cycles, so the payload of the FC
    // frame that a LINE_START opens waits here for up to two entries, and
    // for three when a new SOF cut the FC frame before it. A group's payload
    // goes in only if its markers fit behind it, so that payload and not a
    // marker is lost when the link packs FC frames closer than that.
    logic         queue_marker [4];
    logic [2:0]   queue_count [4];
    logic [127:0] queue_data [4];
    logic [1:0]   head;
    logic [2:0]   used;
    logic         dropping;

    // Decide which commands enter the queue
    logic       pop;
    logic [2:0] room;
    logic       payload_push;
    logic       marker_push;
    logic       start_push;
    logic       payload_lost;
    logic       marker_lost;
    logic [2:0] pushes;

    always_comb begin
        room = 3'd4 - used + {2'd0, pop};
        payload_push = payload_valid & ~dropping & (room > {2'd0, marker_valid} + {2'd0, start_valid});
        marker_push = marker_valid & (room > {2'd0, payload_push});
        start_push = start_valid & (room > {2'd0, payload_push} + {2'd0, marker_push});
        payload_lost = payload_valid & ~dropping & ~payload_push;
        marker_lost = (marker_valid & ~marker_push) | (start_valid & ~start_push);
        pushes = {2'd0, payload_push} + {2'd0, marker_push} + {2'd0, start_push};
    end

    // Store them behind the last entry
    logic [1:0]   tail;
    logic [1:0]   marker_slot;
    logic [1:0]   start_slot;
    logic [127:0] marker_word;

    always_comb begin
        tail = head + used[1:0];
        marker_slot = tail + {1'b0, payload_push};
        start_slot = marker_slot + {1'b0, marker_push};
        marker_word = {marker_type, 112'd0, marker_line};
    end

    always_ff @(posedge clk) begin
        if (reset || abort) begin
            for (int entry = 0; entry < 4; entry++) begin
                queue_marker[entry] <= 1'b0;
                queue_count[entry] <= 3'd0;
                queue_data[entry] <= '0;
            end
            head <= 2'd0;
            used <= 3'd0;
            dropping <= 1'b0;
            overflow <= 1'b0;
        end else begin
            for (int entry = 0; entry < 4; entry++) begin
                if (payload_push && tail == 2'(entry)) begin
                    queue_marker[entry] <= 1'b0;
                    queue_count[entry] <= payload_count;
                    queue_data[entry] <= payload_data;
                end else if (marker_push && marker_slot == 2'(entry)) begin
                    queue_marker[entry] <= 1'b1;
                    queue_count[entry] <= 3'd0;
                    queue_data[entry] <= marker_word;
                end else if (start_push && start_slot == 2'(entry)) begin
                    queue_marker[entry] <= 1'b1;
                    queue_count[entry] <= 3'd0;
                    queue_data[entry] <= {FRAME_START, 124'd0};
                end
            end
            head <= head + {1'b0, pop};
            used <= used - {2'd0, pop} + pushes;
            if (marker_push || start_push) begin
                dropping <= 1'b0;
            end else if (payload_lost) begin
                dropping <= 1'b1;
            end
            overflow <= payload_lost | marker_lost;
        end
    end

    // Join the partial entry and the head's words
    logic         head_valid;
    logic         head_marker;
    logic [2:0]   head_count;
    logic [127:0] head_data;
    logic [31:0]  partial_word [3];
    logic [1:0]   fill;
    logic [31:0]  joined_word [7];
    logic [2:0]   total;

    always_comb begin
        head_valid = used != 3'd0;
        head_marker = queue_marker[head];
        head_count = queue_count[head];
        head_data = queue_data[head];
        for (int index = 0; index < 7; index++) begin
            if (index < 3 && index < fill) begin
                joined_word[index] = partial_word[index];
            end else if (index - int'(fill) < 4) begin
                joined_word[index] = head_data[32*(index-int'(fill)) +: 32];
            end else begin
                joined_word[index] = 32'd0;
            end
        end
        total = {1'b0, fill} + head_count;
    end

    // Close a partial entry with zeros
    // A marker first flushes a partial entry and stays at the head for one
    // more cycle.
    logic [127:0] flush_data;

    always_comb begin
        flush_data = '0;
        for (int index = 0; index < 3; index++) begin
            if (index < fill) begin
                flush_data[127-32*index -: 32] = partial_word[index];
            end
        end
        pop = head_valid & ~(head_marker & fill != 2'd0);
    end

    always_ff @(posedge clk) begin
        if (reset || abort) begin
            for (int index = 0; index < 3; index++) begin
                partial_word[index] <= 32'd0;
            end
            fill <= 2'd0;
            item_valid <= 1'b0;
            item_marker <= 1'b0;
            item_data <= '0;
        end else begin
            item_valid <= 1'b0;
            item_marker <= 1'b0;
            if (head_valid && !head_marker) begin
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
            end else if (head_valid && fill != 2'd0) begin
                item_valid <= 1'b1;
                item_data <= flush_data;
                fill <= 2'd0;
            end else if (head_valid) begin
                item_valid <= 1'b1;
                item_marker <= 1'b1;
                item_data <= head_data;
            end
        end
    end

endmodule
