// Pipeline advance control

module pipe_control (
    input  logic       clk,
    input  logic       reset,
    input  logic       pair_next,
    input  logic [2:0] occupancy,
    output logic       advance_next
);

    localparam logic [3:0] SKID_ENTRIES = 4'd4;

    // Pair in flight towards the skid buffer
    logic advance;

    always_ff @(posedge clk) begin
        if (reset) begin
            advance <= 1'b0;
        end else begin
            advance <= advance_next;
        end
    end

    // Advance when the skid buffer can take this pair and the one in flight
    assign advance_next = pair_next && {1'b0, occupancy} + {3'd0, advance} < SKID_ENTRIES;

endmodule
