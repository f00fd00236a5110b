diff -ruN -x __pycache__ a/model/fre_model.py b/model/fre_model.py
--- a/model/fre_model.py	2026-12-24 14:28:17.921629513 +0000
+++ b/model/fre_model.py	2026-12-24 14:31:59.499535246 +0000
@@ -2,7 +2,7 @@
 
 import math
 
-from fre_arith import normalize16, trunc_div
+from fre_arith import normalize16, trunc_div, wrap
 from fit_program import fit_circle, fit_transform
 
 REGION = 128
@@ -13,6 +13,7 @@
 FINE_POSITIONS = 5
 RAYS = 64
 SAMPLES = 32
+SCORE_MIN_RESET = 0x8000
 
 
 def round_away(value):
@@ -225,14 +226,17 @@
         self.score = 0
         self.detail = {}
 
+    def beat_score(self):
+        return min(self.score, 32767)
+
     def beat(self):
         if not self.ok:
             return 0
         return (self.center_x & 0xFFFF) | (self.radius & 0xFFFF) << 32 | (self.center_y & 0xFFFF) << 16 \
-            | (min(self.score, 32767) & 0xFFFF) << 48
+            | (self.beat_score() & 0xFFFF) << 48
 
 
-def measure(image, coarse_template, fine_template, edge_min):
+def measure(image, coarse_template, fine_template, edge_min, score_min=SCORE_MIN_RESET):
     result = FiducialResult()
     quarter = quarter_image(image)
     coarse_scores = coarse_search(quarter, coarse_template)
@@ -250,12 +254,19 @@
     offset_x, offset_y = subpixel(fine_scores, fine_x, fine_y)
     center_x = (corner_x + fine_x + 15) * 256 + 128 + offset_x
     center_y = (corner_y + fine_y + 15) * 256 + 128 + offset_y
-    points, rays = edge_points(image, center_x, center_y, edge_min)
-    ok, fit_x, fit_y, radius = fit_circle(points, center_x, center_y)
     result.detail.update(coarse=(coarse_value, coarse_x, coarse_y), fine=(fine_value, fine_x, fine_y),
                          corner=(corner_x, corner_y), offset=(offset_x, offset_y),
-                         ray_center=(center_x, center_y), points=len(points))
+                         ray_center=(center_x, center_y))
     result.score = fine_value
+
+    # score test on the saturated beat field, before the edge sampler
+    if result.beat_score() < wrap(score_min, 16):
+        result.detail["fail"] = "score"
+        return result
+
+    points, rays = edge_points(image, center_x, center_y, edge_min)
+    ok, fit_x, fit_y, radius = fit_circle(points, center_x, center_y)
+    result.detail["points"] = len(points)
     if not ok:
         result.detail["fail"] = "circle fit"
         return result
@@ -288,7 +299,7 @@
 
 
 def board(job, regions):
