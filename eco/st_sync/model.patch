diff --git a/model/fde_model/ring.py b/model/fde_model/ring.py
index edebdfa..1e720d7 100644
--- a/model/fde_model/ring.py
+++ b/model/fde_model/ring.py
@@ -23,6 +23,7 @@ CONFIG = {
 STATUS = {
     "st_cfo":     (0x20, "adc"),
     "st_packets": (0x21, "adc"),
+    "st_sync":    (0x22, "adc"),
     "st_blocks":  (0x28, "core"),
     "st_noise":   (0x29, "core"),
 }
@@ -31,6 +32,11 @@ CONFIG_BY_ADDR = {addr: name for name, (addr, _, _) in CONFIG.items()}
 STATUS_BY_ADDR = {addr: name for name, (addr, _) in STATUS.items()}
 
 
+def sync_status(phase, detect):
+    """st_sync: bit 0 the locked sampling phase, bit 1 adc_detect."""
+    return ((1 if detect else 0) << 1) | (phase & 1)
+
+
 def reset_values():
     return {name: value for name, (_, _, value) in CONFIG.items()}
 
diff --git a/model/tests/test_ring.py b/model/tests/test_ring.py
index feffbc4..ee03042 100644
--- a/model/tests/test_ring.py
+++ b/model/tests/test_ring.py
@@ -36,6 +36,16 @@ def test_unknown_and_read_only():
     assert ring.frame_data(out[2]) == 0
 
 
+def test_sync_status():
+    status = {"st_sync": ring.sync_status(1, True), "st_packets": 5}
+    frames = [ring.frame(ring.NODE_ID, 0, addr) for addr in (0x22, 0x21, 0x23)]
+    frames.append(ring.frame(ring.NODE_ID, 1, 0x22, 0xFFFF))
+    out, node = ring.exchange(frames, gap=0, node=ring.RingNode(status=status))
+    assert [ring.frame_data(item) for item in out[:3]] == [0x0003, 5, 0]
+    assert ring.sync_status(0, False) == 0 and ring.sync_status(1, False) == 1
+    assert node.status["st_sync"] == 0x0003
+
+
 def test_back_to_back_read_after_write():
     frames = [ring.frame(ring.NODE_ID, 1, 0x18, 0x8042),
               ring.frame(ring.NODE_ID, 0, 0x18)]
