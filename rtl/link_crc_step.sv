// CRC-32 over four link words

module link_crc_step (
    input  logic [31:0]  crc_in,
    input  logic [127:0] data,
    output logic [31:0]  crc_out
);

    localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

    // Shift in word 0 first, each word most significant bit first
    logic [31:0] state;
    logic        feedback;

    always_comb begin
        state = crc_in;
        for (int word = 0; word < 4; word++) begin
            for (int position = 31; position >= 0; position--) begin
                feedback = state[31] ^ data[32*word+position];
                state = {state[30:0], 1'b0} ^ ({32{feedback}} & POLYNOMIAL);
            end
        end
        crc_out = state;
    end

endmodule
