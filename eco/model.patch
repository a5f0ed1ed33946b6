model.patch    Release 2.3: the model's PARAM carries revision 2

The model's revision field reads 2, as PARAM of release 2.3 does
(rtl.patch), and its unit test of PARAM expects that value. No case file
depends on the revision: the bench reads PARAM against its own constant
(tb.patch). Applied by make to the copy (eco/eco.mk).

--- a/model/whitney_model.py
+++ b/model/whitney_model.py
@@ -100,8 +100,9 @@
 # PARAM
 # ----------------------------------------------------------------------------
 
-# Revision field PARAM[19:16]: 0 up to release 1.2.1, 1 from release 1.3
-REVISION = 1
+# Revision field PARAM[19:16]: 0 up to release 1.2.1, 1 from release 1.3,
+# 2 from release 2.3
+REVISION = 2
 
 
 def param_value(n_counters, revision=REVISION):
--- a/model/tests/test_model.py
+++ b/model/tests/test_model.py
@@ -369,7 +369,7 @@
         value = wm.param_value(48)
         self.assertEqual(value & 0xFF, 48)
         self.assertEqual((value >> 8) & 0xFF, wm.LATENCY)
-        self.assertEqual((value >> 16) & 0xF, 1)
+        self.assertEqual((value >> 16) & 0xF, 2)
         self.assertEqual(value >> 20, 0)
         self.assertEqual(wm.param_value(48, revision=0), 0x1630)
 
