--- a/rtl/crimper_pkg.sv
+++ b/rtl/crimper_pkg.sv
@@ -9,7 +9,9 @@
   parameter logic [12:0] KMAX_NORMAL = 13'd6816;
   parameter logic [12:0] KMAX_EXTENDED = 13'd6912;
 
+  // The threshold leads the struct, so that the other fields keep their bits
   typedef struct packed {
+    logic [15:0] dd_min_weight;
     logic [8:0] frame_symbols;
     logic       fcs_enable;
     logic       dd_enable;
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -42,19 +42,22 @@
   localparam logic [7:0] WORD_CELLS = 8'h06;
   localparam logic [7:0] WORD_EVENTS = 8'h07;
   localparam logic [7:0] WORD_BIST_FAIL = 8'h08;
+  localparam logic [7:0] WORD_DDWEIGHT = 8'h09;
 
   localparam logic [15:0] ID_CODE = 16'h5CF0;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
   localparam logic [8:0] FRAME_DEFAULT = 9'h040;
 
   // Write decode
   logic write_config;
   logic write_frame;
   logic write_events;
+  logic write_ddweight;
 
   assign write_config = reg_write & (reg_write_offset[9:2] == WORD_CONFIG);
   assign write_frame = reg_write & (reg_write_offset[9:2] == WORD_FRAME);
   assign write_events = reg_write & (reg_write_offset[9:2] == WORD_EVENTS);
+  assign write_ddweight = reg_write & (reg_write_offset[9:2] == WORD_DDWEIGHT);
 
   // Configuration bank
   logic       config_clk;
@@ -103,6 +106,24 @@
     end
   end
 
+  // Decision-directed weight threshold, a register of its own so that the
+  // configuration bank and its clock gate keep their logic
+  logic [15:0] dd_min_weight;
+
+  always_ff @(posedge axil_clk) begin
+    if (!axil_rst_n) begin
+      dd_min_weight <= 16'd0;
+    end else begin
+      if (write_ddweight & reg_write_strb[0]) begin
+        dd_min_weight[7:0] <= reg_write_data[7:0];
+      end
+      if (write_ddweight & reg_write_strb[1]) begin
+        dd_min_weight[15:8] <= reg_write_data[15:8];
+      end
+    end
+  end
+
+  assign config_csr.dd_min_weight = dd_min_weight;
   assign config_csr.frame_symbols = frame_symbols;
   assign config_csr.fcs_enable = fcs_enable;
   assign config_csr.dd_enable = dd_enable;
@@ -198,6 +219,9 @@
       WORD_BIST_FAIL: begin
         reg_read_data = {27'd0, bist_fail};
       end
+      WORD_DDWEIGHT: begin
+        reg_read_data = {16'd0, dd_min_weight};
+      end
       default: begin
         reg_read_data = '0;
       end
--- a/rtl/phase_tracker.sv
+++ b/rtl/phase_tracker.sv
@@ -76,6 +76,7 @@
     .clear         (interp_start || bist_hold),
     .enable        (interp_info.settings.dd_enable && !interp_info.settings.rotated && !bist_hold),
     .constellation (interp_info.settings.constellation),
+    .min_weight    (interp_info.settings.dd_min_weight),
     .cell_valid    (cell_valid),
     .cell_i        (cell_i),
     .cell_q        (cell_q),
--- a/rtl/slicer.sv
+++ b/rtl/slicer.sv
@@ -7,6 +7,7 @@
   input  logic               clear,
   input  logic               enable,
   input  logic [1:0]         constellation,
+  input  logic [15:0]        min_weight,
 
   input  logic               cell_valid,
   input  logic [11:0]        cell_i,
@@ -55,7 +56,8 @@
     input_w <= cell_w;
   end
 
-  // Scale the weight to the grid step
+  // Scale the weight to the grid step, and skip a cell whose weight lies
+  // below the threshold as one whose step is zero
   logic [27:0] step_product;
   logic [11:0] grid_step;
   logic step_valid;
@@ -68,7 +70,7 @@
     if (!rst_n || clear) begin
       step_valid <= 1'b0;
     end else begin
-      step_valid <= input_valid;
+      step_valid <= input_valid && (input_w >= min_weight);
     end
     grid_step <= 12'((step_product + 28'd32768) >> 16);
     step_i <= input_i;
