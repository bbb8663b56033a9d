// FIFO reset handshake, one side

module fifo_handshake (
    input  logic clk,
    input  logic reset,
    input  logic other_halt,
    input  logic other_cleared,
    output logic halt,
    output logic cleared,
    output logic running,
    output logic running_next,
    output logic clear_pointer
);

    // Trust the other side's flags again two edges after reset, once the
    // synchronizers, which reset with this side, show them again
    logic [1:0] view_age;
    logic       view_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            view_age <= 2'd0;
        end else if (!view_valid) begin
            view_age <= view_age + 2'd1;
        end
    end

    assign view_valid = view_age == 2'd2;

    // The flags step forward only, one at a time, through run (00), halt
    // (10), cleared (11) and done (01). A flag is dropped only after the
    // other side has acted on it, so that neither side acts on a state
    // that has been left. Done goes on to run when the other side's halt
    // flag drops, or passes through run into the new halt that the other
    // side has started.
    logic halt_next;
    logic cleared_next;

    always_comb begin
        halt_next = halt;
        cleared_next = cleared;
        clear_pointer = 1'b0;
        if (reset) begin
            clear_pointer = cleared;
        end else if (view_valid) begin
            case ({halt, cleared})
                2'b00: begin
                    if (other_halt) begin
                        halt_next = 1'b1;
                    end
                end
                2'b10: begin
                    if (other_halt) begin
                        cleared_next = 1'b1;
                        clear_pointer = 1'b1;
                    end
                end
                2'b11: begin
                    if (other_cleared) begin
                        halt_next = 1'b0;
                    end
                end
                default: begin
                    if (!other_halt || !other_cleared) begin
                        cleared_next = 1'b0;
                    end
                end
            endcase
        end
        running_next = ~reset & view_valid & ~halt_next & ~cleared_next & ~other_halt;
    end

    // A reset holds the cleared and done states, whose pointer is already
    // clear, and moves run to halt. The test on the cleared flag comes first
    // so that an unknown state at power-up takes the halt branch.
    always_ff @(posedge clk) begin
        if (reset && cleared) begin
            running <= 1'b0;
        end else if (reset) begin
            halt <= 1'b1;
            cleared <= 1'b0;
            running <= 1'b0;
        end else begin
            halt <= halt_next;
            cleared <= cleared_next;
            running <= running_next;
        end
    end

endmodule
