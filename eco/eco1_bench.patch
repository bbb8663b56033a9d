diff --git a/design.json b/design.json
index 0a95c94..4ecd26c 100644
--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=reset_sweep",
       "+test=registers",
       "+test=disable",
-      "+test=scan_resets"
+      "+test=scan_resets",
+      "+test=spacing"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/bench.mk b/tb/bench.mk
index 363b203..592ed15 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -3,7 +3,8 @@
 FLOW_HOME ?= /opt/orfs/flow
 BUILD := build/bench
 PERIOD_NS := 1
-TESTS := workload tables sink borders link_faults link_stalls resets reset_sweep registers disable scan_resets
+TESTS := workload tables sink borders link_faults link_stalls resets reset_sweep registers disable scan_resets spacing
+CASES ?= tests/cases/
 
 RTL := $(filter-out rtl/models/%,$(wildcard rtl/*.sv)) rtl/models/fakeregfile_128x64.sv
 BENCH := tb/daroca_isp_tb.sv
@@ -48,7 +49,7 @@ run: build
 	@failed=0; \
 	for test in $(TESTS); do \
 	  start=$$(date +%s.%N); \
-	  timeout 600 $(BUILD)/obj/bench +verilator+seed+1 +test=$$test +period_ns=$(PERIOD_NS) > $(BUILD)/run.$$test.log 2>&1; \
+	  timeout 600 $(BUILD)/obj/bench +verilator+seed+1 +test=$$test +period_ns=$(PERIOD_NS) +cases=$(CASES) > $(BUILD)/run.$$test.log 2>&1; \
 	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
 	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/run.$$test.log | tail -1); \
 	  printf '%-12s %6.2f s  %s\n' $$test $$seconds "$${verdict:-no verdict}"; \
@@ -57,10 +58,10 @@ run: build
 	exit $$failed
 
 $(addprefix run-,$(TESTS)): run-%: build
-	@$(BUILD)/obj/bench +verilator+seed+1 +test=$* +period_ns=$(PERIOD_NS) | tee $(BUILD)/run.$*.log | tail -30
+	@$(BUILD)/obj/bench +verilator+seed+1 +test=$* +period_ns=$(PERIOD_NS) +cases=$(CASES) | tee $(BUILD)/run.$*.log | tail -30
 
 cases:
-	python3 tests/cases/gen_cases.py
+	python3 tests/cases/gen_cases.py $(CASES)
 
 clean:
 	rm -rf $(BUILD)
diff --git a/tb/daroca_isp_tb.sv b/tb/daroca_isp_tb.sv
index 493713b..6dc2595 100644
--- a/tb/daroca_isp_tb.sv
+++ b/tb/daroca_isp_tb.sv
@@ -32,6 +32,7 @@ module daroca_isp_tb;
   localparam logic [31:0] MODE_GAIN = 32'h1;
   localparam logic [31:0] MODE_STATIC = 32'h2;
   localparam logic [31:0] MODE_DYNAMIC = 32'h4;
+  localparam logic [23:0] ID_UPPER = 24'hDA18_02;
 
   // IRQ_STATUS bits
   localparam logic [31:0] FRAME_DONE = 32'h001;
@@ -53,13 +54,16 @@ module daroca_isp_tb;
 
   // Case files
   localparam logic [31:0] CASE_MAGIC = 32'hDA18_CA5E;
-  localparam int INFO_DEPTH = 336;
+  localparam int INFO_DEPTH = 368;
   localparam int LINK_DEPTH = 16384;
   localparam int PROGRAM_DEPTH = 8192;
   localparam int EXPECT_DEPTH = 32768;
   localparam int SEGMENTS = 32;
   localparam int INSTANCES = 4096;
 
+  // Segment flag that asks for a receive reset after the marked EOF
+  localparam int FLAG_RX_RESET = 9;
+
   // Fibre Channel idle ordered set
   localparam logic [31:0] IDLE_WORD = 32'hBC95_B5B5;
 
@@ -69,6 +73,7 @@ module daroca_isp_tb;
   localparam real STALL_NS = 3000.0;
   localparam real HOLD_NS = 1000.0;
   localparam real DRIVE_NS = 0.5;
+  localparam real SPACING_NS = 300.0;
 
   // Clocks
   real core_period = 1.0;
@@ -215,6 +220,8 @@ module daroca_isp_tb;
   logic [47:0] program_mem [PROGRAM_DEPTH];
   logic [75:0] expect_mem [EXPECT_DEPTH];
   string case_name = "";
+  string case_folder = "tests/cases/";
+  logic [31:0] case_id = '0;
   int grad_dirs = 0;
   int segment_count = 0;
   int program_length = 0;
@@ -234,6 +241,7 @@ module daroca_isp_tb;
   logic [31:0] segment_status_mask [SEGMENTS];
   int segment_offset [SEGMENTS];
   int segment_alternate [SEGMENTS];
+  int segment_probe [SEGMENTS];
 
   // Geometry that the output is checked against
   int frame_width = 64;
@@ -246,7 +254,7 @@ module daroca_isp_tb;
   // Fill one entry past the end of a file's data, to catch a short or long file
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, name, "/"};
     case_name = name;
     info_mem[0] = '0;
     $readmemh({folder, "info.hex"}, info_mem);
@@ -262,6 +270,7 @@ module daroca_isp_tb;
     program_length = int'(info_mem[6]);
     link_length = int'(info_mem[7]);
     expect_length = int'(info_mem[8]);
+    case_id = info_mem[9];
     if (segment_count < 1 || segment_count > SEGMENTS || link_length < 1 || link_length >= LINK_DEPTH
         || program_length >= PROGRAM_DEPTH || expect_length >= EXPECT_DEPTH) begin
       fail($sformatf("case %s: sizes out of range in info.hex", name));
@@ -278,6 +287,7 @@ module daroca_isp_tb;
       segment_cut[segment] = int'(info_mem[240 + segment]);
       segment_gap[segment] = int'(info_mem[272 + segment]);
       segment_alternate[segment] = int'(info_mem[304 + segment]);
+      segment_probe[segment] = int'(info_mem[336 + segment]);
     end
 
     link_mem[link_length - 1] = '1;
@@ -308,6 +318,7 @@ module daroca_isp_tb;
   // APB master
 
   bit apb_aborted = 0;
+  realtime apb_setup_end = 0;
   int apb_waits = 0;
   int pclk_edges = 0;
   bit apb_reset_seen = 0;
@@ -370,6 +381,7 @@ module daroca_isp_tb;
       apb_aborted = 0;
       apb_waits = 0;
       @(posedge pclk);
+      apb_setup_end = $realtime;
       if (!presetn)
         apb_aborted = 1;
       #(DRIVE_NS);
@@ -1212,8 +1224,8 @@ module daroca_isp_tb;
       @(posedge pclk);
     apb_read(REG_ID, id);
     grad_dirs = int'(id[3:0]);
-    if (id[31:16] !== 16'hDA18 || id[15:8] !== 8'h01 || id[7:4] !== 4'h0 || grad_dirs < 2 || grad_dirs > 4)
-      fail($sformatf("ID reads 0x%08h, not 0xDA18010n with GRAD_DIRS of 2 to 4", id));
+    if (id[31:8] !== ID_UPPER || id[7:4] !== 4'h0 || grad_dirs < 2 || grad_dirs > 4)
+      fail($sformatf("ID reads 0x%08h, not 0x%06h0n with GRAD_DIRS of 2 to 4", id, ID_UPPER));
     note($sformatf("ID 0x%08h, GRAD_DIRS %0d", id, grad_dirs));
     apb_check(REG_CONTROL, 32'h0, "reset value");
     apb_check(REG_MODE, 32'h0, "reset value");
@@ -1458,7 +1470,7 @@ module daroca_isp_tb;
     #(0.3);
     pulse_apb_reset(20000.0);
     apb_transfer(1'b0, REG_ID, '0, 4'h0, 1'b1, data, error);
-    if (error || data[31:8] !== 24'hDA1801)
+    if (error || data[31:8] !== ID_UPPER)
       fail($sformatf("ID read in the first cycle after the APB reset gives 0x%08h, pslverr %b", data, error));
     apb_check(REG_CONTROL, 32'h0, "CONTROL after the APB reset");
     apb_check(REG_GEOMETRY, GEOMETRY_RESET, "GEOMETRY after the APB reset");
@@ -1712,7 +1724,7 @@ module daroca_isp_tb;
       apb_read(UNMAPPED[index], data, 1'b1);
       apb_write(UNMAPPED[index], 32'hFFFF_FFFF, 1'b1);
     end
-    apb_check(16'h0003, {24'hDA1801, 4'h0, 4'(grad_dirs)}, "ID at byte address 3");
+    apb_check(16'h0003, {ID_UPPER, 4'h0, 4'(grad_dirs)}, "ID at byte address 3");
     apb_write(16'h0022, 32'h0000_0155);
     apb_check(REG_IRQ_ENABLE, 32'h0000_0155, "IRQ_ENABLE written at byte address 0x22");
 
@@ -1720,7 +1732,7 @@ module daroca_isp_tb;
     apb_write(REG_ID, 32'h0);
     apb_write(REG_STATUS, 32'h0);
     apb_write(REG_FRAME_COUNT, 32'h1234);
-    apb_check(REG_ID, {24'hDA1801, 4'h0, 4'(grad_dirs)}, "ID after a write");
+    apb_check(REG_ID, {ID_UPPER, 4'h0, 4'(grad_dirs)}, "ID after a write");
     apb_check(REG_STATUS, 32'h1, "STATUS after a write");
     apb_check(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
 
@@ -2050,6 +2062,131 @@ module daroca_isp_tb;
       fail($sformatf("disable: %0d of 8 frames exact", frames_exact));
   endtask
 
+  // Ordered-set spacing
+
+  int spacing_timed = 0;
+  realtime spacing_fastest = 1.0e30;
+  realtime spacing_slowest = 0;
+
+  // Read IRQ_STATUS, starting the setup phase after the next pclk edge, and check FC_ERROR
+  task automatic read_fc_error(input int segment, input realtime sof_time, input realtime setup_end, input string when);
+    logic [31:0] data;
+    bit error;
+    apb_transfer(1'b0, REG_IRQ_STATUS, '0, 4'h0, 1'b0, data, error);
+    if (apb_setup_end < setup_end - 0.01 || apb_setup_end > setup_end + 0.01)
+      fail($sformatf("segment %0d of case %s: read setup phase ended %0.3f ns after the SOF's edge, not %0.3f ns", segment,
+                     case_name, apb_setup_end - sof_time, setup_end - sof_time));
+    else if (error || !data[2])
+      fail($sformatf("segment %0d of case %s: short spacing, IRQ_STATUS reads 0x%03h (pslverr %b) %s, %0.3f ns after the SOF's edge",
+                     segment, case_name, data, error, when, apb_setup_end - sof_time));
+  endtask
+
+  // Check the FC_ERROR of a short spacing with reads of IRQ_STATUS. With no other link event in the group, a read whose
+  // setup phase ends at the 6th pclk edge after the 4th clk_rx edge after the edge that samples the SOF must return it,
+  // and in any case a read whose setup phase ends 300 ns or more after that edge. irq times the bit for the log.
+  task automatic time_spacing_error(input int segment, input bit exact);
+    realtime sof_time;
+    realtime set_time;
+    wait (playing_segment == segment && link_cursor == segment_probe[segment] + 1);
+    @(posedge clk_rx);
+    sof_time = $realtime;
+    if (irq !== 1'b0)
+      fail($sformatf("segment %0d of case %s: irq is already high at the SOF's edge", segment, case_name));
+    set_time = -1.0;
+    fork
+      begin
+        repeat (4)
+          @(posedge clk_rx);
+        repeat (4)
+          @(posedge pclk);
+        #(DRIVE_NS);
+        if (exact)
+          read_fc_error(segment, sof_time, $realtime - DRIVE_NS + 20.0, "at the 6th pclk edge");
+        while ($realtime - DRIVE_NS + 20.0 < sof_time + SPACING_NS) begin
+          @(posedge pclk);
+          #(DRIVE_NS);
+        end
+        read_fc_error(segment, sof_time, $realtime - DRIVE_NS + 20.0, "300 ns after the SOF");
+      end
+      while (set_time < 0 && $realtime < sof_time + SPACING_NS + 20.0) begin
+        @(posedge pclk);
+        #(DRIVE_NS);
+        if (irq === 1'b1)
+          set_time = $realtime - DRIVE_NS - 10.0;
+      end
+    join
+    if (set_time >= 0) begin
+      spacing_timed++;
+      if (set_time - sof_time < spacing_fastest)
+        spacing_fastest = set_time - sof_time;
+      if (set_time - sof_time > spacing_slowest)
+        spacing_slowest = set_time - sof_time;
+    end
+  endtask
+
+  // Pulse rst_rx_n for its minimum length once the cycle after the marked EOF has been sampled
+  task automatic reset_after_eof(input int segment);
+    wait (playing_segment == segment && link_cursor == segment_cut[segment] + 1);
+    #(1.0);
+    note($sformatf("segment %0d: receive reset after the EOF", segment));
+    pulse_rx_reset(RX_RESET_NS);
+  endtask
+
+  // Play each group of segments with its resets and timed SOFs, then check the status
+  task automatic run_spacing_segments();
+    int first;
+    int last;
+    bit exact;
+    first = 0;
+    while (first < segment_count) begin
+      last = first;
+      while (last < segment_count - 1 && !segment_flags[last][4])
+        last++;
+      exact = (segment_status[last] & (CRC_ERROR | HEADER_ERROR | LINK_TIMEOUT)) == 0;
+      fork
+        begin
+          play(first, last);
+          wait_settled(100000.0, $sformatf("case %s, segments %0d to %0d", case_name, first, last));
+        end
+        begin
+          for (int segment = first; segment <= last; segment++) begin
+            if (segment_flags[segment][FLAG_RX_RESET])
+              reset_after_eof(segment);
+            if (segment_probe[segment] >= 0)
+              time_spacing_error(segment, exact);
+          end
+        end
+      join
+      check_status(segment_status[last], segment_status_mask[last], $sformatf("case %s, segment %0d", case_name, last));
+      first = last + 1;
+    end
+  endtask
+
+  // Spacing of 0 to 7 ordered sets at every EOF and SOF position, video frames with short spacings, and receive
+  // resets between an EOF and a close SOF
+  task automatic test_spacing();
+    string names [6];
+    int expected;
+    names = '{"spacing_eof0", "spacing_eof1", "spacing_eof2", "spacing_eof3", "spacing_frames", "spacing_resets"};
+    expected = 0;
+    foreach (names[index]) begin
+      load_case(names[index]);
+      apb_check(REG_ID, case_id | 32'(grad_dirs), "ID of revision 2");
+      configure_case(1);
+      set_irq_enable(FC_ERROR);
+      enable_path();
+      run_spacing_segments();
+      for (int segment = 0; segment < segment_count; segment++)
+        if (segment_flags[segment][3:0] == 4'd1)
+          expected++;
+    end
+    if (frames_exact != expected)
+      fail($sformatf("spacing: %0d of %0d frames exact", frames_exact, expected));
+    if (spacing_timed > 0)
+      note($sformatf("irq shows FC_ERROR of %0d short spacings set %0.3f to %0.3f ns after the SOF's edge", spacing_timed,
+                     spacing_fastest, spacing_slowest));
+  endtask
+
   // Run selection
 
   bit started = 0;
@@ -2067,10 +2204,11 @@ module daroca_isp_tb;
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    note($sformatf("test %s, clk_core period %0.3f ns", test_name, core_period));
+    void'($value$plusargs("cases=%s", case_folder));
+    note($sformatf("test %s, clk_core period %0.3f ns, cases in %s", test_name, core_period, case_folder));
     case (test_name)
       "workload", "tables", "sink", "borders", "link_faults", "link_stalls", "resets", "reset_sweep", "registers",
-      "disable", "scan_resets":
+      "disable", "scan_resets", "spacing":
         ;
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
@@ -2174,4 +2312,12 @@ module daroca_isp_tb;
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "spacing") begin
+      test_spacing();
+      finish_run();
+    end
+  end
+
 endmodule
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 7b918b6..471dff6 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Daroca-ISP testbench cases"""
 
+import argparse
 import math
 import random
 import sys
@@ -14,7 +15,7 @@ import link  # noqa: E402
 
 HEADER = "// Generated by tests/cases/gen_cases.py; do not edit.\n"
 CASE_MAGIC = 0xDA18CA5E
-INFO_WORDS = 336
+INFO_WORDS = 368
 SEGMENT_LIMIT = 32
 LINK_DEPTH = 16384
 EXPECT_DEPTH = 32768
@@ -34,6 +35,8 @@ STALL = 1 << 5
 HOLD = 1 << 6
 PACED = 1 << 7
 LINE_LOSS = 1 << 8
+RX_RESET = 1 << 9
+RX_RESET_CYCLES = 6
 
 FRAME_DONE = 1 << model.IRQ_BITS["FRAME_DONE"]
 FC_ERROR = 1 << model.IRQ_BITS["FC_ERROR"]
@@ -43,6 +46,9 @@ LINE_LONG = 1 << model.IRQ_BITS["LINE_LONG"]
 LINE_MISSING = 1 << model.IRQ_BITS["LINE_MISSING"]
 LINE_ORDER = 1 << model.IRQ_BITS["LINE_ORDER"]
 ALL_STATUS = 0x3FF
+NO_CYCLE = 0xFFFFFFFF
+
+OUTPUT = Path(__file__).resolve().parent
 
 
 # Images
@@ -175,7 +181,7 @@ class Segment:
     def __init__(self, raw, gap=64, start_position=0, invalid_every=0, faults=None, max_payload_words=528,
                  ancillary_words=8, pause=False, stall=False, hold=False, shape_only=False, overflow=False,
                  cut_after_line=None, link_stall=None, either_way=False, words=None, mark_eof=None, may_drop=False,
-                 may_lose_line=False, paced=False):
+                 may_lose_line=False, paced=False, rx_reset=False):
         self.raw = raw
         self.gap = gap
         self.start_position = start_position
@@ -214,6 +220,11 @@ class Segment:
         # The testbench times each output line of the frame against one pair per cycle
         self.paced = paced
 
+        # The testbench pulses rst_rx_n for 4 cycles after the cycle that follows the marked EOF, so the block
+        # discards the 6 cycles after the EOF's
+        self.rx_reset = rx_reset
+        assert not rx_reset or self.mark_eof is not None, "a receive reset needs a marked EOF"
+
 
 def mode_word(cfg):
     return int(cfg.gain_en) | int(cfg.static_en) << 1 | int(cfg.dynamic_en) << 2 | cfg.bayer << 4
@@ -311,9 +322,11 @@ def write_case(name, cfg, segments, gains=None, defects=None, junk=False, seed=0
 
     group = []
     group_cycles = []
+    group_resets = []
     for index, segment in enumerate(segments):
         cycles, sof_cycle, cut_cycle = encode(segment, cfg, index)
         base = len(link_lines)
+        info[336 + index] = NO_CYCLE
         for valid, kchar, data in cycles:
             link_lines.append(f"{valid:01X}_{kchar:04X}_{data:032X}")
         info[16 + index] = base
@@ -324,17 +337,27 @@ def write_case(name, cfg, segments, gains=None, defects=None, junk=False, seed=0
         info[304 + index] = 0xFFFFFFFF
 
         # the testbench sends the idle gap ahead of the stored cycles
+        if segment.rx_reset:
+            first_discarded = len(group_cycles) + segment.gap + cut_cycle
+            group_resets.append((first_discarded, first_discarded + RX_RESET_CYCLES))
         cycles = idle_cycles(segment.gap) + cycles
         group.append((index, len(group_cycles), cycles))
         group_cycles += cycles
         if not segment.pause:
             continue
 
+        # give the testbench the cycle of the SOF that fails the spacing check
+        probes = link.spacing_errors(group_cycles, cfg, group_resets)
+        assert len(probes) <= 1, f"{name}: segment {index} ends a group with {len(probes)} short spacings"
+        for probe in probes:
+            member, start, _ = [item for item in group if item[1] <= probe][-1]
+            info[336 + member] = info[16 + member] + probe - start - segments[member].gap
+
         # model the group as the link delivers it, with no gap between its segments
         either_way = any(segments[member].either_way for member, _, _ in group)
         assert not either_way or len(group) == 1, f"{name}: segment {index} shares its group"
         link_cfg = model.Config(**{**cfg.__dict__, "link_timeout": model.LINK_TIMEOUT_MIN}) if either_way else cfg
-        entries, link_events = link.deframe_cycles(group_cycles, link_cfg)
+        entries, link_events = link.deframe_cycles(group_cycles, link_cfg, group_resets)
         frames, core_events = model.unpack_stream(entries, cfg)
         status = model.irq_mask(link_events | core_events) | (FRAME_DONE if frames else 0)
         status_mask = ALL_STATUS
@@ -353,7 +376,7 @@ def write_case(name, cfg, segments, gains=None, defects=None, junk=False, seed=0
 
         frame_index = 0
         for member, start, member_cycles in group:
-            prefix, _ = link.deframe_cycles(group_cycles[: start + len(member_cycles)], link_cfg)
+            prefix, _ = link.deframe_cycles(group_cycles[: start + len(member_cycles)], link_cfg, group_resets)
             starts = frame_starts(prefix) - frame_index
             assert starts in (0, 1), f"{name}: segment {member} starts {starts} frames"
             flags = OUTCOME_ABSENT
@@ -374,6 +397,8 @@ def write_case(name, cfg, segments, gains=None, defects=None, junk=False, seed=0
                 flags |= PACED
             if segments[member].may_lose_line:
                 flags |= LINE_LOSS
+            if segments[member].rx_reset:
+                flags |= RX_RESET
             info[112 + member] = flags
         assert frame_index == len(frames), f"{name}: {len(frames)} frames from {frame_index} starts"
         info[144 + index] = status
@@ -382,6 +407,7 @@ def write_case(name, cfg, segments, gains=None, defects=None, junk=False, seed=0
             info[144 + index] |= OVERFLOW
         group = []
         group_cycles = []
+        group_resets = []
 
     info[0] = CASE_MAGIC
     info[1] = len(segments)
@@ -392,10 +418,11 @@ def write_case(name, cfg, segments, gains=None, defects=None, junk=False, seed=0
     info[6] = len(steps)
     info[7] = len(link_lines)
     info[8] = len(expected[4])
+    info[9] = model.id_value(0)
     assert len(link_lines) < LINK_DEPTH and len(expected[4]) < EXPECT_DEPTH and len(steps) < PROGRAM_DEPTH, name
 
-    folder = Path(__file__).resolve().parent / name
-    folder.mkdir(exist_ok=True)
+    folder = OUTPUT / name
+    folder.mkdir(parents=True, exist_ok=True)
     write_lines(folder / "info.hex", [f"{word:08X}" for word in info])
     write_lines(folder / "link.hex", link_lines)
     if steps:
@@ -723,7 +750,176 @@ def short_rows():
     assert [info[144 + index] for index in (1, 3)] == [damaged] * 2, "last_row_start: status"
 
 
+# Ordered-set spacing
+
+IDLE_SET = (link.IDLE, link.ORDERED_SET_FLAGS)
+R_RDY_SET = (0xBC954A4A, link.ORDERED_SET_FLAGS)
+
+# Words that look like ordered sets but are not, and a plain data word
+LOOK_ALIKES = [(0x5A5A0001, 0), (link.IDLE, 0), (link.IDLE, 0b1001), (link.EOFN, 0b1100)]
+
+
+def spacing_words(ordered_sets, fillers, seed=0):
+    """Ordered sets with some words that are not ordered sets placed after the first of them."""
+    sets = [R_RDY_SET if (index + seed) % 3 == 2 else IDLE_SET for index in range(ordered_sets)]
+    others = [LOOK_ALIKES[(index + seed) % len(LOOK_ALIKES)] for index in range(fillers)]
+    return sets[:1] + others + sets[1:]
+
+
+def spaced_fc_frames(eof_position, sof_position, ordered_sets, seed):
+    """Two FC frames outside any video frame, the first EOF at a word position and the next SOF at another.
+
+    The first FC frame is video or not, and ends with EOFn or EOFt. The second starts with SOFn3 and a video
+    header, or with SOFi3 and a foreign R_CTL, so that neither starts a video frame.
+    """
+    first = link.fc_frame_words(link.SOFN3, [0x1000_0000 | seed], r_ctl=(link.R_CTL_VIDEO, 0x22)[seed % 2],
+                                end_sequence=seed % 4 >= 2)
+    if seed % 3 == 0:
+        second = link.fc_frame_words(link.SOFI3, [0x2000_0000 | seed, 0x3000_0000], r_ctl=0x22)
+    else:
+        second = link.fc_frame_words(link.SOFN3, [0x2000_0000 | seed, 0x3000_0000])
+    fillers = (sof_position - eof_position - 1 - ordered_sets) % 4
+    words = first + spacing_words(ordered_sets, fillers, seed) + second + [IDLE_SET] * link.FRAME_GAP_IDLES
+    start = (eof_position - (len(first) - 1)) % 4
+    return words, start
+
+
+def spacing_sweep():
+    """Spacing of 0 to 7 ordered sets between FC frames, with the EOF and the SOF at every word position."""
+    cfg = model.Config(width=16, height=8, link_timeout=64)
+    for eof_position in range(4):
+        segments = []
+        for sof_position in range(4):
+            for ordered_sets in range(8):
+                seed = 8 * sof_position + ordered_sets
+                words, start = spaced_fc_frames(eof_position, sof_position, ordered_sets, seed)
+                segments.append(Segment(None, gap=4, start_position=start, words=words, pause=True))
+        info = write_case(f"spacing_eof{eof_position}", cfg, segments)
+        expected = [FC_ERROR if index % 8 < link.MIN_SPACING else 0 for index in range(32)]
+        assert [info[144 + index] for index in range(32)] == expected, f"spacing_eof{eof_position}: status"
+        assert all((info[336 + index] != NO_CYCLE) == bool(expected[index]) for index in range(32))
+
+
+def with_spacing(words, fc_frame, between):
+    """Words in which `between` replaces the idles after the EOF of an FC frame."""
+    sofs = [index for index, (word, kflags) in enumerate(words)
+            if word in (link.SOFI3, link.SOFN3) and kflags == link.ORDERED_SET_FLAGS]
+    eof = sofs[fc_frame + 1] - 1 - link.FRAME_GAP_IDLES
+    assert words[eof][0] in (link.EOFT, link.EOFN), f"FC frame {fc_frame} has no EOF"
+    return words[: eof + 1] + list(between) + words[sofs[fc_frame + 1] :]
+
+
+def eof_position_start(words, fc_frame, position):
+    """The start position that puts the EOF of an FC frame at a given word position."""
+    sofs = [index for index, (word, kflags) in enumerate(words)
+            if word in (link.SOFI3, link.SOFN3) and kflags == link.ORDERED_SET_FLAGS]
+    ends = [index for index, (word, kflags) in enumerate(words)
+            if word in (link.EOFT, link.EOFN) and kflags == link.ORDERED_SET_FLAGS and index > sofs[fc_frame]]
+    return (position - ends[0]) % 4
+
+
+def spacing_frames():
+    """Video frames with a short spacing between two of their FC frames, and between two frames."""
+    cfg = model.Config(width=16, height=8, dynamic_en=True, bayer=0, hot=300, cold=300, link_timeout=32)
+    images = [natural(16, 8, 300 + index) for index in range(12)]
+
+    def frame(index, **faults):
+        return link.encode_frame(images[index], cfg, container_count=index, faults=faults or None)
+
+    segments = [Segment(images[0], gap=16, pause=True)]
+
+    # no ordered set between line 1 and line 2, then 2 with the EOF and the SOF in one cycle
+    words = with_spacing(frame(1), 2, [])
+    segments.append(Segment(None, gap=16, start_position=eof_position_start(words, 2, 1), words=words, pause=True))
+    words = with_spacing(frame(2), 3, [IDLE_SET] * 2)
+    segments.append(Segment(None, gap=16, start_position=eof_position_start(words, 3, 0), words=words, pause=True))
+
+    # 5 and 6 ordered sets between the container and line 0
+    for index, count in enumerate((5, 6)):
+        words = with_spacing(frame(3 + index), 0, [IDLE_SET] * count)
+        segments.append(Segment(None, gap=16, start_position=index + 1, words=words, pause=True))
+
+    # 5 and 6 ordered sets around 20 cycles with link_valid low, after line 4
+    for index, count in enumerate((5, 6)):
+        words = with_spacing(frame(5 + index), 5, [IDLE_SET] * count)
+        eof_words = link.HEADER_WORDS + len(link.line_words(images[0][0])) + 1
+        segments.append(Segment(None, gap=16, start_position=2 + index, words=words,
+                                link_stall=(5, eof_words, 20), pause=True))
+
+    # 4 ordered sets among look-alike words before the last line
+    words = with_spacing(frame(7), 7, spacing_words(4, 4, seed=1))
+    segments.append(Segment(None, gap=16, start_position=3, words=words, pause=True))
+
+    # an EOF outside an FC frame restarts the count
+    stray = [IDLE_SET] * 6 + [(link.EOFN, link.ORDERED_SET_FLAGS)] + [IDLE_SET] * 2
+    segments.append(Segment(None, gap=16, start_position=1, words=with_spacing(frame(8), 4, stray), pause=True))
+
+    # a CRC error on line 2, whose event may still be crossing
+    words = with_spacing(frame(9, crc_error_frame=3), 3, [IDLE_SET] * 5)
+    segments.append(Segment(None, gap=16, start_position=2, words=words, pause=True))
+
+    # a frame's EOFt and the next frame's SOFi3 with 1 ordered set between
+    first = frame(10)[: -link.FRAME_GAP_IDLES]
+    start = (-len(first)) % 4
+    segments.append(Segment(None, gap=16, start_position=start, words=first))
+    segments.append(Segment(images[11], gap=0, start_position=1, pause=True))
+
+    # the link time-out inside a spacing of 5 after line 3, which cuts the frame
+    words = with_spacing(frame(1), 4, [IDLE_SET] * 5)
+    eof_words = link.HEADER_WORDS + len(link.line_words(images[0][0])) + 2
+    segments.append(Segment(None, gap=16, start_position=1, words=words,
+                            link_stall=(4, eof_words, cfg.link_timeout + 48), pause=True))
+
+    info = write_case("spacing_frames", cfg, segments)
+    fc_errors = [bool(info[144 + index] & FC_ERROR) for index in range(len(segments)) if info[112 + index] & PAUSE]
+    assert fc_errors == [False, True, True, True, False, True, False, True, True, True, True, True], fc_errors
+
+
+def spacing_resets():
+    """rst_rx_n between an EOF and a close SOF, with the SOF sampled at each of the first 4 edges after the reset.
+
+    The block accepts words again from the third of these edges, which a K character inside the FC frame shows.
+    """
+    cfg = model.Config(width=16, height=8, link_timeout=64)
+    segments = []
+    variants = [(0, False, True), (1, False, True), (2, False, True), (3, False, True), (1, True, True),
+                (2, True, True), (0, False, False)]
+    for index, (edge, k_word, reset) in enumerate(variants):
+
+        # keep the spacing short across the reset with link_valid low or with data words
+        first = link.fc_frame_words(link.SOFN3, [0x4000_0000 | index], r_ctl=(link.R_CTL_VIDEO, 0x22)[index % 2])
+        second = link.fc_frame_words((link.SOFN3, link.SOFI3)[index % 2], [0x5000_0000 | index], r_ctl=0x22)
+        if k_word:
+            second[link.HEADER_WORDS + 1] = (second[link.HEADER_WORDS + 1][0], 0b0001)
+        cycles_between = 4 + edge
+        sof_position = (3 * edge + 1) % 4
+        between = [IDLE_SET] * (3 - edge)
+        stall = None
+        if index % 2:
+            stall = (0, len(first) - 1, cycles_between)
+        else:
+            between += [LOOK_ALIKES[word % len(LOOK_ALIKES)] for word in range(4 * cycles_between)]
+        between += [IDLE_SET] * sof_position
+        words = first + between + second + [IDLE_SET] * link.FRAME_GAP_IDLES
+        segments.append(Segment(None, gap=4, start_position=(edge - (len(first) - 1)) % 4, words=words,
+                                link_stall=stall, mark_eof=1, rx_reset=reset, pause=True))
+
+    # the check works again once an EOF has followed the reset
+    words, start = spaced_fc_frames(2, 3, 0, 1)
+    segments.append(Segment(None, gap=4, start_position=start, words=words, pause=True))
+    info = write_case("spacing_resets", cfg, segments)
+    expected = [0, 0, 0, 0, 0, FC_ERROR, FC_ERROR, FC_ERROR]
+    assert [info[144 + index] for index in range(len(segments))] == expected, "spacing_resets: status"
+    assert [info[336 + index] != NO_CYCLE for index in range(len(segments))] == [False] * 6 + [True] * 2
+
+
 def main():
+    global OUTPUT
+    parser = argparse.ArgumentParser(description="Write the testbench cases.")
+    parser.add_argument("folder", nargs="?", type=Path, default=OUTPUT, help="output folder (default: this one)")
+    OUTPUT = parser.parse_args().folder.resolve()
+    print(f"writing cases to {OUTPUT}")
+
     workload()
     tables()
     sink()
@@ -740,6 +936,9 @@ def main():
     cut_frames()
     cut_lines_wide()
     apb_reset_events()
+    spacing_sweep()
+    spacing_frames()
+    spacing_resets()
 
 
 if __name__ == "__main__":
