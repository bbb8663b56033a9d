// CRC-32 over four link words

module link_crc_step (
    input  logic [31:0]  crc_in,
    input  logic [127:0] data,
    output logic [31:0]  crc_out
);

    localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

    // Input bits: crc_in in bits 31:0, word 0 of the data above it
    typedef logic [159:0] input_mask;

    // Trace each CRC bit back to the input bits whose XOR it is
    // The serial form would give a chain of 128 XOR levels, and ABC then maps every path in the block to match it.
    function automatic input_mask [31:0] output_masks();
        input_mask [31:0] state;
        input_mask        feedback;
        for (int index = 0; index < 32; index++) begin
            state[index] = input_mask'(1) << index;
        end
        for (int word = 0; word < 4; word++) begin
            for (int position = 31; position >= 0; position--) begin
                feedback = state[31] ^ (input_mask'(1) << (32 + 32 * word + position));
                for (int index = 31; index > 0; index--) begin
                    state[index] = state[index - 1] ^ (POLYNOMIAL[index] ? feedback : '0);
                end
                state[0] = POLYNOMIAL[0] ? feedback : '0;
            end
        end
        return state;
    endfunction

    localparam input_mask [31:0] MASKS = output_masks();

    logic [159:0] bits;

    assign bits = {data, crc_in};

    // XOR each bit's inputs in one tree
    always_comb begin
        for (int index = 0; index < 32; index++) begin
            crc_out[index] = ^(bits & MASKS[index]);
        end
    end

endmodule
