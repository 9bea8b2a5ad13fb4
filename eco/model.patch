diff -ruN -x __pycache__ a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -3,7 +3,9 @@
 
 The package ``goldfinch`` is the bit-exact reference of the processor. It follows the numerics, frame sequencing and record formats of the interface specification (sections "Numerics" and "Frames, sequencing, configuration") and is the source of every expected value in ``tests/cases``. It needs Python 3 and numpy, and numpy is used only by the case generator.
 
-A ``top.Core`` object holds the state that lives across frames from a core reset: the clutter backgrounds and seen marks of the four tiles, the frame number and the detection drop count. ``Core.run_frame`` takes the 4,096 ingress words of one frame as ``(sample I, sample Q, reciprocal I, reciprocal Q)`` tuples and a ``FrameConfig``, and returns the frame's report records, its magnitude map (``map[d][r]``) and the number of detections before the limit.
+A ``top.Core`` object holds the state that lives across frames from a core reset: the clutter backgrounds and seen marks of the four tiles, the frame number and the counters. ``Core.run_frame`` takes the 4,096 ingress words of one frame as ``(sample I, sample Q, reciprocal I, reciprocal Q)`` tuples and a ``FrameConfig``, and returns the frame's report records, its magnitude map (``map[d][r]``) and the number of detections before the limit.
+
+``top.Counters`` holds the four saturating 16-bit counters (``FRAMES``, ``IN_DROPS``, ``SOF_ERRORS`` and ``DET_DROPS``). ``Counters.step`` advances them by one core cycle, and a counter clear (``CTRL[1]``) in that cycle sets all four to 0 and drops the cycle's own events, as the core reset does. The frame number of the records counts frames since the core reset and is not changed by a counter clear.
 
 Unit tests of the RTL call the lower functions directly, after ``sys.path.insert(0, "model")`` from the repository root. Complex values are ``(re, im)`` tuples of Python ints, and vectors are lists in the order the hardware sees them.
 
@@ -86,6 +88,26 @@
 
 The last frame of ``storm`` reports 3,839 of its 4,096 cells, so a change of one unit in the range output shows in the records. The generator moves one sample of its first symbol by the smallest step (within 100 in I and Q) that puts a twiddle product of the fourth range stage one or two units below a rounding step, at a product whose low partial product (data sum times cosine bits 3:0) has bits 1 and 4 clear. An error in either bit of that partial product then reaches the range output, and alpha 7 keeps the first symbol in the clutter background for the rest of the frame, which moves the zero-Doppler cell of that range bin.
 
+The directory ``sustained`` also holds a variant of its case with a counter clear in the middle of frame 3, in files with the prefix ``clear_``. ``clear_info.hex``, ``clear_frames.hex`` and ``clear_expect.hex`` have the formats above and lower the detection limit of frames 0, 1, 3, 4 and 5, so that every frame except frame 2 drops detections. Frame 2 keeps its limit because its detections may still be dropping when the clear lands. The samples are those of ``samples.hex``. ``clear_counts.hex`` holds the rest of the scenario and the counters that the model expects, one 8-digit value a line.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Lines
+     - Contents
+   * - 1
+     - the clear point: [31:16] frame, [15:0] sample of that frame after which ``CTRL[1]`` is written
+   * - F + 1
+     - samples without ``in_sof`` sent before each frame, then after the last frame
+   * - 1 + K
+     - number of extra ``in_sof`` samples K, then each one as [31:16] frame, [15:0] sample
+   * - 4
+     - ``FRAMES``, ``IN_DROPS``, ``SOF_ERRORS`` and ``DET_DROPS`` just before the clear
+   * - 4
+     - the same counters at the end of the run
+
+The model counts a frame's detection drops after its last sample, and places the clear between the events of the clear frame that come before and after the clear point.
+
 Lane test vectors
 -----------------
 
diff -ruN -x __pycache__ a/model/goldfinch/top.py b/model/goldfinch/top.py
--- a/model/goldfinch/top.py
+++ b/model/goldfinch/top.py
@@ -8,6 +8,9 @@
 DEFAULT_IFFT_SCALE = 0x7F
 DEFAULT_LIMIT = 3839
 
+COUNTERS = ("FRAMES", "IN_DROPS", "SOF_ERRORS", "DET_DROPS")
+COUNT_MAX = 0xFFFF
+
 
 @dataclass
 class FrameConfig:
@@ -30,15 +33,28 @@
                    limit=(word >> 40) & 0xFFF, clear=bool((word >> 56) & 1))
 
 
+class Counters:
+    def __init__(self):
+        self.values = dict.fromkeys(COUNTERS, 0)
+
+    # one core cycle: a clear wins over the events of its own cycle, as the core reset does
+    def step(self, events, clear=False):
+        for name in COUNTERS:
+            if clear:
+                self.values[name] = 0
+            else:
+                self.values[name] = min(self.values[name] + events.get(name, 0), COUNT_MAX)
+
+
 class Core:
     def __init__(self, window=16):
         self.window = window
         self.tiles = [tile.Tile(k) for k in range(4)]
         self.frames = 0
