--- a/model/crfd_model.py
+++ b/model/crfd_model.py
@@ -7,6 +7,7 @@
 VALUE_MIN = -32768
 VALUE_MAX = 32767
 DISCARD_MAX = 2047
+REVISION_MAX = 15
 
 
 # arithmetic
@@ -388,3 +389,22 @@
     if exponent == 0:
         return mantissa
     return (4 + mantissa) << (exponent - 1)
+
+
+# status beat bits [53:48]: revision, a zero bit and the reset flag
+
+def revision_field(revision, reset_flag):
+    if not 0 <= revision <= REVISION_MAX:
+        raise ValueError("revision %d outside 0..%d" % (revision, REVISION_MAX))
+    if reset_flag not in (0, 1):
+        raise ValueError("reset flag %r is not 0 or 1" % (reset_flag,))
+    return (revision << 2) | int(reset_flag)
+
+
+# a reset wins over a status request in the same cycle
+def reset_flag_next(flag, reset, status_request):
+    if reset:
+        return 1
+    if status_request:
+        return 0
+    return flag
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -251,3 +251,48 @@
     assert lines[-1] == "" and len(lines) == 2049
     assert [int(line, 16) for line in lines[:-1]] == [model.discard_report(c) for c in range(2048)]
     assert all(len(line) == 2 for line in lines[:-1])
+
+
+# revision and reset flag
+
+def test_revision_field_layout():
+    assert model.revision_field(0, 0) == 0
+    assert model.revision_field(0, 1) == 0b000001
+    assert model.revision_field(1, 0) == 0b000100
+    assert model.revision_field(1, 1) == 0b000101
+    assert model.revision_field(15, 1) == 0b111101
+    for revision in range(model.REVISION_MAX + 1):
+        for flag in (0, 1):
+            field = model.revision_field(revision, flag)
+            assert field >> 2 == revision
+            assert field & 2 == 0
+            assert field & 1 == flag
+
+
+def test_revision_field_range():
+    for revision in (-1, model.REVISION_MAX + 1):
+        with pytest.raises(ValueError):
+            model.revision_field(revision, 0)
+    with pytest.raises(ValueError):
+        model.revision_field(1, 2)
+
+
+def test_reset_flag_rule():
+    assert model.reset_flag_next(0, 1, 0) == 1
+    assert model.reset_flag_next(0, 1, 1) == 1
+    assert model.reset_flag_next(1, 1, 1) == 1
+    assert model.reset_flag_next(1, 0, 1) == 0
+    assert model.reset_flag_next(1, 0, 0) == 1
+    assert model.reset_flag_next(0, 0, 0) == 0
+
+
+def test_reset_flag_reports():
+    cycles = [(1, 0), (1, 1), (1, 0), (0, 0), (0, 1), (0, 1), (0, 0), (1, 0), (0, 0), (0, 1), (0, 1)]
+    flag = 0
+    reports = []
+    for reset, request in cycles:
+        # a beat built in a reset cycle is lost
+        if request and not reset:
+            reports.append(flag)
+        flag = model.reset_flag_next(flag, reset, request)
+    assert reports == [1, 0, 1, 0]
