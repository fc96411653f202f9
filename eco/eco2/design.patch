--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "batiste_fst",
   "files": [
-    "rtl/batiste_fst.sv",
-    "rtl/fst_async_fifo.sv",
-    "rtl/fst_buffer.sv",
-    "rtl/fst_capture.sv",
-    "rtl/fst_clock_gate.sv",
-    "rtl/fst_clock_mux.sv",
-    "rtl/fst_control.sv",
-    "rtl/fst_descriptor_table.sv",
-    "rtl/fst_fragment_setup.sv",
-    "rtl/fst_ingress.sv",
-    "rtl/fst_joiner.sv",
-    "rtl/fst_joiner_window.sv",
-    "rtl/fst_lane.sv",
-    "rtl/fst_output.sv",
-    "rtl/fst_reader.sv",
-    "rtl/fst_recip_rom.sv",
-    "rtl/fst_regs.sv",
-    "rtl/fst_reset_sync.sv",
-    "rtl/fst_sram.sv",
-    "rtl/fst_sync.sv"
+    "build/eco2/src/rtl/batiste_fst.sv",
+    "build/eco2/src/rtl/fst_async_fifo.sv",
+    "build/eco2/src/rtl/fst_buffer.sv",
+    "build/eco2/src/rtl/fst_capture.sv",
+    "build/eco2/src/rtl/fst_clock_gate.sv",
+    "build/eco2/src/rtl/fst_clock_mux.sv",
+    "build/eco2/src/rtl/fst_control.sv",
+    "build/eco2/src/rtl/fst_descriptor_table.sv",
+    "build/eco2/src/rtl/fst_fragment_setup.sv",
+    "build/eco2/src/rtl/fst_ingress.sv",
+    "build/eco2/src/rtl/fst_joiner.sv",
+    "build/eco2/src/rtl/fst_joiner_window.sv",
+    "build/eco2/src/rtl/fst_lane.sv",
+    "build/eco2/src/rtl/fst_output.sv",
+    "build/eco2/src/rtl/fst_reader.sv",
+    "build/eco2/src/rtl/fst_recip_rom.sv",
+    "build/eco2/src/rtl/fst_regs.sv",
+    "build/eco2/src/rtl/fst_reset_sync.sv",
+    "build/eco2/src/rtl/fst_sram.sv",
+    "build/eco2/src/rtl/fst_sync.sv"
   ],
   "inc": [],
   "clocks": [
@@ -65,21 +65,21 @@
   "bench": {
     "top": "batiste_fst_tb",
     "files": [
-      "tb/fst_model_pkg.sv",
-      "tb/batiste_fst_tb.sv"
+      "build/eco2/src/tb/fst_model_pkg.sv",
+      "build/eco2/src/tb/batiste_fst_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco2/src/tests/cases"
     ],
     "seconds": 5,
     "plusargs": [
       "+test=workload +seed=1",
       "+test=shifts +seed=2",
-      "+test=vectors",
+      "+test=vectors +vectors=build/eco2/src/tests/cases/order.hex,build/eco2/src/tests/cases/random.hex,build/eco2/src/tests/cases/shifts.hex",
       "+test=credits +seed=4",
       "+test=order +seed=5",
-      "+test=regs,format +seed=6",
+      "+test=regs,format,fullscale +seed=6",
       "+test=resets,testmode +seed=7",
       "+test=partial +seed=8",
       "+test=table +seed=9",
@@ -89,7 +89,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/fst_model.py",
+  "model": "build/eco2/src/model/fst_model.py",
   "macros": [
     "sky130_sram_2kbyte_1rw1r_32x512_8"
   ],
