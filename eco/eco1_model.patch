--- a/model/rdp_model.py
+++ b/model/rdp_model.py
@@ -25,7 +25,7 @@
 POSITIONS = 64
 SLOT_FIFO_DEPTH = 32
 COUNTER_MAX = 0xFFFF
-VERSION = 0x01
+VERSION = 0x02
 
 # IRQ_STATUS and IRQ_ENABLE bits
 IRQ_TAG_BUSY = 1 << 0
@@ -36,6 +36,8 @@
 IRQ_PARITY = 1 << 5
 IRQ_UNCORRECTABLE = 1 << 6
 IRQ_CORRECTED = 1 << 7
+IRQ_COUNTER_SATURATED = 1 << 8
+IRQ_BITS = 0x1FF
 
 # Register addresses
 ADDR_INFO = 0x000
@@ -342,7 +344,9 @@
 
     Events are applied in the order they are called. Within one core cycle the
     caller applies tags first, then beats, then drains, which matches the rule
-    that a slot freed in cycle t is free only for tags from t+1 on.
+    that a slot freed in cycle t is free only for tags from t+1 on. A register
+    write goes before the events of its cycle, so that a counter keeps the
+    cycle's increment and a status bit set in the cycle of its W1C write stays set.
     """
 
     def __init__(self, deskew_ui=DESKEW_UI):
@@ -368,11 +372,16 @@
 
     # events
 
+    def _step(self, count):
+        if count == COUNTER_MAX - 1:
+            self.irq_status |= IRQ_COUNTER_SATURATED
+        return min(count + 1, COUNTER_MAX)
+
     def _count(self, pc, index):
-        self.counters[pc][index] = min(self.counters[pc][index] + 1, COUNTER_MAX)
+        self.counters[pc][index] = self._step(self.counters[pc][index])
 
     def _tag_error(self, irq_bit):
-        self.tag_errors = min(self.tag_errors + 1, COUNTER_MAX)
+        self.tag_errors = self._step(self.tag_errors)
         self.irq_status |= irq_bit
 
     def _block(self, pc):
@@ -543,7 +552,7 @@
         if address == ADDR_IRQ_STATUS:
             self.irq_status &= ~value
         elif address == ADDR_IRQ_ENABLE:
-            self.irq_enable = value & 0xFF
+            self.irq_enable = value & IRQ_BITS
         elif address == ADDR_PC_EVENT:
             self.pc_event &= ~value
         elif address == ADDR_PC_RESUME:
--- a/model/tests/test_model.py
+++ b/model/tests/test_model.py
@@ -295,7 +295,7 @@
 def test_core_reset_state():
     top = rm.TopModel()
     assert top.read(rm.ADDR_PC_STATUS) == 0x0F
-    assert top.read(rm.ADDR_INFO) == 0x0100 | rm.DESKEW_UI
+    assert top.read(rm.ADDR_INFO) == 0x0200 | rm.DESKEW_UI
     assert top.read(rm.ADDR_IRQ_STATUS) == 0
     top.write(rm.ADDR_PC_RESUME, 0x1)
     assert top.blocked[0]
@@ -442,7 +442,7 @@
 def test_error_counters_and_irq():
     top = live_top()
     top.write(rm.ADDR_IRQ_ENABLE, 0xFFFF)
-    assert top.read(rm.ADDR_IRQ_ENABLE) == 0xFF
+    assert top.read(rm.ADDR_IRQ_ENABLE) == 0x1FF
     top.tag_cycle([rm.Tag(0, 0, 3, 0, 0)])
     top.beat(3, rm.Burst(data=0, corrected=True, parity=True, poison=True))
     assert top.read(rm.ADDR_COUNTERS + 12 + rm.COUNT_PARITY) == 1
--- /dev/null
+++ b/model/tests/test_counter_saturation.py
@@ -0,0 +1,238 @@
+import pytest
+
+import rdp_model as rm
+
+SATURATED = rm.IRQ_COUNTER_SATURATED
+COUNTER_KINDS = (rm.COUNT_PARITY, rm.COUNT_CORRECTED, rm.COUNT_UNCORRECTABLE, rm.COUNT_DROPPED)
+
+# A beat on a blocked pseudo-channel is dropped, so it counts its flags and one drop
+FLAGGED_BEATS = {
+    rm.COUNT_PARITY: (rm.Burst(parity=True, poison=True), rm.IRQ_PARITY),
+    rm.COUNT_CORRECTED: (rm.Burst(corrected=True), rm.IRQ_CORRECTED),
+    rm.COUNT_UNCORRECTABLE: (rm.Burst(uncorrectable=True, poison=True), rm.IRQ_UNCORRECTABLE),
+    rm.COUNT_DROPPED: (rm.Burst(), 0),
+}
+
+# Four position errors in one handshake, against the positions 0 that blocked_top makes valid
+ERROR_TAGS = [rm.Tag(port, lane, 0, 3 + 2 * port + lane, 0) for port in range(rm.PORTS) for lane in range(rm.TAG_LANES)]
+
+
+def counter_address(pc, kind):
+    return rm.ADDR_COUNTERS + 4 * pc + kind
+
+
+def blocked_top():
+    top = rm.TopModel()
+    top.tag_cycle([rm.Tag(0, 0, 0, 1, 0), rm.Tag(1, 0, 0, 2, 0)])
+    assert top.read(rm.ADDR_IRQ_STATUS) == 0
+    return top
+
+
+def detector(count, increment, clear):
+    return (not clear and count >> 3 == 0x1FFF and (count & 7) + increment >= 7
+            and count != rm.COUNTER_MAX)
+
+
+# Read-back
+
+def test_info_reads_version_two():
+    assert rm.TopModel().read(rm.ADDR_INFO) == 0x00000204
+
+
+def test_enable_holds_bit_eight():
+    top = rm.TopModel()
+    top.write(rm.ADDR_IRQ_ENABLE, 0xFFFFFFFF)
+    assert top.read(rm.ADDR_IRQ_ENABLE) == 0x1FF
+    top.write(rm.ADDR_IRQ_ENABLE, SATURATED)
+    assert top.read(rm.ADDR_IRQ_ENABLE) == 0x100
+
+
+# Single-step counters
+
+@pytest.mark.parametrize("pc", range(rm.PCS))
+@pytest.mark.parametrize("kind", COUNTER_KINDS)
+def test_counter_reaching_full_sets_bit_eight(pc, kind):
+    top = rm.TopModel()
+    top.counters[pc][kind] = 0xFFFE
+    burst, flag = FLAGGED_BEATS[kind]
+    top.beat(pc, burst)
+    assert top.read(counter_address(pc, kind)) == rm.COUNTER_MAX
+    assert top.read(rm.ADDR_IRQ_STATUS) == SATURATED | flag
+
+
+@pytest.mark.parametrize("kind", COUNTER_KINDS)
+def test_counter_below_0xfffe_does_not_set(kind):
+    top = rm.TopModel()
+    top.counters[2][kind] = 0xFFFD
+    burst, flag = FLAGGED_BEATS[kind]
+    top.beat(2, burst)
+    assert top.read(counter_address(2, kind)) == 0xFFFE
+    assert top.read(rm.ADDR_IRQ_STATUS) == flag
+
+
+def test_counter_held_at_full_does_not_set_again():
+    top = rm.TopModel()
+    top.counters[1][rm.COUNT_DROPPED] = 0xFFFE
+    top.beat(1, rm.Burst())
+    top.write(rm.ADDR_IRQ_STATUS, SATURATED)
+    assert top.read(rm.ADDR_IRQ_STATUS) == 0
+
+    for _ in range(3):
+        top.beat(1, rm.Burst())
+    assert top.read(counter_address(1, rm.COUNT_DROPPED)) == rm.COUNTER_MAX
+    assert top.read(rm.ADDR_IRQ_STATUS) == 0
+
+
+def test_clear_with_event_keeps_increment_and_does_not_set():
+    top = rm.TopModel()
+    top.counters[3][rm.COUNT_PARITY] = 0xFFFE
+    top.write(counter_address(3, rm.COUNT_PARITY), 0)
+    top.beat(3, FLAGGED_BEATS[rm.COUNT_PARITY][0])
+    assert top.read(counter_address(3, rm.COUNT_PARITY)) == 1
+    assert top.read(rm.ADDR_IRQ_STATUS) == rm.IRQ_PARITY
+
+
+def test_clear_of_a_full_counter_does_not_set():
+    top = rm.TopModel()
+    top.counters[0][rm.COUNT_CORRECTED] = rm.COUNTER_MAX
+    top.write(counter_address(0, rm.COUNT_CORRECTED), 0)
+    assert top.read(counter_address(0, rm.COUNT_CORRECTED)) == 0
+    assert top.read(rm.ADDR_IRQ_STATUS) == 0
+
+
+def test_counters_reaching_full_together_set_once():
+    top = rm.TopModel()
+    top.counters[0][rm.COUNT_PARITY] = 0xFFFE
+    top.counters[0][rm.COUNT_DROPPED] = 0xFFFE
+    top.counters[2][rm.COUNT_DROPPED] = 0xFFFE
+    top.beat(0, FLAGGED_BEATS[rm.COUNT_PARITY][0])
+    top.beat(2, rm.Burst())
+    assert top.read(rm.ADDR_IRQ_STATUS) == SATURATED | rm.IRQ_PARITY
+    top.write(rm.ADDR_IRQ_STATUS, SATURATED)
+    assert top.read(rm.ADDR_IRQ_STATUS) == rm.IRQ_PARITY
+
+
+# W1C against a set
+
+def test_set_in_the_cycle_of_its_w1c_write_wins():
+    top = rm.TopModel()
+    top.counters[0][rm.COUNT_DROPPED] = 0xFFFE
+    top.counters[1][rm.COUNT_DROPPED] = 0xFFFE
+    top.beat(0, rm.Burst())
+    assert top.read(rm.ADDR_IRQ_STATUS) == SATURATED
+
+    top.write(rm.ADDR_IRQ_STATUS, SATURATED)
+    top.beat(1, rm.Burst())
+    assert top.read(rm.ADDR_IRQ_STATUS) == SATURATED
+
+
+def test_w1c_of_other_bits_leaves_bit_eight():
+    top = rm.TopModel()
+    top.counters[2][rm.COUNT_UNCORRECTABLE] = 0xFFFE
+    top.beat(2, FLAGGED_BEATS[rm.COUNT_UNCORRECTABLE][0])
+    top.write(rm.ADDR_IRQ_STATUS, 0xFF)
+    assert top.read(rm.ADDR_IRQ_STATUS) == SATURATED
+    top.write(rm.ADDR_IRQ_STATUS, 0xFFFFFFFF)
+    assert top.read(rm.ADDR_IRQ_STATUS) == 0
+
+
+# CNT_TAG_ERRORS
+
+@pytest.mark.parametrize("start", range(0xFFF8, 0x10000))
+@pytest.mark.parametrize("errors", range(5))
+def test_tag_errors_near_full(start, errors):
+    top = blocked_top()
+    top.tag_errors = start
+    top.tag_cycle(ERROR_TAGS[:errors])
+    assert top.read(rm.ADDR_TAG_ERRORS) == min(start + errors, rm.COUNTER_MAX)
+    saturated = start < rm.COUNTER_MAX and start + errors >= rm.COUNTER_MAX
+    expected = (SATURATED if saturated else 0) | (rm.IRQ_TAG_POSITION if errors else 0)
+    assert top.read(rm.ADDR_IRQ_STATUS) == expected
+
+
+def test_tag_errors_step_past_full():
+    top = blocked_top()
+    top.tag_errors = 0xFFFD
+    top.tag_cycle(ERROR_TAGS)
+    assert top.read(rm.ADDR_TAG_ERRORS) == rm.COUNTER_MAX
+    assert top.read(rm.ADDR_IRQ_STATUS) & SATURATED
+
+
+def test_tag_errors_clear_with_four_errors():
+    top = blocked_top()
+    top.tag_errors = 0xFFFE
+    top.write(rm.ADDR_TAG_ERRORS, 0)
+    top.tag_cycle(ERROR_TAGS)
+    assert top.read(rm.ADDR_TAG_ERRORS) == 4
+    assert top.read(rm.ADDR_IRQ_STATUS) == rm.IRQ_TAG_POSITION
+
+
+# The detector as built, from the registered count and its increment
+
+def test_detector_matches_tag_counter():
+    top = blocked_top()
+    for count in range(rm.COUNTER_MAX + 1):
+        for increment in range(5):
+            top.irq_status = 0
+            top.tag_errors = count
+            top.tag_cycle(ERROR_TAGS[:increment])
+            assert bool(top.irq_status & SATURATED) == detector(count, increment, False), (count, increment)
+
+
+def test_detector_matches_tag_counter_with_clear():
+    top = blocked_top()
+    for count in range(0xFFF0, rm.COUNTER_MAX + 1):
+        for increment in range(5):
+            top.irq_status = 0
+            top.tag_errors = count
+            top.write(rm.ADDR_TAG_ERRORS, 0)
+            top.tag_cycle(ERROR_TAGS[:increment])
+            assert top.tag_errors == increment
+            assert not top.irq_status & SATURATED
+            assert not detector(count, increment, True)
+
+
+def test_detector_matches_single_step_counter():
+    top = rm.TopModel()
+    for count in range(rm.COUNTER_MAX + 1):
+        for increment in range(2):
+            top.irq_status = 0
+            top.counters[0][rm.COUNT_DROPPED] = count
+            if increment:
+                top.beat(0, rm.Burst())
+            assert bool(top.irq_status & SATURATED) == detector(count, increment, False), (count, increment)
+
+
+# irq
+
+def test_irq_follows_bit_eight_and_its_enable():
+    top = rm.TopModel()
+    top.write(rm.ADDR_IRQ_ENABLE, 0xFF)
+    top.counters[3][rm.COUNT_DROPPED] = 0xFFFE
+    top.beat(3, rm.Burst())
+    assert top.read(rm.ADDR_IRQ_STATUS) == SATURATED
+    assert not top.irq()
+
+    top.write(rm.ADDR_IRQ_ENABLE, SATURATED)
+    assert top.irq()
+    top.write(rm.ADDR_IRQ_STATUS, SATURATED)
+    assert not top.irq()
+
+
+# Core reset
+
+def test_core_reset_clears_bit_eight_and_counters():
+    top = rm.TopModel()
+    top.write(rm.ADDR_IRQ_ENABLE, SATURATED)
+    top.counters[0][rm.COUNT_DROPPED] = 0xFFFE
+    top.beat(0, rm.Burst())
+    assert top.irq()
+
+    top.core_reset()
+    assert top.read(rm.ADDR_IRQ_STATUS) == 0
+    assert top.read(rm.ADDR_IRQ_ENABLE) == 0
+    assert top.read(counter_address(0, rm.COUNT_DROPPED)) == 0
+    assert top.read(rm.ADDR_INFO) == 0x00000204
+    top.beat(0, rm.Burst())
+    assert top.read(rm.ADDR_IRQ_STATUS) == 0
+    assert not top.irq()
