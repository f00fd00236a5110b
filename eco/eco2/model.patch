--- a/model/fre_model.py
+++ b/model/fre_model.py
@@ -317,3 +317,13 @@
         stream.append((result.beat(), not result.ok))
     stream.extend(transform_beats(job["slots"], results, job["origins"], job["nominals"]))
     return stream, results
+
+
+def score_failures(results):
+    """Slots that set STATUS.SCORE_FAILED, as a mask: a search that ended with its peak below
+    SCORE_MIN. A flat template fails the search itself, with a peak of 0, and sets nothing."""
+    mask = 0
+    for slot, result in enumerate(results):
+        if result.detail.get("fail") == "score":
+            mask |= 1 << slot
+    return mask
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,7 +6,7 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from fre_model import REGION, FINE, COARSE, SCORE_MIN_RESET, board, measure  # noqa: E402
+from fre_model import REGION, FINE, COARSE, SCORE_MIN_RESET, board, measure, score_failures  # noqa: E402
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -21,7 +21,7 @@
 
 # Run codes, shared with tb/fre_tb.sv
 RUNS = {"workload": 1, "boards": 2, "stalls": 3, "apb": 4, "resets": 5, "framing": 6, "degenerate": 7, "mbist": 8,
-        "limits": 9, "score_min": 10}
+        "limits": 9, "score_min": 10, "score_failed": 11}
 
 # Template codes: a fiducial type's data, zeros, or not used by the job
 ZERO = 4
@@ -177,6 +177,7 @@
         self.failed = set()
         self.segments = []
         self.stream = None
+        self.score_failed = 0
 
     def result(self, slot):
         fine_code, coarse_code = self.codes[self.types[slot]]
@@ -223,7 +224,8 @@
                 "coarse": {kind: coarse_for(self.codes[kind][1]) for kind in kinds},
                 "fine": {kind: fine_for(self.codes[kind][0]) for kind in kinds}}
         regions = [None if slot in self.failed else IMAGES[self.names[slot]] for slot in range(self.slots)]
-        self.stream, _ = board(spec, regions)
+        self.stream, results = board(spec, regions)
+        self.score_failed = score_failures(results)
         return self.stream
 
 
@@ -438,6 +440,33 @@
     jobs.append(scored_board(names, AFFINE, 0xC000, passing=[0, 2], types=[1, 1, 0], codes=inverse))
     lowest = min(beat_score(placed_board("score_min", names, AFFINE, types=[1, 1, 0], codes=inverse)))
     jobs.append(scored_board(names, AFFINE, lowest, passing=[0, 1, 2], types=[1, 1, 0], codes=inverse))
+
+    # SCORE_FAILED
+    # One slot failed on its score, then one ahead of a passing slot.
+    job = Job("score_failed", 1, ["disc_a"])
+    job.score_min = 0x7FFF
+    job.default_segments()
+    jobs.append(job)
+    job = placed_board("score_failed", ["bull_a", "disc_a"], SCALED)
+    job.score_min = 0x7A91
+    jobs.append(job)
+    # At a positive SCORE_MIN, slots that fail for other reasons: flat coarse and fine templates,
+    # whose searches fail with a peak of 0, then a framing error and a circle fit without edge
+    # points. Last, a board with no failure.
+    job = Job("score_failed", 3, ["disc_b", "disc_c", "disc_a"], types=[3, 2, 0],
+              codes={3: (UNUSED, ZERO), 2: (ZERO, 0), 0: (0, 0)})
+    job.score_min = 0x4000
+    job.default_segments()
+    jobs.append(job)
+    job = Job("score_failed", 2, ["disc_a", "disc_b"])
+    job.edge_min = 0xFFFF
+    job.score_min = 0x4000
+    job.segments = [region("disc_a", mark=True, early_last=700), junk(JUNK_STRAY, 5), region("disc_b")]
+    job.failed = {0}
+    jobs.append(job)
+    job = placed_board("score_failed", ["disc_c", "disc_d"], SCALED)
+    job.score_min = 0x7800
+    jobs.append(job)
     return jobs
 
 
@@ -517,7 +546,8 @@
 def describe(job, sequence):
     beats = " ".join(("E" if error else "") + f"{value:016x}" for value, error in job.stream)
     threshold = "" if job.score_min == SCORE_MIN_RESET else f" score_min {job.score_min:04x}"
-    return f"{job.run}[{sequence}] slots {job.slots} failed {sorted(job.failed)}{threshold}: {beats}"
+    scored = f" score_failed {job.score_failed:x}" if job.score_failed else ""
+    return f"{job.run}[{sequence}] slots {job.slots} failed {sorted(job.failed)}{threshold}{scored}: {beats}"
 
 
 def main():
@@ -553,6 +583,7 @@
     write_words(CASES / "segments.hex", segments, 16)
     write_words(CASES / "jobs.hex", records, 16)
     write_words(CASES / "score_min.hex", [job.score_min for job in jobs], 4)
+    write_words(CASES / "score_failed.hex", [job.score_failed for job in jobs], 1)
     print(f"{len(names)} regions, {len(segments)} segments, {len(jobs)} jobs")
 
 
--- a/tests/cases/jobs.hex
+++ b/tests/cases/jobs.hex
@@ -527,3 +527,63 @@
 fdccd01062d05605
 03cb43ef9d7fb22c
 0000000000000000
+020000000001000b
+07ffffc000010064
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+020003010002010b
+0d6fffc000020065
+1b41a11720136160
+19c725c20a15c63e
+0000000000000000
+0000000000000000
+0000000000000000
+7e0809033db0345b
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+02000b020003020b
+1b9c4fc000030067
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+7e0809033db0345b
+0000000000000000
+0000000000000000
+0000000000000000
+ffff00010002030b
+0fffffc00003006a
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+020000010002040b
+00ffffc00002006d
+1b4a21174212217e
+19c8a5c22314e62c
+0000000000000000
+0000000000000000
+7c6009065a7325d3
+7e14090d4bca4673
+09840fd19c1076cb
+fae8141db2c0b990
+0000000000000000
+0000000000000000
--- a/tests/cases/score_failed.hex
+++ b/tests/cases/score_failed.hex
@@ -0,0 +1,50 @@
+// generated by model/gen_cases.py from the reference model; do not edit
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+2
+0
+2
+2
+0
+1
+1
+0
+0
+0
--- a/tests/cases/score_min.hex
+++ b/tests/cases/score_min.hex
@@ -43,3 +43,8 @@
 4000
 c000
 ba6c
+7fff
+7a91
+4000
+4000
+7800
--- a/tests/cases/segments.hex
+++ b/tests/cases/segments.hex
@@ -99,3 +99,14 @@
 0000000018000500
 0000000008000400
 0000000008000900
+0000000018000800
+0000000018000000
+0000000008000800
+0000000018000900
+0000000008000a00
+0000000008000800
+000000af18000800
+0000000000050001
+0000000008000900
+0000000018000a00
+0000000008000b00
