deliberate test bug: the threshold is not copied into the symbol's configuration at its start
beat, and each symbol takes DDWEIGHT as it stands at the end of its input, so the mid-pass write of
dd_threshold_write must fail.

--- a/rtl/carrier_in.sv
+++ b/rtl/carrier_in.sv
@@ -605,7 +605,7 @@
 
   symbol_info_t current_info;
 
-  assign current_info.settings = proc_settings;
+  assign current_info.settings = {config_csr.dd_min_weight, proc_settings[16:0]};
   assign current_info.index = proc_l;
   assign current_info.kind = proc_kind;
   assign current_info.pairs = pair_count;
