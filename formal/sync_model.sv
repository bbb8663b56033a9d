// Synchronizer model for the handshake proof

module sync_model (
    input  logic clk,
    input  logic reset,
    input  logic d,
    input  logic d_older,
    input  logic pick_older,
    output logic q
);

    // Capture either of the last two values, as a metastable first flop may
    logic stage1;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage1 <= 1'b0;
            q <= 1'b0;
        end else begin
            stage1 <= pick_older ? d_older : d;
            q <= stage1;
        end
    end

endmodule
