diff -ruN a/model/tdc_model.sv b/model/tdc_model.sv
--- a/model/tdc_model.sv
+++ b/model/tdc_model.sv
@@ -127,6 +127,11 @@
     longint last_e0;
     int unsigned table_words[MAX_EPOCHS];
 
+    // every hit expected since the reset, and the words received, in order
+    longint issued_e0[$];
+    longint arrived_e0[$];
+    bit arrived_flag[$];
+
     function new(int channel);
       index = channel;
       reset(16);
@@ -159,6 +164,9 @@
       last_e0 = 0;
       for (int e = 0; e < MAX_EPOCHS; e++)
         table_words[e] = 0;
+      issued_e0.delete();
+      arrived_e0.delete();
+      arrived_flag.delete();
     endfunction
 
     // count start, at the end of the clear sweep and after each swap
@@ -235,6 +243,7 @@
       hit.code = code;
       hit.two_edge = two_edge;
       pending.push_back(hit);
+      issued_e0.push_back(e0);
       issued++;
     endfunction
 
@@ -269,6 +278,8 @@
             lowest_epoch = e;
             table_words[e]++;
             received++;
+            arrived_e0.push_back(last_e0);
+            arrived_flag.push_back(word[0]);
             if (word[0])
               flagged_at.push_back(now);
             return "";
@@ -294,6 +305,33 @@
       return text;
     endfunction
 
+    function bit arrived(longint e0);
+      foreach (arrived_e0[i])
+        if (arrived_e0[i] == e0)
+          return 1;
+      return 0;
+    endfunction
+
+    // Where hits are lost only at the FIFO, a word carries the lost flag exactly
+    // when a hit sampled after the previous word's hit was lost.
+    function string check_flags_exact();
+      int next;
+      next = 0;
+      foreach (arrived_e0[i]) begin
+        bit lost_before;
+        lost_before = 0;
+        while (next < issued_e0.size() && issued_e0[next] < arrived_e0[i]) begin
+          lost_before = 1;
+          next++;
+        end
+        next++;
+        if (arrived_flag[i] != lost_before)
+          return $sformatf("channel %0d: word of the hit at E0=%0d has lost flag %0d, expected %0d", index, arrived_e0[i],
+                           arrived_flag[i], lost_before);
+      end
+      return "";
+    endfunction
+
     // once the link has drained, a hit still pending was lost
     function void close_pending();
       while (pending.size() > 0) begin
@@ -354,6 +392,34 @@
     return {calibrated, 14'h0, all_calibrated(calibrated, enable), clear_done};
   endfunction
 
+  // shallow-FIFO derivative
+  localparam bit [31:0] FIFO64_ID = 32'h5444_4315;
+  localparam int FIFO_DEPTH = 64;
+
+  // One channel's FIFO, edge by edge. The full compare takes the words held
+  // before the edge, so a drain read at the same edge frees no slot for the
+  // write of that edge, and the drain reads only a word written before it.
+  class tdc_fifo_model;
+    int words;
+
+    function new(int held = 0);
+      words = held;
+    endfunction
+
+    // returns 1 when the write of this edge is lost
+    function bit step(bit write, bit read);
+      bit lost;
+      bit taken;
+      lost = write && words == FIFO_DEPTH;
+      taken = read && words > 0;
+      if (write && !lost)
+        words++;
+      if (taken)
+        words--;
+      return lost;
+    endfunction
+  endclass
+
   // random numbers that do not depend on the simulator
 
   class tdc_random;
