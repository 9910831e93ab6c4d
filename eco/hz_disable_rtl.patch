diff -ruN a/rtl/hz_apb.v b/rtl/hz_apb.v
--- a/rtl/hz_apb.v
+++ b/rtl/hz_apb.v
@@ -17,6 +17,7 @@
 
   output reg  [2:0]  cfg_func,
   output reg         cfg_wen,
+  output reg         cfg_hz_disable,
   output reg  [23:0] cfg_clear_depth,
   output reg  [31:0] cfg_comp_base,
   output reg  [31:0] cfg_exp_base,
@@ -53,7 +54,7 @@
   localparam [3:0] INDEX_ID = 4'd8;
   localparam [3:0] INDEX_CONFIG = 4'd9;
 
-  localparam [31:0] ID_VALUE = 32'h5EB0_0001;
+  localparam [31:0] ID_VALUE = 32'h5EB0_0002;
 
   localparam [1:0] CMD_FLUSH = 2'd2;
   localparam [1:0] CMD_REBUILD = 2'd3;
@@ -76,6 +77,7 @@
 
   reg [2:0]  reg_func;
   reg        reg_wen;
+  reg        reg_hz_disable;
   reg [23:0] reg_clear_depth;
   reg [31:0] reg_comp_base;
   reg [31:0] reg_exp_base;
@@ -158,6 +160,7 @@
     if (!apb_presetn) begin
       reg_func <= 3'd7;
       reg_wen <= 1'b1;
+      reg_hz_disable <= 1'b0;
       reg_clear_depth <= 24'hFF_FFFF;
       reg_comp_base <= 32'd0;
       reg_exp_base <= 32'd0;
@@ -168,6 +171,7 @@
         INDEX_CTRL: begin
           reg_func <= apb_pwdata[2:0];
           reg_wen <= apb_pwdata[3];
+          reg_hz_disable <= apb_pwdata[4];
         end
         INDEX_CLEAR_DEPTH: begin
           reg_clear_depth <= apb_pwdata[23:0];
@@ -195,7 +199,7 @@
     read_data = 32'd0;
     if (!hold_write && hold_mapped) begin
       case (hold_index)
