// FIFO write port with marker buffer

module link_fifo_writer (
    input  logic         clk,
    input  logic         reset,
    input  logic         abort,
    input  logic         item_valid,
    input  logic         item_marker,
    input  logic [127:0] item_data,
    input  logic         write_space,
    output logic         write_push,
    output logic [127:0] write_data,
    output logic         write_marker,
    output logic         event_overflow
);

    localparam logic [3:0] FRAME_START = 4'd1;
    localparam logic [3:0] LINE_START = 4'd2;

    logic        held_valid;
    logic [3:0]  held_type;
    logic [11:0] held_line;
    logic        dropping;

    // Decide what goes into the FIFO this cycle
    logic [3:0] item_type;
    logic       held_send;
    logic       port_free;
    logic       marker_item;
    logic       payload_item;
    logic       marker_direct;
    logic       payload_direct;
    logic       marker_replaces;
    logic       marker_held;
    logic       marker_lost;
    logic       payload_lost;
    logic       line_lost;

    assign item_type = item_data[127:124];
    assign held_send = held_valid & write_space;
    assign port_free = write_space & ~held_valid;
    assign marker_item = item_valid & item_marker;
    assign payload_item = item_valid & ~item_marker;
    assign marker_direct = marker_item & port_free;
    assign payload_direct = payload_item & port_free & ~dropping;
    assign marker_replaces = held_type == LINE_START || item_type == FRAME_START;
    assign marker_held = marker_item & ~port_free & (held_send | ~held_valid | marker_replaces);
    assign marker_lost = marker_item & ~port_free & ~held_send & held_valid & ~marker_replaces;
    assign payload_lost = payload_item & ~port_free & ~dropping;
    assign line_lost = marker_lost & (item_type == LINE_START);

    assign write_push = held_send | marker_direct | payload_direct;
    assign write_data = held_send ? {held_type, 112'd0, held_line} : item_data;
    assign write_marker = held_send | marker_direct;

    // Hold markers and drop payload up to the next line
    always_ff @(posedge clk) begin
        if (reset || abort) begin
            held_valid <= 1'b0;
            held_type <= 4'd0;
            held_line <= 12'd0;
            dropping <= 1'b0;
            event_overflow <= 1'b0;
        end else begin
            if (marker_held) begin
                held_valid <= 1'b1;
                held_type <= item_type;
                held_line <= item_data[11:0];
            end else if (held_send) begin
                held_valid <= 1'b0;
            end
            if (marker_direct || marker_held) begin
                dropping <= 1'b0;
            end else if (payload_lost || line_lost) begin
                dropping <= 1'b1;
            end
            event_overflow <= payload_lost | line_lost;
        end
    end

endmodule
