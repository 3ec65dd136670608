diff -ruN a/rtl/tdc_channel_state.v b/rtl/tdc_channel_state.v
--- a/rtl/tdc_channel_state.v
+++ b/rtl/tdc_channel_state.v
@@ -28,7 +28,7 @@
     output reg  [15:0] lost_count,
     output reg  [15:0] skip_count,
     output reg         lost_pending,
-    output reg  [7:0]  write_ptr
+    output reg  [6:0]  write_ptr
 );
 
     wire [24:0] hit_count_next = hit_count + 25'd1;
@@ -105,7 +105,7 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             lost_pending <= 1'b0;
-            write_ptr <= 8'd0;
+            write_ptr <= 7'd0;
         end else begin
             if (lost_any)
                 lost_pending <= 1'b1;
@@ -113,7 +113,7 @@
                 lost_pending <= 1'b0;
 
             if (fifo_write)
-                write_ptr <= write_ptr + 8'd1;
+                write_ptr <= write_ptr + 7'd1;
         end
     end
 
diff -ruN a/rtl/tdc_fifo_drain.v b/rtl/tdc_fifo_drain.v
--- a/rtl/tdc_fifo_drain.v
+++ b/rtl/tdc_fifo_drain.v
@@ -4,10 +4,10 @@
 ) (
     input  wire        clk,
     input  wire        rst_n,
-    input  wire [31:0] fifo_write_ptr,
-    output wire [31:0] fifo_read_ptr,
+    input  wire [27:0] fifo_write_ptr,
+    output wire [27:0] fifo_read_ptr,
     output wire        fifo_read_en,
-    output wire [8:0]  fifo_read_addr,
+    output wire [7:0]  fifo_read_addr,
     input  wire [31:0] fifo_read_data,
     output wire        word_valid,
     output wire [31:0] word,
@@ -55,22 +55,22 @@
 wire has_credit = (credits != {CREDIT_BITS{1'b0}}) | credit_return;
 
 assign fifo_read_en = found & has_credit;
-assign fifo_read_addr = {pick, fifo_read_ptr[8*pick +: 7]};
+assign fifo_read_addr = {pick, fifo_read_ptr[7*pick +: 6]};
 
 // read pointers
 genvar c;
 generate
     for (c = 0; c < 4; c = c + 1) begin : channel
-        reg [7:0] read_ptr;
+        reg [6:0] read_ptr;
 
-        assign waiting[c] = fifo_write_ptr[8*c +: 8] != read_ptr;
-        assign fifo_read_ptr[8*c +: 8] = read_ptr;
+        assign waiting[c] = fifo_write_ptr[7*c +: 7] != read_ptr;
+        assign fifo_read_ptr[7*c +: 7] = read_ptr;
 
         always @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
-                read_ptr <= 8'd0;
+                read_ptr <= 7'd0;
             end else if (fifo_read_en && pick == c) begin
-                read_ptr <= read_ptr + 8'd1;
+                read_ptr <= read_ptr + 7'd1;
             end
         end
     end
diff -ruN a/rtl/tdc_group.v b/rtl/tdc_group.v
--- a/rtl/tdc_group.v
+++ b/rtl/tdc_group.v
@@ -24,10 +24,10 @@
     output reg         reg_error,
     output wire        clear_done,
     output wire [3:0]  calibrated,
-    output wire [31:0] fifo_write_ptr,
-    input  wire [31:0] fifo_read_ptr,
+    output wire [27:0] fifo_write_ptr,
+    input  wire [27:0] fifo_read_ptr,
     input  wire        fifo_read_en,
-    input  wire [8:0]  fifo_read_addr,
+    input  wire [7:0]  fifo_read_addr,
     output wire [31:0] fifo_read_data
 );
 
@@ -91,7 +91,7 @@
                 .lost_count    (lost_count[16*c +: 16]),
                 .skip_count    (skip_count[16*c +: 16]),
                 .lost_pending  (lost_pending[c]),
-                .write_ptr     (fifo_write_ptr[8*c +: 8])
+                .write_ptr     (fifo_write_ptr[7*c +: 7])
             );
         end
     endgenerate
@@ -518,20 +518,21 @@
     end
 
     // fifo write (E9)
-    wire [7:0] write_ptr = fifo_write_ptr[8*word_channel +: 8];
-    wire [7:0] read_ptr = fifo_read_ptr[8*word_channel +: 8];
-    wire       fifo_full = (write_ptr == {~read_ptr[7], read_ptr[6:0]});
+    wire [6:0] write_ptr = fifo_write_ptr[7*word_channel +: 7];
+    wire [6:0] read_ptr = fifo_read_ptr[7*word_channel +: 7];
+    wire [6:0] fifo_words = write_ptr - read_ptr;
+    wire       fifo_full = (fifo_words == 7'd64);
     wire       fifo_write = word_valid & ~fifo_full;
     wire       fifo_lost = word_valid & fifo_full;
 
     assign fifo_write_channel = fifo_write ? (4'd1 << word_channel) : 4'd0;
     assign fifo_lost_channel = fifo_lost ? (4'd1 << word_channel) : 4'd0;
 
-    tdc_sram_512x32 u_fifo_ram (
+    tdc_sram_256x32 u_fifo_ram (
         .clk        (clk),
         .scan_en    (scan_en),
         .write_en   (fifo_write),
-        .write_addr ({word_channel, write_ptr[6:0]}),
+        .write_addr ({word_channel, write_ptr[5:0]}),
         .write_data ({FIRST_CHANNEL[3:2], word_channel, word_time, word_two_edge, lost_pending[word_channel]}),
         .write_mask (4'b1111),
         .read_en    (fifo_read_en),
diff -ruN a/rtl/tdc_regfile.v b/rtl/tdc_regfile.v
--- a/rtl/tdc_regfile.v
+++ b/rtl/tdc_regfile.v
@@ -30,7 +30,7 @@
     input  wire [3:0]   reg_error
 );
 
-    localparam [31:0] ID_VALUE = 32'h5444_4311;
+    localparam [31:0] ID_VALUE = 32'h5444_4315;
 
     localparam [2:0] STATE_IDLE = 3'd0;
     localparam [2:0] STATE_DECODE = 3'd1;
diff -ruN a/rtl/tdc_sram_256x32.v b/rtl/tdc_sram_256x32.v
--- a/rtl/tdc_sram_256x32.v
+++ b/rtl/tdc_sram_256x32.v
@@ -0,0 +1,50 @@
+module tdc_sram_256x32 (
+    input  wire        clk,
+    input  wire        scan_en,
+    input  wire        write_en,
+    input  wire [7:0]  write_addr,
+    input  wire [31:0] write_data,
+    input  wire [3:0]  write_mask,
+    input  wire        read_en,
+    input  wire [7:0]  read_addr,
+    output wire [31:0] read_data
+);
+
+    // Each port is clocked only in the cycles that select it, since the
+    // macro draws its clock energy at every edge of a port's clock,
+    // selected or not. Shift mode opens both gates.
+    wire write_clk;
+    wire read_clk;
+
+    tdc_clock_gate u_write_gate (
+        .clk       (clk),
+        .enable    (write_en),
+        .scan_en   (scan_en),
+        .gated_clk (write_clk)
+    );
+
+    tdc_clock_gate u_read_gate (
+        .clk       (clk),
+        .enable    (read_en),
+        .scan_en   (scan_en),
+        .gated_clk (read_clk)
+    );
+
+    // port 0 only writes, so its read data is left open
+    // verilator lint_off PINCONNECTEMPTY
+    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
+        .clk0   (write_clk),
+        .csb0   (~write_en),
+        .web0   (1'b0),
+        .wmask0 (write_mask),
+        .addr0  (write_addr),
+        .din0   (write_data),
+        .dout0  (),
+        .clk1   (read_clk),
+        .csb1   (~read_en),
+        .addr1  (read_addr),
+        .dout1  (read_data)
+    );
+    // verilator lint_on PINCONNECTEMPTY
+
+endmodule
diff -ruN a/rtl/tdc_top.v b/rtl/tdc_top.v
--- a/rtl/tdc_top.v
+++ b/rtl/tdc_top.v
@@ -165,10 +165,10 @@
             // a register at least every 1 mm on the way to the merger
             localparam STAGES = (group < 2) ? 2 : (group == 2) ? 1 : 0;
 
-            wire [31:0] fifo_write_ptr;
-            wire [31:0] fifo_read_ptr;
+            wire [27:0] fifo_write_ptr;
+            wire [27:0] fifo_read_ptr;
             wire        fifo_read_en;
-            wire [8:0]  fifo_read_addr;
+            wire [7:0]  fifo_read_addr;
             wire [31:0] fifo_read_data;
 
             tdc_group #(
