diff -ruN a/model/brc_model.py b/model/brc_model.py
--- a/model/brc_model.py
+++ b/model/brc_model.py
@@ -250,6 +250,31 @@
     return output, snapshot
 
 
+def limited_words(sums, words_a, words_b):
+    """1 for a valid word in which sat12 limits at least one sample."""
+    limited = []
+    for t, (word_a, word_b) in enumerate(zip(words_a, words_b)):
+        block = sums[4 * t:4 * t + 4]
+        beyond = any(not -2048 <= (s + 65536) // 131072 <= 2047 for s in block)
+        limited.append(int(beyond and (word_a.valid or word_b.valid)))
+    return limited
+
+
+def out_clip_flag(limited, loads=(), resets=()):
+    """STATUS.OUT_CLIP after each core cycle. A clip in a load's cycle sets the flag; a reset clears it."""
+    flag = 0
+    flags = []
+    for t, clip in enumerate(limited):
+        if t in resets:
+            flag = 0
+        elif clip:
+            flag = 1
+        elif t in loads:
+            flag = 0
+        flags.append(flag)
+    return flags
+
+
 # TOP LEVEL
 
 def run(cfg, cycles, runs_a, runs_b, reset_end=None, delay_a=None, delay_b=None, taps=TAPS, detail=False):
@@ -275,7 +300,8 @@
     if not detail:
         return output
     return {"output": output, "snap_a": aligned_a, "snap_b": mixed_b, "snap_merged": snapshot,
-            "resampled_a": resampled_a, "resampled_b": resampled_b}
+            "resampled_a": resampled_a, "resampled_b": resampled_b,
+            "limited": limited_words(sums, aligned_a, mixed_b)}
 
 
 def run_from_release(cfg, cycles, samples_a, marks_a, samples_b, marks_b, start_a=0, start_b=0):
@@ -372,6 +398,22 @@
     expected = [(2047, 1446, -2, -1449), (-2047, -1446, 2, 1449)]
     check("NCO at half the core rate", [w.data for w in mixed] == expected, str([w.data for w in mixed]))
 
+    # output clip flag
+    ramp = [max(-512, -i) for i in range(2000)]
+    for level, expected in ((-511, 0), (-512, 1)):
+        samples = [max(level, value) for value in ramp]
+        detail = run(CFG_RESET, 400, [(0, None, samples, ())], [], detail=True)
+        check("band A ramped to %d, OUT_CLIP %d" % (level, expected),
+              out_clip_flag(detail["limited"])[-1] == expected)
+    words = [Word(1, 0, (-8180,) * 4)] * 20 + [INVALID] * 10
+    sums = crossover(words, [INVALID] * 30)
+    tail = any(not -2048 <= (s + 65536) // 131072 <= 2047 for s in sums[80:])
+    check("a stop at -511 leaves a tail beyond the limits", tail)
+    check("no flag from a cycle without a valid word", not any(limited_words(sums, words, [INVALID] * 30)[20:]))
+    limited = [0, 1, 0, 0, 1, 0, 0, 0]
+    check("clip wins over a load in its cycle", out_clip_flag(limited, loads={4}) == [0, 1, 1, 1, 1, 1, 1, 1])
+    check("a load clears, a reset clears", out_clip_flag(limited, loads={2}, resets={6}) == [0, 1, 0, 0, 1, 1, 0, 0])
+
     return failures
 
 
