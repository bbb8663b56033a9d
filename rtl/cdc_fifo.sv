// Link-to-core crossing FIFO

module cdc_fifo (
    input  logic         write_clk,
    input  logic         write_reset,
    input  logic         write_push,
    input  logic [127:0] write_data,
    input  logic         write_marker,
    output logic         write_space,
    output logic         write_running,
    input  logic         read_clk,
    input  logic         read_reset,
    input  logic         read_pop,
    output logic         read_available,
    output logic [127:0] read_data,
    output logic         read_marker,
    output logic         read_cleared
);

    // Run the reset handshake on each side
    logic write_halt;
    logic write_cleared;
    logic write_running_next;
    logic write_clear;
    logic read_halt;
    logic read_cleared_flag;
    logic read_running;
    logic read_running_next;
    logic read_clear;
    logic read_halt_sync;
    logic read_cleared_sync;
    logic write_halt_sync;
    logic write_cleared_sync;

    fifo_handshake u_write_handshake (
        .clk           (write_clk),
        .reset         (write_reset),
        .other_halt    (read_halt_sync),
        .other_cleared (read_cleared_sync),
        .halt          (write_halt),
        .cleared       (write_cleared),
        .running       (write_running),
        .running_next  (write_running_next),
        .clear_pointer (write_clear)
    );

    fifo_handshake u_read_handshake (
        .clk           (read_clk),
        .reset         (read_reset),
        .other_halt    (write_halt_sync),
        .other_cleared (write_cleared_sync),
        .halt          (read_halt),
        .cleared       (read_cleared_flag),
        .running       (read_running),
        .running_next  (read_running_next),
        .clear_pointer (read_clear)
    );

    sync_2ff u_sync_read_halt (
        .clk   (write_clk),
        .reset (write_reset),
        .d     (read_halt),
        .q     (read_halt_sync)
    );

    sync_2ff u_sync_read_cleared (
        .clk   (write_clk),
        .reset (write_reset),
        .d     (read_cleared_flag),
        .q     (read_cleared_sync)
    );

    sync_2ff u_sync_write_halt (
        .clk   (read_clk),
        .reset (read_reset),
        .d     (write_halt),
        .q     (write_halt_sync)
    );

    sync_2ff u_sync_write_cleared (
        .clk   (read_clk),
        .reset (read_reset),
        .d     (write_cleared),
        .q     (write_cleared_sync)
    );

    // Count writes and flag a full FIFO
    logic [7:0] write_pointer;
    logic [7:0] write_pointer_next;
    logic [7:0] write_gray;
    logic [7:0] write_gray_next;
    logic [7:0] read_gray;
    logic [7:0] read_gray_sync;
    logic       full_next;

    sync_2ff #(.WIDTH(8)) u_sync_read_gray (
        .clk   (write_clk),
        .reset (write_reset),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    assign write_pointer_next = write_pointer + {7'd0, write_push};
    assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
    assign full_next = write_gray_next == {~read_gray_sync[7:6], read_gray_sync[5:0]};

    // The pointers are cleared by the handshake and never by reset, so
    // that neither moves while the other side can still use it.
    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            write_pointer <= 8'd0;
            write_gray <= 8'd0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= write_gray_next;
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_reset) begin
            write_space <= 1'b0;
        end else begin
            write_space <= write_running_next & ~full_next;
        end
    end

    // Store the marker bits
    logic [127:0] marker_bits;

    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            marker_bits <= '0;
        end else if (write_push) begin
            marker_bits[write_pointer[6:0]] <= write_marker;
        end
    end

    // Store the data in the macros
    logic [7:0] read_pointer;

    ram_2clk_128x64 u_ram_lo (
        .write_clk     (write_clk),
        .write_enable  (write_push),
        .write_address (write_pointer[6:0]),
        .write_data    (write_data[63:0]),
        .read_clk      (read_clk),
        .read_enable   (read_pop),
        .read_address  (read_pointer[6:0]),
        .read_data     (read_data[63:0])
    );

    ram_2clk_128x64 u_ram_hi (
        .write_clk     (write_clk),
        .write_enable  (write_push),
        .write_address (write_pointer[6:0]),
        .write_data    (write_data[127:64]),
        .read_clk      (read_clk),
        .read_enable   (read_pop),
        .read_address  (read_pointer[6:0]),
        .read_data     (read_data[127:64])
    );

    // Count reads and flag an available entry
    logic [7:0] read_pointer_plus2;
    logic [7:0] read_gray_ahead;
    logic [7:0] write_gray_sync;
    logic       empty_if_held;
    logic       empty_if_popped;

    sync_2ff #(.WIDTH(8)) u_sync_write_gray (
        .clk   (read_clk),
        .reset (read_reset),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // Compare both outcomes ahead of the pop, which arrives late in the cycle
    assign read_pointer_plus2 = read_pointer + 8'd2;
    assign empty_if_held = read_gray == write_gray_sync;
    assign empty_if_popped = read_gray_ahead == write_gray_sync;

    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            read_pointer <= 8'd0;
            read_gray <= 8'd0;
            read_gray_ahead <= 8'd1;
        end else if (read_pop) begin
            read_pointer <= read_pointer + 8'd1;
            read_gray <= read_gray_ahead;
            read_gray_ahead <= read_pointer_plus2 ^ (read_pointer_plus2 >> 1);
        end
    end

    always_ff @(posedge read_clk) begin
        if (read_reset) begin
            read_available <= 1'b0;
        end else if (read_pop) begin
            read_available <= read_running_next & ~empty_if_popped;
        end else begin
            read_available <= read_running_next & ~empty_if_held;
        end
    end

    always_ff @(posedge read_clk) begin
        if (read_reset) begin
            read_marker <= 1'b0;
        end else if (read_pop) begin
            read_marker <= marker_bits[read_pointer[6:0]];
        end
    end

    // Report a clear that the write side's reset caused
    logic write_side_halt;

    always_ff @(posedge read_clk) begin
        if (read_reset) begin
            write_side_halt <= 1'b0;
            read_cleared <= 1'b0;
        end else begin
            if (read_running && write_halt_sync) begin
                write_side_halt <= 1'b1;
            end else if (read_clear) begin
                write_side_halt <= 1'b0;
            end
            read_cleared <= read_clear & write_side_halt;
        end
    end

    // Check the crossing protocol
    // The checks are off while their side is in reset, and the Gray steps
    // also while it is not running, because a pointer stays unknown after
    // power-up until the handshake clears it. The steps go through named
    // nets, because Icarus evaluates $onehot0 of an expression wrongly.
    logic [7:0] write_gray_change;
    logic [7:0] read_gray_change;

    assign write_gray_change = write_gray ^ write_gray_next;
    assign read_gray_change = read_gray ^ read_gray_ahead;

    always @(posedge write_clk) begin
        if (!write_reset) begin
            write_when_space: assert (!write_push || write_space);
        end
        if (!write_reset && write_running) begin
            write_gray_step: assert ($onehot0(write_gray_change));
        end
    end

    always @(posedge read_clk) begin
        if (!read_reset) begin
            pop_when_available: assert (!read_pop || read_available);
        end
        if (!read_reset && read_running && read_pop) begin
            read_gray_step: assert ($onehot0(read_gray_change));
        end
    end

endmodule
