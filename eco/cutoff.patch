diff --git a/doc/plan.rst b/doc/plan.rst
index d54286f..0efa69e 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -68,13 +68,23 @@ A segment keeps its running integer maximum ``M`` (17 bits, signed) and the sum
 
 * The first point of a segment loads ``M = e`` and ``S = m(r)``.
 * If ``e > M``: ``S = (S >> (e - M)) + m(r)`` and ``M = e``.
+* If ``M - e >= 12``, the point is cut: ``M`` and ``S`` stay as they are, and
+  its pass-2 weight is 0.
 * Otherwise: ``S = S + (m(r) >> (M - e))``.
 
+The cutoff compares integer exponents against the maximum of the points
+before it in the same segment. The first point of a segment and a point that
+raises the maximum are therefore never cut, and a point keeps its decision
+when a later point raises the maximum further. A point that is only 11 below
+when it enters keeps its weight even if it ends 12 or more below ``M_f``.
+Segments of a split pillar are judged apart, so the first point of a later
+segment is never cut, however far it lies below an earlier segment.
+
 A shift of 20 or more gives 0. ``S`` starts at 16384 or more and each point
 adds less than 2 ** 15, so 16 points stay below 16 x 31379 = 502,064 < 2 ** 19.
 Because ``floor(floor(x / 2**a) / 2**b) = floor(x / 2**(a+b))`` and a shifted
 sum is at least the sum of the shifted terms, the final sum is at least the sum
-of the pass-2 weights below.
+of the pass-2 weights below. A cut point adds 0 to both sides.
 
 The lane evaluates this loop at one point a cycle. The plain form (compare,
 shift, add) is kept as ``bvp_lane_loop_ref``. The design uses
@@ -83,13 +93,21 @@ candidate maxima (the current maximum, and the current point's exponent) one
 cycle ahead, so that the loop itself is a select, a shift and an add. The
 equivalence checker proves the two equal (``make loop-equiv``).
 
+Both forms also register the cut flag of each point beside ``M`` and ``S``,
+so that it reaches the score write with its score. The restructured loop
+compares the selected shift of the addend with 12, which is exact because the
+shift is clamped at 20, and zeroes the addend of a cut point. A rising point
+has a negative distance, which the clamp also turns into 20, so the flag is
+masked with the greater-than select.
+
 Pass-2 weights and accumulation
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
 With the final maximum ``M_f`` of the segment, each point gets the weight
-``v = m(r) >> (M_f - e)`` (15 bits, Q1.14, 0 for a shift of 15 or more) and the
-lane accumulates ``acc[c] = sum(v * f[c])`` in 28-bit signed accumulators. A
-product is at most 32767 x 128 in magnitude, so 16 points need at most 27 bits.
+``v = m(r) >> (M_f - e)`` (15 bits, Q1.14, 0 for a shift of 15 or more and for
+a cut point) and the lane accumulates ``acc[c] = sum(v * f[c])`` in 28-bit
+signed accumulators. A product is at most 32767 x 128 in magnitude, so 16
+points need at most 27 bits.
 
 Lane result normalization
 ~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -271,9 +289,17 @@ entries. A segment's descriptor (ring start, point count, ``M_f``, ``S``, cell,
 serial) enters a descriptor queue when its last point leaves the loop.
 
 Score entries are 32 bits, two to a word: entry i is in word ``i >> 1``, bits
-31:0 for even i and 63:32 for odd i, written with the bit mask. Bits 20:0 hold
-``s``; bits 31:21 are written as 0 and are read by nothing in the base
-revision. When pass 2 would read the score word that pass 1 writes in the same
+31:0 for even i and 63:32 for odd i, written with the bit mask.
+
+======= ==============================================
+Bits    Content
+======= ==============================================
+20 : 0  ``s``
+21      Cut flag (bit 53 of the word for odd i)
+31 : 22 Written as 0, read by nothing
+======= ==============================================
+
+When pass 2 would read the score word that pass 1 writes in the same
 cycle, pass 2 waits one cycle, because the register file does not define the
 read data of a word that is being written.
 
