// ECO 2 patch logic

// Function of the patch
// The inputs are nets that the grade's layout already has, a few of them in
// both polarities. Each new register keeps its value as revision 3 defines
// it, and the three outputs replace the D nets of irq, prdata[8] and
// prdata[10].
module eco2_function (
    input  logic pclk,
    input  logic apb_reset,
    input  logic apb_reset_n,
    input  logic status_idle,
    input  logic status_idle_n,
    input  logic start_n,
    input  logic pwrite,
    input  logic hit_id_n,
    input  logic hit_irq_status_n,
    input  logic word_low_n,
    input  logic word_high_n,
    input  logic irq_clear_byte1,
    input  logic irq_enable_load_n,
    input  logic pwdata10,
    input  logic irq_next,
    input  logic prdata8_next,
    input  logic prdata10_next,
    output logic irq_patched,
    output logic prdata8_patched,
    output logic prdata10_patched
);

    logic idle_before;
    logic irq_status10;
    logic irq_enable10;

    always_ff @(posedge pclk) begin
        idle_before  <= !apb_reset && !status_idle_n;
        irq_status10 <= !apb_reset && ((irq_status10 && !(irq_clear_byte1 && pwdata10))
                                       || (status_idle && !idle_before));
        irq_enable10 <= !apb_reset && (irq_enable_load_n ? irq_enable10 : pwdata10);
    end

    // The IRQ_ENABLE word is the layout's two halves of its compare
    logic hit_irq_enable;
    logic read_start;

    assign hit_irq_enable = !word_low_n && !word_high_n;
    assign read_start = !start_n && !pwrite;

    // A read that starts on ID, IRQ_STATUS or IRQ_ENABLE raises no transfer
    // error, so its data follows read_value out of reset
    assign irq_patched = irq_next || (apb_reset_n && irq_status10 && irq_enable10);
    assign prdata10_patched = prdata10_next || (read_start && !apb_reset
        && ((!hit_irq_status_n && irq_status10) || (hit_irq_enable && irq_enable10)));
    assign prdata8_patched = prdata8_next || (read_start && !apb_reset && !hit_id_n);

endmodule

