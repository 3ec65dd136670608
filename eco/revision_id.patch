diff -ruN a/rtl/tdc_regfile.v b/rtl/tdc_regfile.v
--- a/rtl/tdc_regfile.v
+++ b/rtl/tdc_regfile.v
@@ -30,7 +30,7 @@
     input  wire [3:0]   reg_error
 );
 
-    localparam [31:0] ID_VALUE = 32'h5444_4311;
+    localparam [31:0] ID_VALUE = 32'h5444_4312;
 
     localparam [2:0] STATE_IDLE = 3'd0;
     localparam [2:0] STATE_DECODE = 3'd1;
