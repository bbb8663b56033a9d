diff --git a/tb/daroca_isp_tb.sv b/tb/daroca_isp_tb.sv
--- a/tb/daroca_isp_tb.sv
+++ b/tb/daroca_isp_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [31:0] MODE_GAIN = 32'h1;
   localparam logic [31:0] MODE_STATIC = 32'h2;
   localparam logic [31:0] MODE_DYNAMIC = 32'h4;
-  localparam logic [23:0] ID_UPPER = 24'hDA18_02;
+  localparam logic [23:0] ID_UPPER = 24'hDA18_03;
 
   // IRQ_STATUS bits
   localparam logic [31:0] FRAME_DONE = 32'h001;
@@ -45,7 +45,8 @@
   localparam logic [31:0] LINE_LONG = 32'h080;
   localparam logic [31:0] LINE_MISSING = 32'h100;
   localparam logic [31:0] LINE_ORDER = 32'h200;
-  localparam logic [31:0] ALL_STATUS = 32'h3FF;
+  localparam logic [31:0] IDLE = 32'h400;
+  localparam logic [31:0] ALL_STATUS = 32'h7FF;
 
   // Outcomes that a link frame may have at the output
   localparam logic [2:0] EXACT = 3'b001;
@@ -101,10 +102,12 @@
     end
   end
 
+  localparam real PCLK_NS = 10.0;
+
   initial begin
     #0.3;
     forever begin
-      #5.0;
+      #(PCLK_NS / 2.0);
       pclk = ~pclk;
     end
   end
@@ -319,6 +322,7 @@
 
   bit apb_aborted = 0;
   realtime apb_setup_end = 0;
+  int apb_access_edge = 0;
   int apb_waits = 0;
   int pclk_edges = 0;
   bit apb_reset_seen = 0;
@@ -382,6 +386,9 @@
       apb_waits = 0;
       @(posedge pclk);
       apb_setup_end = $realtime;
+
+      // The edge count still holds the previous edge here, since it is updated with a non-blocking assignment
+      apb_access_edge = pclk_edges + 1;
       if (!presetn)
         apb_aborted = 1;
       #(DRIVE_NS);
@@ -600,6 +607,7 @@
   logic [75:0] out_buffer [EXPECT_DEPTH];
   bit frame_open = 0;
   int out_count = 0;
+  realtime last_eof_time = 0;
   int frames_out = 0;
   int frames_exact = 0;
   int frames_damaged = 0;
@@ -755,6 +763,7 @@
     out_buffer[out_count] = pair;
     out_count++;
     if (eof) begin
+      last_eof_time = $realtime;
       frame_open = 0;
       match_frame();
     end
@@ -1113,13 +1122,17 @@
     frames_counted = frames_out;
   endtask
 
-  // Read IRQ_STATUS, compare the bits that the case defines, check irq and FRAME_COUNT, and clear it
+  // Read IRQ_STATUS, compare the bits that the case defines, check irq and FRAME_COUNT, and clear it. IDLE is always
+  // compared, because only a stop of the path sets it.
   task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
     logic [31:0] status;
     logic [31:0] count;
+    logic [31:0] compared;
+    compared = mask | IDLE;
     apb_read(REG_IRQ_STATUS, status);
-    if (status[31:10] !== '0 || (status & mask) !== (expected & mask))
-      fail($sformatf("%s: IRQ_STATUS reads 0x%03h, expected 0x%03h in the bits 0x%03h", what, status, expected & mask, mask));
+    if ((status & ~ALL_STATUS) !== '0 || (status & compared) !== (expected & compared))
+      fail($sformatf("%s: IRQ_STATUS reads 0x%03h, expected 0x%03h in the bits 0x%03h", what, status, expected & compared,
+                     compared));
     else
       note($sformatf("%s: IRQ_STATUS 0x%03h", what, status));
     @(posedge pclk);
@@ -1207,9 +1220,11 @@
                      line_loss_groups));
   endtask
 
-  // Release the resets one after another, read ID and check every register's reset value
+  // Release the resets one after another, read ID and check every register's reset value, and that IDLE is set once
+  // the path is idle
   task automatic start_up();
     logic [31:0] id;
+    logic [31:0] status;
     #(20.0);
     rst_rx_n = 1'b1;
     #(3.3);
@@ -1232,13 +1247,20 @@
     apb_check(REG_GEOMETRY, GEOMETRY_RESET, "reset value");
     apb_check(REG_THRESHOLD, THRESHOLD_RESET, "reset value");
     apb_check(REG_LINK_TIMEOUT, LINK_TIMEOUT_RESET, "reset value");
