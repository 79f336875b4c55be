# ----------------------------------------------------------------------
# design.patch   design description of the changed copy
# ----------------------------------------------------------------------

diff --git a/design.json b/design.json
index 332513d..557ed6a 100644
--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "venc",
   "files": [
-    "rtl/venc_pkg.sv",
-    "rtl/venc_sync.sv",
-    "rtl/venc_reset_ctrl.sv",
-    "rtl/venc_clock_gate.sv",
-    "rtl/venc_clock_mux.sv",
-    "rtl/venc_sram_1p.sv",
-    "rtl/venc_sram_2p.sv",
-    "rtl/venc_in_fifo.sv",
-    "rtl/venc_parse.sv",
-    "rtl/venc_dct.sv",
-    "rtl/venc_slice_buf.sv",
-    "rtl/venc_quant.sv",
-    "rtl/venc_lane.sv",
-    "rtl/venc_rate.sv",
-    "rtl/venc_vlc.sv",
-    "rtl/venc_pack.sv",
-    "rtl/venc_out_fifo.sv",
-    "rtl/venc.sv"
+    "build/fill_word/src/rtl/venc_pkg.sv",
+    "build/fill_word/src/rtl/venc_sync.sv",
+    "build/fill_word/src/rtl/venc_reset_ctrl.sv",
+    "build/fill_word/src/rtl/venc_clock_gate.sv",
+    "build/fill_word/src/rtl/venc_clock_mux.sv",
+    "build/fill_word/src/rtl/venc_sram_1p.sv",
+    "build/fill_word/src/rtl/venc_sram_2p.sv",
+    "build/fill_word/src/rtl/venc_in_fifo.sv",
+    "build/fill_word/src/rtl/venc_parse.sv",
+    "build/fill_word/src/rtl/venc_dct.sv",
+    "build/fill_word/src/rtl/venc_slice_buf.sv",
+    "build/fill_word/src/rtl/venc_quant.sv",
+    "build/fill_word/src/rtl/venc_lane.sv",
+    "build/fill_word/src/rtl/venc_rate.sv",
+    "build/fill_word/src/rtl/venc_vlc.sv",
+    "build/fill_word/src/rtl/venc_pack.sv",
+    "build/fill_word/src/rtl/venc_out_fifo.sv",
+    "build/fill_word/src/rtl/venc.sv"
   ],
   "inc": [],
   "clocks": [
@@ -63,28 +63,30 @@
   "bench": {
     "top": "venc_tb",
     "files": [
-      "tb/venc_tb.sv"
+      "build/fill_word/src/tb/venc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/fill_word/src/tests/cases"
     ],
     "seconds": 2,
     "plusargs": [
-      "+test=workload",
-      "+test=config",
-      "+test=backlog +seed=3",
-      "+test=reencode +seed=9",
-      "+test=credit",
-      "+test=random +seed=7",
-      "+test=reset_mem",
-      "+test=reset_tx",
-      "+test=reset_core",
-      "+test=capture"
+      "+test=workload +cases=build/fill_word/src/tests/cases",
+      "+test=config +cases=build/fill_word/src/tests/cases",
+      "+test=backlog +seed=3 +cases=build/fill_word/src/tests/cases",
+      "+test=reencode +seed=9 +cases=build/fill_word/src/tests/cases",
+      "+test=credit +cases=build/fill_word/src/tests/cases",
+      "+test=random +seed=7 +cases=build/fill_word/src/tests/cases",
+      "+test=reset_mem +cases=build/fill_word/src/tests/cases",
+      "+test=reset_tx +cases=build/fill_word/src/tests/cases",
+      "+test=reset_core +cases=build/fill_word/src/tests/cases",
+      "+test=capture +cases=build/fill_word/src/tests/cases",
+      "+test=fill +cases=build/fill_word/src/tests/cases",
+      "+test=fill_reset +cases=build/fill_word/src/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/venc_model.py",
+  "model": "build/fill_word/src/model/venc_model.py",
   "macros": [
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
     "RM_IHPSG13_1P_512x32_c2_bm_bist",
