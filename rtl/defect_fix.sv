// Defect-pixel replacement

module defect_fix (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        advance_next,
    input  logic        in_valid,
    input  logic        in_flush,
    input  logic        in_sof,
    input  logic        in_sol,
    input  logic        in_eol,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        in_eof,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [23:0] in_data,
    input  logic        cfg_static_en,
    input  logic        cfg_dynamic_en,
    input  logic [11:0] cfg_hot,
    input  logic [11:0] cfg_cold,
    input  logic        table_pending,
    input  logic        table_strobe_defect,
    input  logic        table_write,
    input  logic [9:0]  table_index,
    input  logic [31:0] table_wdata,
    output logic [31:0] defect_rdata,
    output logic        out_valid,
    output logic        out_flush,
    output logic        out_sof,
    output logic        out_sol,
    output logic        out_eol,
    output logic        out_eof,
    output logic [23:0] out_data
);

    localparam int STAGES = 6;

    // Retime the reset for this stage
    // The core reset reaches every flip-flop of the core, so this stage takes registered copies of
    // its own, one for the window and one for each pixel. The copies are released one cycle after
    // the core reset, which is safe because no advance or table access can come in the first cycle
    // after a reset. They are kept, because synthesis would otherwise merge them with each other and
    // with the copies of the demosaic.
    localparam int RESET_WINDOW = 0;
    localparam int RESET_EVEN   = 1;
    localparam int RESET_ODD    = 2;

    logic [2:0] stage_reset;

    for (genvar copy = 0; copy < 3; copy++) begin : g_stage_reset
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                stage_reset[copy] <= 1'b1;
            end else begin
                stage_reset[copy] <= 1'b0;
            end
        end
    end

    // Gate the pipeline clock
    logic enable;
    logic gated_clk;

    always_ff @(posedge clk) begin
        if (stage_reset[RESET_WINDOW]) begin
            enable <= 1'b1;
        end else begin
            enable <= advance_next;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Form the mirrored window
    logic [359:0] window_bits;
    logic         window_valid;
    logic         window_flush;
    logic         window_sof;
    logic         window_sol;
    logic         window_eol;
    logic         window_eof;
    logic [11:0]  window_row;
    logic [10:0]  window_column;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [359:0] next_window_bits;
    logic         window_next_sof;
    logic         window_next_sol;
    /* verilator lint_on UNUSEDSIGNAL */

    line_window u_line_window (
        .clk             (gated_clk),
        .reset           (stage_reset[RESET_WINDOW]),
        .in_valid        (in_valid),
        .in_flush        (in_flush),
        .in_sof          (in_sof),
        .in_sol          (in_sol),
        .in_eol          (in_eol),
        .in_data         (in_data),
        .out_window      (window_bits),
        .out_next_window (next_window_bits),
        .out_valid       (window_valid),
        .out_flush       (window_flush),
        .out_sof         (window_sof),
        .out_sol         (window_sol),
        .out_eol         (window_eol),
        .out_eof         (window_eof),
        .out_row         (window_row),
        .out_column      (window_column),
        .out_next_sof    (window_next_sof),
        .out_next_sol    (window_next_sol)
    );

    // Match the static list
    logic match_even;
    logic match_odd;

    defect_list u_defect_list (
        .clk                 (clk),
        .pipeline_clk        (gated_clk),
        .reset               (stage_reset[RESET_WINDOW]),
        .scan_en             (scan_en),
        .advance_next        (advance_next),
        .table_pending       (table_pending),
        .table_strobe_defect (table_strobe_defect),
        .table_write         (table_write),
        .table_index         (table_index),
        .table_wdata         (table_wdata),
        .defect_rdata        (defect_rdata),
        .cfg_static_en       (cfg_static_en),
        .frame_start         (in_sof),
        .pair_valid          (window_valid),
        .pair_row            (window_row),
        .pair_column         (window_column),
        .match_even          (match_even),
        .match_odd           (match_odd)
    );

    // Gather the same-colour neighbours of each pixel
    // Window rows 0, 2 and 4 at columns 0, 2 and 4 serve the even pixel, columns 1, 3 and 5 the odd one.
    logic [95:0] even_neighbours;
    logic [95:0] odd_neighbours;

    assign even_neighbours = {tap(4, 4), tap(4, 2), tap(4, 0), tap(2, 4), tap(2, 0), tap(0, 4), tap(0, 2), tap(0, 0)};
    assign odd_neighbours  = {tap(4, 5), tap(4, 3), tap(4, 1), tap(2, 5), tap(2, 1), tap(0, 5), tap(0, 3), tap(0, 1)};

    // Replace each pixel
    logic [11:0] even_pixel;
    logic [11:0] odd_pixel;

    defect_pixel u_pixel_even (
        .clk            (gated_clk),
        .reset          (stage_reset[RESET_EVEN]),
        .neighbours     (even_neighbours),
        .pixel          (tap(2, 2)),
        .listed         (match_even),
        .cfg_dynamic_en (cfg_dynamic_en),
        .cfg_hot        (cfg_hot),
        .cfg_cold       (cfg_cold),
        .out_pixel      (even_pixel)
    );

    defect_pixel u_pixel_odd (
        .clk            (gated_clk),
        .reset          (stage_reset[RESET_ODD]),
        .neighbours     (odd_neighbours),
        .pixel          (tap(2, 3)),
        .listed         (match_odd),
        .cfg_dynamic_en (cfg_dynamic_en),
        .cfg_hot        (cfg_hot),
        .cfg_cold       (cfg_cold),
        .out_pixel      (odd_pixel)
    );

    assign out_data = {odd_pixel, even_pixel};

    // Delay the pair flags
    logic [STAGES:1] stage_valid;
    logic [STAGES:1] stage_flush;
    logic [STAGES:1] stage_sof;
    logic [STAGES:1] stage_sol;
    logic [STAGES:1] stage_eol;
    logic [STAGES:1] stage_eof;

    always_ff @(posedge gated_clk) begin
        if (stage_reset[RESET_WINDOW]) begin
            stage_valid <= '0;
            stage_flush <= '0;
            stage_sof   <= '0;
            stage_sol   <= '0;
            stage_eol   <= '0;
            stage_eof   <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-1:1], window_valid};
            stage_flush <= {stage_flush[STAGES-1:1], window_flush};
            stage_sof   <= {stage_sof[STAGES-1:1], window_sof};
            stage_sol   <= {stage_sol[STAGES-1:1], window_sol};
            stage_eol   <= {stage_eol[STAGES-1:1], window_eol};
            stage_eof   <= {stage_eof[STAGES-1:1], window_eof};
        end
    end

    assign out_valid = stage_valid[STAGES];
    assign out_flush = stage_flush[STAGES];
    assign out_sof   = stage_sof[STAGES];
    assign out_sol   = stage_sol[STAGES];
    assign out_eol   = stage_eol[STAGES];
    assign out_eof   = stage_eof[STAGES];

    // Window tap
    function automatic logic [11:0] tap(input int row, input int column);
        return window_bits[(row * 6 + column) * 12 +: 12];
    endfunction

endmodule
