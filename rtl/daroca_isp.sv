// Daroca-ISP top level

module daroca_isp #(
    parameter int GRAD_DIRS = 4
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         clk_rx,
    input  logic         rst_rx_n,
    input  logic [127:0] link_data,
    input  logic [15:0]  link_kchar,
    input  logic         link_valid,
    output logic [71:0]  vid_data,
    output logic         vid_sof,
    output logic         vid_eof,
    output logic         vid_sol,
    output logic         vid_eol,
    output logic         vid_valid,
    input  logic         vid_ready,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [15:0]  paddr,
    input  logic [31:0]  pwdata,
    input  logic [3:0]   pstrb,
    input  logic [2:0]   pprot,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,
    output logic         irq,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Resets
    logic core_reset;
    logic rx_reset;
    logic apb_reset;

    reset_sync u_reset_core (
        .clk       (clk_core),
        .reset_n   (rst_core_n),
        .scan_mode (scan_mode),
        .reset     (core_reset)
    );

    reset_sync u_reset_rx (
        .clk       (clk_rx),
        .reset_n   (rst_rx_n),
        .scan_mode (scan_mode),
        .reset     (rx_reset)
    );

    reset_sync u_reset_apb (
        .clk       (pclk),
        .reset_n   (presetn),
        .scan_mode (scan_mode),
        .reset     (apb_reset)
    );

    // Register file
    logic        rx_enable;
    logic        core_enable;
    logic        core_idle;
    logic        mode_gain_en;
    logic        mode_static_en;
    logic        mode_dynamic_en;
    logic [1:0]  mode_bayer;
    logic [12:0] geometry_width;
    logic [12:0] geometry_height;
    logic [11:0] threshold_hot;
    logic [11:0] threshold_cold;
    logic [19:0] link_timeout;
    logic        event_crc_error;
    logic        event_fc_error;
    logic        event_header_error;
    logic        event_overflow;
    logic        event_link_timeout;
    logic        event_frame_done;
    logic        event_line_short;
    logic        event_line_long;
    logic        event_line_missing;
    logic        event_line_order;
    logic        table_pending;
    logic        table_strobe_gain;
    logic        table_strobe_defect;
    logic        table_write;
    logic [11:0] table_index;
    logic [31:0] table_wdata;
    logic [31:0] gain_rdata;
    logic [31:0] defect_rdata;

    apb_regs #(
        .GRAD_DIRS (GRAD_DIRS)
    ) u_apb_regs (
        .pclk                (pclk),
        .apb_reset           (apb_reset),
        .psel                (psel),
        .penable             (penable),
        .pwrite              (pwrite),
        .paddr               (paddr),
        .pwdata              (pwdata),
        .pstrb               (pstrb),
        .prdata              (prdata),
        .pready              (pready),
        .pslverr             (pslverr),
        .irq                 (irq),
        .clk_rx              (clk_rx),
        .rx_reset            (rx_reset),
        .rx_enable           (rx_enable),
        .event_crc_error     (event_crc_error),
        .event_fc_error      (event_fc_error),
        .event_header_error  (event_header_error),
        .event_overflow      (event_overflow),
        .event_link_timeout  (event_link_timeout),
        .clk_core            (clk_core),
        .core_reset          (core_reset),
        .core_enable         (core_enable),
        .core_idle           (core_idle),
        .event_frame_done    (event_frame_done),
        .event_line_short    (event_line_short),
        .event_line_long     (event_line_long),
        .event_line_missing  (event_line_missing),
        .event_line_order    (event_line_order),
        .table_pending       (table_pending),
        .table_strobe_gain   (table_strobe_gain),
        .table_strobe_defect (table_strobe_defect),
        .table_write         (table_write),
        .table_index         (table_index),
        .table_wdata         (table_wdata),
        .gain_rdata          (gain_rdata),
        .defect_rdata        (defect_rdata),
        .mode_gain_en        (mode_gain_en),
        .mode_static_en      (mode_static_en),
        .mode_dynamic_en     (mode_dynamic_en),
        .mode_bayer          (mode_bayer),
        .geometry_width      (geometry_width),
        .geometry_height     (geometry_height),
        .threshold_hot       (threshold_hot),
        .threshold_cold      (threshold_cold),
        .link_timeout        (link_timeout)
    );

    // Link side
    logic         write_space;
    logic         write_running;
    logic         write_push;
    logic [127:0] write_data;
    logic         write_marker;

    link_deframer u_link_deframer (
        .clk                (clk_rx),
        .reset              (rx_reset),
        .link_data          (link_data),
        .link_kchar         (link_kchar),
        .link_valid         (link_valid),
        .rx_enable          (rx_enable),
        .cfg_width          (geometry_width),
        .cfg_height         (geometry_height),
        .cfg_link_timeout   (link_timeout),
        .write_space        (write_space),
        .write_running      (write_running),
        .write_push         (write_push),
        .write_data         (write_data),
        .write_marker       (write_marker),
        .event_crc_error    (event_crc_error),
        .event_fc_error     (event_fc_error),
        .event_header_error (event_header_error),
        .event_overflow     (event_overflow),
        .event_link_timeout (event_link_timeout)
    );

    logic         read_available;
    logic         read_pop;
    logic [127:0] read_data;
    logic         read_marker;
    logic         read_cleared;

    cdc_fifo u_cdc_fifo (
        .write_clk      (clk_rx),
        .write_reset    (rx_reset),
        .write_push     (write_push),
        .write_data     (write_data),
        .write_marker   (write_marker),
        .write_space    (write_space),
        .write_running  (write_running),
        .read_clk       (clk_core),
        .read_reset     (core_reset),
        .read_pop       (read_pop),
        .read_available (read_available),
        .read_data      (read_data),
        .read_marker    (read_marker),
        .read_cleared   (read_cleared)
    );

    // Advance decision
    logic       advance_next;
    logic       pair_next;
    logic [2:0] occupancy;

    pipe_control u_pipe_control (
        .clk          (clk_core),
        .reset        (core_reset),
        .pair_next    (pair_next),
        .occupancy    (occupancy),
        .advance_next (advance_next)
    );

    // Unpacker
    logic        cfg_gain_en;
    logic        cfg_static_en;
    logic        cfg_dynamic_en;
    logic [1:0]  cfg_bayer;
    logic [11:0] cfg_hot;
    logic [11:0] cfg_cold;
    logic        unpack_valid;
    logic        unpack_flush;
    logic        unpack_sof;
    logic        unpack_sol;
    logic        unpack_eol;
    logic        unpack_eof;
    logic [23:0] unpack_data;
    logic [10:0] unpack_index;

    pixel_unpack u_pixel_unpack (
        .clk                (clk_core),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .advance_next       (advance_next),
        .read_available     (read_available),
        .read_pop           (read_pop),
        .read_data          (read_data),
        .read_marker        (read_marker),
        .read_cleared       (read_cleared),
        .enable             (core_enable),
        .geometry_pairs     (geometry_width[12:1]),
        .geometry_height    (geometry_height),
        .mode_gain_en       (mode_gain_en),
        .mode_static_en     (mode_static_en),
        .mode_dynamic_en    (mode_dynamic_en),
        .mode_bayer         (mode_bayer),
        .threshold_hot      (threshold_hot),
        .threshold_cold     (threshold_cold),
        .cfg_gain_en        (cfg_gain_en),
        .cfg_static_en      (cfg_static_en),
        .cfg_dynamic_en     (cfg_dynamic_en),
        .cfg_bayer          (cfg_bayer),
        .cfg_hot            (cfg_hot),
        .cfg_cold           (cfg_cold),
        .idle               (core_idle),
        .pair_next          (pair_next),
        .event_line_short   (event_line_short),
        .event_line_long    (event_line_long),
        .event_line_missing (event_line_missing),
        .event_line_order   (event_line_order),
        .out_valid          (unpack_valid),
        .out_flush          (unpack_flush),
        .out_sof            (unpack_sof),
        .out_sol            (unpack_sol),
        .out_eol            (unpack_eol),
        .out_eof            (unpack_eof),
        .out_data           (unpack_data),
        .out_index          (unpack_index)
    );

    // Column gain
    logic        gain_valid;
    logic        gain_flush;
    logic        gain_sof;
    logic        gain_sol;
    logic        gain_eol;
    logic        gain_eof;
    logic [23:0] gain_data;

    column_gain u_column_gain (
        .clk               (clk_core),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .advance_next      (advance_next),
        .table_pending     (table_pending),
        .table_strobe_gain (table_strobe_gain),
        .table_write       (table_write),
        .table_index       (table_index),
        .table_wdata       (table_wdata),
        .gain_rdata        (gain_rdata),
        .cfg_gain_en       (cfg_gain_en),
        .in_valid          (unpack_valid),
        .in_flush          (unpack_flush),
        .in_sof            (unpack_sof),
        .in_sol            (unpack_sol),
        .in_eol            (unpack_eol),
        .in_eof            (unpack_eof),
        .in_data           (unpack_data),
        .in_index          (unpack_index),
        .out_valid         (gain_valid),
        .out_flush         (gain_flush),
        .out_sof           (gain_sof),
        .out_sol           (gain_sol),
        .out_eol           (gain_eol),
        .out_eof           (gain_eof),
        .out_data          (gain_data)
    );

    // Defect replacement
    logic        defect_valid;
    logic        defect_flush;
    logic        defect_sof;
    logic        defect_sol;
    logic        defect_eol;
    logic        defect_eof;
    logic [23:0] defect_data;

    defect_fix u_defect_fix (
        .clk                 (clk_core),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .advance_next        (advance_next),
        .in_valid            (gain_valid),
        .in_flush            (gain_flush),
        .in_sof              (gain_sof),
        .in_sol              (gain_sol),
        .in_eol              (gain_eol),
        .in_eof              (gain_eof),
        .in_data             (gain_data),
        .cfg_static_en       (cfg_static_en),
        .cfg_dynamic_en      (cfg_dynamic_en),
        .cfg_hot             (cfg_hot),
        .cfg_cold            (cfg_cold),
        .table_pending       (table_pending),
        .table_strobe_defect (table_strobe_defect),
        .table_write         (table_write),
        .table_index         (table_index[9:0]),
        .table_wdata         (table_wdata),
        .defect_rdata        (defect_rdata),
        .out_valid           (defect_valid),
        .out_flush           (defect_flush),
        .out_sof             (defect_sof),
        .out_sol             (defect_sol),
        .out_eol             (defect_eol),
        .out_eof             (defect_eof),
        .out_data            (defect_data)
    );

    // Demosaic
    logic        demosaic_valid;
    logic        demosaic_sof;
    logic        demosaic_sol;
    logic        demosaic_eol;
    logic        demosaic_eof;
    logic [71:0] demosaic_data;

    demosaic #(
        .GRAD_DIRS (GRAD_DIRS)
    ) u_demosaic (
        .clk          (clk_core),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .advance_next (advance_next),
        .in_valid     (defect_valid),
        .in_flush     (defect_flush),
        .in_sof       (defect_sof),
        .in_sol       (defect_sol),
        .in_eol       (defect_eol),
        .in_eof       (defect_eof),
        .in_data      (defect_data),
        .cfg_bayer    (cfg_bayer),
        .out_valid    (demosaic_valid),
        .out_flush    (),
        .out_sof      (demosaic_sof),
        .out_sol      (demosaic_sol),
        .out_eol      (demosaic_eol),
        .out_eof      (demosaic_eof),
        .out_data     (demosaic_data)
    );

    // Output
    video_out u_video_out (
        .clk          (clk_core),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .advance_next (advance_next),
        .in_valid     (demosaic_valid),
        .in_sof       (demosaic_sof),
        .in_sol       (demosaic_sol),
        .in_eol       (demosaic_eol),
        .in_eof       (demosaic_eof),
        .in_data      (demosaic_data),
        .occupancy    (occupancy),
        .frame_done   (event_frame_done),
        .vid_valid    (vid_valid),
        .vid_sof      (vid_sof),
        .vid_sol      (vid_sol),
        .vid_eol      (vid_eol),
        .vid_eof      (vid_eof),
        .vid_data     (vid_data),
        .vid_ready    (vid_ready)
    );

    // Scan chains are stitched by the implementation flow
    assign scan_out = 16'd0;

endmodule
