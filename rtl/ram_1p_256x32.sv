// Single-port RAM, 256 x 32

module ram_1p_256x32 (
    input  logic        clk,
    input  logic [7:0]  address,
    input  logic        write_enable,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    // Keep the macro selected and gate its clock instead, because the kit's
    // model drives the read data unknown at any edge with ce_in low.
    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (1'b1),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
