deliberate test bug: bit 12 of dd_min_weight is stuck at 0 on its way from DDWEIGHT into the
symbol's configuration, while the register still reads back in full, so dd_threshold must fail.

--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -123,7 +123,7 @@
     end
   end
 
-  assign config_csr.dd_min_weight = dd_min_weight;
+  assign config_csr.dd_min_weight = {dd_min_weight[15:13], 1'b0, dd_min_weight[11:0]};
   assign config_csr.frame_symbols = frame_symbols;
   assign config_csr.fcs_enable = fcs_enable;
   assign config_csr.dd_enable = dd_enable;
