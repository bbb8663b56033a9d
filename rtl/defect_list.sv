// Static defect list

module defect_list (
    input  logic        clk,
    input  logic        pipeline_clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        advance_next,
    input  logic        table_pending,
    input  logic        table_strobe_defect,
    input  logic        table_write,
    input  logic [9:0]  table_index,
    input  logic [31:0] table_wdata,
    output logic [31:0] defect_rdata,
    input  logic        cfg_static_en,
    input  logic        frame_start,
    input  logic        pair_valid,
    input  logic [11:0] pair_row,
    input  logic [10:0] pair_column,
    output logic        match_even,
    output logic        match_odd
);

    // Gate the bank clock
    logic bank_enable;
    logic bank_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_enable <= 1'b1;
        end else begin
            bank_enable <= advance_next || table_pending;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    localparam logic [31:0] ENTRY_FIELDS = 32'h8FFF_0FFF;

    // List pointer
    logic [10:0] pointer;

    // Read the four entries from the pointer on
    // Bank b holds the entry at the smallest index at or after the pointer that equals b modulo 4.
    logic [7:0]  bank_address [4];
    logic [7:0]  pointer_row;
    logic [7:0]  pointer_next_row;
    logic [31:0] write_data;

    assign pointer_row      = pointer[9:2];
    assign pointer_next_row = pointer[9:2] + 8'd1;
    assign write_data       = table_wdata & ENTRY_FIELDS;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            if (table_strobe_defect) begin
                bank_address[bank] = table_index[9:2];
            end else if (2'(bank) < pointer[1:0]) begin
                bank_address[bank] = pointer_next_row;
            end else begin
                bank_address[bank] = pointer_row;
            end
        end
    end

    // Bank macros
    logic [31:0] bank_data [4];
    logic [3:0]  bank_write;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_write[bank] = table_strobe_defect && table_write && table_index[1:0] == 2'(bank);
        end
    end

    ram_1p_256x32 u_bank0 (
        .clk          (bank_clk),
        .address      (bank_address[0]),
        .write_enable (bank_write[0]),
        .write_data   (write_data),
        .read_data    (bank_data[0])
    );

    ram_1p_256x32 u_bank1 (
        .clk          (bank_clk),
        .address      (bank_address[1]),
        .write_enable (bank_write[1]),
        .write_data   (write_data),
        .read_data    (bank_data[1])
    );

    ram_1p_256x32 u_bank2 (
        .clk          (bank_clk),
        .address      (bank_address[2]),
        .write_enable (bank_write[2]),
        .write_data   (write_data),
        .read_data    (bank_data[2])
    );

    ram_1p_256x32 u_bank3 (
        .clk          (bank_clk),
        .address      (bank_address[3]),
        .write_enable (bank_write[3]),
        .write_data   (write_data),
        .read_data    (bank_data[3])
    );

    // Return a table read
    logic [1:0]  read_bank;

    always_ff @(posedge bank_clk) begin
        if (reset) begin
            read_bank <= 2'd0;
        end else begin
            read_bank <= table_index[1:0];
        end
    end

    assign defect_rdata = bank_data[read_bank] & ENTRY_FIELDS;

    // Compare every bank entry with the pair
    // Each bank is compared before the pointer picks one, so the bank multiplexer acts on single
    // bits after the comparators rather than on the keys ahead of them.
    logic [11:0] entry_row [4];
    logic [10:0] entry_column [4];
    logic [3:0]  entry_valid;
    logic [3:0]  entry_at_most;
    logic [3:0]  entry_equal;
    logic [3:0]  entry_odd;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            entry_row[bank]     = bank_data[bank][27:16];
            entry_column[bank]  = bank_data[bank][11:1];
            entry_valid[bank]   = bank_data[bank][31];
            entry_at_most[bank] = entry_row[bank] < pair_row || (entry_row[bank] == pair_row && entry_column[bank] <= pair_column);
            entry_equal[bank]   = entry_row[bank] == pair_row && entry_column[bank] == pair_column;
            entry_odd[bank]     = bank_data[bank][0];
        end
    end

    // Take the entries at the pointer and the one after it
    // Both outcomes are formed for each bank the pointer can start from, and the pointer's low
    // bits pick one only after the comparators.
    logic [3:0] one_taken;
    logic [3:0] two_taken;
    logic [1:0] first_bank;
    logic [1:0] second_bank;
    logic       first_valid;
    logic       first_equal;
    logic       second_equal;
    logic       first_odd;
    logic       second_odd;
    logic       first_taken;
    logic       second_taken;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            one_taken[bank] = entry_valid[bank] && entry_at_most[bank];
            two_taken[bank] = one_taken[bank] && entry_valid[(bank + 1) % 4] && entry_at_most[(bank + 1) % 4];
        end
    end

    assign first_bank   = pointer[1:0];
    assign second_bank  = pointer[1:0] + 2'd1;
    assign first_valid  = entry_valid[first_bank] && !pointer[10];
    assign first_equal  = entry_equal[first_bank];
    assign second_equal = entry_equal[second_bank];
    assign first_odd    = entry_odd[first_bank];
    assign second_odd   = entry_odd[second_bank];
    assign first_taken  = one_taken[first_bank] && !pointer[10];
    assign second_taken = two_taken[first_bank] && !pointer[10] && pointer[9:0] != 10'h3FF;

    // Advance the pointer by the entries consumed
    logic        matching;
    logic [10:0] pointer_plus_one;
    logic [10:0] pointer_plus_two;

    assign matching         = pair_valid && cfg_static_en;
    assign pointer_plus_one = pointer + 11'd1;
    assign pointer_plus_two = pointer + 11'd2;

    always_ff @(posedge pipeline_clk) begin
        if (reset || frame_start || !cfg_static_en) begin
            pointer <= 11'd0;
        end else if (matching && second_taken) begin
            pointer <= pointer_plus_two;
        end else if (matching && first_taken) begin
            pointer <= pointer_plus_one;
        end
    end

    // Match the two pixels
    always_ff @(posedge pipeline_clk) begin
        if (reset) begin
            match_even <= 1'b0;
            match_odd  <= 1'b0;
        end else begin
            match_even <= matching && first_valid && first_equal && !first_odd;
            match_odd  <= matching && ((first_valid && first_equal && first_odd) || (second_taken && second_equal && second_odd));
        end
    end

endmodule