@@ -314,8 +340,9 @@ Queue output   1     Popped entry; features written to the feature ring
 Products       2     16 products ``w[c] * f[c]``
 Partial sums   3     Four sums of four products
 Score          4     ``s``, ``e`` and ``m(r)``; both loop comparisons formed
-Loop           5     Running maximum and sum updated
-Score write    6     Score entry written; descriptor queued at a segment end
+Loop           5     Running maximum, sum and cut flag updated
+Score write    6     Score entry written with the cut flag; descriptor
+                     queued at a segment end
 ============== ===== ========================================================
 
 Pass 2 issues one read a cycle from its own ring address and follows this
@@ -355,11 +382,8 @@ marker that finds no open segment returns its point credit and is otherwise
 dropped. The ``ren_in`` and ``wen_in`` pins of the register files are taken as
 active high, since the Liberty view states no polarity.
 
-The loop registers the shift of the addend against both candidate maxima, so
-the cutoff needs only a compare of the selected shift with 12, a zero on the
-addend, and a flag carried through the score-write register into bit 21 of the
-score entry. Pass 2 then gates the weight with bit 21 (bit 53 for odd
-entries), which its data register would have to keep.
+Pass 2 registers both cut flags of the word beside the two scores and
+forces the weight of a cut point to 0 in the Weight stage.
 
 Row builder (``bvp_row_builder``)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
