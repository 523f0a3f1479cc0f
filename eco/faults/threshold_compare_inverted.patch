deliberate test bug: the slicer's threshold compare is inverted, so it slices the cells below
DDWEIGHT and skips the rest, and every run with the decision-directed term enabled must fail.

--- a/rtl/slicer.sv
+++ b/rtl/slicer.sv
@@ -70,7 +70,7 @@
     if (!rst_n || clear) begin
       step_valid <= 1'b0;
     end else begin
-      step_valid <= input_valid && (input_w >= min_weight);
+      step_valid <= input_valid && (input_w < min_weight);
     end
     grid_step <= 12'((step_product + 28'd32768) >> 16);
     step_i <= input_i;
