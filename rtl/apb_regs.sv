// APB register file

module apb_regs #(
    parameter int GRAD_DIRS = 4
) (
    input  logic        pclk,
    input  logic        apb_reset,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [15:0] paddr,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,
    input  logic        clk_rx,
    input  logic        rx_reset,
    output logic        rx_enable,
    input  logic        event_crc_error,
    input  logic        event_fc_error,
    input  logic        event_header_error,
    input  logic        event_overflow,
    input  logic        event_link_timeout,
    input  logic        clk_core,
    input  logic        core_reset,
    output logic        core_enable,
    input  logic        core_idle,
    input  logic        event_frame_done,
    input  logic        event_line_short,
    input  logic        event_line_long,
    input  logic        event_line_missing,
    input  logic        event_line_order,
    output logic        table_pending,
    output logic        table_strobe_gain,
    output logic        table_strobe_defect,
    output logic        table_write,
    output logic [11:0] table_index,
    output logic [31:0] table_wdata,
    input  logic [31:0] gain_rdata,
    input  logic [31:0] defect_rdata,
    output logic        mode_gain_en,
    output logic        mode_static_en,
    output logic        mode_dynamic_en,
    output logic [1:0]  mode_bayer,
    output logic [12:0] geometry_width,
    output logic [12:0] geometry_height,
    output logic [11:0] threshold_hot,
    output logic [11:0] threshold_cold,
    output logic [19:0] link_timeout
);

    localparam logic [13:0] WORD_ID           = 14'h0;
    localparam logic [13:0] WORD_CONTROL      = 14'h1;
    localparam logic [13:0] WORD_STATUS       = 14'h2;
    localparam logic [13:0] WORD_MODE         = 14'h3;
    localparam logic [13:0] WORD_GEOMETRY     = 14'h4;
    localparam logic [13:0] WORD_THRESHOLD    = 14'h5;
    localparam logic [13:0] WORD_LINK_TIMEOUT = 14'h6;
    localparam logic [13:0] WORD_IRQ_STATUS   = 14'h7;
    localparam logic [13:0] WORD_IRQ_ENABLE   = 14'h8;
    localparam logic [13:0] WORD_FRAME_COUNT  = 14'h9;
    localparam logic [13:0] WORD_TABLE_ADDR   = 14'hA;
    localparam logic [13:0] WORD_TABLE_DATA   = 14'hB;

    localparam logic [31:0] ID_VALUE = {16'hDA18, 8'h01, 4'h0, 4'(GRAD_DIRS)};

    localparam logic [12:0] SIZE_MIN = 13'd8;
    localparam logic [12:0] SIZE_MAX = 13'd4096;
    localparam logic [19:0] LINK_TIMEOUT_MIN = 20'd16;

    localparam logic [1:0] TABLE_IDLE    = 2'd0;
    localparam logic [1:0] TABLE_WAIT    = 2'd1;
    localparam logic [1:0] TABLE_REQUEST = 2'd2;

    // Registers
    logic        control_enable;
    logic [9:0]  irq_status;
    logic [9:0]  irq_enable;
    logic [31:0] frame_count;
    logic        table_defect;
    logic [11:0] table_entry;
    logic        status_idle;
    logic        config_clear;
    logic        config_quiet;
    logic        sides_quiet;

    // Transfer phases
    // A transfer also starts from its access phase, because its setup phase can fall in the last cycle of reset.
    logic start;
    logic access_end;
    logic in_transfer;

    assign start      = psel && !in_transfer;
    assign access_end = psel && penable && pready;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            in_transfer <= 1'b0;
        end else if (access_end) begin
            in_transfer <= 1'b0;
        end else if (start) begin
            in_transfer <= 1'b1;
        end
    end

    // Decode the word address
    logic [13:0] word_address;
    logic        hit_id;
    logic        hit_control;
    logic        hit_status;
    logic        hit_mode;
    logic        hit_geometry;
    logic        hit_threshold;
    logic        hit_link_timeout;
    logic        hit_irq_status;
    logic        hit_irq_enable;
    logic        hit_frame_count;
    logic        hit_table_addr;
    logic        hit_table_data;
    logic        hit_register;

    assign word_address     = paddr[15:2];
    assign hit_id           = word_address == WORD_ID;
    assign hit_control      = word_address == WORD_CONTROL;
    assign hit_status       = word_address == WORD_STATUS;
    assign hit_mode         = word_address == WORD_MODE;
    assign hit_geometry     = word_address == WORD_GEOMETRY;
    assign hit_threshold    = word_address == WORD_THRESHOLD;
    assign hit_link_timeout = word_address == WORD_LINK_TIMEOUT;
    assign hit_irq_status   = word_address == WORD_IRQ_STATUS;
    assign hit_irq_enable   = word_address == WORD_IRQ_ENABLE;
    assign hit_frame_count  = word_address == WORD_FRAME_COUNT;
    assign hit_table_addr   = word_address == WORD_TABLE_ADDR;
    assign hit_table_data   = word_address == WORD_TABLE_DATA;
    assign hit_register     = word_address < WORD_TABLE_DATA;

    // Register views
    logic [31:0] mode_view;
    logic [31:0] geometry_view;
    logic [31:0] threshold_view;
    logic [31:0] link_timeout_view;
    logic [31:0] irq_enable_view;
    logic [31:0] table_addr_view;

    assign mode_view         = config_clear ? 32'd0
                               : {26'd0, mode_bayer, 1'b0, mode_dynamic_en, mode_static_en, mode_gain_en};
    assign geometry_view     = config_clear ? {3'd0, 13'd1080, 3'd0, 13'd1920}
                               : {3'd0, geometry_height, 3'd0, geometry_width};
    assign threshold_view    = config_clear ? {4'd0, 12'h100, 4'd0, 12'h100}
                               : {4'd0, threshold_cold, 4'd0, threshold_hot};
    assign link_timeout_view = config_clear ? {12'd0, 20'd1024} : {12'd0, link_timeout};
    assign irq_enable_view   = {22'd0, irq_enable};
    assign table_addr_view   = {19'd0, table_defect, table_entry};

    // Apply the byte strobes
    logic [31:0] byte_mask;
    logic [31:0] mode_merged;
    logic [31:0] geometry_merged;
    logic [31:0] threshold_merged;
    logic [31:0] link_timeout_merged;
    logic [31:0] irq_enable_merged;
    logic [31:0] table_addr_merged;
    logic [9:0]  irq_clear_bits;

    assign byte_mask           = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
    assign mode_merged         = (mode_view & ~byte_mask) | (pwdata & byte_mask);
    assign geometry_merged     = (geometry_view & ~byte_mask) | (pwdata & byte_mask);
    assign threshold_merged    = (threshold_view & ~byte_mask) | (pwdata & byte_mask);
    assign link_timeout_merged = (link_timeout_view & ~byte_mask) | (pwdata & byte_mask);
    assign irq_enable_merged   = (irq_enable_view & ~byte_mask) | (pwdata & byte_mask);
    assign table_addr_merged   = (table_addr_view & ~byte_mask) | (pwdata & byte_mask);
    assign irq_clear_bits      = pwdata[9:0] & byte_mask[9:0];

    // Check locked writes and field ranges
    logic        unlocked;
    logic        config_unlocked;
    logic        core_in_reset;
    logic [12:0] width_written;
    logic [12:0] height_written;
    logic        geometry_legal;
    logic        link_timeout_legal;
    logic        table_legal;
    logic        locked_error;
    logic        range_error;
    logic        table_start;
    logic        transfer_error;

    assign unlocked           = !control_enable && status_idle;
    assign config_unlocked    = unlocked && config_quiet && !config_clear;
    assign width_written      = geometry_merged[12:0];
    assign height_written     = geometry_merged[28:16];
    assign geometry_legal     = !width_written[0] && width_written >= SIZE_MIN && width_written <= SIZE_MAX
                                && !height_written[0] && height_written >= SIZE_MIN && height_written <= SIZE_MAX;
    assign link_timeout_legal = link_timeout_merged[19:0] >= LINK_TIMEOUT_MIN;
    assign table_legal        = unlocked && !core_in_reset && (!pwrite || pstrb == 4'hF)
                                && (!table_defect || table_entry[11:10] == 2'd0);
    assign locked_error       = pwrite && !config_unlocked && (hit_mode || hit_geometry || hit_threshold || hit_link_timeout);
    assign range_error        = pwrite && ((hit_geometry && !geometry_legal) || (hit_link_timeout && !link_timeout_legal));
    assign table_start        = hit_table_data && table_legal;
    assign transfer_error     = locked_error || range_error || (hit_table_data && !table_legal) || !(hit_register || hit_table_data);

    // Select the read data
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (hit_id) begin
            read_value = ID_VALUE;
        end
        if (hit_control) begin
            read_value = {31'd0, control_enable};
        end
        if (hit_status) begin
            read_value = {31'd0, status_idle};
        end
        if (hit_mode) begin
            read_value = mode_view;
        end
        if (hit_geometry) begin
            read_value = geometry_view;
        end
        if (hit_threshold) begin
            read_value = threshold_view;
        end
        if (hit_link_timeout) begin
            read_value = link_timeout_view;
        end
        if (hit_irq_status) begin
            read_value = {22'd0, irq_status};
        end
        if (hit_irq_enable) begin
            read_value = irq_enable_view;
        end
        if (hit_frame_count) begin
            read_value = frame_count;
        end
        if (hit_table_addr) begin
            read_value = table_addr_view;
        end
    end

    // Table access, pclk side
    logic [1:0]  table_state;
    logic        table_request;
    logic        request_write;
    logic [31:0] request_wdata;
    logic        request_defect;
    logic [11:0] request_index;
    logic        acknowledge;
    logic        acknowledge_seen;
    logic        response_error;
    logic [31:0] response_rdata;
    logic        table_finish;
    logic        table_failed;

    assign table_finish = table_state != TABLE_IDLE && (core_in_reset || (table_state == TABLE_REQUEST && acknowledge_seen));
    assign table_failed = core_in_reset || response_error;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            table_state   <= TABLE_IDLE;
            table_request <= 1'b0;
        end else if (table_finish) begin
            table_state   <= TABLE_IDLE;
            table_request <= 1'b0;
        end else if (table_state == TABLE_WAIT && !acknowledge_seen) begin
            table_state   <= TABLE_REQUEST;
            table_request <= 1'b1;
        end else if (start && table_start) begin
            table_state   <= TABLE_WAIT;
        end
    end

    // The core acts on the request registers from the synchronised request
    // until its acknowledge. They are loaded only as the request rises, once
    // the previous acknowledge has been seen low, from the transfer that APB
    // holds until pready, and no reset changes them, so that neither an APB
    // reset nor the next access changes them under a core access.
    always_ff @(posedge pclk) begin
        if (!apb_reset && !table_finish && table_state == TABLE_WAIT && !acknowledge_seen) begin
            request_write  <= pwrite;
            request_wdata  <= pwdata;
            request_defect <= table_defect;
            request_index  <= table_entry;
        end
    end

    // Response registers
    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
        end else if (start) begin
            pready  <= !table_start;
            pslverr <= transfer_error;
            prdata  <= (pwrite || transfer_error || table_start) ? 32'd0 : read_value;
        end else if (table_finish) begin
            pready  <= 1'b1;
            pslverr <= table_failed;
            prdata  <= (request_write || table_failed) ? 32'd0 : response_rdata;
        end else if (access_end) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
        end
    end

    // Register writes at the end of the transfer
    logic commit;

    assign commit = access_end && pwrite && !pslverr;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            control_enable  <= 1'b0;
            irq_enable      <= 10'd0;
            table_defect    <= 1'b0;
            table_entry     <= 12'd0;
        end else begin
            if (commit && hit_control && pstrb[0]) begin
                control_enable <= pwdata[0];
            end
            if (commit && hit_irq_enable) begin
                irq_enable <= irq_enable_merged[9:0];
            end
            if (commit && hit_table_addr) begin
                table_defect <= table_addr_merged[12];
                table_entry  <= table_addr_merged[11:0];
            end else if (table_finish && !table_failed) begin
                table_entry <= table_entry + 12'd1;
            end
        end
    end

    // The core captures the configuration registers at the start of a frame
    // and the link side at the start of a video frame, each while it sees
    // ENABLE at 1. They change only while both are known to see 0: a write
    // needs config_quiet, and an APB reset sets config_clear, which returns
    // them to their reset values once both echoes of 0 have been seen
    // (sides_quiet), whatever ENABLE is by then. Until then they read as
    // their reset values and refuse writes, and neither request rises, so
    // that no side sees ENABLE at 1 before the clear.
    always_ff @(posedge pclk) begin
        if (config_clear && sides_quiet) begin
            mode_gain_en    <= 1'b0;
            mode_static_en  <= 1'b0;
            mode_dynamic_en <= 1'b0;
            mode_bayer      <= 2'd0;
            geometry_width  <= 13'd1920;
            geometry_height <= 13'd1080;
            threshold_hot   <= 12'h100;
            threshold_cold  <= 12'h100;
            link_timeout    <= 20'd1024;
        end else if (!apb_reset) begin
            if (commit && hit_mode) begin
                mode_gain_en    <= mode_merged[0];
                mode_static_en  <= mode_merged[1];
                mode_dynamic_en <= mode_merged[2];
                mode_bayer      <= mode_merged[5:4];
            end
            if (commit && hit_geometry) begin
                geometry_width  <= width_written;
                geometry_height <= height_written;
            end
            if (commit && hit_threshold) begin
                threshold_hot  <= threshold_merged[11:0];
                threshold_cold <= threshold_merged[27:16];
            end
            if (commit && hit_link_timeout) begin
                link_timeout <= link_timeout_merged[19:0];
            end
        end
    end

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            config_clear <= 1'b1;
        end else if (sides_quiet) begin
            config_clear <= 1'b0;
        end
    end

    // Status bits, frame counter and interrupt
    logic [4:0] rx_events;
    logic [4:0] core_events;
    logic [9:0] status_events;

    assign status_events = {core_events[4:1], rx_events, core_events[0]};

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            irq_status  <= 10'd0;
            frame_count <= 32'd0;
            irq         <= 1'b0;
        end else begin
            irq_status  <= (irq_status & ~((commit && hit_irq_status) ? irq_clear_bits : 10'd0)) | status_events;
            frame_count <= frame_count + {31'd0, status_events[0]};
            irq         <= |(irq_status & irq_enable);
        end
    end

    event_handshake #(
        .WIDTH (5)
    ) u_rx_events (
        .source_clk    (clk_rx),
        .source_reset  (rx_reset),
        .source_events ({event_link_timeout, event_overflow, event_header_error, event_fc_error, event_crc_error}),
        .target_clk    (pclk),
        .target_reset  (apb_reset),
        .target_events (rx_events)
    );

    event_handshake #(
        .WIDTH (5)
    ) u_core_events (
        .source_clk    (clk_core),
        .source_reset  (core_reset),
        .source_events ({event_line_order, event_line_missing, event_line_long, event_line_short, event_frame_done}),
        .target_clk    (pclk),
        .target_reset  (apb_reset),
        .target_events (core_events)
    );

    // Pass ENABLE to the receive side one round trip at a time, as to the
    // core below, so that a synchronised echo of 0 means that the receive
    // side sees 0 and will not see 1 before the next request. The echoes
    // reset to 1 in pclk, so after an APB reset the side counts as enabled
    // until its echo has been seen. Neither request rises while config_clear
    // holds.
    logic rx_request;
    logic rx_echo_seen;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            rx_request <= 1'b0;
        end else if (rx_request == rx_echo_seen) begin
            rx_request <= control_enable && !config_clear;
        end
    end

    sync_2ff u_sync_rx_enable (
        .clk   (clk_rx),
        .reset (rx_reset),
        .d     (rx_request),
        .q     (rx_enable)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_rx_echo (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (rx_enable),
        .q     (rx_echo_seen)
    );

    // Pass ENABLE to the core one round trip at a time, so that IDLE only
    // reports a core that has seen the latest value.
    logic enable_request;
    logic enable_echo;
    logic idle_report;
    logic echo_seen;
    logic idle_seen;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            enable_request <= 1'b0;
        end else if (enable_request == echo_seen) begin
            enable_request <= control_enable && !config_clear;
        end
    end

    sync_2ff u_sync_core_enable (
        .clk   (clk_core),
        .reset (core_reset),
        .d     (enable_request),
        .q     (core_enable)
    );

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            enable_echo <= 1'b0;
            idle_report <= 1'b0;
        end else begin
            enable_echo <= core_enable;
            idle_report <= core_idle && !core_enable;
        end
    end

    sync_2ff #(
        .WIDTH       (2),
        .RESET_VALUE (2'b10)
    ) u_sync_core_status (
        .clk   (pclk),
        .reset (apb_reset),
        .d     ({enable_echo, idle_report}),
        .q     ({echo_seen, idle_seen})
    );

    assign status_idle  = !control_enable && !enable_request && !echo_seen && idle_seen;
    assign sides_quiet  = !enable_request && !echo_seen && !rx_request && !rx_echo_seen;
    assign config_quiet = !control_enable && sides_quiet;

    // Core reset and acknowledge, as seen in pclk
    sync_2ff u_sync_core_reset (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (core_reset),
        .q     (core_in_reset)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_acknowledge (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // Check the table response crossing
    // From the pclk edge at which the acknowledge synchronizer's first stage
    // takes the acknowledge of a request until the edge that takes the
    // response, the response must not change. check_acknowledge samples the
    // acknowledge as that first stage does, so the check covers the edge
    // after it and, through acknowledge_seen, the edge that takes the
    // response. check_error and check_rdata hold the response sampled at the
    // previous edge. These registers load nothing but the check.
    logic        check_acknowledge;
    logic        check_error;
    logic [31:0] check_rdata;

    always @(posedge pclk) begin
        check_acknowledge <= acknowledge;
        check_error       <= response_error;
        check_rdata       <= response_rdata;
        if (!apb_reset && table_state == TABLE_REQUEST && (check_acknowledge || acknowledge_seen)) begin
            table_response_held: assert (response_error === check_error && response_rdata === check_rdata);
        end
    end

    // Table access, core side
    table_engine u_table_engine (
        .clk                 (clk_core),
        .reset               (core_reset),
        .request             (table_request),
        .request_write       (request_write),
        .request_defect      (request_defect),
        .request_index       (request_index),
        .request_wdata       (request_wdata),
        .acknowledge         (acknowledge),
        .response_error      (response_error),
        .response_rdata      (response_rdata),
        .table_pending       (table_pending),
        .table_strobe_gain   (table_strobe_gain),
        .table_strobe_defect (table_strobe_defect),
        .table_write         (table_write),
        .table_index         (table_index),
        .table_wdata         (table_wdata),
        .gain_rdata          (gain_rdata),
        .defect_rdata        (defect_rdata)
    );

endmodule
