diff -ruN a/rtl/tdc_regfile.v b/rtl/tdc_regfile.v
--- a/rtl/tdc_regfile.v
+++ b/rtl/tdc_regfile.v
@@ -30,7 +30,7 @@
     input  wire [3:0]   reg_error
 );
 
-    localparam [31:0] ID_VALUE = 32'h5444_4301;
+    localparam [31:0] ID_VALUE = 32'h5444_4311;
 
     localparam [2:0] STATE_IDLE = 3'd0;
     localparam [2:0] STATE_DECODE = 3'd1;
@@ -76,6 +76,9 @@
                                   (reg_wdata[4:0] > 5'd24) ? 5'd24 :
                                   reg_wdata[4:0];
 
+    // a channel with its enable clear counts as calibrated
+    wire all_calibrated = &(calibrated | ~channel_enable);
+
     reg [31:0] local_rdata;
     reg        local_error;
 
@@ -94,7 +97,7 @@
                 local_rdata = {23'd0, cal_enable, 3'd0, cal_log2};
             end
             default: begin
-                local_rdata = {calibrated, 15'd0, &clear_done};
+                local_rdata = {calibrated, 14'd0, all_calibrated, &clear_done};
                 local_error = reg_write;
             end
         endcase
