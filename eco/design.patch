diff --git a/design.json b/design.json
index 9364d20..6f3e68e 100644
--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "crimper_sfc",
   "files": [
-    "rtl/crimper_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/reset_stage.sv",
-    "rtl/feedthrough_stage.sv",
-    "rtl/sram_2048x64.sv",
-    "rtl/sram_1024x64.sv",
-    "rtl/axil_chain.sv",
-    "rtl/csr.sv",
-    "rtl/mbist.sv",
-    "rtl/continual_pilot_rom.sv",
-    "rtl/pn_rom.sv",
-    "rtl/pilot_map.sv",
-    "rtl/carrier_in.sv",
-    "rtl/pilot_unit.sv",
-    "rtl/cordic.sv",
-    "rtl/slicer.sv",
-    "rtl/phase_tracker.sv",
-    "rtl/combiner.sv",
-    "rtl/interpolator.sv",
-    "rtl/crimper_sfc.sv"
+    "build/eco/src/rtl/crimper_pkg.sv",
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/reset_stage.sv",
+    "build/eco/src/rtl/feedthrough_stage.sv",
+    "build/eco/src/rtl/sram_2048x64.sv",
+    "build/eco/src/rtl/sram_1024x64.sv",
+    "build/eco/src/rtl/axil_chain.sv",
+    "build/eco/src/rtl/csr.sv",
+    "build/eco/src/rtl/mbist.sv",
+    "build/eco/src/rtl/continual_pilot_rom.sv",
+    "build/eco/src/rtl/pn_rom.sv",
+    "build/eco/src/rtl/pilot_map.sv",
+    "build/eco/src/rtl/carrier_in.sv",
+    "build/eco/src/rtl/pilot_unit.sv",
+    "build/eco/src/rtl/cordic.sv",
+    "build/eco/src/rtl/slicer.sv",
+    "build/eco/src/rtl/phase_tracker.sv",
+    "build/eco/src/rtl/combiner.sv",
+    "build/eco/src/rtl/interpolator.sv",
+    "build/eco/src/rtl/crimper_sfc.sv"
   ],
   "inc": [],
   "clocks": [
@@ -50,35 +50,36 @@
   "bench": {
     "top": "crimper_sfc_tb",
     "files": [
-      "tb/axil_master.sv",
-      "tb/axil_neighbour.sv",
-      "tb/carrier_source.sv",
-      "tb/cell_sink.sv",
-      "tb/cell_checker.sv",
-      "tb/port_monitor.sv",
-      "tb/crimper_sfc_tb.sv"
+      "build/eco/src/tb/axil_master.sv",
+      "build/eco/src/tb/axil_neighbour.sv",
+      "build/eco/src/tb/carrier_source.sv",
+      "build/eco/src/tb/cell_sink.sv",
+      "build/eco/src/tb/cell_checker.sv",
+      "build/eco/src/tb/port_monitor.sv",
+      "build/eco/src/tb/crimper_sfc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=patterns",
-      "+test=phase",
-      "+test=sink_wait",
-      "+test=sink_toggle",
+      "+test=patterns,phase",
+      "+test=sink_wait,sink_toggle",
       "+test=resets +seed=1",
       "+test=resets +seed=2",
       "+test=config",
       "+test=symbols",
       "+test=axil",
-      "+test=bist +sram_fault=u_channel_bank1,1234,37,1"
+      "+test=bist +sram_fault=u_channel_bank1,1234,37,1",
+      "+test=dd_threshold",
+      "+test=dd_threshold_max",
+      "+test=dd_threshold_write"
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/receiver.py",
+  "model": "build/eco/src/model/receiver.py",
   "macros": [
     "RM_IHPSG13_1P_2048x64_c2_bm_bist",
     "RM_IHPSG13_1P_1024x64_c2_bm_bist"
