diff -ru a/model/ffe_model.py b/model/ffe_model.py
--- a/model/ffe_model.py
+++ b/model/ffe_model.py
@@ -260,10 +260,10 @@
 
 # CAPTURE
 
-def capture_images(records):
+def capture_images(records, stride=0):
     mask = (1 << SRAM_WIDTH) - 1
     images = [[None] * CAPTURE_DEPTH for _ in range(NUM_SRAMS)]
-    for address, (adc_word, symbols_word, signs_word) in enumerate(records[:CAPTURE_DEPTH]):
+    for address, (adc_word, symbols_word, signs_word) in enumerate(records[::stride + 1][:CAPTURE_DEPTH]):
         images[0][address] = adc_word & mask
         images[1][address] = adc_word >> 128 & mask
         images[2][address] = adc_word >> 256 & mask
@@ -272,6 +272,23 @@
     return images
 
 
+class CaptureSide:
+    """One side of a capture, which counts the valid words from its marker on."""
+
+    def __init__(self, stride):
+        self.stride = stride
+        self.counted = 0
+
+    def count(self):
+        address, skipped = divmod(self.counted, self.stride + 1)
+        self.counted += 1
+        return None if skipped else address
+
+    @property
+    def done(self):
+        return self.counted > (CAPTURE_DEPTH - 1) * (self.stride + 1)
+
+
 # CYCLE MODEL
 
 class Slot:
@@ -287,12 +304,14 @@
     """Core domain of one lane, one call of step() for each rising clk edge.
 
     The inputs of step() are the values held in the cycle that the edge ends. The
-    control domain appears only as the shadow set and as requests taken at an edge.
+    control domain appears only as the shadow set, the capture stride and as requests
+    taken at an edge.
     """
 
     def __init__(self, num_taps=NUM_TAPS):
         self.num_taps = num_taps
         self.shadow = Config.zero(num_taps)
+        self.capture_stride = 0
         self.images = [[None] * CAPTURE_DEPTH for _ in range(NUM_SRAMS)]
         self.reset_stages = [0, 0]
         self.core_reset_flag = 0
@@ -311,6 +330,7 @@
         self.slicer_levels = [0] * NUM_LEVELS
         self.commit_marker = {stage: 0 for stage in ("mul", "t1", "t2")}
         self.start_marker = {stage: 0 for stage in ("in", "mul", "t1", "t2", "dec")}
+        self.taken_stride = 0
         self.sample_side = None
         self.decision_side = None
 
@@ -361,21 +381,26 @@
         staged_levels = list(self.staged_levels)
 
         # CAPTURE WRITES
+        # Both sides decimate by the stride taken with the start, so they record the same words.
         if start_marker["in"]:
-            self.sample_side = 0
+            self.sample_side = CaptureSide(self.taken_stride)
         if self.sample_side is not None and valid["in"]:
-            address = self.sample_side
-            self.images[0][address] = slot["in"].adc_word & ((1 << SRAM_WIDTH) - 1)
-            self.images[1][address] = slot["in"].adc_word >> 128 & ((1 << SRAM_WIDTH) - 1)
-            self.images[2][address] = slot["in"].adc_word >> 256 & ((1 << SRAM_WIDTH) - 1)
-            self.sample_side = address + 1 if address + 1 < CAPTURE_DEPTH else None
+            address = self.sample_side.count()
+            if address is not None:
+                self.images[0][address] = slot["in"].adc_word & ((1 << SRAM_WIDTH) - 1)
+                self.images[1][address] = slot["in"].adc_word >> 128 & ((1 << SRAM_WIDTH) - 1)
+                self.images[2][address] = slot["in"].adc_word >> 256 & ((1 << SRAM_WIDTH) - 1)
+            if self.sample_side.done:
+                self.sample_side = None
         if start_marker["dec"]:
-            self.decision_side = 0
+            self.decision_side = CaptureSide(self.taken_stride)
         if self.decision_side is not None and valid["dec"]:
-            address = self.decision_side
-            self.images[3][address] = (slot["dec"].adc_word >> 384) | (slot["dec"].signs << 64)
-            self.images[4][address] = slot["dec"].symbols
-            self.decision_side = address + 1 if address + 1 < CAPTURE_DEPTH else None
+            address = self.decision_side.count()
+            if address is not None:
+                self.images[3][address] = (slot["dec"].adc_word >> 384) | (slot["dec"].signs << 64)
+                self.images[4][address] = slot["dec"].symbols
+            if self.decision_side.done:
+                self.decision_side = None
 
         # STAGE VALIDS
         self.valid = {
@@ -426,6 +451,8 @@
         self.commit_marker = {"mul": int(commit), "t1": commit_marker["mul"], "t2": commit_marker["t1"]}
 
         # CAPTURE START
+        if capture_start:
+            self.taken_stride = self.capture_stride
         self.start_marker = {
             "in": int(capture_start),
             "mul": start_marker["in"],
diff -ru a/model/test_ffe_model.py b/model/test_ffe_model.py
--- a/model/test_ffe_model.py
+++ b/model/test_ffe_model.py
@@ -370,7 +370,7 @@
 
 
 class CaptureTest(unittest.TestCase):
-    def expected_images(self, config, presented, start_cycle):
+    def expected_images(self, config, presented, start_cycle, stride=0, end_cycle=None):
         words = [model.unpack_samples(word) for valid, word in presented if valid]
         results = model.reference_stream(config, words)
         records = []
@@ -378,10 +378,22 @@
         for cycle, (valid, word) in enumerate(presented):
             if not valid:
                 continue
-            if cycle >= start_cycle:
+            if cycle >= start_cycle and (end_cycle is None or cycle < end_cycle):
                 records.append((word, results[index][1], results[index][2]))
             index += 1
-        return model.capture_images(records), len(records)
+        return model.capture_images(records, stride), len(records)
+
+    def run_captures(self, lane, pattern, generator, starts):
+        presented = []
+        busy = []
+        for cycle, valid in enumerate(pattern):
+            word = model.pack_samples(random_samples(generator)) if valid else 0
+            if cycle in starts:
+                lane.capture_stride = starts[cycle]
+            lane.step(adc_valid=valid, adc_data=word, capture_start=(cycle in starts))
+            presented.append((valid, word))
+            busy.append(lane.capture_busy)
+        return presented, busy
 
     def test_capture_with_bubbles(self):
         generator = random.Random(51)
@@ -454,6 +466,106 @@
                 self.assertEqual(lane.images[sram][address], images[sram][address] if address < written_decisions else None)
 
 
+    def test_stride_zero_is_release_one_capture(self):
+        generator = random.Random(54)
+        config = random_config(generator)
+        lane = started_lane(config)
+        pattern = [int(generator.random() < 0.83) for _ in range(1400)]
+        presented, busy = self.run_captures(lane, pattern, generator, {3: 2, 900: 0})
+        words = [model.unpack_samples(word) for valid, word in presented if valid]
+        results = model.reference_stream(config, words)
+        records = []
+        index = 0
+        for cycle, (valid, word) in enumerate(presented):
+            if valid:
+                if cycle >= 900:
+                    records.append((word, results[index][1], results[index][2]))
+                index += 1
+        self.assertEqual(lane.images, model.capture_images(records))
+        valid_cycles = [cycle for cycle, (valid, word) in enumerate(presented) if valid and cycle >= 900]
+        last = valid_cycles[model.CAPTURE_DEPTH - 1]
+        self.assertEqual(busy[last + model.LATENCY - 2], 1)
+        self.assertEqual(busy[last + model.LATENCY - 1], 0)
+
+    def test_strides_with_bubbles(self):
+        generator = random.Random(55)
+        config = random_config(generator)
+        for stride in (1, 255):
+            lane = started_lane(config)
+            span = (model.CAPTURE_DEPTH - 1) * (stride + 1) + 1
+            pattern = [int(generator.random() < 0.9) for _ in range(int(span / 0.86) + 40)]
+            start = 11
+            presented, busy = self.run_captures(lane, pattern, generator, {start: stride})
+            images, count = self.expected_images(config, presented, start, stride)
+            self.assertGreaterEqual(count, span)
+            self.assertEqual(lane.images, images, stride)
+            self.assertEqual(busy[start - 1], 0)
+            self.assertEqual(busy[-1], 0)
+
+            # busy falls at the edge that writes the last decision record
+            valid_cycles = [cycle for cycle, (valid, word) in enumerate(presented) if valid and cycle >= start]
+            last = valid_cycles[span - 1]
+            self.assertEqual(min(busy[start:last + model.LATENCY - 1]), 1)
+            self.assertEqual(busy[last + model.LATENCY - 1], 0)
+
+    def test_restart_with_new_stride(self):
+        generator = random.Random(56)
+        config = random_config(generator)
+        lane = started_lane(config)
+        pattern = [int(generator.random() < 0.83) for _ in range(420)] + [0] * 10
+        presented, busy = self.run_captures(lane, pattern, generator, {5: 2, 300: 1})
+        earlier, earlier_count = self.expected_images(config, presented, 5, 2, end_cycle=300)
+        later, later_count = self.expected_images(config, presented, 300, 1)
+        reached = (later_count + 1) // 2
+        self.assertLess(reached, (earlier_count + 2) // 3)
+        for sram in range(model.NUM_SRAMS):
+            for address in range(model.CAPTURE_DEPTH):
+                expected = later[sram][address] if address < reached else earlier[sram][address]
+                self.assertEqual(lane.images[sram][address], expected, (sram, address))
+        self.assertEqual(busy[-1], 1)
+
+    def test_marker_on_valid_word_and_bubble(self):
+        generator = random.Random(57)
+        config = random_config(generator)
+        for marker_valid in (1, 0):
+            lane = started_lane(config)
+            pattern = [int(generator.random() < 0.83) for _ in range(1400)]
+            start = next(cycle for cycle in range(20, 60) if pattern[cycle] == marker_valid)
+            presented, busy = self.run_captures(lane, pattern, generator, {start: 3})
+            images, count = self.expected_images(config, presented, start, 3)
+            self.assertEqual(lane.images, images, marker_valid)
+            first = next(word for cycle, (valid, word) in enumerate(presented) if valid and cycle >= start)
+            self.assertEqual(lane.images[0][0], first & ((1 << 128) - 1))
+            if marker_valid:
+                self.assertEqual(presented[start][1], first)
+
+        # a restart marker on a bubble while the earlier capture is between records
+        lane = started_lane(config)
+        pattern = [1] * 100 + [0] + [1] * 800 + [0] * 8
+        presented, busy = self.run_captures(lane, pattern, generator, {10: 4, 100: 2})
+        images, count = self.expected_images(config, presented, 100, 2)
+        self.assertEqual(lane.images[0][0], presented[101][1] & ((1 << 128) - 1))
+        self.assertEqual(lane.images, images)
+
+    def test_core_reset_keeps_register_and_clears_taken_stride(self):
+        generator = random.Random(58)
+        config = random_config(generator)
+        lane = started_lane(config)
+        pattern = [1] * 1100
+        events = {8: {"rst_n": 0}}
+        lane.capture_stride = 3
+        presented = []
+        for cycle, valid in enumerate(pattern):
+            word = model.pack_samples(random_samples(generator))
+            lane.step(adc_valid=valid, adc_data=word, rst_n=events.get(cycle, {}).get("rst_n", 1),
+                      capture_start=(cycle in (2, 20)))
+            presented.append((valid, word))
+        self.assertEqual(lane.capture_stride, 3)
+        self.assertEqual(lane.capture_busy, 0)
+        images, count = self.expected_images(config, presented[8:], 20 - 8, 3)
+        self.assertEqual(lane.images[0], images[0])
+
+
 class PackageTest(unittest.TestCase):
     def read_package(self):
         text = PACKAGE.read_text()