// Patch on the spare kinds
// Mapped by hand: ABC took 28 to 30 gates for the same function. An OR into
// an existing D net is an AOI22 with both A pins on that net and an inverter.
module eco2_patch (
    input  logic pclk,
    input  logic apb_reset,
    input  logic apb_reset_n,
    input  logic status_idle,
    input  logic status_idle_n,
    input  logic start_n,
    input  logic pwrite,
    input  logic hit_id_n,
    input  logic hit_irq_status_n,
    input  logic word_low_n,
    input  logic word_high_n,
    input  logic irq_clear_byte1,
    input  logic irq_enable_load_n,
    input  logic pwdata10,
    input  logic irq_next,
    input  logic prdata8_next,
    input  logic prdata10_next,
    output logic irq_patched,
    output logic prdata8_patched,
    output logic prdata10_patched
);

    logic idle_before;
    logic irq_status10;
    logic irq_enable10;
    logic idle_before_n;
    logic irq_status10_n;
    logic irq_enable10_n;
    logic idle_before_next;
    logic irq_status10_next;
    logic irq_enable10_next;

    // Registers, mapped onto the spare flip-flops' inverted output
    always_ff @(posedge pclk) begin
        idle_before  <= idle_before_next;
        irq_status10 <= irq_status10_next;
        irq_enable10 <= irq_enable10_next;
    end

    assign idle_before_n  = !idle_before;
    assign irq_status10_n = !irq_status10;
    assign irq_enable10_n = !irq_enable10;

    // Previous IDLE
    NOR2x1_ASAP7_75t_R u_idle_before (.A(apb_reset), .B(status_idle_n), .Y(idle_before_next));

    // IRQ_STATUS bit 10: set on the rise, cleared by a write of 1
    logic irq_status10_q;
    logic clear_kept_n;
    logic irq_status10_hold_n;

    INVx1_ASAP7_75t_R  u_status_value (.A(irq_status10_n), .Y(irq_status10_q));
    NAND2x1_ASAP7_75t_R u_status_clear (.A(irq_clear_byte1), .B(pwdata10), .Y(clear_kept_n));
    AOI22x1_ASAP7_75t_R u_status_hold (.A1(irq_status10_q), .A2(clear_kept_n), .B1(idle_before_n), .B2(status_idle),
                                       .Y(irq_status10_hold_n));
    NOR2x1_ASAP7_75t_R u_status_next (.A(apb_reset), .B(irq_status10_hold_n), .Y(irq_status10_next));

    // IRQ_ENABLE bit 10: loaded by a write with byte 1
    logic irq_enable_load;
    logic irq_enable10_q;
    logic irq_enable10_hold_n;

    INVx1_ASAP7_75t_R  u_enable_load (.A(irq_enable_load_n), .Y(irq_enable_load));
    INVx1_ASAP7_75t_R  u_enable_value (.A(irq_enable10_n), .Y(irq_enable10_q));
    AOI22x1_ASAP7_75t_R u_enable_hold (.A1(irq_enable_load), .A2(pwdata10), .B1(irq_enable_load_n), .B2(irq_enable10_q),
                                       .Y(irq_enable10_hold_n));
    NOR2x1_ASAP7_75t_R u_enable_next (.A(apb_reset), .B(irq_enable10_hold_n), .Y(irq_enable10_next));

    // irq
    logic irq_pending;
    logic irq_patched_n;

    NOR2x1_ASAP7_75t_R  u_irq_pending (.A(irq_status10_n), .B(irq_enable10_n), .Y(irq_pending));
    AOI22x1_ASAP7_75t_R u_irq_join (.A1(irq_next), .A2(irq_next), .B1(apb_reset_n), .B2(irq_pending), .Y(irq_patched_n));
    INVx1_ASAP7_75t_R   u_irq_out (.A(irq_patched_n), .Y(irq_patched));

    // Read data bits 10 and 8
    logic read_start;
    logic hit_irq_enable;
    logic hit_irq_status;
    logic read_select_n;
    logic read_bit10;
    logic read_id;
    logic prdata10_patched_n;
    logic prdata8_patched_n;

    NOR2x1_ASAP7_75t_R  u_read_start (.A(start_n), .B(pwrite), .Y(read_start));
    NOR2x1_ASAP7_75t_R  u_hit_enable (.A(word_low_n), .B(word_high_n), .Y(hit_irq_enable));
    INVx1_ASAP7_75t_R   u_hit_status (.A(hit_irq_status_n), .Y(hit_irq_status));
    AOI22x1_ASAP7_75t_R u_read_select (.A1(hit_irq_status), .A2(irq_status10_q), .B1(hit_irq_enable), .B2(irq_enable10_q),
                                       .Y(read_select_n));
    NOR2x1_ASAP7_75t_R  u_read_bit10 (.A(apb_reset), .B(read_select_n), .Y(read_bit10));
    AOI22x1_ASAP7_75t_R u_prdata10_join (.A1(prdata10_next), .A2(prdata10_next), .B1(read_start), .B2(read_bit10),
                                         .Y(prdata10_patched_n));
    INVx1_ASAP7_75t_R   u_prdata10_out (.A(prdata10_patched_n), .Y(prdata10_patched));
    NOR2x1_ASAP7_75t_R  u_read_id (.A(apb_reset), .B(hit_id_n), .Y(read_id));
    AOI22x1_ASAP7_75t_R u_prdata8_join (.A1(prdata8_next), .A2(prdata8_next), .B1(read_start), .B2(read_id),
                                        .Y(prdata8_patched_n));
    INVx1_ASAP7_75t_R   u_prdata8_out (.A(prdata8_patched_n), .Y(prdata8_patched));

endmodule