-        INDEX_CTRL: read_data = {28'd0, reg_wen, reg_func};
+        INDEX_CTRL: read_data = {27'd0, reg_hz_disable, reg_wen, reg_func};
         INDEX_CLEAR_DEPTH: read_data = {8'd0, reg_clear_depth};
         INDEX_COMP_BASE: read_data = reg_comp_base;
         INDEX_EXP_BASE: read_data = reg_exp_base;
@@ -249,12 +253,14 @@
     if (rst) begin
       cfg_func <= 3'd7;
       cfg_wen <= 1'b1;
+      cfg_hz_disable <= 1'b0;
       cfg_clear_depth <= 24'hFF_FFFF;
       cfg_comp_base <= 32'd0;
       cfg_exp_base <= 32'd0;
     end else if (request_new) begin
       cfg_func <= reg_func;
       cfg_wen <= reg_wen;
+      cfg_hz_disable <= reg_hz_disable;
       cfg_clear_depth <= reg_clear_depth;
       cfg_comp_base <= reg_comp_base;
       cfg_exp_base <= reg_exp_base;
diff -ruN a/rtl/hz_in.v b/rtl/hz_in.v
--- a/rtl/hz_in.v
+++ b/rtl/hz_in.v
@@ -15,6 +15,7 @@
 
   input  wire [2:0]  cfg_func,
   input  wire        cfg_wen,
+  input  wire        cfg_hz_disable,
 
   input  wire        block,
   input  wire        h1_change,
@@ -31,6 +32,7 @@
   output reg  [31:0] in_dzdy,
   output reg  [2:0]  in_func,
   output reg         in_wen,
+  output reg         in_hz_disable,
   output wire [23:0] in_zmin,
   output wire [23:0] in_zmax,
   output wire        in_empty
@@ -60,6 +62,7 @@
       in_dzdy <= q_dzdy;
       in_func <= cfg_func;
       in_wen <= cfg_wen;
+      in_hz_disable <= cfg_hz_disable;
     end
   end
 
diff -ruN a/rtl/hz_sum.v b/rtl/hz_sum.v
--- a/rtl/hz_sum.v
+++ b/rtl/hz_sum.v
@@ -13,6 +13,7 @@
   input  wire [31:0] in_dzdy,
   input  wire [2:0]  in_func,
   input  wire        in_wen,
+  input  wire        in_hz_disable,
   input  wire [23:0] in_zmin,
   input  wire [23:0] in_zmax,
 
@@ -108,6 +109,9 @@
   reg [31:0] h2_dzdx;
   reg [31:0] h2_dzdy;
   reg [2:0]  h2_func;
+  reg [2:0]  h2_test_func;
+  reg [3:0]  h2_test_cov;
+  reg        h2_hz_disable;
   reg        h2_wen;
   reg [15:0] h2_zmin_hi;
   reg [15:0] h2_zmax_hi;
@@ -176,6 +180,18 @@
       h2_zmax_hi <= in_zmax[23:8];
       h2_zmin_key <= {in_zmin[23:8], zmin_key_low};
       h2_zmax_key <= {in_zmax[23:8], zmax_key_low};
+      h2_hz_disable <= in_hz_disable;
+
+      // with hierarchical Z disabled the test sees a covered quad and
+      // NOTEQUAL, which never culls, so the quad may write like any quad that
+      // is not culled; the merge still gets its own function and coverage
+      if (in_hz_disable) begin
+        h2_test_func <= F_NOTEQUAL;
+        h2_test_cov <= 4'hF;
+      end else begin
+        h2_test_func <= in_func;
+        h2_test_cov <= in_cov;
+      end
       h2_change <= ~at_open_tile;
       h2_sel_open <= at_open_index;
       h2_sel_wb <= ~at_open_index & at_wb_index;
@@ -224,7 +240,7 @@
   reg accept_hit;
 
   always @(*) begin
-    case (h2_func)
+    case (h2_test_func)
       F_NEVER: begin
         cull_hit = 1'b1;
         accept_hit = 1'b0;
@@ -261,15 +277,17 @@
   end
 
   // verdict
-  wire covered = |h2_cov;
+  wire covered = |h2_test_cov;
 
   always @(*) begin
-    if (!covered) begin
+    if (h2_hz_disable) begin
+      hz_verdict = V_FULL;
+    end else if (!covered) begin
       hz_verdict = V_CULL;
     end else if (!hit) begin
-      if (h2_func == F_NEVER) begin
+      if (h2_test_func == F_NEVER) begin
         hz_verdict = V_CULL;
-      end else if (h2_func == F_ALWAYS) begin
+      end else if (h2_test_func == F_ALWAYS) begin
         hz_verdict = V_ACCEPT;
       end else begin
         hz_verdict = V_FULL;
@@ -284,7 +302,7 @@
   end
 
   // sequence number and widening
-  wire        miss_cull = (h2_func == F_NEVER);
+  wire        miss_cull = (h2_test_func == F_NEVER);
   wire        may_write = h2_valid & h2_wen & covered & (hit ? ~cull_hit : ~miss_cull);
   wire [14:0] seq_next = seq_count + 15'd1;
   wire [14:0] quad_seq = may_write ? seq_next : seq_count;
diff -ruN a/rtl/seabed_hz.v b/rtl/seabed_hz.v
--- a/rtl/seabed_hz.v
+++ b/rtl/seabed_hz.v
@@ -65,6 +65,7 @@
   // configuration
   wire [2:0]  cfg_func;
   wire        cfg_wen;
+  wire        cfg_hz_disable;
   wire [23:0] cfg_clear_depth;
   wire [31:0] cfg_comp_base;
   wire [31:0] cfg_exp_base;
@@ -81,6 +82,7 @@
   wire [31:0] in_dzdy;
   wire [2:0]  in_func;
   wire        in_wen;
+  wire        in_hz_disable;
   wire [23:0] in_zmin;
   wire [23:0] in_zmax;
   wire        in_empty;
@@ -208,6 +210,7 @@
     .q_dzdy    (q_dzdy),
     .cfg_func  (cfg_func),
     .cfg_wen   (cfg_wen),
+    .cfg_hz_disable (cfg_hz_disable),
     .block     (block),
     .h1_change (h1_change),
     .mq_pop    (pop),
@@ -222,6 +225,7 @@
     .in_dzdy   (in_dzdy),
     .in_func   (in_func),
     .in_wen    (in_wen),
+    .in_hz_disable (in_hz_disable),
     .in_zmin   (in_zmin),
     .in_zmax   (in_zmax),
     .in_empty  (in_empty)
@@ -241,6 +245,7 @@
     .in_dzdy        (in_dzdy),
     .in_func        (in_func),
     .in_wen         (in_wen),
+    .in_hz_disable  (in_hz_disable),
     .in_zmin        (in_zmin),
     .in_zmax        (in_zmax),
     .h1_change      (h1_change),
@@ -463,6 +468,7 @@
     .apb_pslverr      (apb_pslverr),
     .cfg_func         (cfg_func),
     .cfg_wen          (cfg_wen),
+    .cfg_hz_disable   (cfg_hz_disable),
     .cfg_clear_depth  (cfg_clear_depth),
     .cfg_comp_base    (cfg_comp_base),
     .cfg_exp_base     (cfg_exp_base),
