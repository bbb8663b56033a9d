// Event crossing by request and acknowledge

module event_handshake #(
    parameter int WIDTH = 1
) (
    input  logic             source_clk,
    input  logic             source_reset,
    input  logic [WIDTH-1:0] source_events,
    input  logic             target_clk,
    input  logic             target_reset,
    output logic [WIDTH-1:0] target_events
);

    // Source side
    logic             request;
    logic [WIDTH-1:0] held;
    logic [WIDTH-1:0] pending;
    logic             acknowledge;
    logic             acknowledge_seen;
    logic             target_reset_seen;

    sync_2ff u_sync_acknowledge (
        .clk   (source_clk),
        .reset (source_reset),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    sync_2ff u_sync_target_reset (
        .clk   (source_clk),
        .reset (source_reset),
        .d     (target_reset),
        .q     (target_reset_seen)
    );

    // Send the collected events once the previous transfer has finished
    // The target takes the held bits at the rising request, so no reset
    // changes them: a source reset drops the request and leaves a transfer
    // that the target has already seen whole.
    always_ff @(posedge source_clk) begin
        if (!source_reset && !target_reset_seen && !request && !acknowledge_seen && pending != '0) begin
            held <= pending;
        end
    end

    always_ff @(posedge source_clk) begin
        if (source_reset) begin
            request <= 1'b0;
            pending <= '0;
        end else if (target_reset_seen) begin
            pending <= '0;
            if (acknowledge_seen) begin
                request <= 1'b0;
            end
        end else if (!request && !acknowledge_seen && pending != '0) begin
            request <= 1'b1;
            pending <= source_events;
        end else begin
            pending <= pending | source_events;
            if (acknowledge_seen) begin
                request <= 1'b0;
            end
        end
    end

    // Target side
    logic request_seen;
    logic request_taken;

    sync_2ff u_sync_request (
        .clk   (target_clk),
        .reset (target_reset),
        .d     (request),
        .q     (request_seen)
    );

    // Take the held events at the rising request; the held bits are stable by then
    always_ff @(posedge target_clk) begin
        if (target_reset) begin
            request_taken <= 1'b0;
            target_events <= '0;
        end else begin
            request_taken <= request_seen;
            target_events <= (request_seen && !request_taken) ? held : '0;
        end
    end

    assign acknowledge = request_taken;

endmodule
