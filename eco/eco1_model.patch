diff --git a/model/daroca_model.py b/model/daroca_model.py
index bed0a5e..656f035 100644
--- a/model/daroca_model.py
+++ b/model/daroca_model.py
@@ -11,6 +11,10 @@ LINK_TIMEOUT_MIN = 16
 LINK_TIMEOUT_MAX = (1 << 20) - 1
 MIRROR_SHIFT = 4
 
+# ID register
+BLOCK_CODE = 0xDA18
+REVISION = 2
+
 BAYER_TILES = {
     0: (("R", "G"), ("G", "B")),
     1: (("G", "R"), ("B", "G")),
@@ -72,6 +76,11 @@ class Config:
             raise ValueError(f"LINK_TIMEOUT {self.link_timeout} is not 16 to 2**20 - 1")
 
 
+def id_value(grad_dirs):
+    """ID register value for a GRAD_DIRS setting."""
+    return BLOCK_CODE << 16 | REVISION << 8 | grad_dirs
+
+
 def geometry_valid(width, height):
     """True when GEOMETRY accepts the width and height."""
     return all(size % 2 == 0 and GEOMETRY_MIN <= size <= GEOMETRY_MAX for size in (width, height))
diff --git a/model/link.py b/model/link.py
index 847cf6b..1116cee 100644
--- a/model/link.py
+++ b/model/link.py
@@ -32,6 +32,9 @@ PIXEL_FORMAT_BAYER12 = 0x0C
 
 FRAME_GAP_IDLES = 6
 
+# Ordered sets that must separate an EOF from the next SOF
+MIN_SPACING = 6
+
 # FIFO marker codes
 FRAME_START = 1
 LINE_START = 2
@@ -358,6 +361,8 @@ class _Deframer:
         self.fc = None
         self.cycle = 0
         self.last_word_cycle = 0
+        self.spacing = None
+        self.spacing_errors = []
 
     # FIFO writes
 
@@ -478,6 +483,23 @@ class _Deframer:
             self.cut_fc_frame()
         self.cut_frame()
 
+    def check_spacing(self, word):
+        if word in EOFS:
+            self.spacing = 0
+        elif word in (SOFI3, SOFN3):
+            if self.spacing is not None and self.spacing < MIN_SPACING:
+                self.events.add("FC_ERROR")
+                self.spacing_errors.append(self.cycle)
+            self.spacing = None
+        elif self.spacing is not None:
+            self.spacing += 1
+
+    def reset(self):
+        if self.in_frame:
+            self.cut_frame()
+        self.fc = None
+        self.spacing = None
+
     def take(self, word, kflags, cycle):
         self.cycle = cycle
         if self.in_frame and cycle - self.last_word_cycle > self.cfg.link_timeout:
@@ -485,6 +507,7 @@ class _Deframer:
 
         ordered = kflags == ORDERED_SET_FLAGS and word >> 24 == 0xBC
         if ordered:
+            self.check_spacing(word)
             if self.fc is not None:
                 if word in EOFS:
                     self.end_by_eof()
@@ -504,7 +527,29 @@ class _Deframer:
             self.time_out()
 
 
-def deframe(words, cfg):
+def _run_deframer(words, cfg, resets):
+    cfg.validate()
+    deframer = _Deframer(cfg)
+    resets = sorted(resets, reverse=True)
+    for index, item in enumerate(words):
+        if len(item) == 3:
+            word, kflags, cycle = item
+        else:
+            word, kflags = item
+            cycle = index // 4
+        while resets and resets[-1][1] <= cycle:
+            resets.pop()
+            deframer.reset()
+        if resets and resets[-1][0] <= cycle:
+            continue
+        deframer.take(word, kflags, cycle)
+    if resets:
+        deframer.reset()
+    deframer.finish()
+    return deframer
+
+
+def deframe(words, cfg, resets=()):
     """FIFO entries (marker_bit, data128) and link-side events of a word stream.
 
     `words` holds (word32, kflags4) or (word32, kflags4, cycle_index), as
@@ -526,20 +571,28 @@ def deframe(words, cfg):
     An FC frame over 535 words passes no payload from word 535 on, but an
     EOF still ends it, checks its CRC over every word and applies its
     End_Sequence bit. An ANCILLARY FC frame writes no LINE_START marker.
+
+    The first SOF after an EOF sets FC_ERROR when fewer than MIN_SPACING
+    ordered sets came between them, counted over every word position and
+    across cycles with link_valid low. A later SOF is not checked until the
+    next EOF.
+
+    `resets` holds (first, end) pairs of cycle indices. The words of cycles
+    first to end - 1 are discarded, as the block does from the edge at which
+    rst_rx_n is seen low up to the second edge after it rises, and the
+    deframer then starts afresh: no open FC frame and no EOF seen. An open
+    video frame is cut by the reset, which matches the block only once the
+    FIFO has drained, so cases should reset between frames.
     """
-    cfg.validate()
-    deframer = _Deframer(cfg)
-    for index, item in enumerate(words):
-        if len(item) == 3:
-            word, kflags, cycle = item
-        else:
-            word, kflags = item
-            cycle = index // 4
-        deframer.take(word, kflags, cycle)
-    deframer.finish()
+    deframer = _run_deframer(words, cfg, resets)
     return deframer.entries, deframer.events
 
 
-def deframe_cycles(cycles, cfg):
+def deframe_cycles(cycles, cfg, resets=()):
     """deframe() of link cycles (valid, kchar16, data128)."""
-    return deframe(cycle_words(cycles), cfg)
+    return deframe(cycle_words(cycles), cfg, resets)
+
+
+def spacing_errors(cycles, cfg, resets=()):
+    """Cycle indices of the SOFs that fail the ordered-set spacing check."""
+    return _run_deframer(cycle_words(cycles), cfg, resets).spacing_errors
diff --git a/model/selftest.py b/model/selftest.py
index df5021f..cdbe9f7 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -583,6 +583,112 @@ def test_unpacker():
           (frames, events), ([expected], {"LINE_ORDER", "LINE_SHORT", "LINE_MISSING"}))
 
 