-    apb_check(REG_IRQ_STATUS, 32'h0, "reset value");
+    apb_read(REG_IRQ_STATUS, status);
+    if ((status & ~IDLE) !== 32'h0)
+      fail($sformatf("reset value: IRQ_STATUS reads 0x%08h, with bits other than IDLE set", status));
     apb_check(REG_IRQ_ENABLE, 32'h0, "reset value");
     apb_check(REG_FRAME_COUNT, 32'h0, "reset value");
     apb_check(REG_TABLE_ADDR, 32'h0, "reset value");
     wait_idle(2000.0, "start-up");
     if (irq !== 1'b0)
       fail("irq is high after reset");
+
+    // The rise of STATUS.IDLE after reset sets the bit
+    apb_check(REG_IRQ_STATUS, IDLE, "IRQ_STATUS once STATUS.IDLE has risen after reset");
+    apb_write(REG_IRQ_STATUS, IDLE);
+    apb_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing IDLE");
   endtask
 
   task automatic set_irq_enable(input logic [31:0] value);
@@ -1810,7 +1832,7 @@
     apb_check(REG_TABLE_ADDR, 32'h0000_0000, "TABLE_ADDR after refused table accesses");
 
     note("FRAME_DONE, FRAME_COUNT, W1C and irq");
-    check_status(FRAME_DONE, ALL_STATUS, "registers");
+    check_status(FRAME_DONE | IDLE, ALL_STATUS, "registers");
     test_w1c();
     test_set_wins();
   endtask
@@ -2028,7 +2050,7 @@
     wait_idle(3000.0, "stall time-out");
     note($sformatf("IDLE %0.0f ns after the link died", $realtime - cut_time));
     wait_settled(20000.0, "stall time-out");
-    check_status(FRAME_DONE | LINE_MISSING, ALL_STATUS & ~LINE_SHORT, "stall time-out");
+    check_status(FRAME_DONE | LINE_MISSING | IDLE, ALL_STATUS & ~LINE_SHORT, "stall time-out");
 
     // The receive side still holds the dead frame, which keeps the time-out taken at its start
     note("LINK_TIMEOUT lowered while the dead frame is still open on the link side");
@@ -2057,7 +2079,7 @@
     wait (playing_segment == 0 && link_cursor > wait_count);
     enable_path();
     wait_settled(50000.0, "enable in mid-frame");
-    check_status(FRAME_DONE, ALL_STATUS, "enable in mid-frame");
+    check_status(FRAME_DONE | IDLE, ALL_STATUS, "enable in mid-frame");
     if (frames_exact != 2 + 2 + 1 + 3)
       fail($sformatf("disable: %0d of 8 frames exact", frames_exact));
   endtask
@@ -2171,7 +2193,7 @@
     expected = 0;
     foreach (names[index]) begin
       load_case(names[index]);
-      apb_check(REG_ID, case_id | 32'(grad_dirs), "ID of revision 2");
+      apb_check(REG_ID, case_id | 32'(grad_dirs), $sformatf("ID of revision %0d", case_id[15:8]));
       configure_case(1);
       set_irq_enable(FC_ERROR);
       enable_path();
@@ -2187,6 +2209,730 @@
                      spacing_fastest, spacing_slowest));
   endtask
 
+  // IDLE interrupt
+
+  // Accesses that a stop trial can place near the rise
+  localparam int ACCESS_NONE = 0;
+  localparam int ACCESS_STATUS = 1;
+  localparam int ACCESS_IRQ_STATUS = 2;
+  localparam int ACCESS_CLEAR = 3;
+
+  // Edges at which irq was first seen high, and low again after that, since the watch was armed
+  bit irq_armed = 0;
+  int irq_rise_edge = -1;
+  int irq_fall_edge = -1;
+  realtime irq_rise_time = 0;
+
+  always @(posedge pclk) begin
+    #(DRIVE_NS);
+    if (irq_armed && irq_rise_edge < 0 && irq === 1'b1) begin
+      irq_rise_edge = pclk_edges;
+      irq_rise_time = $realtime - DRIVE_NS;
+    end else if (irq_armed && irq_rise_edge >= 0 && irq_fall_edge < 0 && irq !== 1'b1)
+      irq_fall_edge = pclk_edges;
+  end
+
+  task automatic arm_irq_watch();
+    irq_rise_edge = -1;
+    irq_fall_edge = -1;
+    irq_armed = 1;
+  endtask
+
+  // Results of a stop trial, in edges after the edge that precedes the release of the sink. A rise may come before
+  // that edge, so no edge has its own value.
+  localparam int NO_EDGE = -1000000;
+
+  int idle_latency = NO_EDGE;
+  int trial_release = 0;
+  int trial_edges [2];
+  logic [31:0] trial_data [2];
+  int trial_rise = NO_EDGE;
+  int trial_fall = NO_EDGE;
+  logic [31:0] trial_final = '0;
+
+  function automatic string access_name(input int kind);
+    case (kind)
+      ACCESS_STATUS: return "STATUS read";
+      ACCESS_IRQ_STATUS: return "IRQ_STATUS read";
+      ACCESS_CLEAR: return "write of 1 to IDLE";
+      default: return "no access";
+    endcase
+  endfunction
+
+  // Stall the sink in mid-frame, clear ENABLE and wait for the link to finish the frame, then let the sink go 4 ns after
+  // an edge. The pipeline then runs without a break to its drain, so the rise keeps its distance from that edge. Up to
+  // two accesses follow back to back, the first one `offset` edges from the edge at which idle_latency expects irq to
+  // rise.
+  task automatic stop_trial(input int first_kind, input int offset, input int second_kind, input string what);
+    logic [31:0] data;
+    bit error;
+    int kinds [2];
+    int start;
+    int target;
+    kinds[0] = first_kind;
+    kinds[1] = second_kind;
+    play(0, 0);
+    wait (frame_open && out_count == 4);
+    sink_hold = 1;
+    disable_path();
+    while (!link_idle())
+      @(posedge pclk);
+    #(500.0);
+
+    // Check that nothing rises while the frame waits
+    apb_read(REG_STATUS, data);
+    if (data !== 32'h0)
+      fail($sformatf("%s: STATUS reads 0x%08h while the frame waits for the sink", what, data));
+    apb_read(REG_IRQ_STATUS, data);
+    if (data & IDLE)
+      fail($sformatf("%s: IRQ_STATUS reads 0x%03h while the frame waits for the sink", what, data));
+    if (irq_enable == IDLE && irq !== 1'b0)
+      fail($sformatf("%s: irq is %b while the frame waits for the sink", what, irq));
+
+    // Let the sink go and place the accesses
+    @(posedge pclk);
+    #(DRIVE_NS);
+    start = pclk_edges;
+    trial_release = start + 2;
+    trial_edges[0] = -1;
+    trial_edges[1] = -1;
+    arm_irq_watch();
+    fork
+      begin : release_sink
+        while (pclk_edges < trial_release) begin
+          @(posedge pclk);
+          #(DRIVE_NS);
+        end
+        #(4.0 - DRIVE_NS);
+        sink_hold = 0;
+      end
+      begin : accesses
+        if (first_kind != ACCESS_NONE) begin
+          target = trial_release + idle_latency + offset;
+          if (target - 2 <= start)
+            fail($sformatf("%s: the %s cannot start %0d edges after the release", what, access_name(first_kind),
+                           target - trial_release));
+          while (pclk_edges < target - 2) begin
+            @(posedge pclk);
+            #(DRIVE_NS);
+          end
+          for (int index = 0; index < 2; index++)
+            if (kinds[index] != ACCESS_NONE) begin
+              apb_transfer(kinds[index] == ACCESS_CLEAR, kinds[index] == ACCESS_STATUS ? REG_STATUS : REG_IRQ_STATUS,
+                           IDLE, 4'hF, index > 0, data, error);
+              if (error)
+                fail($sformatf("%s: %s answered with pslverr", what, access_name(kinds[index])));
+              trial_edges[index] = apb_access_edge - trial_release;
+              trial_data[index] = data;
+            end
+        end
+      end
+    join
+    while (pclk_edges < trial_release + 60) begin
+      @(posedge pclk);
+      #(DRIVE_NS);
+    end
+    irq_armed = 0;
+    trial_rise = irq_rise_edge < 0 ? NO_EDGE : irq_rise_edge - trial_release;
+    trial_fall = irq_fall_edge < 0 ? NO_EDGE : irq_fall_edge - trial_release;
+
+    // The bit is set one edge before irq rises, and the frame must have been sent by then
+    if (trial_rise != NO_EDGE && (frame_open || last_eof_time > irq_rise_time - PCLK_NS))
+      fail($sformatf("%s: irq rose at %0.3f ns, but the frame's last pair was taken at %0.3f ns", what, irq_rise_time,
+                     last_eof_time));
+    apb_read(REG_IRQ_STATUS, trial_final);
+    apb_read(REG_STATUS, data);
+    if (data !== 32'h1)
+      fail($sformatf("%s: STATUS reads 0x%08h after the frame was sent with ENABLE at 0", what, data));
+    wait_settled(20000.0, what);
+  endtask
+
+  // Clear IRQ_STATUS and run the path again: STATUS.IDLE falls, which sets nothing
+  task automatic restart_path(input string what);
+    logic [31:0] data;
+    apb_write(REG_IRQ_STATUS, ALL_STATUS);
+    enable_path();
+    repeat (8)
+      @(posedge pclk);
+    apb_check(REG_STATUS, 32'h0, {what, ", STATUS with ENABLE at 1"});
+    apb_read(REG_IRQ_STATUS, data);
+    if (data & IDLE)
+      fail($sformatf("%s: IRQ_STATUS reads 0x%03h after STATUS.IDLE fell", what, data));
+  endtask
+
+  // Read STATUS and IRQ_STATUS at edges around the rise. A STATUS read two edges before irq rises and an IRQ_STATUS
+  // read one edge before must agree, because the bit is readable exactly one cycle after STATUS.IDLE first reads 1.
+  task automatic check_rise_reads();
+    int plans [4][3];
+    int status_boundary;
+    int bit_boundary;
+    int attempts;
+    int offset;
+    bit value;
+    plans = '{'{ACCESS_STATUS, -3, ACCESS_IRQ_STATUS}, '{ACCESS_STATUS, -2, ACCESS_IRQ_STATUS},
+              '{ACCESS_IRQ_STATUS, -2, ACCESS_STATUS}, '{ACCESS_STATUS, -1, ACCESS_IRQ_STATUS}};
+    status_boundary = -1;
+    bit_boundary = -1;
+    foreach (plans[plan]) begin
+      attempts = 0;
+      do begin
+        attempts++;
+        restart_path("rise reads");
+        stop_trial(plans[plan][0], plans[plan][1], plans[plan][2], "rise reads");
+        if (trial_rise == NO_EDGE) begin
+          fail("rise reads: IDLE did not raise irq");
+          return;
+        end
+
+        // Judge each read by its distance from the rise of irq in its own trial
+        for (int index = 0; index < 2; index++) begin
+          offset = trial_edges[index] - trial_rise;
+          if (plans[plan][2 * index] == ACCESS_STATUS) begin
+            value = trial_data[index][0];
+            if (offset == -2)
+              status_boundary = int'(value);
+            else if (value != (offset >= -1))
+              fail($sformatf("rise reads: STATUS.IDLE reads %b %0d edges from the rise of irq", value, offset));
+          end else begin
+            value = trial_data[index][10];
+            if (offset == -1)
+              bit_boundary = int'(value);
+            else if (value != (offset >= 0))
+              fail($sformatf("rise reads: IRQ_STATUS.IDLE reads %b %0d edges from the rise of irq", value, offset));
+          end
+          note($sformatf("rise reads: %s %0d edges from the rise of irq gives 0x%03h", access_name(plans[plan][2 * index]),
+                         offset, trial_data[index]));
+        end
+
+        // Place the reads again when the rise has moved
+        if (trial_rise != idle_latency)
+          note($sformatf("rise reads: irq rose %0d edges after the release, not %0d", trial_rise, idle_latency));
+        idle_latency = trial_rise;
+      end while (trial_edges[0] - trial_rise != plans[plan][1] && attempts < 6);
+    end
+    if (status_boundary < 0 || bit_boundary < 0)
+      fail("rise reads: no STATUS read fell two edges, or no IRQ_STATUS read one edge, before the rise of irq");
+    else if (status_boundary != bit_boundary)
+      fail($sformatf("rise reads: STATUS.IDLE reads %0d two edges and IRQ_STATUS.IDLE %0d one edge before irq rises, %s",
+                     status_boundary, bit_boundary, "so the bit does not follow STATUS.IDLE by exactly one cycle"));
+    else
+      note($sformatf("rise reads: STATUS.IDLE reads 1 from %0d and IRQ_STATUS.IDLE from %0d edges before irq rises",
+                     status_boundary ? 2 : 1, bit_boundary ? 1 : 0));
+  endtask
+
+  // Clear IDLE with a write whose access phase ends one edge before, at and one edge after the edge that sets the bit.
+  // The write at that edge must leave it set.
+  task automatic check_rise_meets_clear();
+    int commit;
+    int set_edge;
+    int planned;
+    int attempts;
+    bit met;
+    bit placed;
+    met = 0;
+    for (int shift = -1; shift <= 1; shift++) begin
+      attempts = 0;
+      do begin
+        attempts++;
+        placed = 0;
+        planned = idle_latency;
+        restart_path("rise and clear");
+        stop_trial(ACCESS_CLEAR, shift - 2, ACCESS_NONE, "rise and clear");
+        commit = trial_edges[0] + 1;
+
+        // With no rise of irq at all, find out whether the rise moved or the write removed the bit
+        if (trial_rise == NO_EDGE) begin
+          if (trial_final & IDLE) begin
+            fail("rise and clear: IRQ_STATUS.IDLE is set but irq never rose");
+            return;
+          end
+          restart_path("rise and clear, calibration");
+          stop_trial(ACCESS_NONE, 0, ACCESS_NONE, "rise and clear, calibration");
+          if (trial_rise == NO_EDGE) begin
+            fail("rise and clear: IDLE did not raise irq in a stop without a write");
+            return;
+          end
+          idle_latency = trial_rise;
+          if (trial_rise == planned) begin
+            fail($sformatf("rise and clear: IDLE was lost when a write of 1 ended at edge %0d, the edge that sets it",
+                           commit));
+            return;
+          end
+          continue;
+        end
+
+        // irq rises one edge after the bit is set
+        set_edge = trial_rise - 1;
+        if (commit < set_edge && !(trial_final & IDLE))
+          fail($sformatf("rise and clear: a write %0d edges before the rise cleared the bit that rose after it",
+                         set_edge - commit));
+        else if (commit == set_edge && !(trial_final & IDLE))
+          fail("rise and clear: IDLE was lost when the rise and the write of 1 met in one cycle");
+        else if (commit > set_edge && (trial_final & IDLE))
+          fail($sformatf("rise and clear: a write %0d edges after the rise left the bit set", commit - set_edge));
+        else if (commit > set_edge && trial_fall != commit + 1)
+          fail($sformatf("rise and clear: irq fell %0d edges after the release, expected %0d", trial_fall, commit + 1));
+        else if (commit <= set_edge && trial_fall != NO_EDGE)
+          fail($sformatf("rise and clear: irq fell %0d edges after the release although the bit stays set", trial_fall));
+        if (commit == set_edge)
+          met = 1;
+        note($sformatf("rise and clear: write ends at edge %0d, bit set at edge %0d, IRQ_STATUS 0x%03h", commit, set_edge,
+                       trial_final));
+        placed = commit - set_edge == shift;
+        idle_latency = trial_rise;
+      end while (!placed && attempts < 6);
+    end
+    if (!met)
+      fail("rise and clear: no write ended its access phase at the edge that sets IDLE");
+    else
+      note("rise and clear: IDLE stays set when the rise and a clearing write meet in one cycle");
+  endtask
+
+  // IRQ_ENABLE bit 10 passes IDLE to irq one edge after each change, with the byte strobes of both registers
+  task automatic check_idle_gating();
+    restart_path("gating");
+    set_irq_enable(ALL_STATUS & ~IDLE & ~FRAME_DONE);
+    stop_trial(ACCESS_NONE, 0, ACCESS_NONE, "gating, IDLE not enabled");
+    if (trial_rise != NO_EDGE)
+      fail($sformatf("gating: irq rose %0d edges after the release with IDLE not enabled", trial_rise));
+    if (trial_final !== (IDLE | FRAME_DONE))
+      fail($sformatf("gating: IRQ_STATUS reads 0x%03h after the stop, expected 0x%03h", trial_final, IDLE | FRAME_DONE));
+    apb_write(REG_IRQ_STATUS, FRAME_DONE);
+    apb_check(REG_IRQ_STATUS, IDLE, "gating, IRQ_STATUS with IDLE alone");
+    if (irq !== 1'b0)
+      fail("gating: irq is high with IRQ_STATUS.IDLE set and not enabled");
+
+    set_irq_enable(IDLE);
+    check_irq_follows(1'b0, 1'b1, "IRQ_ENABLE.IDLE set");
+    set_irq_enable(ALL_STATUS & ~IDLE);
+    check_irq_follows(1'b1, 1'b0, "IRQ_ENABLE.IDLE cleared, every other bit set");
+    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0, 4'b0010);
+    irq_enable = ALL_STATUS;
+    check_irq_follows(1'b0, 1'b1, "IRQ_ENABLE byte 1 written with ones");
+    apb_check(REG_IRQ_ENABLE, ALL_STATUS, "IRQ_ENABLE after byte 1 written with ones");
+    apb_write(REG_IRQ_ENABLE, 32'h0, 1'b0, 4'b1101);
+    irq_enable = 32'h700;
+    check_irq_follows(1'b1, 1'b1, "IRQ_ENABLE written with zeros outside byte 1");
+    apb_check(REG_IRQ_ENABLE, 32'h700, "IRQ_ENABLE after zeros outside byte 1");
+
+    // Clear IDLE without and with byte 1
+    apb_write(REG_IRQ_STATUS, ALL_STATUS, 1'b0, 4'b1101);
+    check_irq_follows(1'b1, 1'b1, "IRQ_STATUS written with ones outside byte 1");
+    apb_check(REG_IRQ_STATUS, IDLE, "IRQ_STATUS after ones outside byte 1");
+    apb_write(REG_IRQ_STATUS, IDLE, 1'b0, 4'b0010);
+    check_irq_follows(1'b1, 1'b0, "IRQ_STATUS.IDLE cleared through byte 1");
+    apb_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after IDLE was cleared");
+    set_irq_enable(IDLE);
+  endtask
+
+  // Whole frames with ENABLE at 1, stops of the path in mid-frame with reads and clearing writes at the rise, and the
+  // gating of irq
+  task automatic test_idle_interrupt();
+    logic [31:0] data;
+    int polls;
+    load_case("tiny");
+    configure_case(1);
+    set_irq_enable(IDLE);
+
+    note("IDLE: whole frames with ENABLE at 1");
+    restart_path("running path");
+    arm_irq_watch();
+    play(0, segment_count - 1);
+    polls = 0;
+    while (!link_idle() || frame_open) begin
+      #(200.0);
+      apb_read(REG_STATUS, data);
+      if (data !== 32'h0)
+        fail($sformatf("running path: STATUS reads 0x%08h with ENABLE at 1", data));
+      if (polls++ == 4)
+        apb_write(REG_CONTROL, 32'h1);
+    end
+    wait_settled(50000.0, "running path");
+    irq_armed = 0;
+    if (irq_rise_edge >= 0)
+      fail("running path: irq rose with IRQ_ENABLE.IDLE alone set and ENABLE at 1");
+    apb_check(REG_IRQ_STATUS, FRAME_DONE, "running path, IRQ_STATUS after whole frames");
+
+    note("IDLE: ENABLE cleared in mid-frame, rise timed by irq");
+    restart_path("stop in mid-frame");
+    stop_trial(ACCESS_NONE, 0, ACCESS_NONE, "stop in mid-frame");
+    if (trial_rise == NO_EDGE) begin
+      fail("stop in mid-frame: IDLE did not raise irq within 60 edges after the sink was let go");
+      return;
+    end
+    idle_latency = trial_rise;
+    if (trial_fall != NO_EDGE)
+      fail($sformatf("stop in mid-frame: irq fell again %0d edges after the release", trial_fall));
+    if (trial_final !== (IDLE | FRAME_DONE))
+      fail($sformatf("stop in mid-frame: IRQ_STATUS reads 0x%03h, expected 0x%03h", trial_final, IDLE | FRAME_DONE));
+    note($sformatf("stop in mid-frame: irq rises %0d edges after the edge before the sink is let go", idle_latency));
+
+    // The bit marks the rise, not the level
+    apb_write(REG_IRQ_STATUS, IDLE);
+    repeat (30)
+      @(posedge pclk);
+    apb_check(REG_STATUS, 32'h1, "stop in mid-frame, STATUS after clearing IDLE");
+    apb_check(REG_IRQ_STATUS, FRAME_DONE, "stop in mid-frame, IRQ_STATUS 30 edges after clearing IDLE");
+    if (irq !== 1'b0)
+      fail("stop in mid-frame: irq stays high after IDLE was cleared");
+
+    note("IDLE: reads of STATUS and IRQ_STATUS at the rise");
+    check_rise_reads();
+    note("IDLE: clearing writes at the rise");
+    check_rise_meets_clear();
+    note("IDLE: IRQ_ENABLE gates irq");
+    check_idle_gating();
+  endtask
+
+  // IDLE reset tests
+
+  localparam real RESET_HOLD_NS = 3000.0;
+
+  bit watch_risen = 0;
+  realtime watch_rise_time = 0;
+
+  // Return the text from a function, since Verilator pads string literals that a ?: chooses between
+  function automatic string watched_name(input bit status, input int reads);
+    string name;
+    if (status)
+      name = "STATUS";
+    else
+      name = "IRQ_STATUS";
+    if (reads == 0)
+      name = {name, " in the first cycle after the reset"};
+    return name;
+  endfunction
+
+  // Read STATUS and IRQ_STATUS in turn, back to back from now, until both show IDLE or stop_ns passes. The first read
+  // must give `first` unless it is -1. The bit must not lead STATUS.IDLE, and it must be set in the read that follows
+  // one of STATUS.IDLE at 1.
+  task automatic watch_idle_rise(input bit status_first, input int first, input realtime stop_ns, input string what);
+    logic [31:0] data;
+    bit error;
+    bit status_turn;
+    int last_status;
+    int last_bit;
+    int reads;
+    status_turn = status_first;
+    last_status = -1;
+    last_bit = -1;
+    reads = 0;
+    watch_risen = 0;
+    while (!(last_status == 1 && last_bit == 1) && (reads < 2 || $realtime < stop_ns)) begin
+      apb_transfer(1'b0, status_turn ? REG_STATUS : REG_IRQ_STATUS, '0, 4'h0, 1'b1, data, error);
+      if (apb_aborted || error) begin
+        fail($sformatf("%s: read of %s aborted or answered with pslverr", what, watched_name(status_turn, 1)));
+        return;
+      end
+      if (status_turn) begin
+        if (data[31:1] !== '0 || (reads == 0 && first >= 0 && data[0] != first[0])) begin
+          fail($sformatf("%s: %s reads 0x%08h", what, watched_name(1'b1, reads), data));
+          return;
+        end else if (!data[0] && last_bit == 1) begin
+          fail($sformatf("%s: IRQ_STATUS.IDLE was set before STATUS.IDLE read 1", what));
+          return;
+        end
+        if (data[0] && last_status != 1)
+          watch_rise_time = apb_setup_end;
+        last_status = int'(data[0]);
+      end else begin
+        if ((data & ~ALL_STATUS) !== '0 || (reads == 0 && first >= 0 && data[10] != first[0])) begin
+          fail($sformatf("%s: %s reads 0x%03h", what, watched_name(1'b0, reads), data));
+          return;
+        end else if (!data[10] && last_status == 1) begin
+          fail($sformatf("%s: IRQ_STATUS reads 0x%03h after a read of STATUS.IDLE at 1", what, data));
+          return;
+        end
+        last_bit = int'(data[10]);
+      end
+      status_turn = !status_turn;
+      reads++;
+    end
+    watch_risen = last_status == 1 && last_bit == 1;
+    if (watch_risen)
+      note($sformatf("%s: STATUS.IDLE read 1 from %0.1f ns, then IRQ_STATUS.IDLE, in %0d reads", what, watch_rise_time,
+                     reads));
+  endtask
+
+  // Read STATUS and IRQ_STATUS in turn, back to back from now, until stop_ns: STATUS.IDLE reads 0 and the bit keeps
+  // its value
+  task automatic watch_idle_steady(input bit status_first, input bit value, input realtime stop_ns, input string what);
+    logic [31:0] data;
+    bit error;
+    bit status_turn;
+    int reads;
+    status_turn = status_first;
+    reads = 0;
+    while (reads < 2 || $realtime < stop_ns) begin
+      apb_transfer(1'b0, status_turn ? REG_STATUS : REG_IRQ_STATUS, '0, 4'h0, 1'b1, data, error);
+      if (apb_aborted || error) begin
+        fail($sformatf("%s: read of %s aborted or answered with pslverr", what, watched_name(status_turn, 1)));
+        return;
+      end
+      if (status_turn && data !== 32'h0) begin
+        fail($sformatf("%s: %s reads 0x%08h", what, watched_name(1'b1, reads), data));
+        return;
+      end
+      if (!status_turn && ((data & ~ALL_STATUS) !== '0 || data[10] != value)) begin
+        fail($sformatf("%s: %s reads 0x%03h, with IDLE expected at %b", what, watched_name(1'b0, reads), data, value));
+        return;
+      end
+      status_turn = !status_turn;
+      reads++;
+    end
+  endtask
+
+  // Check irq at every edge from the second one on until stop_ns
+  task automatic check_irq_until(input bit value, input realtime stop_ns, input string what);
+    int edges;
+    edges = 0;
+    while ($realtime < stop_ns) begin
+      @(posedge pclk);
+      #(DRIVE_NS);
+      edges++;
+      if (edges >= 2 && $realtime < stop_ns && irq !== value) begin
+        fail($sformatf("%s: irq is %b, expected %b", what, irq, value));
+        break;
+      end
+    end
+  endtask
+
+  task automatic wait_mid_frame();
+    wait_count = frame_pairs / 2;
+    wait (frame_open && out_count == wait_count);
+    #(0.3);
+  endtask
+
+  // Stop the path and run it again, which leaves IRQ_STATUS.IDLE set with ENABLE at 1
+  task automatic raise_idle_bit(input string what);
+    logic [31:0] data;
+    disable_path();
+    wait_idle(50000.0, what);
+    enable_path();
+    apb_read(REG_IRQ_STATUS, data);
+    if (!(data & IDLE))
+      fail($sformatf("%s: IRQ_STATUS reads 0x%03h after STATUS.IDLE rose", what, data));
+    wait_exact_frames(1, 30000.0, what);
+    if (irq !== 1'b1)
+      fail($sformatf("%s: irq is %b with IRQ_STATUS.IDLE set and enabled", what, irq));
+  endtask
+
+  // Clear IRQ_STATUS and run frames with ENABLE at 1, configuring the block again after an APB reset
+  task automatic restart_traffic(input bit configure, input string what);
+    logic [31:0] data;
+    if (configure) begin
+      write_config();
+      set_irq_enable(IDLE);
+    end
+    apb_write(REG_IRQ_STATUS, ALL_STATUS);
+    enable_path();
+    wait_exact_frames(2, 50000.0, what);
+    apb_read(REG_IRQ_STATUS, data);
+    if (data & IDLE)
+      fail($sformatf("%s: IRQ_STATUS reads 0x%03h while the path runs", what, data));
+    if (irq !== 1'b0)
+      fail($sformatf("%s: irq is high while the path runs", what));
+  endtask
+
+  // Each reset in mid-traffic with the bit set or clear and ENABLE at 1 or cleared in mid-frame, reading STATUS and
+  // IRQ_STATUS during the reset and from the first cycle after each release
+  task automatic test_idle_resets();
+    logic [31:0] data;
+    realtime stop;
+    realtime rise_time;
+    int sent;
+    load_case("stream");
+    configure_case(1);
+    set_irq_enable(IDLE);
+    enable_path();
+    link_loop = 1;
+    wait_exact_frames(2, 50000.0, "IDLE resets, first frames");
+
+    note("IDLE: core reset in mid-frame with ENABLE at 1 and the bit set");
+    raise_idle_bit("core reset, bit set");
+    wait_mid_frame();
+    stop = $realtime + RESET_HOLD_NS;
+    fork
+      pulse_core_reset(RESET_HOLD_NS);
+      check_irq_until(1'b1, stop, "core reset, bit set");
+      begin
+        #(300.0);
+        watch_idle_steady(1'b1, 1'b1, stop - 200.0, "in a core reset with the bit set");
+        apb_check(REG_IRQ_ENABLE, IDLE, "IRQ_ENABLE in a core reset");
+      end
+    join
+    watch_idle_steady(1'b0, 1'b1, $realtime + 300.0, "after a core reset with the bit set");
+    wait_exact_frames(2, 50000.0, "after a core reset with the bit set");
+    apb_read(REG_IRQ_STATUS, data);
+    if (!(data & IDLE))
+      fail($sformatf("core reset, bit set: IRQ_STATUS reads 0x%03h once frames run again", data));
+    apb_write(REG_IRQ_STATUS, ALL_STATUS);
+
+    note("IDLE: core reset in mid-frame with ENABLE at 1 and the bit clear");
+    wait_mid_frame();
+    stop = $realtime + RESET_HOLD_NS;
+    fork
+      pulse_core_reset(RESET_HOLD_NS);
+      check_irq_until(1'b0, stop, "core reset, bit clear");
+      begin
+        #(300.0);
+        watch_idle_steady(1'b0, 1'b0, stop - 200.0, "in a core reset with the bit clear");
+      end
+    join
+    watch_idle_steady(1'b1, 1'b0, $realtime + 300.0, "after a core reset with the bit clear");
+    restart_traffic(0, "after a core reset with the bit clear");
+
+    note("IDLE: core reset after ENABLE is cleared in mid-frame");
+    wait_mid_frame();
+    sink_hold = 1;
+    disable_path();
+    apb_check(REG_STATUS, 32'h0, "STATUS with a frame in progress and ENABLE at 0");
+    stop = $realtime + RESET_HOLD_NS;
+    fork
+      pulse_core_reset(RESET_HOLD_NS);
+      begin
+        #(300.0);
+        sink_hold = 0;
+        watch_idle_steady(1'b1, 1'b0, stop - 200.0, "in a core reset with ENABLE at 0");
+      end
+    join
+    watch_idle_rise(1'b0, 0, $realtime + 5000.0, "after a core reset with ENABLE at 0");
+    if (!watch_risen)
+      fail("after a core reset with ENABLE at 0: IDLE not set within 5 us of the release");
+    restart_traffic(0, "after a core reset with ENABLE at 0");
+
+    note("IDLE: core reset with the path stopped");
+    disable_path();
+    wait_idle(50000.0, "core reset with the path stopped");
+    apb_write(REG_IRQ_STATUS, ALL_STATUS);
+    stop = $realtime + RESET_HOLD_NS;
+    fork
+      pulse_core_reset(RESET_HOLD_NS);
+      begin
+        #(300.0);
+        watch_idle_steady(1'b0, 1'b0, stop - 200.0, "in a core reset with the path stopped");
+      end
+    join
+    watch_idle_rise(1'b1, 0, $realtime + 5000.0, "after a core reset with the path stopped");
+    if (!watch_risen)
+      fail("after a core reset with the path stopped: IDLE not set again within 5 us of the release");
+    restart_traffic(0, "after a core reset with the path stopped");
+
+    note("IDLE: receive reset in mid-frame with ENABLE at 1 and the bit set");
+    raise_idle_bit("receive reset, bit set");
+    wait_mid_frame();
+    stop = $realtime + RESET_HOLD_NS;
+    fork
+      pulse_rx_reset(RESET_HOLD_NS);
+      check_irq_until(1'b1, stop, "receive reset, bit set");
+      begin
+        #(300.0);
+        watch_idle_steady(1'b1, 1'b1, stop - 200.0, "in a receive reset with the bit set");
+      end
+    join
+    watch_idle_steady(1'b0, 1'b1, $realtime + 300.0, "after a receive reset with the bit set");
+    wait_exact_frames(2, 50000.0, "after a receive reset with the bit set");
+    apb_read(REG_IRQ_STATUS, data);
+    if (!(data & IDLE))
+      fail($sformatf("receive reset, bit set: IRQ_STATUS reads 0x%03h once frames run again", data));
+    restart_traffic(0, "after a receive reset with the bit set");
+
+    note("IDLE: receive reset after ENABLE is cleared in mid-frame");
+    wait_mid_frame();
+    sent = frames_out;
+    disable_path();
+    stop = $realtime + RESET_HOLD_NS;
+    fork
+      pulse_rx_reset(RESET_HOLD_NS);
+      watch_idle_rise(1'b1, -1, stop - 200.0, "in a receive reset with ENABLE at 0");
+    join
+    rise_time = watch_risen ? watch_rise_time : 1.0e30;
+    watch_idle_rise(1'b1, -1, $realtime + 5000.0, "after a receive reset with ENABLE at 0");
+    if (!watch_risen)
+      fail("after a receive reset with ENABLE at 0: IDLE not set within 5 us of the release");
+    else if (frames_out == sent || last_eof_time > (rise_time < 1.0e30 ? rise_time : watch_rise_time))
+      fail("receive reset with ENABLE at 0: STATUS.IDLE rose before the padded frame was sent");
+    restart_traffic(0, "after a receive reset with ENABLE at 0");
+
+    note("IDLE: APB reset in mid-frame with the bit set and enabled");
+    raise_idle_bit("APB reset in mid-frame");
+    wait_mid_frame();
+    sent = frames_out;
+    stop = $realtime + 200.0;
+    fork
+      pulse_apb_reset(200.0);
+      check_irq_until(1'b0, stop, "in an APB reset");
+    join
+    watch_idle_rise(1'b0, 0, $realtime + 20000.0, "after an APB reset in mid-frame");
+    if (!watch_risen)
+      fail("after an APB reset in mid-frame: IDLE not set within 20 us of the release");
+    else if (frames_out == sent || last_eof_time > watch_rise_time)
+      fail("APB reset in mid-frame: STATUS.IDLE rose before the frame in progress was sent");
+    apb_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an APB reset");
+    if (irq !== 1'b0)
+      fail("irq is high after an APB reset, with IRQ_ENABLE at 0");
+    set_irq_enable(IDLE);
+    check_irq_follows(1'b0, 1'b1, "IRQ_ENABLE.IDLE set after an APB reset");
+    restart_traffic(1, "after an APB reset in mid-frame");
+
+    note("IDLE: APB reset with the path stopped and the bit set");
+    disable_path();
+    wait_idle(50000.0, "APB reset with the path stopped");
+    apb_read(REG_IRQ_STATUS, data);
+    if (!(data & IDLE) || irq !== 1'b1)
+      fail($sformatf("APB reset with the path stopped: IRQ_STATUS reads 0x%03h and irq is %b before the reset", data, irq));
+    stop = $realtime + APB_RESET_NS;
+    fork
+      pulse_apb_reset(APB_RESET_NS);
+      check_irq_until(1'b0, stop, "in a minimum APB reset");
+    join
+    watch_idle_rise(1'b1, 0, $realtime + 2000.0, "after an APB reset with the path stopped");
+    if (!watch_risen)
+      fail("after an APB reset with the path stopped: IDLE not set within 2 us of the release");
+    else
+      note($sformatf("IDLE set again, STATUS.IDLE first read at 1 %0.0f ns after the release",
+                     watch_rise_time - apb_release_time));
+    apb_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a minimum APB reset");
+    restart_traffic(1, "after an APB reset with the path stopped");
+
+    note("IDLE: all three resets in mid-frame, rst_core_n released last");
+    raise_idle_bit("all three resets, core last");
+    wait_mid_frame();
+    stop = $realtime + 4000.0;
+    fork
+      pulse_core_reset(4000.0);
+      pulse_rx_reset(1000.0);
+      begin
+        pulse_apb_reset(2000.0);
+        watch_idle_steady(1'b0, 1'b0, stop - 200.0, "after the APB reset, with the core still in reset");
+        apb_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the APB reset, with the core still in reset");
+      end
+      check_irq_until(1'b0, stop, "in all three resets, core last");
+    join
+    watch_idle_rise(1'b1, 0, $realtime + 5000.0, "after all three resets, rst_core_n last");
+    if (!watch_risen)
+      fail("after all three resets, rst_core_n last: IDLE not set within 5 us of the release");
+    restart_traffic(1, "after all three resets, rst_core_n last");
+
+    note("IDLE: all three resets in mid-frame, presetn released last");
+    raise_idle_bit("all three resets, presetn last");
+    wait_mid_frame();
+    stop = $realtime + 2500.0;
+    fork
+      pulse_core_reset(1000.0);
+      pulse_rx_reset(1500.0);
+      pulse_apb_reset(2500.0);
+      check_irq_until(1'b0, stop, "in all three resets, presetn last");
+    join
+    watch_idle_rise(1'b0, 0, $realtime + 5000.0, "after all three resets, presetn last");
+    if (!watch_risen)
+      fail("after all three resets, presetn last: IDLE not set within 5 us of the release");
+    apb_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after all three resets");
+    restart_traffic(1, "after all three resets, presetn last");
+    link_loop = 0;
+    wait_settled(100000.0, "IDLE resets");
+  endtask
+
   // Run selection
 
   bit started = 0;
@@ -2276,6 +3022,7 @@
     wait (started);
     if (test_name == "resets") begin
       test_resets();
+      test_idle_resets();
       finish_run();
     end
   end
@@ -2308,6 +3055,7 @@
     wait (started);
     if (test_name == "disable") begin
       test_disable();
+      test_idle_interrupt();
       finish_run();
     end
   end
