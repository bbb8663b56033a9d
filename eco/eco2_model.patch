diff --git a/model/daroca_model.py b/model/daroca_model.py
index 656f035..287f39b 100644
--- a/model/daroca_model.py
+++ b/model/daroca_model.py
@@ -13,7 +13,7 @@ MIRROR_SHIFT = 4
 
 # ID register
 BLOCK_CODE = 0xDA18
-REVISION = 2
+REVISION = 3
 
 BAYER_TILES = {
     0: (("R", "G"), ("G", "B")),
@@ -41,8 +41,12 @@ IRQ_BITS = {
     "LINE_LONG": 7,
     "LINE_MISSING": 8,
     "LINE_ORDER": 9,
+    "IDLE": 10,
 }
 
+# Bits held by IRQ_STATUS and IRQ_ENABLE
+IRQ_ALL = (1 << len(IRQ_BITS)) - 1
+
 
 @dataclass
 class Config:
@@ -99,6 +103,56 @@ def irq_mask(events):
     return mask
 
 
+def strobe_merge(old, data, strobes):
+    """Register value after a write of `data` with the byte strobes `strobes` over `old`."""
+    mask = 0
+    for byte in range(4):
+        if strobes >> byte & 1:
+            mask |= 0xFF << (8 * byte)
+    return (old & ~mask) | (data & mask)
+
+
+class InterruptRegisters:
+    """IRQ_STATUS, IRQ_ENABLE and irq in the pclk domain, one cycle at a time.
+
+    A read whose setup phase falls in a cycle returns `status` or `enable` as
+    they stand before that cycle's clock(). clock() takes what the cycle
+    brings: `idle`, the value that a read of STATUS would return for IDLE in
+    it; `events`, the names of the events that reach the pclk domain in it;
+    and `clear` or `enable`, an IRQ_STATUS or IRQ_ENABLE write as (data,
+    strobes) whose access phase ends in it. The new values hold after the
+    cycle's closing edge, and irq follows IRQ_STATUS and IRQ_ENABLE one edge
+    later.
+
+    IDLE is set after a cycle in which `idle` is true and was false in the
+    cycle before, counting the cycles before reset() as false. An event or a
+    rise of IDLE in the cycle of a clearing write leaves its bit set.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        """presetn: both registers, irq and the previous STATUS.IDLE return to 0."""
+        self.status = 0
+        self.enable = 0
+        self.irq = False
+        self.idle_before = False
+
+    def clock(self, idle, events=(), clear=None, enable=None):
+        """Advance one pclk cycle and return IRQ_STATUS after its edge."""
+        raised = irq_mask(events)
+        if idle and not self.idle_before:
+            raised |= irq_mask(["IDLE"])
+        cleared = strobe_merge(0, *clear) if clear is not None else 0
+        self.irq = bool(self.status & self.enable)
+        self.status = ((self.status & ~cleared) | raised) & IRQ_ALL
+        if enable is not None:
+            self.enable = strobe_merge(self.enable, *enable) & IRQ_ALL
+        self.idle_before = bool(idle)
+        return self.status
+
+
 # Table words
 
 def gain_word(gain, offset):
diff --git a/model/selftest.py b/model/selftest.py
index cdbe9f7..737fa8f 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -601,7 +601,6 @@ def spacing_result(cycles, cfg, resets=()):
 
 def test_spacing():
     cfg = model.Config()
-    check("ID of revision 2", hex(model.id_value(4)), "0xda180204")
     data_word = (0x12345678, 0)
 
     # spacing 0 to 7 from every EOF position, with data words moving the SOF
@@ -689,6 +688,74 @@ def test_spacing():
         check(f"video frame with {count} ordered sets before line 4", (frames, events | core_events), ([raw], expected))
 
 
+IDLE_BIT = 1 << model.IRQ_BITS["IDLE"]
+
+
+def idle_reads(registers, trace):
+    """IRQ_STATUS as a read would return it in each cycle of a STATUS.IDLE trace."""
+    reads = []
+    for idle in trace:
+        reads.append(registers.status)
+        registers.clock(idle)
+    return reads
+
+
+def test_idle_interrupt():
+    check("ID of revision 3", hex(model.id_value(4)), "0xda180304")
+    check("IRQ_STATUS and IRQ_ENABLE hold 11 bits", (IDLE_BIT, model.IRQ_ALL), (0x400, 0x7FF))
+
+    # the rise of STATUS.IDLE, seen from the cycle after its first cycle at 1
+    registers = model.InterruptRegisters()
+    check("IDLE after a rise", idle_reads(registers, [0, 0, 1, 1, 1]), [0, 0, 0, IDLE_BIT, IDLE_BIT])
+    registers.clock(1, clear=(IDLE_BIT, 0xF))
+    check("IDLE cleared while STATUS.IDLE stays 1", idle_reads(registers, [1, 1, 1]), [0, 0, 0])
+    check("fall of STATUS.IDLE", idle_reads(registers, [0, 0]), [0, 0])
+    check("second rise", idle_reads(registers, [1, 1]), [0, IDLE_BIT])
+
+    # clearing writes
+    registers = model.InterruptRegisters()
+    registers.clock(0)
+    check("rise and clear in one cycle", registers.clock(1, clear=(IDLE_BIT, 0xF)), IDLE_BIT)
+    registers.clock(1, events={"FRAME_DONE", "LINE_ORDER"})
+    check("clear with byte 0 only", registers.clock(1, clear=(model.IRQ_ALL, 0b0001)), IDLE_BIT | 0x200)
+    check("clear with byte 1", registers.clock(1, clear=(0xFFFFFFFF, 0b0010)), 0)
+    registers.clock(0)
+    check("rise beside an event", registers.clock(1, events={"FC_ERROR"}), IDLE_BIT | 0x4)
+
+    # IRQ_ENABLE and irq, one edge after the bits that drive it
+    registers = model.InterruptRegisters()
+    registers.clock(0, enable=(0xFFFFFFFF, 0xF))
+    check("IRQ_ENABLE after writing all ones", registers.enable, model.IRQ_ALL)
+    registers.clock(0, enable=(0, 0b0001))
+    check("IRQ_ENABLE after clearing byte 0", registers.enable, 0x700)
+    registers.clock(0, enable=(IDLE_BIT, 0xF))
+    levels = []
+    for idle in [0, 1, 1, 1]:
+        registers.clock(idle)
+        levels.append(registers.irq)
+    check("irq from IDLE", levels, [False, False, True, True])
+    registers.clock(1, clear=(IDLE_BIT, 0xF))
+    levels = [registers.irq]
+    registers.clock(1)
+    levels.append(registers.irq)
+    check("irq after clearing IDLE", levels, [True, False])
+    registers.clock(1, enable=(0, 0xF))
+    registers.clock(0, events={"CRC_ERROR"})
+    registers.clock(1)
+    check("irq with IDLE set and not enabled", (registers.status, registers.irq), (IDLE_BIT | 0x2, False))
+
+    # presetn clears both bits and the previous STATUS.IDLE
+    registers = model.InterruptRegisters()
+    registers.clock(0, enable=(model.IRQ_ALL, 0xF))
+    registers.clock(1)
+    registers.clock(1)
+    registers.reset()
+    check("IDLE and its enable after presetn", (registers.status, registers.enable, registers.irq), (0, 0, False))
+    check("rise after presetn", idle_reads(registers, [0, 0, 0, 1, 1]), [0, 0, 0, 0, IDLE_BIT])
+    registers.reset()
+    check("STATUS.IDLE at 1 in the first cycle after presetn", idle_reads(registers, [1, 1]), [0, IDLE_BIT])
+
+
 def test_speed():
     cfg = model.Config(gain_en=True, static_en=True, dynamic_en=True, bayer=2)
     generator = random.Random(5)
@@ -719,6 +786,7 @@ SECTIONS = [
     ("link time-out", test_time_out),
     ("unpacker", test_unpacker),
     ("ordered-set spacing", test_spacing),
+    ("IDLE interrupt", test_idle_interrupt),
     ("speed", test_speed),
 ]
 
