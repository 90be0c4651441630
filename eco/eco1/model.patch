diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -26,9 +26,14 @@
 One ratio table serves every hypothesis, and the interpolator sees only the folded
 Doppler, so the keystone leaves the range walk of whole Doppler folds in place. We keep
 the scene narrowband enough that this walk stays under a range cell.
+
+The last check holds the result stream's THRESHOLD rule (revision 2) against the
+committed cases in tests/cases.
 """
 
+import argparse
 import math
+import os
 import random
 import sys
 
@@ -176,8 +181,70 @@
     return failures
 
 
+# Result stream under THRESHOLD, on the committed cases
+
+STREAM_CASES = ("targets", "targets2", "ties", "random", "fullscale", "ratio_edge")
+
+# Counts are printed for the thresholds of the bench's threshold run
+SHOWN_THRESHOLDS = (62, 149, 300)
+
+
+def read_table(folder, name):
+    with open(os.path.join(folder, name + ".result.hex")) as handle:
+        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
+    return [(word & 0xFFFF, word >> 16) for word in words]
+
+
+def check_stream(folder):
+    failures = 0
+    for name in STREAM_CASES:
+        table = read_table(folder, name)
+        ranked = sorted(magnitude for magnitude, hypothesis in table)
+        largest = ranked[-1]
+        thresholds = sorted(set(ranked[::32] + [largest, largest + 1, model.THRESHOLD_MAX]))
+
+        # At 0 the stream is the whole table, as in revision 1
+        everything = [(cell, magnitude, hypothesis) for cell, (magnitude, hypothesis) in enumerate(table)]
+        problems = [] if model.stream(table, 0) == everything else ["threshold 0 drops or moves cells"]
+
+        # Each threshold keeps exactly the cells at or above it, in address order. Up to
+        # the largest magnitude every threshold is the magnitude of some cell, which must
+        # be sent.
+        previous = len(table)
+        for threshold in thresholds:
+            sent = model.stream(table, threshold)
+            kept = [entry for entry in everything if entry[1] >= threshold]
+            if sent != kept:
+                problems.append("threshold %d sends %d cells, %d reach it" % (threshold, len(sent), len(kept)))
+            if threshold <= largest and not any(entry[1] == threshold for entry in sent):
+                problems.append("threshold %d leaves out the cells at exactly its value" % threshold)
+            if model.detections(table, threshold) != len(sent) or len(sent) > previous:
+                problems.append("DETECTIONS %d at threshold %d" % (model.detections(table, threshold), threshold))
+            previous = len(sent)
+        if model.detections(table, largest + 1) != 0:
+            problems.append("cells sent above the largest magnitude")
+
+        for threshold in (-1, model.THRESHOLD_MAX + 1):
+            try:
+                model.stream(table, threshold)
+                problems.append("threshold %d taken" % threshold)
+            except ValueError:
+                pass
+
+        failures += bool(problems)
+        counts = ", ".join("%4d at %d" % (model.detections(table, threshold), threshold)
+                           for threshold in SHOWN_THRESHOLDS)
+        verdict = "; ".join(problems[:3]) + (" and %d more" % (len(problems) - 3) if len(problems) > 3 else "")
+        print("stream of %-10s largest magnitude %5d, cells sent: %s, %d above the largest %s"
+              % (name, largest, counts, model.detections(table, largest + 1), verdict or "ok"))
+    return failures
+
+
 def main():
-    failures = check_targets() + check_transform()
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--cases", default="tests/cases", help="folder of the committed cases")
+    args = parser.parse_args()
+    failures = check_targets() + check_transform() + check_stream(args.cases)
     if failures:
         print("check_model: %d check(s) failed" % failures)
         return 1
diff -ruN a/model/rmi_model.py b/model/rmi_model.py
--- a/model/rmi_model.py
+++ b/model/rmi_model.py
@@ -3,8 +3,9 @@
 A lane pass rotates each sample by its hypothesis's step phase, re-samples slow time
 with the ratio table, runs the ten butterfly stages and returns one magnitude per
 cell. An interval runs the 16 hypotheses as four passes of four lanes and keeps, for
-each cell, the largest magnitude and the hypothesis that gave it. All arithmetic is
-on Python integers, so the results match the RTL bit for bit.
+each cell, the largest magnitude and the hypothesis that gave it. In revision 2 the
+result stream sends only the cells whose magnitude reaches THRESHOLD. All arithmetic
+is on Python integers, so the results match the RTL bit for bit.
 """
 
 import math
@@ -199,3 +200,23 @@
     """
     ratios = [clamp_ratio(code) for code in ratio_codes]
     return track([lane_pass(samples, inc, ratios) for inc in hyps])
+
+
+# Result stream (revision 2)
+
+THRESHOLD_MAX = 0xFFFF
+
+
+def stream(table, threshold=0):
+    """(cell, magnitude, hypothesis) of each cell that the result stream sends, in
+    address order: those whose magnitude is at least THRESHOLD. At 0 every cell is
+    sent, as in revision 1."""
+    if not 0 <= threshold <= THRESHOLD_MAX:
+        raise ValueError("THRESHOLD 0x%x does not fit its 16 bits" % threshold)
+    return [(cell, magnitude, hypothesis) for cell, (magnitude, hypothesis) in enumerate(table)
+            if magnitude >= threshold]
+
+
+def detections(table, threshold=0):
+    """DETECTIONS once the interval's stream has finished."""
+    return len(stream(table, threshold))
