--- a/design.json
+++ b/design.json
@@ -1,30 +1,30 @@
 {
   "top": "vashka_src",
   "files": [
-    "rtl/basis_gen.sv",
-    "rtl/clock_gate.sv",
-    "rtl/clock_mux.sv",
-    "rtl/clock_reset.sv",
-    "rtl/delay_line.sv",
-    "rtl/downconvert.sv",
-    "rtl/frame_handoff.sv",
-    "rtl/halfband_decimator.sv",
-    "rtl/ingress.sv",
-    "rtl/interp_stage1.sv",
-    "rtl/interp_stage2.sv",
-    "rtl/isqrt.sv",
-    "rtl/lms_update.sv",
-    "rtl/mixer_multiply.sv",
-    "rtl/multiply_16x16.sv",
-    "rtl/nco_mixer.sv",
-    "rtl/nco_table.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sram_1p_256x64.sv",
-    "rtl/sram_2p_64x64.sv",
-    "rtl/subtractor.sv",
-    "rtl/tap_window.sv",
-    "rtl/vashka_src.sv",
-    "rtl/weight_engine.sv"
+    "build/eco/src/rtl/basis_gen.sv",
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/clock_mux.sv",
+    "build/eco/src/rtl/clock_reset.sv",
+    "build/eco/src/rtl/delay_line.sv",
+    "build/eco/src/rtl/downconvert.sv",
+    "build/eco/src/rtl/frame_handoff.sv",
+    "build/eco/src/rtl/halfband_decimator.sv",
+    "build/eco/src/rtl/ingress.sv",
+    "build/eco/src/rtl/interp_stage1.sv",
+    "build/eco/src/rtl/interp_stage2.sv",
+    "build/eco/src/rtl/isqrt.sv",
+    "build/eco/src/rtl/lms_update.sv",
+    "build/eco/src/rtl/mixer_multiply.sv",
+    "build/eco/src/rtl/multiply_16x16.sv",
+    "build/eco/src/rtl/nco_mixer.sv",
+    "build/eco/src/rtl/nco_table.sv",
+    "build/eco/src/rtl/reset_sync.sv",
+    "build/eco/src/rtl/sram_1p_256x64.sv",
+    "build/eco/src/rtl/sram_2p_64x64.sv",
+    "build/eco/src/rtl/subtractor.sv",
+    "build/eco/src/rtl/tap_window.sv",
+    "build/eco/src/rtl/vashka_src.sv",
+    "build/eco/src/rtl/weight_engine.sv"
   ],
   "inc": [],
   "clocks": [
@@ -59,31 +59,31 @@
   "bench": {
     "top": "vashka_src_tb",
     "files": [
-      "tb/vashka_src_tb.sv"
+      "build/eco/src/tb/vashka_src_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases/eco"
     ],
     "seconds": 40,
     "plusargs": [
-      "+case=workload",
-      "+case=packets",
-      "+case=weights",
-      "+case=delay",
-      "+case=freeze",
-      "+case=adapt",
-      "+case=reset_start,resets,reset_alone +verilator+rand+reset+2 +verilator+seed+4",
-      "+case=reset_start,reset_all,reset_cross +verilator+rand+reset+2 +verilator+seed+5",
-      "+case=reset_start,sync +verilator+rand+reset+2 +verilator+seed+6",
-      "+case=us_gap",
-      "+case=bins",
-      "+case=test_clock"
+      "+case_dir=tests/cases/eco +case=workload",
+      "+case_dir=tests/cases/eco +case=packets",
+      "+case_dir=tests/cases/eco +case=weights",
+      "+case_dir=tests/cases/eco +case=delay",
+      "+case_dir=tests/cases/eco +case=freeze,bypass_freeze",
+      "+case_dir=tests/cases/eco +case=adapt",
+      "+case_dir=tests/cases/eco +case=reset_start,resets,reset_alone,bypass_resets +verilator+rand+reset+2 +verilator+seed+4",
+      "+case_dir=tests/cases/eco +case=reset_start,reset_all,reset_cross +verilator+rand+reset+2 +verilator+seed+5",
+      "+case_dir=tests/cases/eco +case=reset_start,sync,bypass_sweep,reset_basis,reset_q_nco +verilator+rand+reset+2 +verilator+seed+6",
+      "+case_dir=tests/cases/eco +case=us_gap,bypass",
+      "+case_dir=tests/cases/eco +case=bypass_reset_min,bins +verilator+rand+reset+2 +verilator+seed+7",
+      "+case_dir=tests/cases/eco +case=test_clock"
     ],
     "timescale": "1ns/1ps"
   },
   "spec": "doc/specification.rst",
-  "model": "model/vashka_model.py",
+  "model": "build/eco/src/model/vashka_model.py",
   "macros": [
     "fakeregfile_64x64",
     "fakeram_256x64"
