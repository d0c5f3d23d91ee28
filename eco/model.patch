--- a/model/kano_model.py
+++ b/model/kano_model.py
@@ -22,6 +22,9 @@
     "framing",
 )
 
+# held from bit 31 until rst_n
+HELD_COUNTERS = ("dropped", "framing")
+
 COUNTER_ADDRESSES = {
     0x040: "records",
     0x044: "channels",
@@ -202,6 +205,8 @@
         return self.count[COUNTER_ADDRESSES[address]]
 
     def _add(self, name, amount=1):
+        if name in HELD_COUNTERS and self.count[name] >> 31:
+            return
         self.count[name] = (self.count[name] + amount) & MASK32
 
     # grid
--- a/model/test_kano_model.py
+++ b/model/test_kano_model.py
@@ -617,6 +617,61 @@
     assert len(grid(flush(model))) == 64
 
 
+# counter limits
+
+
+def test_error_counters_hold_at_bit_31():
+    model = KanoModel()
+    outside = header(100 * CELL, 8 * CELL)
+    vis = visibility((2, 2), (0, 0), (0, 0), (0, 0))
+
+    # 64 dropped a channel, so the count passes 2^31 in the second channel
+    model.count["dropped"] = (1 << 31) - 100
+    model.count["framing"] = (1 << 31) - 3
+    record(model, outside, vis)
+    for _ in range(5):
+        model.beat(vis, *VISIBILITY)
+    assert model.counter("dropped") == (1 << 31) + 28
+    assert model.counter("framing") == 1 << 31
+
+    record(model, outside, vis)
+    model.beat(0, *INVALID)
+    assert model.counter("dropped") == (1 << 31) + 28
+    assert model.counter("framing") == 1 << 31
+    assert model.counter("records") == 2
+
+    model.reset()
+    record(model, outside, vis)
+    model.beat(vis, *VISIBILITY)
+    assert (model.counter("dropped"), model.counter("framing")) == (256, 1)
+
+
+@pytest.mark.parametrize("start, held", [((1 << 31) - 128, 1 << 31), ((1 << 31) - 1, (1 << 31) + 63)])
+def test_dropped_stops_within_one_channel(start, held):
+    model = KanoModel()
+    model.count["dropped"] = start
+    record(model, header(100 * CELL, 8 * CELL), visibility())
+    assert model.counter("dropped") == held
+
+
+def test_rate_counters_wrap():
+    model = KanoModel()
+    uniform(model)
+    rates = ["records", "channels", "kernel_reads", "kernel_reuses", "flushes"]
+    for name in rates:
+        model.count[name] = M32
+    head = header(3 * CELL, 3 * CELL)
+    vis = visibility((2, 2), (2, 2), (2, 2), (2, 2))
+
+    record(model, head, vis)
+    flush(model)
+    assert [model.counter(name) for name in rates] == [0, 3, 1, 5, 0]
+
+    record(model, head, vis)
+    flush(model)
+    assert [model.counter(name) for name in rates] == [1, 7, 1, 13, 1]
+
+
 # lane counts
 
 
