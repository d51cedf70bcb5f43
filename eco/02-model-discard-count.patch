--- a/model/crfd_model.py
+++ b/model/crfd_model.py
@@ -6,6 +6,7 @@
 LANES = 16
 VALUE_MIN = -32768
 VALUE_MAX = 32767
+DISCARD_MAX = 2047
 
 
 # arithmetic
@@ -363,3 +364,27 @@
 def chunk_beats(scores, bias, stream, slot):
     chunk = chunk_intermediates(scores, bias)
     return result_beats(chunk["results"], stream, slot)
+
+
+# discarded-beat count
+
+def discard_count(discarded):
+    return min(DISCARD_MAX, discarded)
+
+
+# 4-bit exponent and 2-bit mantissa, rounded down
+def discard_report(count):
+    if not 0 <= count <= DISCARD_MAX:
+        raise ValueError("discard count %d outside 0..%d" % (count, DISCARD_MAX))
+    if count < 4:
+        return count
+    top = count.bit_length() - 1
+    return ((top - 1) << 2) | ((count >> (top - 2)) & 3)
+
+
+def report_value(report):
+    exponent = report >> 2
+    mantissa = report & 3
+    if exponent == 0:
+        return mantissa
+    return (4 + mantissa) << (exponent - 1)
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -302,6 +302,14 @@
     return len(entries), len(scores), len(expect)
 
 
+# plain data for $readmemh, line c holding the report of count c
+def write_discard_report(directory):
+    with open(os.path.join(directory, "discard_report.hex"), "w", newline="\n") as handle:
+        for count in range(model.DISCARD_MAX + 1):
+            handle.write("%02x\n" % model.discard_report(count))
+    return model.DISCARD_MAX + 1
+
+
 def main(argv):
     root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
     directory = argv[1] if len(argv) > 1 else os.path.join(root, "tests", "cases")
@@ -309,6 +317,7 @@
     for name, build in CASES.items():
         count, score_beats, result_beats = write_case(directory, name, build())
         print("%-13s %3d chunks %5d score beats %4d result beats" % (name, count, score_beats, result_beats))
+    print("%-13s %d counts" % ("discard_report", write_discard_report(directory)))
 
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,8 +3,11 @@
 import random
 import sys
 
+import pytest
+
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import crfd_model as model
+import gen_vectors
 
 
 def flat_chunk(length, value=0):
@@ -185,3 +188,66 @@
             previous_offset = forward_offset[t - 1] if t > 0 else 0
             total = result["Z"][t] + previous_offset + backward_offset[t]
             assert abs(total - partition) <= 0.5 * (3 * (length - 1) + 10)
+
+
+# discarded-beat count
+
+def test_discard_report_exact_to_seven():
+    assert [model.discard_report(c) for c in range(8)] == list(range(8))
+    assert [model.report_value(model.discard_report(c)) for c in range(8)] == list(range(8))
+
+
+def test_discard_report_examples():
+    reports = {8: 0b001000, 11: 0b001001, 12: 0b001010, 1535: 0b100101, 1536: 0b100110, 2047: 0b100111}
+    for count, report in reports.items():
+        assert model.discard_report(count) == report
+
+
+def test_discard_report_exponent_boundaries():
+    for exponent in range(1, 10):
+        first = 1 << (exponent + 1)
+        last = 2 * first - 1
+        assert model.discard_report(first - 1) == ((exponent - 1) << 2) | 3
+        assert model.discard_report(first) == exponent << 2
+        assert model.discard_report(last) == (exponent << 2) | 3
+        for mantissa in range(4):
+            step = (4 + mantissa) << (exponent - 1)
+            assert model.discard_report(step) == (exponent << 2) | mantissa
+            assert model.report_value((exponent << 2) | mantissa) == step
+
+
+# the report rises by one at each value that it stands for exactly, and stays otherwise
+def test_discard_report_steps():
+    reports = [model.discard_report(c) for c in range(model.DISCARD_MAX + 1)]
+    for count in range(1, model.DISCARD_MAX + 1):
+        exact = model.report_value(reports[count]) == count
+        assert reports[count] - reports[count - 1] == (1 if exact else 0)
+    assert sorted(set(reports)) == list(range(40))
+
+
+def test_discard_report_within_a_quarter():
+    for count in range(model.DISCARD_MAX + 1):
+        value = model.report_value(model.discard_report(count))
+        assert value <= count
+        assert 4 * (count - value) <= count
+
+
+def test_discard_count_saturates():
+    assert model.discard_count(0) == 0
+    assert model.discard_count(1536) == 1536
+    assert model.discard_count(2047) == 2047
+    assert model.discard_count(2048) == 2047
+    assert model.discard_count(3 * 1536) == 2047
+    assert model.discard_report(model.discard_count(1 << 20)) == model.discard_report(2047) == 39
+    with pytest.raises(ValueError):
+        model.discard_report(2048)
+    with pytest.raises(ValueError):
+        model.discard_report(-1)
+
+
+def test_discard_report_file(tmp_path):
+    assert gen_vectors.write_discard_report(str(tmp_path)) == 2048
+    lines = (tmp_path / "discard_report.hex").read_text().split("\n")
+    assert lines[-1] == "" and len(lines) == 2049
+    assert [int(line, 16) for line in lines[:-1]] == [model.discard_report(c) for c in range(2048)]
+    assert all(len(line) == 2 for line in lines[:-1])
