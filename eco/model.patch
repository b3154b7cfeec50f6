--- model/track_fitter_model.py
+++ model/track_fitter_model.py
@@ -38,6 +38,7 @@
 RESET_Z0_CUT = 0x0C8
 RESET_COT_CUT = 0xFF
 RESET_RESIDUAL_CUT = 0x0100
+RESET_DRIFT_CUT = 0xFF
 
 
 # fixed-point helpers
@@ -68,11 +69,12 @@
 
 class Config:
     def __init__(self, retention=RESET_RETENTION, z0_cut=RESET_Z0_CUT,
-                 cot_cut=RESET_COT_CUT, residual_cut=RESET_RESIDUAL_CUT):
+                 cot_cut=RESET_COT_CUT, residual_cut=RESET_RESIDUAL_CUT, drift_cut=RESET_DRIFT_CUT):
         self.retention = retention
         self.z0_cut = z0_cut
         self.cot_cut = cot_cut
         self.residual_cut = residual_cut
+        self.drift_cut = drift_cut
 
     def write(self, address, data):
         if address == ADDR_RETENTION:
@@ -83,6 +85,8 @@
             self.cot_cut = data & 0xFF
         elif address == ADDR_RESIDUAL_CUT:
             self.residual_cut = data & 0xFFFF
+        elif address == ADDR_DRIFT_CUT:
+            self.drift_cut = data & 0xFF
 
 
 # words at the ports
@@ -171,8 +175,8 @@
     limit = cone_limit(win.arc, config)
     candidates = []
     for segment, word in ((even_segment, even_word), (odd_segment, odd_word)):
-        hit = (word >> 8) == tag
         distance = word & 0xFF
+        hit = (word >> 8) == tag and distance <= config.drift_cut
         wire = 64 * segment + 32
         dphi = (distance * DRIFT[layer]) >> 8
         for offset in (wire - dphi - win.phi, wire + dphi - win.phi):
--- tests/model/test_model.py
+++ tests/model/test_model.py
@@ -21,10 +21,11 @@
     assert tfm.curvature_bin(2048) == 2
 
 
-def lane_example(z0_cut=tfm.RESET_Z0_CUT, cot_cut=tfm.RESET_COT_CUT, odd_tag=0x25):
+def lane_example(z0_cut=tfm.RESET_Z0_CUT, cot_cut=tfm.RESET_COT_CUT, odd_tag=0x25,
+                 drift_cut=tfm.RESET_DRIFT_CUT):
     # superlayer 0, phi0 1000, omega 0: phi 1000, arc 450, segments 15 (odd) and 16 (even)
     win = tfm.window(1000, 0, 0)
-    config = tfm.Config(z0_cut=z0_cut, cot_cut=cot_cut)
+    config = tfm.Config(z0_cut=z0_cut, cot_cut=cot_cut, drift_cut=drift_cut)
     return tfm.lane(0, win, 0x25, 0x25 << 8 | 100, odd_tag << 8 | 20, config)
 
 
@@ -48,6 +49,22 @@
     assert not lane_example(z0_cut=0, cot_cut=0, odd_tag=0x21).present
 
 
+def test_drift_cut():
+    # even distance 100, odd distance 20: a distance equal to the cut counts, one above does not
+    assert lane_example(drift_cut=0xFF).kept == (-18, -40)
+    assert lane_example(drift_cut=20).kept == (-18, -40)
+    assert not lane_example(drift_cut=19).present
+    assert lane_example(drift_cut=100, odd_tag=0x21).kept == (146, 252)
+    assert not lane_example(drift_cut=99, odd_tag=0x21).present
+    assert not lane_example(drift_cut=0).present
+
+    # 8 bits wide, reset to all ones
+    config = tfm.Config()
+    assert config.drift_cut == 0xFF
+    config.write(tfm.ADDR_DRIFT_CUT, 0x1234_5678)
+    assert config.drift_cut == 0x78
+
+
 def absent():
     return tfm.Lane(False, (0, 0), [])
 
