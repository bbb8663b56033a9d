// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic scan_mode,
    output logic reset
);

    logic [1:0] stage;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // Pass the port through in scan mode so that the tester controls reset
    assign reset = scan_mode ? ~reset_n : ~stage[1];

endmodule