-        self.det_drops = 0
+        self.counts = Counters()
 
     def counters(self):
-        return {"FRAMES": min(self.frames, 0xFFFF), "DET_DROPS": self.det_drops}
+        return dict(self.counts.values)
 
     def magnitude_map(self, inputs, config):
         frame = xform.range_frame(inputs, config.ifft_scale)
@@ -51,10 +67,12 @@
                     mag_map[d][4 * b + k] = part[d][b]
         return mag_map
 
+    # the frame number counts frames since the core reset, and a counter clear leaves it alone
     def run_frame(self, inputs, config):
+        self.counts.step({"FRAMES": 1})
         mag_map = self.magnitude_map(inputs, config)
         detections = cfar.cfar_map(mag_map, config.rank, config.scale, self.window)
         records, dropped = merge.merge_frame(detections, config.beam, self.frames, config.limit)
         self.frames += 1
-        self.det_drops = min(self.det_drops + dropped, 0xFFFF)
+        self.counts.step({"DET_DROPS": dropped})
         return records, mag_map, len(detections)
diff -ruN -x __pycache__ a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import dataclasses
 import itertools
 import math
 import os
@@ -202,6 +203,61 @@
     print(f"  {len(frames)} frames, {len(records)} records")
 
 
+# counter clear inside frame 3 of the sustained case: sample drops, SOF errors and detection drops
+# count on both sides of it. frame 2 keeps its limit because its detections may still be dropping
+# when the clear lands
+CLEAR_CASE = "sustained"
+CLEAR_AT = (3, 2048)
+CLEAR_LIMITS = {0: 16, 1: 13, 3: 5, 4: 0, 5: 7}
+CLEAR_DROPS = {0: 7, 6: 5}
+CLEAR_SOF_ERRORS = [(1, 300), (3, 100), (3, 3900), (5, 17)]
+
+
+def run_clear_case(name, frames, out_dir, window=WINDOW):
+    core = top.Core(window)
+    counts = top.Counters()
+    words = []
+    records = []
+    before = None
+    clear_frame, clear_sample = CLEAR_AT
+    assert clear_frame - 1 not in CLEAR_LIMITS and CLEAR_AT not in CLEAR_SOF_ERRORS
+    print(f"{name} with a counter clear at frame {clear_frame} sample {clear_sample}:")
+    for f, (config, scatterers, noise, targets) in enumerate(frames):
+        config = dataclasses.replace(config, limit=CLEAR_LIMITS.get(f, config.limit))
+        inputs = frame_inputs(scatterers + targets, noise, f, seed=frame_seed(name, f))
+        frame_records, _, _ = core.run_frame(inputs, config)
+        words.append(config.word())
+        records.extend(frame_records)
+
+        # the frame's events in sample order with the clear among them, then its detection drops
+        counts.step({"IN_DROPS": CLEAR_DROPS.get(f, 0)})
+        events = [(0, {"FRAMES": 1})] + [(s, {"SOF_ERRORS": 1}) for frame, s in CLEAR_SOF_ERRORS if frame == f]
+        if f == clear_frame:
+            events.append((clear_sample, None))
+        for _, event in sorted(events, key=lambda item: item[0]):
+            if event is None:
+                before = dict(counts.values)
+                counts.step({}, clear=True)
+            else:
+                counts.step(event)
+        dropped = (frame_records[-1] >> 16) & 0xFFFF
+        counts.step({"DET_DROPS": dropped})
+        print(f"  frame {f} limit {config.limit:4d}: dropped {dropped}")
+    counts.step({"IN_DROPS": CLEAR_DROPS.get(len(frames), 0)})
+
+    positions = [(f << 16) | s for f, s in CLEAR_SOF_ERRORS]
+    drops = [CLEAR_DROPS.get(f, 0) for f in range(len(frames) + 1)]
+    lines = ([(clear_frame << 16) | clear_sample] + drops + [len(positions)] + positions
+             + [before[counter] for counter in top.COUNTERS] + [counts.values[counter] for counter in top.COUNTERS])
+    path = os.path.join(out_dir, name)
+    os.makedirs(path, exist_ok=True)
+    write_hex(os.path.join(path, "clear_info.hex"), [len(frames), len(records)], 8)
+    write_hex(os.path.join(path, "clear_frames.hex"), words, 16)
+    write_hex(os.path.join(path, "clear_expect.hex"), records, 16)
+    write_hex(os.path.join(path, "clear_counts.hex"), lines, 8)
+    print(f"  counters before the clear {before}, at the end {counts.values}")
+
+
 def frame_seed(name, index):
     return sum((k + 1) * ord(ch) for k, ch in enumerate(name)) * 1000 + index
 
@@ -356,6 +412,7 @@
 
     for name, build in CASES.items():
         run_case(name, build(), args.out)
+    run_clear_case(CLEAR_CASE, CASES[CLEAR_CASE](), args.out)
     for window in (12, 16, 24):
         write_lane_case(window, args.out)
 
