Release 1.4 reference model: result word bit 49 SUSPECT, added as
the top queues a lane's word, applied by make to a copy (patch -p1).

diff -ru a/model/estimator.py b/model/estimator.py
--- a/model/estimator.py
+++ b/model/estimator.py
@@ -16,6 +16,8 @@
 FLAG_CLAMP = 1 << 46
 FLAG_CURVATURE = 1 << 47
 FLAG_LOW_SIGNAL = 1 << 48
+FLAG_SUSPECT = 1 << 49
+FLAGS = FLAG_EMPTY | FLAG_OVERFLOW | FLAG_CLAMP | FLAG_CURVATURE | FLAG_LOW_SIGNAL
 
 
 # ------------------------------------------------------------------------------
@@ -427,7 +429,16 @@
     return result_word(tau, header.sequence, signal, flags, lane_index)
 
 
+# ------------------------------------------------------------------------------
+# Result queue
+# ------------------------------------------------------------------------------
+
+def queued_word(word):
+    """A lane's result word as the top queues it, with SUSPECT added."""
+    return word | FLAG_SUSPECT if word & FLAGS else word
+
+
 def estimate(beats, table, width, dead_time=40, step_limit=2048, first_sequence=0):
     """Result words of every pixel in a beat stream, in pixel order."""
-    return [lane(dispatch_words(pixel), table, width)
+    return [queued_word(lane(dispatch_words(pixel), table, width))
             for pixel in ingest(beats, dead_time, step_limit, first_sequence)]
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -188,6 +188,16 @@
 )
 
 
+# Short pixels whose only flag is CLAMP, and whose only flag is CURVATURE, at
+# every width, so that each term of SUSPECT shows alone. They were found by a
+# search over the model and are given as their shot count and photon time bins.
+ONE_FLAG_PIXELS = (
+    (52, (1205, 1208, 1209, 1209, 1211, 1212, 1220, 1220, 1220, 1221, 1221, 1221, 1222, 1222, 1222, 1222,
+          1223, 1223, 1224, 1224, 1224, 1224, 1225, 1226, 1226, 1226)),
+    (28, (2664, 2666, 2667, 2670, 2676, 2676, 2677, 2677, 2677, 2678, 2678, 2678, 2678, 2679)),
+)
+
+
 def listed_pixel(shots, times):
     records = [SOS | t for t in times] + [SOS | ND] * (shots - len(times))
     return photons.pack_beats(records)
@@ -205,6 +215,7 @@
     pixels.append(photons.pack_beats(photons.shot_records(shots)))
 
     pixels += [listed_pixel(shots, times) for shots, times in ROUNDING_PIXELS]
+    pixels += [listed_pixel(shots, times) for shots, times in ONE_FLAG_PIXELS]
     return pixels
 
 
@@ -515,7 +526,8 @@
             beats = [beat for pixel in pixel_beats for beat in pixel]
             pixels = estimator.ingest(beats, dead_time, step_limit)
             assert len(pixels) == len(pixel_beats)
-            results = [estimator.lane(estimator.dispatch_words(p), table, width) for p in pixels]
+            results = [estimator.queued_word(estimator.lane(estimator.dispatch_words(p), table, width))
+                       for p in pixels]
             check_case(name, width, pixels, results)
 
             write_lines(os.path.join(folder, name + ".cfg"),
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,7 +15,7 @@
 import estimator
 import gen_cases
 import pulse
-from estimator import FLAG_EMPTY, FLAG_LOW_SIGNAL, FLAG_OVERFLOW
+from estimator import FLAG_EMPTY, FLAG_LOW_SIGNAL, FLAG_OVERFLOW, FLAG_SUSPECT, FLAGS
 from likelihood import Likelihood, parameters
 from photons import ND, SOS, pack_beats
 
@@ -263,6 +263,22 @@
         self.assertEqual([w >> 20 & 0xFF for w in words], [254, 255, 0])
         self.assertEqual(words[0] >> 52, 0)
 
+    def test_suspect_added_at_the_queue(self):
+        # A lane leaves bit 49 clear, and the queued word sets it for any flag.
+        empty = [SOS | ND] * 9
+        overflow = [SOS | (i * 7 % 4096) for i in range(600)]
+        plain = [SOS | 1000 + (i % 5) for i in range(40)]
+        pixels = (empty, overflow, plain)
+        flagged = []
+        for records in pixels:
+            beats = pack_beats(records)
+            _, word = run_pixel(records)
+            queued = estimator.estimate(beats, TABLE, 16)[0]
+            self.assertFalse(word & FLAG_SUSPECT)
+            self.assertEqual(queued, word | (FLAG_SUSPECT if word & FLAGS else 0))
+            flagged.append(bool(queued & FLAG_SUSPECT))
+        self.assertEqual(flagged, [True, True, False])
+
 
 # ------------------------------------------------------------------------------
 # Case files
@@ -273,6 +289,22 @@
     def test_committed_files_match_model(self):
         self.assertEqual(gen_cases.check_files(CASES), [])
 
+    def test_suspect_in_case_files(self):
+        for width in gen_cases.WIDTHS:
+            suspects = 0
+            for name in gen_cases.CASE_NAMES:
+                for word in gen_cases.read_values(os.path.join(CASES, "w%d" % width, name + ".results.hex")):
+                    self.assertEqual(bool(word & FLAG_SUSPECT), bool(word & FLAGS), "w%d/%s" % (width, name))
+                    suspects += bool(word & FLAG_SUSPECT)
+            self.assertGreater(suspects, 0, "w%d" % width)
+
+    def test_one_flag_pixels(self):
+        flags = (estimator.FLAG_CLAMP, estimator.FLAG_CURVATURE)
+        for (shots, times), flag in zip(gen_cases.ONE_FLAG_PIXELS, flags):
+            for width in gen_cases.WIDTHS:
+                word = estimator.estimate(gen_cases.listed_pixel(shots, times), TABLE, width)[0]
+                self.assertEqual(word & (FLAGS | FLAG_SUSPECT), flag | FLAG_SUSPECT, "W=%d" % width)
+
     def test_corrupted_file_detected(self):
         with tempfile.TemporaryDirectory() as folder:
             copy = os.path.join(folder, "cases")
