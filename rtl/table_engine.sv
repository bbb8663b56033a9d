// Core-side table access

module table_engine (
    input  logic        clk,
    input  logic        reset,
    input  logic        request,
    input  logic        request_write,
    input  logic        request_defect,
    input  logic [11:0] request_index,
    input  logic [31:0] request_wdata,
    output logic        acknowledge,
    output logic        response_error,
    output logic [31:0] response_rdata,
    output logic        table_pending,
    output logic        table_strobe_gain,
    output logic        table_strobe_defect,
    output logic        table_write,
    output logic [11:0] table_index,
    output logic [31:0] table_wdata,
    input  logic [31:0] gain_rdata,
    input  logic [31:0] defect_rdata
);

    // A request counts as present until the synchronizer has seen it low
    logic request_seen;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_request (
        .clk   (clk),
        .reset (reset),
        .d     (request),
        .q     (request_seen)
    );

    // Serve requests only after the request has been seen low since reset, so
    // that one raised before a core reset is answered with an error instead.
    logic       armed;
    logic [1:0] settle;
    logic       busy;
    logic       strobe;
    logic       capture;

    assign busy = table_pending || strobe || capture || acknowledge;

    // The acknowledge is not reset. One raised before a core reset is held
    // through it until the request falls, so that its answer is never
    // followed by a second answer to the same request while the APB side
    // can still take the first; it drops with the request after the reset.
    logic refuse;

    assign refuse = request_seen && !armed && settle[1] && !busy;

    always_ff @(posedge clk) begin
        if (!reset) begin
            if (refuse || capture) begin
                acknowledge <= 1'b1;
            end
            // Drop the acknowledge with the request
            if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            armed          <= 1'b0;
            settle         <= 2'b00;
            table_pending  <= 1'b0;
            strobe         <= 1'b0;
            capture        <= 1'b0;
        end else begin
            settle        <= {settle[0], 1'b1};
            table_pending <= 1'b0;
            strobe        <= table_pending;
            capture       <= strobe;

            // Start an access
            if (!request_seen) begin
                armed <= 1'b1;
            end
            if (request_seen && armed && !busy) begin
                table_pending <= 1'b1;
                armed         <= 1'b0;
            end
        end
    end

    // The response is written with the rising acknowledge, by a refusal of a
    // request left over from before a core reset or one cycle after the
    // strobe, and held until the next one. Neither the core reset nor a
    // refusal changes it while the acknowledge is high, so that an APB side
    // that has seen the acknowledge takes the answer that it qualifies.
    always_ff @(posedge clk) begin
        if (!reset && refuse) begin
            response_error <= 1'b1;
        end else if (!reset && capture) begin
            response_error <= 1'b0;
            response_rdata <= request_defect ? defect_rdata : gain_rdata;
        end
    end

    assign table_strobe_gain   = strobe && !request_defect;
    assign table_strobe_defect = strobe && request_defect;
    assign table_write         = request_write;
    assign table_index         = request_index;
    assign table_wdata         = request_wdata;

endmodule
