// Video output and skid buffer

module video_out (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        advance_next,
    input  logic        in_valid,
    input  logic        in_sof,
    input  logic        in_sol,
    input  logic        in_eol,
    input  logic        in_eof,
    input  logic [71:0] in_data,
    output logic [2:0]  occupancy,
    output logic        frame_done,
    output logic        vid_valid,
    output logic        vid_sof,
    output logic        vid_sol,
    output logic        vid_eol,
    output logic        vid_eof,
    output logic [71:0] vid_data,
    input  logic        vid_ready
);

    // Pair leaving the pipeline
    logic advance;
    logic write;

    always_ff @(posedge clk) begin
        if (reset) begin
            advance <= 1'b0;
        end else begin
            advance <= advance_next;
        end
    end

    assign write = advance && in_valid;

    // Skid read side, driven by the sink in the same cycle
    logic read;

    assign read = occupancy != 3'd0 && (!vid_valid || vid_ready);

    // Region enable, for a write or a pair still to move
    logic output_enable;
    logic output_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            output_enable <= 1'b1;
        end else begin
            output_enable <= advance_next || advance || occupancy != 3'd0 || vid_valid;
        end
    end

    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // Skid pointers and occupancy
    logic [1:0] write_entry;
    logic [1:0] read_entry;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_entry <= 2'd0;
            read_entry  <= 2'd0;
            occupancy   <= 3'd0;
            vid_valid   <= 1'b0;
            frame_done  <= 1'b0;
        end else begin
            if (write) begin
                write_entry <= write_entry + 2'd1;
            end
            if (read) begin
                read_entry <= read_entry + 2'd1;
            end
            occupancy  <= occupancy + {2'd0, write} - {2'd0, read};
            vid_valid  <= read || (vid_valid && !vid_ready);
            frame_done <= vid_valid && vid_ready && vid_eof;
        end
    end

    // Skid entries
    logic [3:0][75:0] entries;

    always_ff @(posedge output_clk) begin
        if (reset) begin
            entries <= '0;
        end else if (write) begin
            entries[write_entry] <= {in_sof, in_sol, in_eol, in_eof, in_data};
        end
    end

    // Port registers, with the markers cleared once the last pair has gone
    always_ff @(posedge output_clk) begin
        if (reset) begin
            vid_sof  <= 1'b0;
            vid_sol  <= 1'b0;
            vid_eol  <= 1'b0;
            vid_eof  <= 1'b0;
            vid_data <= 72'd0;
        end else if (read) begin
            {vid_sof, vid_sol, vid_eol, vid_eof, vid_data} <= entries[read_entry];
        end else if (vid_ready) begin
            {vid_sof, vid_sol, vid_eol, vid_eof} <= 4'd0;
        end
    end

endmodule
