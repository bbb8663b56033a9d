// Formal harness for the FIFO reset handshake

module handshake_proof #(
    parameter bit MINIMUM_RESET = 1
) (
    input logic       write_tick,
    input logic       read_tick,
    input logic       write_reset_request,
    input logic       read_reset_request,
    input logic [3:0] pick_older,
    input logic       write_move,
    input logic       read_move
);

    (* gclk *) logic global_clock;

    // Clocks toggle when the solver says so
    logic write_clk = 1'b0;
    logic read_clk = 1'b0;
    logic write_clk_older = 1'b0;
    logic read_clk_older = 1'b0;

    always_ff @(posedge global_clock) begin
        if (write_tick) write_clk <= !write_clk;
        if (read_tick) read_clk <= !read_clk;
        write_clk_older <= write_clk;
        read_clk_older <= read_clk;
    end

    logic write_rise;
    logic read_rise;

    assign write_rise = write_clk && !write_clk_older;
    assign read_rise = read_clk && !read_clk_older;

    // Fair clocks: each rises at least once in every eight steps
    logic [3:0] write_wait = 4'd0;
    logic [3:0] read_wait = 4'd0;

    always_ff @(posedge global_clock) begin
        write_wait <= write_rise ? 4'd0 : write_wait + 4'd1;
        read_wait <= read_rise ? 4'd0 : read_wait + 4'd1;
    end

    always_comb begin
        assume (write_wait < 4'd8);
        assume (read_wait < 4'd8);
    end

    // Resets come from a flop in their own domain and last at least four edges
    logic       write_reset = 1'b1;
    logic       read_reset = 1'b1;
    logic [2:0] write_reset_edges = 3'd0;
    logic [2:0] read_reset_edges = 3'd0;

    always_ff @(posedge write_clk) begin
        if (write_reset && MINIMUM_RESET && write_reset_edges < 3'd3) begin
            write_reset <= 1'b1;
        end else begin
            write_reset <= write_reset_request;
        end
        write_reset_edges <= write_reset ? ((write_reset_edges == 3'd7) ? 3'd7 : write_reset_edges + 3'd1) : 3'd0;
    end

    always_ff @(posedge read_clk) begin
        if (read_reset && MINIMUM_RESET && read_reset_edges < 3'd3) begin
            read_reset <= 1'b1;
        end else begin
            read_reset <= read_reset_request;
        end
        read_reset_edges <= read_reset ? ((read_reset_edges == 3'd7) ? 3'd7 : read_reset_edges + 3'd1) : 3'd0;
    end

    // Both sides and their crossings
    logic write_halt;
    logic write_cleared;
    logic write_running;
    logic write_running_next;
    logic write_clear;
    logic read_halt;
    logic read_cleared;
    logic read_running;
    logic read_running_next;
    logic read_clear;
    logic read_halt_sync;
    logic read_cleared_sync;
    logic write_halt_sync;
    logic write_cleared_sync;
    logic read_halt_older;
    logic read_cleared_older;
    logic write_halt_older;
    logic write_cleared_older;

    fifo_handshake u_write (
        .clk (write_clk), .reset (write_reset),
        .other_halt (read_halt_sync), .other_cleared (read_cleared_sync),
        .halt (write_halt), .cleared (write_cleared), .running (write_running),
        .running_next (write_running_next), .clear_pointer (write_clear)
    );

    fifo_handshake u_read (
        .clk (read_clk), .reset (read_reset),
        .other_halt (write_halt_sync), .other_cleared (write_cleared_sync),
        .halt (read_halt), .cleared (read_cleared), .running (read_running),
        .running_next (read_running_next), .clear_pointer (read_clear)
    );

    always_ff @(posedge global_clock) begin
        read_halt_older <= read_halt;
        read_cleared_older <= read_cleared;
        write_halt_older <= write_halt;
        write_cleared_older <= write_cleared;
    end

    sync_model u_sync_read_halt (.clk (write_clk), .reset (write_reset), .d (read_halt),
                                 .d_older (read_halt_older), .pick_older (pick_older[0]), .q (read_halt_sync));
    sync_model u_sync_read_cleared (.clk (write_clk), .reset (write_reset), .d (read_cleared),
                                    .d_older (read_cleared_older), .pick_older (pick_older[1]), .q (read_cleared_sync));
    sync_model u_sync_write_halt (.clk (read_clk), .reset (read_reset), .d (write_halt),
                                  .d_older (write_halt_older), .pick_older (pick_older[2]), .q (write_halt_sync));
    sync_model u_sync_write_cleared (.clk (read_clk), .reset (read_reset), .d (write_cleared),
                                     .d_older (write_cleared_older), .pick_older (pick_older[3]), .q (write_cleared_sync));

    // Abstract pointers: dirty once moved since the last clear
    logic write_dirty = 1'b1;
    logic read_dirty = 1'b1;
    logic write_dirty_older = 1'b1;
    logic read_dirty_older = 1'b1;

    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            write_dirty <= 1'b0;
        end else if (write_running_next && write_move) begin
            write_dirty <= 1'b1;
        end
    end

    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            read_dirty <= 1'b0;
        end else if (read_running_next && read_move) begin
            read_dirty <= 1'b1;
        end
    end

    logic write_running_older = 1'b0;
    logic read_running_older = 1'b0;

    always_ff @(posedge global_clock) begin
        write_running_older <= write_running;
        read_running_older <= read_running;
        write_dirty_older <= write_dirty;
        read_dirty_older <= read_dirty;
    end

    // Settle only after the resets at power-up
    logic powered = 1'b0;

    always_ff @(posedge global_clock) begin
        if (write_reset_edges >= 3'd3 && read_reset_edges >= 3'd3) powered <= 1'b1;
    end

    // A side never stands ready to clear a moved pointer while the other runs
    always_comb begin
        if (powered) begin
            assert (!(write_clear && write_dirty && read_running));
            assert (!(read_clear && read_dirty && write_running));
        end
    end

    // A side runs only after its pointer synchronizer has taken two samples
    // that follow the other side's clear, counting the edge that starts it
    logic       write_jump;
    logic       read_jump;
    logic       write_jump_older = 1'b0;
    logic       read_jump_older = 1'b0;
    logic [1:0] read_edges_since_jump = 2'd0;
    logic [1:0] write_edges_since_jump = 2'd0;

    assign write_jump = write_dirty_older && !write_dirty;
    assign read_jump = read_dirty_older && !read_dirty;

    always_ff @(posedge global_clock) begin
        write_jump_older <= write_jump;
        read_jump_older <= read_jump;
        if (write_jump || write_jump_older) begin
            read_edges_since_jump <= 2'd0;
        end else if (read_rise && read_edges_since_jump != 2'd3) begin
            read_edges_since_jump <= read_edges_since_jump + 2'd1;
        end
        if (read_jump || read_jump_older) begin
            write_edges_since_jump <= 2'd0;
        end else if (write_rise && write_edges_since_jump != 2'd3) begin
            write_edges_since_jump <= write_edges_since_jump + 2'd1;
        end
    end

    always_comb begin
        if (powered && read_running && !read_running_older) begin
            assert (read_edges_since_jump >= 2'd2 && !write_jump && !write_jump_older);
        end
        if (powered && write_running && !write_running_older) begin
            assert (write_edges_since_jump >= 2'd2 && !read_jump && !read_jump_older);
        end
    end

    // Reach a clear of a pointer moved in operation on each side, then both running
    logic write_ran = 1'b0;
    logic read_ran = 1'b0;
    logic write_jumped = 1'b0;
    logic read_jumped = 1'b0;

    always_ff @(posedge global_clock) begin
        if (powered && write_running) write_ran <= 1'b1;
        if (powered && read_running) read_ran <= 1'b1;
        if (write_ran && write_jump) write_jumped <= 1'b1;
        if (read_ran && read_jump) read_jumped <= 1'b1;
    end

    always_comb begin
        cover (write_jumped && read_jumped && write_running && read_running);
        cover (write_jumped && !write_reset && !read_reset && write_running && read_running);
    end

    // Both sides run again within a bounded time after the last reset
    logic [7:0] quiet = 8'd0;

    always_ff @(posedge global_clock) begin
        if (write_reset || read_reset) begin
            quiet <= 8'd0;
        end else if (quiet != 8'd255) begin
            quiet <= quiet + 8'd1;
        end
    end

    always_comb begin
        if (quiet == 8'd255) begin
            assert (write_running && read_running);
        end
    end

endmodule