+def spaced_cycles(between, eof_position=0, sof=link.SOFN3, eof_end_sequence=False, stall=None):
+    """Cycles of two non-video FC frames with `between` after the first one's EOF at a given word position."""
+    first = link.fc_frame_words(link.SOFN3, [0x11111111, 0x22222222], r_ctl=0x22, end_sequence=eof_end_sequence)
+    second = link.fc_frame_words(sof, [0x33333333, 0x44444444], r_ctl=0x22)
+    start = (eof_position - (len(first) - 1)) % 4
+    cycles = link.pack_cycles(first + list(between) + second + [IDLE_WORD] * 6, start_position=start)
+    if stall is not None:
+        cycles = link.insert_stall(cycles, *stall)
+    return cycles
+
+
+def spacing_result(cycles, cfg, resets=()):
+    _, events = link.deframe_cycles(cycles, cfg, resets)
+    return events, link.spacing_errors(cycles, cfg, resets)
+
+
+def test_spacing():
+    cfg = model.Config()
+    check("ID of revision 2", hex(model.id_value(4)), "0xda180204")
+    data_word = (0x12345678, 0)
+
+    # spacing 0 to 7 from every EOF position, with data words moving the SOF
+    for eof_position in range(4):
+        for count in range(8):
+            for data_words in (0, 3):
+                cycles = spaced_cycles([IDLE_WORD] * count + [data_word] * data_words, eof_position)
+                events, errors = spacing_result(cycles, cfg)
+                expected = {"FC_ERROR"} if count < 6 else set()
+                check(f"EOF at word {eof_position}, {count} ordered sets and {data_words} data words",
+                      (events, len(errors)), (expected, len(expected)))
+
+    # SOF in the EOF's cycle
+    cycles = spaced_cycles([IDLE_WORD, IDLE_WORD], eof_position=0, sof=link.SOFI3, eof_end_sequence=True)
+    events, errors = spacing_result(cycles, cfg)
+    eof_cycle = [cycle for word, _, cycle in link.cycle_words(cycles) if word == link.EOFT][0]
+    check("EOFt at word 0 and SOFi3 at word 3 of one cycle", (events, errors), ({"FC_ERROR"}, [eof_cycle]))
+    cycles = spaced_cycles([], eof_position=2)
+    check("EOF at word 2 and SOF at word 3", spacing_result(cycles, cfg)[0], {"FC_ERROR"})
+
+    # words that are not ordered sets
+    not_ordered = [(link.IDLE, 0), (link.IDLE, 0b1001), (link.EOFN, 0b1100), data_word]
+    cycles = spaced_cycles([IDLE_WORD] * 5 + not_ordered)
+    check("5 ordered sets and 4 look-alike words", spacing_result(cycles, cfg)[0], {"FC_ERROR"})
+    primitive = (0xBC95F5F5, link.ORDERED_SET_FLAGS)
+    cycles = spaced_cycles([primitive] * 3 + [IDLE_WORD] * 3)
+    check("3 primitives and 3 idles", spacing_result(cycles, cfg)[0], set())
+
+    # link_valid gaps inside the spacing
+    for count in (5, 6):
+        cycles = spaced_cycles([IDLE_WORD] * count, eof_position=1)
+        eof_cycle = [cycle for word, _, cycle in link.cycle_words(cycles) if word == link.EOFN][0]
+        stalled = link.insert_stall(cycles, eof_cycle + 1, 40)
+        expected = {"FC_ERROR"} if count < 6 else set()
+        check(f"{count} ordered sets around 40 cycles with link_valid low", spacing_result(stalled, cfg)[0], expected)
+
+    # a time-out inside the spacing neither counts nor ends it
+    short = model.Config(link_timeout=16)
+    raw = random_raw(64, 16, 2)
+    words = link.encode_frame(raw, short)
+    sofs = fc_frame_starts(words)
+    eof = sofs[4] - 1 - link.FRAME_GAP_IDLES
+    words[eof + 1 : sofs[4]] = [IDLE_WORD] * 4
+    cycles = link.insert_stall(link.pack_cycles(words), eof // 4 + 1, 40)
+    events, errors = spacing_result(cycles, short)
+    check("time-out inside a spacing of 4", "FC_ERROR" in events and "LINK_TIMEOUT" in events and len(errors) == 1,
+          True)
+
+    # every EOF starts a new count, and only the first SOF after it is checked
+    stray = [IDLE_WORD] * 6 + [(link.EOFN, link.ORDERED_SET_FLAGS)] + [IDLE_WORD] * 2
+    check("EOF outside an FC frame restarts the count", spacing_result(spaced_cycles(stray), cfg)[0], {"FC_ERROR"})
+    cut = link.fc_frame_words(link.SOFN3, [0x55555555], r_ctl=0x22)[:4]
+    cycles = spaced_cycles([IDLE_WORD] * 2 + cut)
+    events, errors = spacing_result(cycles, cfg)
+    check("a cutting SOF after a short spacing is not checked again", (events, len(errors)), ({"FC_ERROR"}, 1))
+    cycles = link.pack_cycles(link.fc_frame_words(link.SOFN3, [1, 2], r_ctl=0x22))
+    check("first SOF of the link is not checked", spacing_result(cycles, cfg)[0], set())
+
+    # a clk_rx reset forgets the last EOF, and discards the words sampled in it
+    for count in (0, 2):
+        between = [IDLE_WORD] * count
+        cycles = spaced_cycles(between, eof_position=3)
+        sof_cycle = [cycle for word, _, cycle in link.cycle_words(cycles) if word == link.SOFN3][1]
+        check(f"reset ending before the SOF's cycle, {count} ordered sets",
+              spacing_result(cycles, cfg, resets=[(sof_cycle - 1, sof_cycle)])[0], set())
+    cycles = spaced_cycles([IDLE_WORD] * 2, eof_position=3)
+    eof_cycle = [cycle for word, _, cycle in link.cycle_words(cycles) if word == link.EOFN][0]
+    check("reset before the EOF", spacing_result(cycles, cfg, resets=[(0, eof_cycle)])[0], {"FC_ERROR"})
+    first = link.fc_frame_words(link.SOFN3, [1, 2], r_ctl=0x22)
+    second = link.fc_frame_words(link.SOFN3, [3, 4], r_ctl=0x22, end_sequence=True)
+    cycles = link.pack_cycles(first + [IDLE_WORD] * 3 + second + [IDLE_WORD] * 3 + first)
+    sof_cycle = [cycle for word, _, cycle in link.cycle_words(cycles) if word == link.SOFN3][1]
+    events, errors = spacing_result(cycles, cfg, resets=[(sof_cycle, sof_cycle + 1)])
+    check("SOF discarded in a reset, the EOF after it starts a count", (events, len(errors)), ({"FC_ERROR"}, 1))
+
+    # a video frame with a short gap between two lines keeps its payload
+    raw = random_raw(64, 16, 7)
+    for count, expected in [(5, {"FC_ERROR"}), (6, set()), (0, {"FC_ERROR"})]:
+        words = link.encode_frame(raw, cfg)
+        sofs = fc_frame_starts(words)
+        eof = sofs[5] - 1 - link.FRAME_GAP_IDLES
+        words[eof + 1 : sofs[5]] = [IDLE_WORD] * count
+        entries, events = link.deframe(words, cfg)
+        frames, core_events = model.unpack_stream(entries, cfg)
+        check(f"video frame with {count} ordered sets before line 4", (frames, events | core_events), ([raw], expected))
+
+
 def test_speed():
     cfg = model.Config(gain_en=True, static_en=True, dynamic_en=True, bayer=2)
     generator = random.Random(5)
@@ -612,6 +718,7 @@ SECTIONS = [
     ("deframer rules", test_deframer_rules),
     ("link time-out", test_time_out),
     ("unpacker", test_unpacker),
+    ("ordered-set spacing", test_spacing),
     ("speed", test_speed),
 ]
 
