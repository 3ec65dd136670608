--- a/rtl/tdc_readout_merger.v
+++ b/rtl/tdc_readout_merger.v
@@ -190,16 +190,25 @@
     end
 end
 
+// The skid word is read only while skid_valid is set, so it is taken in
+// every cycle in which the skid register is empty, and only skid_valid
+// waits for ro_ready.
 always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
         skid_data <= 64'd0;
         skid_keep <= 2'b00;
+    end else if (!skid_valid) begin
+        skid_data <= {second_word, first_word};
+        skid_keep <= {second_found, first_found};
+    end
+end
+
+always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
         skid_valid <= 1'b0;
     end else if (load) begin
         skid_valid <= 1'b0;
     end else if (!skid_valid) begin
-        skid_data <= {second_word, first_word};
-        skid_keep <= {second_found, first_found};
         skid_valid <= first_found;
     end
 end
