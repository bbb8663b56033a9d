// ECO 1 patch logic

module eco1_patch (
    input  logic        clk_rx,
    input  logic        scan_mode,
    input  logic        rst_rx_n,
    input  logic        rx_stage_n,
    input  logic        word_valid_n,
    input  logic [3:0]  word_ordered_n,
    input  logic [3:0]  word_sof_n,
    input  logic [3:0]  word_eof_n,
    input  logic        fc_error_next,
    output logic        fc_error_patched,
    input  logic        presetn,
    input  logic        apb_stage_n,
    input  logic        psel,
    input  logic        pwrite,
    input  logic        in_transfer_n,
    input  logic [13:0] word_address,
    input  logic        prdata8_next,
    input  logic        prdata9_next,
    output logic        prdata8_patched,
    output logic        prdata9_patched
);

    // Rebuild each domain's reset as reset_sync drives it
    // The layout has no single reset net to tap: synthesis spreads the
    // select into both polarities, so the patch reads the synchronizer's
    // last stage and the ports.
    logic rx_reset;
    logic apb_reset;

    assign rx_reset = scan_mode ? ~rst_rx_n : rx_stage_n;
    assign apb_reset = scan_mode ? ~presetn : apb_stage_n;

    // Check the spacing on the aligner's classified words
    // The layout's flip-flops have only an inverted output, so the patch
    // reads each register it taps through QN.
    logic spacing_error;

    link_spacing_check u_spacing_check (
        .clk           (clk_rx),
        .reset         (rx_reset),
        .word_valid    (~word_valid_n),
        .word_ordered  (~word_ordered_n),
        .word_sof      (~word_sof_n),
        .word_eof      (~word_eof_n),
        .spacing_error (spacing_error)
    );

    // Join the FC error register's next state
    // The register clears during reset whatever its terms are.
    assign fc_error_patched = fc_error_next | (spacing_error & ~rx_reset);

    // Read revision 2 from ID
    // A transfer that starts on ID loads read_value unless it writes, and it
    // raises no transfer error, so bit 8 clears and bit 9 follows ~pwrite.
    logic id_read;

    assign id_read = psel & in_transfer_n & (word_address == 14'd0);
    assign prdata8_patched = prdata8_next & ~id_read;
    assign prdata9_patched = prdata9_next | (id_read & ~pwrite & ~apb_reset);

endmodule