-    """job: slots, slot types, origins, nominal positions, edge threshold and templates.
+    """job: slots, slot types, origins, nominal positions, edge and score thresholds and templates.
     regions: one image per slot, or None for a slot whose region had a framing error.
     Returns the result stream as (data, error) pairs, first and last beats implied by position."""
     results = []
@@ -300,7 +311,8 @@
             result = FiducialResult()
             result.detail["fail"] = "framing"
         else:
-            result = measure(image, job["coarse"][kind], job["fine"][kind], job["edge_min"])
+            result = measure(image, job["coarse"][kind], job["fine"][kind], job["edge_min"],
+                             job.get("score_min", SCORE_MIN_RESET))
         results.append(result)
         stream.append((result.beat(), not result.ok))
     stream.extend(transform_beats(job["slots"], results, job["origins"], job["nominals"]))
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 14:28:17.921727897 +0000
+++ b/model/gen_cases.py	2026-12-24 14:32:33.097908729 +0000
@@ -6,7 +6,7 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from fre_model import REGION, FINE, COARSE, board, measure  # noqa: E402
+from fre_model import REGION, FINE, COARSE, SCORE_MIN_RESET, board, measure  # noqa: E402
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -21,7 +21,7 @@
 
 # Run codes, shared with tb/fre_tb.sv
 RUNS = {"workload": 1, "boards": 2, "stalls": 3, "apb": 4, "resets": 5, "framing": 6, "degenerate": 7, "mbist": 8,
-        "limits": 9}
+        "limits": 9, "score_min": 10}
 
 # Template codes: a fiducial type's data, zeros, or not used by the job
 ZERO = 4
@@ -155,10 +155,10 @@
 RESULTS = {}
 
 
-def result_of(name, fine_code, coarse_code, edge_min=EDGE_MIN):
-    key = (name, fine_code, coarse_code, edge_min)
+def result_of(name, fine_code, coarse_code, edge_min=EDGE_MIN, score_min=SCORE_MIN_RESET):
+    key = (name, fine_code, coarse_code, edge_min, score_min)
     if key not in RESULTS:
-        RESULTS[key] = measure(IMAGES[name], coarse_for(coarse_code), fine_for(fine_code), edge_min)
+        RESULTS[key] = measure(IMAGES[name], coarse_for(coarse_code), fine_for(fine_code), edge_min, score_min)
     return RESULTS[key]
 
 
@@ -171,6 +171,7 @@
         self.types = types if types is not None else [IMAGE_KIND[name] for name in names]
         self.codes = codes if codes is not None else {kind: (kind, kind) for kind in set(self.types)}
         self.edge_min = EDGE_MIN
+        self.score_min = SCORE_MIN_RESET
         self.origins = [(0, 0)] * 4
         self.nominals = [(0, 0)] * 4
         self.failed = set()
@@ -179,7 +180,7 @@
 
     def result(self, slot):
         fine_code, coarse_code = self.codes[self.types[slot]]
-        return result_of(self.names[slot], fine_code, coarse_code, self.edge_min)
+        return result_of(self.names[slot], fine_code, coarse_code, self.edge_min, self.score_min)
 
     def centre(self, slot):
         result = self.result(slot)
@@ -217,7 +218,7 @@
 
     def expect(self):
         kinds = set(self.types[:self.slots])
-        spec = {"slots": self.slots, "types": self.types, "edge_min": self.edge_min,
+        spec = {"slots": self.slots, "types": self.types, "edge_min": self.edge_min, "score_min": self.score_min,
                 "origins": self.origins, "nominals": self.nominals,
                 "coarse": {kind: coarse_for(self.codes[kind][1]) for kind in kinds},
                 "fine": {kind: fine_for(self.codes[kind][0]) for kind in kinds}}
@@ -421,9 +422,44 @@
     job.place(0, (700.0, 900.0))
     job.default_segments()
     jobs.append(job)
+
+    # SCORE_MIN
+    # Each job is placed at the reset threshold and then given its own. A fine template of the
+    # opposite contrast gives negative scores, while the coarse search still finds the fiducial.
+    inverse = {1: (0, 1), 0: (0, 0)}
+    names = ["disc_a", "bull_a", "ring_a"]
+    lowest = min(beat_score(placed_board("score_min", names, AFFINE)))
+    jobs.append(scored_board(names, AFFINE, lowest, passing=[0, 1, 2]))
+    jobs.append(scored_board(names, AFFINE, lowest + 1, passing=[0, 2]))
+    jobs.append(scored_board(["copy_inside", "copy_edge"], SCALED, 0x7FFF, passing=[0, 1]))
+    jobs.append(scored_board(["copy_edge", "dark_a"], SCALED, 0x4000, passing=[0], types=[1, 0],
+                             codes={1: (1, 1), 0: (0, 1)}))
+    names = ["dark_a", "copy_inside", "disc_b"]
+    jobs.append(scored_board(names, AFFINE, 0xC000, passing=[0, 2], types=[1, 1, 0], codes=inverse))
+    lowest = min(beat_score(placed_board("score_min", names, AFFINE, types=[1, 1, 0], codes=inverse)))
+    jobs.append(scored_board(names, AFFINE, lowest, passing=[0, 1, 2], types=[1, 1, 0], codes=inverse))
     return jobs
 
 
+def beat_score(job):
+    return [job.result(slot).beat_score() for slot in range(job.slots)]
+
+
+def scored_board(names, transform, threshold, passing, types=None, codes=None):
+    """A placed board at SCORE_MIN = threshold, where exactly the slots in passing pass."""
+    job = placed_board("score_min", names, transform, types=types, codes=codes)
+    scores = beat_score(job)
+    assert all(job.result(slot).ok for slot in range(job.slots)), names
+    job.score_min = threshold & 0xFFFF
+    for slot in range(job.slots):
+        result = job.result(slot)
+        if slot in passing:
+            assert result.ok and scores[slot] >= signed(threshold, 16), (names[slot], scores[slot], threshold)
+        else:
+            assert result.detail.get("fail") == "score", (names[slot], scores[slot], threshold)
+    return job
+
+
 # OUTPUT
 def write_words(path, words, digits):
     with open(path, "w") as file:
@@ -480,7 +516,8 @@
 
 def describe(job, sequence):
     beats = " ".join(("E" if error else "") + f"{value:016x}" for value, error in job.stream)
-    return f"{job.run}[{sequence}] slots {job.slots} failed {sorted(job.failed)}: {beats}"
+    threshold = "" if job.score_min == SCORE_MIN_RESET else f" score_min {job.score_min:04x}"
+    return f"{job.run}[{sequence}] slots {job.slots} failed {sorted(job.failed)}{threshold}: {beats}"
 
 
 def main():
@@ -515,6 +552,7 @@
     write_words(CASES / "templates.hex", template_words(), 8)
     write_words(CASES / "segments.hex", segments, 16)
     write_words(CASES / "jobs.hex", records, 16)
+    write_words(CASES / "score_min.hex", [job.score_min for job in jobs], 4)
     print(f"{len(names)} regions, {len(segments)} segments, {len(jobs)} jobs")
 
 
diff -ruN a/tests/cases/jobs.hex b/tests/cases/jobs.hex
--- a/tests/cases/jobs.hex	2026-12-24 14:28:17.926999806 +0000
+++ b/tests/cases/jobs.hex	2026-12-24 14:32:46.664227964 +0000
@@ -455,3 +455,75 @@
 0000000000000000
 0000000000000000
 0000000000000000
+02002c020003000a
+006d2fc000030054
+14cb01b8f913e170
+1829f66c3215462e
+4f50c3eb744c83b6
+0000000000000000
+7e0809033db0345b
+7a90095a45e543b6
+7f1a0bfe42603ba1
+fdccd01061d05606
+03cb43ef9d7fb22b
+0000000000000000
+02002c020003010a
+1a6d2fc000030057
+14cb01b8f913e170
+1829f66c3215462e
+4f50c3eb744c83b6
+0000000000000000
+7e0809033db0345b
+0000000000000000
+7f1a0bfe42603ba1
+0000000000000000
+0000000000000000
+0000000000000000
+020005010002020a
+00fff27f0002005a
+1b3ba116e7134164
+19c4c5c13416c620
+0000000000000000
+0000000000000000
+7fff0b1f47803f80
+7fff0b1f2d805180
+09840fd19b5076cb
+fae8041db2c0b993
+0000000000000000
+0000000000000000
+020001010002030a
+0efff2480002005c
+1b3ba116e714e152
+19c925c1f515f632
+0000000000000000
+0000000000000000
+7fff0b1f2d805180
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+020005020003040a
+1afff2000003005e
+14cd01b8e2141164
+1823866c00152632
+4f4e13eb724de3a1
+0000000000000000
+c6dc0b093ad04044
+0000000000000000
+7d4809012c36509f
+0000000000000000
+0000000000000000
+0000000000000000
+020005020003050a
+00fff20000030061
+14cd01b8e2141164
+1823866c00152632
+4f4e13eb724de3a1
+0000000000000000
+c6dc0b093ad04044
+ba6c0b0847813f81
+7d4809012c36509f
+fdccd01062d05605
+03cb43ef9d7fb22c
+0000000000000000
diff -ruN a/tests/cases/score_min.hex b/tests/cases/score_min.hex
--- a/tests/cases/score_min.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/score_min.hex	2026-12-24 14:32:46.664520491 +0000
@@ -0,0 +1,45 @@
+// generated by model/gen_cases.py from the reference model; do not edit
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+8000
+7a90
+7a91
+7fff
+4000
+c000
+ba6c
diff -ruN a/tests/cases/segments.hex b/tests/cases/segments.hex
--- a/tests/cases/segments.hex	2026-12-24 14:28:17.927914498 +0000
+++ b/tests/cases/segments.hex	2026-12-24 14:32:46.663735291 +0000
@@ -83,3 +83,19 @@
 0000000008000800
 0000000018000a00
 0000000018000700
+0000000018000800
+0000000008000000
+0000000008000d00
+0000000018000800
+0000000008000000
+0000000008000d00
+0000000018000400
+0000000008000300
+0000000018000300
+0000000008000500
+0000000018000500
+0000000008000400
+0000000008000900
+0000000018000500
+0000000008000400
+0000000008000900