diff --git a/model/bvp_model.py b/model/bvp_model.py
index e79497a..f77c598 100644
--- a/model/bvp_model.py
+++ b/model/bvp_model.py
@@ -13,6 +13,11 @@ MANTISSA = (16384, 17109, 17867, 18658, 19484, 20347, 21247, 22188,
 
 RESET_CONFIG_ROWS = 256
 
+# Revisions: the ECO adds the cutoff
+REVISIONS = ("base", "eco")
+REVISION = "eco"
+CUTOFF = 12
+
 
 class ModelRangeError(Exception):
     pass
@@ -96,6 +101,7 @@ class Statistics:
     saturations: int = 0
     frames: int = 0
     occupied_cells: int = 0
+    cut_points: int = 0
 
 
 # Score and weight
@@ -112,35 +118,51 @@ def exponent_and_fraction(s):
 
 # Pass 1: running maximum and sum
 
-def running_max_and_sum(scores):
+def check_revision(revision):
+    if revision not in REVISIONS:
+        raise ValueError(f"revision {revision!r} is not one of {REVISIONS}")
+
+
+def running_max_and_sum(scores, revision=REVISION):
+    """Returns the final maximum, the sum and a cut flag for each point."""
+    check_revision(revision)
     maximum = None
     total = 0
+    cut = []
     for s in scores:
         e, r = exponent_and_fraction(s)
         m = MANTISSA[r]
+        # Judge the cutoff against the maximum before this point
         if maximum is None:
             maximum, total = e, m
+            cut.append(False)
         elif e > maximum:
             total = (total >> (e - maximum)) + m
             maximum = e
+            cut.append(False)
+        elif revision == "eco" and maximum - e >= CUTOFF:
+            cut.append(True)
         else:
             total = total + (m >> (maximum - e))
+            cut.append(False)
         check_range("running sum", total, 1 << 14, (1 << 20) - 1)
     check_range("maximum", maximum, -(1 << 16), (1 << 16) - 1)
-    return maximum, total
+    return maximum, total, cut
 
 
 # Pass 2, normalization and lane result
 
-def pool_segment(points, config, cell):
+def pool_segment(points, config, cell, revision=REVISION, statistics=None):
     scores = [score(p.features, config) for p in points]
-    maximum, total = running_max_and_sum(scores)
+    maximum, total, cut = running_max_and_sum(scores, revision)
+    if statistics is not None:
+        statistics.cut_points += sum(cut)
 
     accumulators = [0] * CHANNELS
     weight_sum = 0
-    for s, p in zip(scores, points):
+    for s, p, flag in zip(scores, points, cut):
         e, r = exponent_and_fraction(s)
-        v = MANTISSA[r] >> (maximum - e)
+        v = 0 if flag else MANTISSA[r] >> (maximum - e)
         weight_sum += v
         for c in range(CHANNELS):
             accumulators[c] += v * p.features[c]
@@ -261,12 +283,12 @@ def frame_segments(frame, statistics):
 
 # Row builder: merge in dealing order and read out
 
-def frame_cells(frame, statistics):
+def frame_cells(frame, statistics, revision=REVISION):
     entries = {}
     order = []
     held = None
     for cell, points in frame_segments(frame, statistics):
-        result = pool_segment(points, frame.config, cell)
+        result = pool_segment(points, frame.config, cell, revision, statistics)
         if held is not None and held.cell == cell:
             held = merge(held, result, statistics)
             statistics.merges += 1
@@ -294,12 +316,12 @@ def frame_cells(frame, statistics):
     return cells
 
 
-def model_frames(frames, statistics=None):
+def model_frames(frames, statistics=None, revision=REVISION):
     if statistics is None:
         statistics = Statistics()
     cells = []
     for frame in frames:
-        cells.extend(frame_cells(frame, statistics))
+        cells.extend(frame_cells(frame, statistics, revision))
     return cells, statistics
 
 
diff --git a/model/make_cases.py b/model/make_cases.py
index 2fbf349..143cfc8 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,15 +1,15 @@
 #!/usr/bin/env python3
 # Testbench case generator
 
+import argparse
 import os
 import random
-import sys
 
 import bvp_model as bvp
 
 HERE = os.path.dirname(os.path.abspath(__file__))
-CASES = os.path.join(HERE, "..", "tests", "cases")
-HEADER = "// Generated by model/make_cases.py from the reference model; do not edit"
+CASES = os.path.join(HERE, "..", "tests", "cases", "eco")
+REVISION = bvp.REVISION
 
 # Stimulus operations
 OP_BEAT = 0x01
@@ -177,7 +177,7 @@ class Case:
 
         # Expect what the model makes of the beats as sent
         decoded = bvp.frames_from_beats(words, [config])
-        cells, _ = bvp.model_frames(decoded, self.statistics)
+        cells, _ = bvp.model_frames(decoded, self.statistics, REVISION)
         self.cells.extend(cells)
 
         hooks = hooks or {}
@@ -249,15 +249,16 @@ class Case:
 
     def save(self):
         os.makedirs(CASES, exist_ok=True)
+        header = f"// Generated by model/make_cases.py from the reference model, revision {REVISION}; do not edit"
         words, index_of_position = self.entries()
         expected = os.path.join(CASES, f"{self.name}.cells")
         with open(expected, "w") as handle:
-            handle.write(HEADER + "\n")
+            handle.write(header + "\n")
             for word in words:
                 handle.write(f"{word:065x}\n")
         stimulus = os.path.join(CASES, f"{self.name}.stim")
         with open(stimulus, "w") as handle:
-            handle.write(HEADER + "\n")
+            handle.write(header + "\n")
             for word in self.stimulus:
                 if word >> 640 == OP_SECTION:
                     word |= index_of_position[(word >> 32) & 0xFFFFFFFF]
@@ -266,7 +267,7 @@ class Case:
         print(f"{self.name}: {len(self.stimulus)} operations, {beats} beats, {len(self.cells)} cells, "
               f"{self.statistics.kept_points} kept and {self.statistics.dropped_points} dropped points, "
               f"{self.statistics.segments} segments, {self.statistics.merges} merges, "
-              f"{self.statistics.saturations} saturations")
+              f"{self.statistics.saturations} saturations, {self.statistics.cut_points} cut points")
 
 
 # Point and pillar helpers
