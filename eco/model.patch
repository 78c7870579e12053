diff -ruN a/model/rlnc_model.py b/model/rlnc_model.py
--- a/model/rlnc_model.py
+++ b/model/rlnc_model.py
@@ -15,7 +15,7 @@
 SEQ_MASK       = 0xFFFF
 SEQ_HALF       = 0x8000
 COUNTER_MASK   = 0xFFFFFFFF
-COUNTER_NAMES  = ("committed", "dropped", "stale", "redundant", "released", "lost")
+COUNTER_NAMES  = ("committed", "dropped", "stale", "redundant", "released", "lost", "dependent")
 
 
 # ============================================================================
@@ -349,7 +349,7 @@
         # Reduction and dependent check
         residual, factors = self._reduce(self.vector, 0)
         if not any(residual):
-            self.counts["redundant"] += 1
+            self.counts["dependent"] += 1
             return []
 
         # Normalization and payload job
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,6 +6,7 @@
 
 import pytest
 
+import gen_cases
 import rlnc_model as m
 
 
@@ -89,6 +90,11 @@
         assert decoder.payloads[column] == expected
 
 
+def drop_counts(decoder):
+    counts = decoder.counters()
+    return counts["redundant"], counts["dependent"]
+
+
 # ============================================================================
 # Field arithmetic
 # ============================================================================
@@ -213,7 +219,8 @@
 
     out = send(decoder, [sender.systematic(seq, seq - 63) for seq in range(1041, 1100)])
     assert out == sender.expect(range(1041, 1100))
-    assert decoder.counters() == dict(committed=100, dropped=0, stale=0, redundant=0, released=100, lost=0)
+    assert decoder.counters() == dict(committed=100, dropped=0, stale=0, redundant=0, released=100, lost=0,
+                                      dependent=0)
 
 
 def test_sequence_wrap():
@@ -294,18 +301,61 @@
     first = sender.coded(0, {5: 3, 6: 4, 7: 5})
     send(decoder, [first])
     assert decoder.counters()["committed"] == 19
+    assert drop_counts(decoder) == (0, 0)
 
+    # Multiple of a held row
     out = send(decoder, [sender.coded(0, {5: 6, 6: 8, 7: 10})])
     assert out == []
-    assert decoder.counters()["redundant"] == 1
+    assert drop_counts(decoder) == (0, 1)
 
-    out = send(decoder, [sender.systematic(3, 0), sender.coded(0, {1: 9, 2: 4})])
+    # Support within resolved columns
+    out = send(decoder, [sender.systematic(3, 0)])
     assert out == []
-    assert decoder.counters()["redundant"] == 3
+    assert drop_counts(decoder) == (1, 1)
+
+    out = send(decoder, [sender.coded(0, {1: 9, 2: 4})])
+    assert out == []
+    assert drop_counts(decoder) == (2, 1)
 
     out = send(decoder, [sender.coded(0, {6: 1, 9: 2})])
     assert out == sender.expect(range(5, 20))
     assert decoder.counters()["committed"] == 20
+    assert drop_counts(decoder) == (2, 1)
+
+
+def test_sum_of_repairs_is_dependent():
+    sender = Sender(36)
+    decoder = m.Decoder()
+    send(decoder, [sender.systematic(seq, 0) for seq in range(0, 10) if seq not in (2, 4, 6)])
+    send(decoder, [sender.coded(0, {2: 7, 4: 1}), sender.coded(0, {4: 3, 6: 9, 8: 5})])
+    assert not decoder.resolved(2) and not decoder.resolved(4)
+    assert drop_counts(decoder) == (0, 0)
+
+    out = send(decoder, [sender.coded(0, {2: 7, 4: 2, 6: 9, 8: 5})])
+    assert out == []
+    assert drop_counts(decoder) == (0, 1)
+    assert decoder.counters()["committed"] == 9
+
+
+def test_dependent_packet_dropped_otherwise_counts_once():
+    sender = Sender(37)
+    decoder = m.Decoder()
+    send(decoder, [sender.systematic(seq, 0) for seq in range(0, 10) if seq not in (4, 6)])
+    send(decoder, [sender.coded(0, {4: 1, 6: 2})])
+    assert decoder.pivoted[4] and not decoder.resolved(4)
+
+    # Wrong length
+    repeat = sender.coded(0, {4: 2, 6: 4})
+    assert decoder.push_beats(truncated(repeat, 30)) == []
+    assert decoder.counters()["dropped"] == 1
+
+    # Flush between header and commit
+    beats = m.ingress_beats(*repeat)
+    decoder.push_beats(beats[:10])
+    assert decoder.flush() == sender.expect([5, 7, 8, 9])
+    assert decoder.push_beats(beats[10:]) == []
+    assert drop_counts(decoder) == (0, 0)
+    assert decoder.counters()["dropped"] == 1
 
 
 def test_all_zero_vector_is_redundant():
@@ -315,7 +365,7 @@
     decoder.push_beats(m.ingress_beats(*sender.coded(50, {}))[:10])
     assert decoder.verdict == "redundant"
     decoder.push_beats(m.ingress_beats(*sender.coded(50, {}))[10:])
-    assert decoder.counters()["redundant"] == 1
+    assert drop_counts(decoder) == (1, 0)
     assert (decoder.window_base, decoder.release_pointer) == (50, 55)
 
 
@@ -492,8 +542,11 @@
     send(decoder, [sender.systematic(seq, 0) for seq in range(0, 64) if seq not in (10, 20)])
     send(decoder, [sender.coded(0, {10: 1, 20: 0x35}), sender.coded(0, {20: 1, 25: 3})])
     assert all(decoder.pivoted) and not decoder.resolved(10)
-    decoder.push_beats(m.ingress_beats(*sender.coded(0, {10: 4, 20: 5}))[:10])
+    beats = m.ingress_beats(*sender.coded(0, {10: 4, 20: 5}))
+    decoder.push_beats(beats[:10])
     assert decoder.verdict == "redundant"
+    decoder.push_beats(beats[10:])
+    assert drop_counts(decoder) == (1, 0)
 
 
 def test_idle_flush_releases_and_loses():
@@ -652,3 +705,13 @@
     assert decoder.window_base == 200
     assert decoder.counters()["stale"] == 1
     assert send(decoder, [sender.systematic(201, 200)]) == sender.expect([201, 202])
+
+
+# ============================================================================
+# Bench cases
+# ============================================================================
+
+def test_zero_rich_case_counts_both_drop_causes():
+    released, counts = gen_cases.replay(gen_cases.zero_rich())
+    assert len(released) == 60
+    assert counts == dict(committed=60, dropped=0, stale=0, redundant=24, released=60, lost=0, dependent=9)
