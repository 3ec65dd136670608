diff -ruN a/tests/latency_tb.sv b/tests/latency_tb.sv
--- a/tests/latency_tb.sv
+++ b/tests/latency_tb.sv
@@ -118,8 +118,10 @@
 `endif
 
     integer pending_channel = -1;
+    integer pending_words = 0;
     integer sample_edge = 0;
     integer latency [16];
+    integer second_latency [16];
     integer errors = 0;
     integer index;
 
@@ -135,9 +137,15 @@
                              fifo_data[index], fifo_addr[index]);
                     errors = errors + 1;
                     pending_channel = -1;
+                    pending_words = 0;
                 end else begin
-                    latency[pending_channel] = edge_count - sample_edge;
-                    pending_channel = -1;
+                    if (pending_words == 2)
+                        latency[pending_channel] = edge_count - sample_edge;
+                    else
+                        second_latency[pending_channel] = edge_count - sample_edge;
+                    pending_words = pending_words - 1;
+                    if (pending_words == 0)
+                        pending_channel = -1;
                 end
             end else if (fifo_write[index] !== 1'b0 && rst_core_n) begin
                 $display("latency-check: FIFO write enable of group %0d is %b at edge %0d", index, fifo_write[index],
@@ -159,6 +167,7 @@
         for (channel = 0; channel < 16; channel = channel + 1) begin
             snapshot[channel] = 128'd0;
             latency[channel] = -1;
+            second_latency[channel] = -1;
         end
 
         // both resets for the minimum of 100 ns, then the clear sweep
@@ -170,15 +179,17 @@
         rst_axi_n = 1'b1;
         repeat (600) @(posedge clk_core);
 
-        // One clean hit per channel, presented the input delay after its
-        // sampling edge E0 and alone in the block until it is written.
+        // One snapshot with two edges per channel, presented the input delay
+        // after its sampling edge E0 and alone in the block until both words
+        // are written. The edges lie at code and at code + 40.
         for (channel = 0; channel < 16; channel = channel + 1) begin
-            code = (channel * 37 + 5) % 128;
+            code = (channel * 37 + 5) % 80;
             @(posedge clk_core);
             sample_edge = edge_count;
             pending_channel = channel;
+            pending_words = 2;
             #(INPUT_DELAY);
-            snapshot[channel] = (128'd1 << (code + 1)) - 128'd1;
+            snapshot[channel] = ((128'd1 << (code + 1)) - 128'd1) | ((128'd1 << (code + 41)) - (128'd1 << (code + 3)));
             strobe[channel] = 1'b1;
             @(posedge clk_core);
             #(INPUT_DELAY);
@@ -190,29 +201,32 @@
                 wait_cycles = wait_cycles + 1;
             end
             if (pending_channel >= 0) begin
-                $display("latency-check: no FIFO write of channel %0d within %0d cycles", channel, SPACING);
+                $display("latency-check: %0d of two FIFO writes of channel %0d missing after %0d cycles", pending_words,
+                         channel, SPACING);
                 errors = errors + 1;
                 pending_channel = -1;
+                pending_words = 0;
             end
             repeat (SPACING / 2) @(posedge clk_core);
         end
 
         // results
         worst = 0;
-        $write("cycles from E0 to the FIFO write, channels 0 to 15:");
+        $write("cycles from E0 to the FIFO writes of both words, channels 0 to 15:");
         for (channel = 0; channel < 16; channel = channel + 1)
-            $write(" %0d", latency[channel]);
+            $write(" %0d/%0d", latency[channel], second_latency[channel]);
         $write("\n");
         for (channel = 0; channel < 16; channel = channel + 1) begin
-            if (latency[channel] < 0) begin
+            if (latency[channel] < 0 || second_latency[channel] < 0) begin
                 $display("latency-check: channel %0d not written", channel);
             end else begin
-                if (latency[channel] > bound) begin
-                    $display("latency-check: channel %0d written at E%0d, over the bound", channel, latency[channel]);
+                if (second_latency[channel] > bound) begin
+                    $display("latency-check: channel %0d written at E%0d and E%0d, over the bound", channel,
+                             latency[channel], second_latency[channel]);
                     errors = errors + 1;
                 end
-                if (latency[channel] > worst)
-                    worst = latency[channel];
+                if (second_latency[channel] > worst)
+                    worst = second_latency[channel];
             end
         end
         if (errors != 0)