@@ -286,6 +287,38 @@ def random_pillar(rng, row, column, count, spread=12):
     return bvp.Pillar([bvp.Point(random_features(rng, base, spread), row, column) for _ in range(count)])
 
 
+# Cutoff pillars: (exponent, fraction) of each point
+# The weights below make the exponent feature 15 and the fraction feature 14.
+CUTOFF_CONFIG = bvp.Config(weights=(0,) * 14 + (1, 16), bias=0, rows=1)
+CUTOFF_PILLARS = {
+    "exactly 12 below": [(20, 0), (8, 15)],
+    "exactly 11 below": [(20, 15), (9, 0)],
+    "cut, final maximum larger": [(20, 0), (8, 0), (22, 0)],
+    "kept, 12 below the final maximum": [(20, 0), (10, 0), (22, 0)],
+    "first point sets the maximum": [(30, 3), (18, 5), (17, 0), (29, 7)],
+    "first point 12 below a later maximum": [(18, 0), (30, 0), (19, 0)],
+    "split pillar": ([(30, 0)] + [(25 + k % 6, k) for k in range(15)]
+                     + [(18, 0), (30, 4), (18, 9), (19, 1), (6, 2)] + [(25, k) for k in range(11)]
+                     + [(30, 0), (18, 3), (19, 3), (30, 5), (17, 0), (31, 8), (19, 15), (30, 2)]),
+    "all but the first cut": [(40, 0)] + [(28 - k % 9, 15 - k) for k in range(15)],
+}
+
+
+def cutoff_pillar(points, row, column):
+    """Points 10 or more below their segment's top carry large features, so that their weight shows."""
+    pillar = []
+    for start in range(0, len(points), bvp.SEGMENT_POINTS):
+        segment = points[start:start + bvp.SEGMENT_POINTS]
+        top = max(exponent for exponent, _ in segment)
+        for index, (exponent, fraction) in enumerate(segment, start):
+            if exponent > top - 10:
+                features = (0,) * 14
+            else:
+                features = tuple(127 if (c + index) % 2 else -128 for c in range(14))
+            pillar.append(bvp.Point(features + (fraction, exponent), row, column))
+    return bvp.Pillar(pillar)
+
+
 def random_config(rng, rows, weight=3, origin_row=0, origin_column=0):
     weights = tuple(rng.randint(-weight, weight) for _ in range(16))
     return bvp.Config(weights=weights, bias=rng.randint(-3000, 3000), origin_row=origin_row,
@@ -533,6 +566,12 @@ def long_pillars():
                                 100 + column) for _ in range(count)]
             pillars.append(bvp.Pillar(points))
         case.frame(pillars, packing="partial")
+
+    # Cutoff pillars, once packed and once in partial beats, so that other lanes take them
+    case.configure(CUTOFF_CONFIG)
+    for packing in ("packed", "partial"):
+        pillars = [cutoff_pillar(points, 0, 3 * index) for index, points in enumerate(CUTOFF_PILLARS.values())]
+        case.frame(pillars, packing=packing)
     case.end()
     return case
 
@@ -883,9 +922,19 @@ RUNS = {
 
 
 def main():
-    names = sys.argv[1:] or list(RUNS)
-    for name in names:
-        print(f"generating {name}")
+    global CASES, REVISION
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--revision", choices=bvp.REVISIONS, default=bvp.REVISION)
+    parser.add_argument("--out", default=CASES, help="folder for the .stim and .cells files")
+    parser.add_argument("runs", nargs="*", metavar="RUN", help=", ".join(RUNS))
+    arguments = parser.parse_args()
+    unknown = [name for name in arguments.runs if name not in RUNS]
+    if unknown:
+        parser.error(f"unknown runs: {', '.join(unknown)}")
+    CASES = arguments.out
+    REVISION = arguments.revision
+    for name in arguments.runs or list(RUNS):
+        print(f"generating {name} (revision {REVISION})")
         RUNS[name]().save()
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 26df0a1..4590908 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -176,5 +176,61 @@ config = bvp.Config(weights=(-128,) * 16, bias=-32768, rows=1)
 data, _ = pooled_cell(points, config)
 check("extreme negative scores", data != 0)
 
+# Cutoff: the generator's pillars, with the points that each must cut
+from make_cases import CUTOFF_CONFIG, CUTOFF_PILLARS, cutoff_pillar
+
+expected_cuts = {
+    "exactly 12 below": ".x",
+    "exactly 11 below": "..",
+    "cut, final maximum larger": ".x.",
+    "kept, 12 below the final maximum": "...",
+    "first point sets the maximum": ".xx.",
+    "first point 12 below a later maximum": "...",
+    "split pillar": "................" + "..x.x..........." + ".x..x.x.",
+    "all but the first cut": "." + "x" * 15,
+}
+for name, points in CUTOFF_PILLARS.items():
+    pillar = cutoff_pillar(points, 0, 5)
+    flags = ""
+    for start in range(0, len(pillar.points), bvp.SEGMENT_POINTS):
+        segment = pillar.points[start:start + bvp.SEGMENT_POINTS]
+        _, _, cut = bvp.running_max_and_sum([bvp.score(p.features, CUTOFF_CONFIG) for p in segment], "eco")
+        flags += "".join("x" if flag else "." for flag in cut)
+    check(f"cutoff {name}: cut points", flags == expected_cuts[name], f"{flags} against {expected_cuts[name]}")
+
+    # Compare the cell with both revisions
+    eco, statistics = pooled_cell(pillar.points, CUTOFF_CONFIG)
+    base_cells, _ = bvp.model_frames([bvp.Frame([pillar], CUTOFF_CONFIG)], revision="base")
+    base = base_cells[5].data
+    changed = "x" in flags
+    check(f"cutoff {name}: cell {'differs from' if changed else 'equals'} the base revision",
+          (eco != base) == changed and statistics.cut_points == flags.count("x"), f"{eco:064x} {base:064x}")
+
+# Cutoff: a segment whose other points are all cut keeps exactly the first point's features and weight
+points = cutoff_pillar(CUTOFF_PILLARS["all but the first cut"], 0, 0).points
+result = bvp.pool_segment(points, CUTOFF_CONFIG, (0, 0), "eco")
+check("cutoff: sum of the first point alone", result.sum << 1 == bvp.MANTISSA[0] and result.exponent == 40 + 1,
+      f"{result.sum} {result.exponent}")
+
+# Cutoff: the pass-2 weights stay within the running sum, and the base revision never cuts
+random.seed(12)
+for trial in range(2000):
+    scores = [random.randint(-600, 600) for _ in range(random.randint(1, 16))]
+    maximum, total, cut = bvp.running_max_and_sum(scores, "eco")
+    _, _, base_cut = bvp.running_max_and_sum(scores, "base")
+    weights = [0 if flag else bvp.MANTISSA[s & 15] >> (maximum - (s >> 4)) for s, flag in zip(scores, cut)]
+    running = None
+    for s, flag in zip(scores, cut):
+        if flag != (running is not None and running - (s >> 4) >= bvp.CUTOFF):
+            break
+        running = s >> 4 if running is None else max(running, s >> 4)
+    else:
+        if sum(weights) <= total and not any(base_cut) and not cut[0]:
+            continue
+    check("cutoff: random segments", False, f"{scores}")
+    break
+else:
+    check("cutoff: random segments", True)
+
 print(f"{passes} passed, {failures} failed")
 sys.exit(1 if failures else 0)
diff --git a/rtl/bvp_lane.sv b/rtl/bvp_lane.sv
index 192c416..c6c2228 100644
--- a/rtl/bvp_lane.sv
+++ b/rtl/bvp_lane.sv
@@ -149,6 +149,7 @@ module bvp_lane #(
   // Running maximum and sum
   logic [16:0] maximum;
   logic [19:0] sum;
+  logic        cut;
 
   bvp_lane_loop u_loop (
     .clk           (clk),
@@ -158,7 +159,8 @@ module bvp_lane #(
     .point_exponent(score_exponent),
     .point_mantissa(score_mantissa),
     .maximum       (maximum),
-    .sum           (sum)
+    .sum           (sum),
+    .cut           (cut)
   );
 
   // Delay the score beside the loop, then write it
@@ -210,7 +212,7 @@ module bvp_lane #(
   logic [6:0]            info_serial;
 
   assign feature_write_enable = head_valid && head_point;
-  assign score_entry = {11'd0, write_score};
+  assign score_entry = {10'd0, cut, write_score};
 
   bvp_lane_ring #(
     .PHASES    (PHASES),
diff --git a/rtl/bvp_lane_loop.sv b/rtl/bvp_lane_loop.sv
index 27703d1..5c6bb30 100644
--- a/rtl/bvp_lane_loop.sv
+++ b/rtl/bvp_lane_loop.sv
@@ -8,7 +8,8 @@ module bvp_lane_loop (
   input  logic [16:0] point_exponent,
   input  logic [14:0] point_mantissa,
   output logic [16:0] maximum,
-  output logic [19:0] sum
+  output logic [19:0] sum,
+  output logic        cut
 );
 
   logic        stage_valid;
@@ -29,6 +30,8 @@ module bvp_lane_loop (
   logic        greater;
   logic [4:0]  up;
   logic [4:0]  down;
+  logic        far;
+  logic        cut_next;
   logic        take;
   logic [19:0] running;
   logic [19:0] addend;
@@ -71,19 +74,26 @@ module bvp_lane_loop (
   assign greater = take_q ? greater_current_q : greater_maximum_q;
   assign up = take_q ? up_current_q : up_maximum_q;
   assign down = take_q ? down_current_q : down_maximum_q;
+  assign far = down >= 5'd12;
   assign take = stage_valid && (stage_first || greater);
 
+  // Cut a point 12 or more below the maximum
+  // A rising point also clamps to 20, so the greater select must mask it.
+  assign cut_next = stage_valid && !stage_first && !greater && far;
+
   // Shift the running sum or the addend
   assign running = stage_first ? 20'd0 : (greater ? sum >> up : sum);
-  assign addend = (stage_first || greater) ? 20'(stage_mantissa) : 20'(stage_mantissa >> down);
+  assign addend = (stage_first || greater) ? 20'(stage_mantissa) : (far ? 20'd0 : 20'(stage_mantissa >> down));
 
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
       take_q <= 1'b0;
       maximum <= 17'd0;
       sum <= 20'd0;
+      cut <= 1'b0;
     end else begin
       take_q <= take;
+      cut <= cut_next;
       if (take) begin
         maximum <= stage_exponent;
       end
diff --git a/rtl/bvp_lane_loop_ref.sv b/rtl/bvp_lane_loop_ref.sv
index f44d167..f33d6fa 100644
--- a/rtl/bvp_lane_loop_ref.sv
+++ b/rtl/bvp_lane_loop_ref.sv
@@ -8,7 +8,8 @@ module bvp_lane_loop_ref (
   input  logic [16:0] point_exponent,
   input  logic [14:0] point_mantissa,
   output logic [16:0] maximum,
-  output logic [19:0] sum
+  output logic [19:0] sum,
+  output logic        cut
 );
 
   logic        stage_valid;
@@ -19,6 +20,7 @@ module bvp_lane_loop_ref (
   logic [17:0] rise;
   logic [17:0] fall;
   logic        greater;
+  logic        cut_next;
 
   // Register the point
   always_ff @(posedge clk) begin
@@ -41,6 +43,17 @@ module bvp_lane_loop_ref (
   assign rise = difference;
   assign fall = 18'd0 - difference;
 
+  // Cut a point 12 or more below the maximum
+  assign cut_next = stage_valid && !stage_first && !greater && fall >= 18'd12;
+
+  always_ff @(posedge clk) begin
+    if (!rst_local_n) begin
+      cut <= 1'b0;
+    end else begin
+      cut <= cut_next;
+    end
+  end
+
   // Update maximum and sum
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
@@ -53,7 +66,7 @@ module bvp_lane_loop_ref (
       end else if (greater) begin
         maximum <= stage_exponent;
         sum <= (sum >> rise) + 20'(stage_mantissa);
-      end else begin
+      end else if (!cut_next) begin
         sum <= sum + 20'(stage_mantissa >> fall);
       end
     end
diff --git a/rtl/bvp_lane_pass2.sv b/rtl/bvp_lane_pass2.sv
index 72bdf4d..6083ca0 100644
--- a/rtl/bvp_lane_pass2.sv
+++ b/rtl/bvp_lane_pass2.sv
@@ -8,7 +8,7 @@ module bvp_lane_pass2 #(
   input  logic                  rst_local_n,
   input  logic                  scan_en,
   input  logic [127:0]          feature_data,
-  // Spare bits of the score entries are not read in the base revision
+  // Bits 31:22 of each score entry are spare
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [63:0]           score_data,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -25,7 +25,7 @@ module bvp_lane_pass2 #(
 
   // Register the read data beside the register files
   logic [127:0]          data_feature;
-  logic [41:0]           data_score;
+  logic [43:0]           data_score;
   logic                  data_valid;
   logic                  data_first;
   logic                  data_last;
@@ -44,7 +44,7 @@ module bvp_lane_pass2 #(
 
   always_ff @(posedge clk) begin
     data_feature <= feature_data;
-    data_score <= {score_data[52:32], score_data[20:0]};
+    data_score <= {score_data[53:32], score_data[21:0]};
     data_first <= token_first;
     data_last <= token_last;
     data_phase <= token_phase;
@@ -55,6 +55,7 @@ module bvp_lane_pass2 #(
 
   // Form the weight against the final maximum
   logic [20:0]           point_score;
+  logic                  point_cut;
   logic [16:0]           point_exponent;
   logic [17:0]           distance;
   logic [14:0]           point_mantissa;
@@ -66,7 +67,8 @@ module bvp_lane_pass2 #(
   logic [PHASE_BITS-1:0] weight_phase;
   logic [2:0]            weight_shift;
 
-  assign point_score = data_half ? data_score[41:21] : data_score[20:0];
+  assign point_score = data_half ? data_score[42:22] : data_score[20:0];
+  assign point_cut = data_half ? data_score[43] : data_score[21];
   assign point_exponent = point_score[20:4];
   assign distance = {data_maximum[16], data_maximum} - {point_exponent[16], point_exponent};
 
@@ -84,7 +86,7 @@ module bvp_lane_pass2 #(
   end
 
   always_ff @(posedge clk) begin
-    if (distance[17:4] != 14'd0 || distance[3:0] == 4'd15) begin
+    if (point_cut || distance[17:4] != 14'd0 || distance[3:0] == 4'd15) begin
       weight <= 15'd0;
     end else begin
       weight <= point_mantissa >> distance[3:0];
diff --git a/tb/bvp_tb.sv b/tb/bvp_tb.sv
index 8034513..94689a4 100644
--- a/tb/bvp_tb.sv
+++ b/tb/bvp_tb.sv
@@ -740,8 +740,8 @@ module bvp_tb;
     void'($value$plusargs("drain=%d", drain_cycles));
     verbose = $test$plusargs("verbose");
     $display("test %s, clk period %0.3f ns, reg_clk period %0.3f ns", test_name, clk_period, reg_period);
-    $readmemh({"tests/cases/", test_name, ".stim"}, stim);
-    $readmemh({"tests/cases/", test_name, ".cells"}, expected);
+    $readmemh({"tests/cases/eco/", test_name, ".stim"}, stim);
+    $readmemh({"tests/cases/eco/", test_name, ".cells"}, expected);
 
     // Both resets from the start, at the minimum lengths and beyond
     #0.2;
