diff -ruN a/rtl/tdc_dead_counter.v b/rtl/tdc_dead_counter.v
--- a/rtl/tdc_dead_counter.v
+++ b/rtl/tdc_dead_counter.v
@@ -0,0 +1,24 @@
+// DEAD_COUNT of one channel
+// Ignored strobes of the channel, saturating at 0xFFFF. A clear and an
+// ignored strobe at one edge leave the count at 1, as the other counters do.
+module tdc_dead_counter (
+    input  wire        clk,
+    input  wire        rst_n,
+    input  wire        ignored,
+    input  wire        clear,
+    output reg  [15:0] count
+);
+
+    wire [16:0] sum = {1'b0, count} + {16'd0, ignored};
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            count <= 16'd0;
+        end else if (clear) begin
+            count <= {15'd0, ignored};
+        end else if (!sum[16]) begin
+            count <= sum[15:0];
+        end
+    end
+
+endmodule
diff -ruN a/rtl/tdc_dead_window.v b/rtl/tdc_dead_window.v
--- a/rtl/tdc_dead_window.v
+++ b/rtl/tdc_dead_window.v
@@ -0,0 +1,37 @@
+// dead window of one channel
+// A strobe that the lane takes loads the window with d, and the channel's
+// strobes at the next d sampling edges are ignored while it counts down.
+// The dead flag is a register of its own, so that the taken strobe's path
+// into the capture clock gate gains one gate and no stage.
+module tdc_dead_window (
+    input  wire       clk,
+    input  wire       rst_n,
+    input  wire       request,
+    input  wire [3:0] dead_cycles,
+    output wire       taken,
+    output reg        ignored
+);
+
+    reg [3:0] remaining;
+    reg       dead;
+
+    assign taken = request & ~dead;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            remaining <= 4'd0;
+            dead <= 1'b0;
+            ignored <= 1'b0;
+        end else begin
+            ignored <= request & dead;
+            if (taken) begin
+                remaining <= dead_cycles;
+                dead <= |dead_cycles;
+            end else if (dead) begin
+                remaining <= remaining - 4'd1;
+                dead <= remaining != 4'd1;
+            end
+        end
+    end
+
+endmodule
diff -ruN a/rtl/tdc_encoder_lane.v b/rtl/tdc_encoder_lane.v
--- a/rtl/tdc_encoder_lane.v
+++ b/rtl/tdc_encoder_lane.v
@@ -8,15 +8,35 @@
     input  wire [CHANNELS-1:0]     strobe,
     input  wire [CHANNELS-1:0]     enable,
     input  wire [13:0]             count,
+    input  wire [3:0]              dead_cycles,
     output reg  [CHANNELS-1:0]     hit_valid,
     output wire [7*CHANNELS-1:0]   hit_code,
     output wire [14*CHANNELS-1:0]  hit_coarse,
     output wire [CHANNELS-1:0]     hit_two_edge,
     output reg  [CHANNELS-1:0]     no_edge,
-    output wire [CHANNELS-1:0]     lane_lost
+    output wire [CHANNELS-1:0]     lane_lost,
+    output wire [CHANNELS-1:0]     ignored
 );
 
-wire [CHANNELS-1:0] request = strobe & enable;
+// dead windows
+// A channel's strobe is taken when the channel is enabled and not dead.
+wire [CHANNELS-1:0] raw_request = strobe & enable;
+wire [CHANNELS-1:0] request;
+
+genvar k;
+generate
+    for (k = 0; k < CHANNELS; k = k + 1) begin : windows
+        tdc_dead_window u_window (
+            .clk         (clk),
+            .rst_n       (rst_n),
+            .request     (raw_request[k]),
+            .dead_cycles (dead_cycles),
+            .taken       (request[k]),
+            .ignored     (ignored[k])
+        );
+    end
+endgenerate
+
 wire                capture = |request;
 wire [127:0]        taps;
 wire                capture_clk;
diff -ruN a/rtl/tdc_group.v b/rtl/tdc_group.v
--- a/rtl/tdc_group.v
+++ b/rtl/tdc_group.v
@@ -10,6 +10,7 @@
     input  wire [3:0]  hit_two_edge,
     input  wire [3:0]  no_edge,
     input  wire [3:0]  lane_lost,
+    input  wire [3:0]  dead_ignored,
     input  wire [4:0]  cal_log2,
     input  wire        cal_enable,
     input  wire        reg_req,
@@ -57,6 +58,8 @@
     wire [3:0]   clear_no_edge;
     wire [3:0]   clear_lost;
     wire [3:0]   clear_skip;
+    wire [3:0]   clear_dead;
+    wire [63:0]  dead_count;
     wire         clear_end;
 
     generate
@@ -93,6 +96,14 @@
                 .lost_pending  (lost_pending[c]),
                 .write_ptr     (fifo_write_ptr[8*c +: 8])
             );
+
+            tdc_dead_counter u_dead (
+                .clk     (clk),
+                .rst_n   (rst_n),
+                .ignored (dead_ignored[c]),
+                .clear   (clear_dead[c]),
+                .count   (dead_count[16*c +: 16])
+            );
         end
     endgenerate
 
@@ -240,11 +251,12 @@
     wire [3:0] index = request_addr[5:2];
     wire [1:0] reg_channel = request_addr[7:6];
     wire       window_read = request_valid & window & ~request_write & ~memory[1];
-    wire       counter_clear = request_valid & ~window & request_write & (index >= 4'd3) & (index <= 4'd5);
+    wire       counter_clear = request_valid & ~window & request_write & (index >= 4'd3) & (index <= 4'd6);
 
     assign clear_no_edge = (counter_clear & (index == 4'd3)) ? (4'd1 << reg_channel) : 4'd0;
     assign clear_lost = (counter_clear & (index == 4'd4)) ? (4'd1 << reg_channel) : 4'd0;
     assign clear_skip = (counter_clear & (index == 4'd5)) ? (4'd1 << reg_channel) : 4'd0;
+    assign clear_dead = (counter_clear & (index == 4'd6)) ? (4'd1 << reg_channel) : 4'd0;
 
     // window read waiting for a free read port
     reg        window_pending;
@@ -547,7 +559,7 @@
     reg  [1:0]   read_channel;
     reg          read_error;
     reg          read_stage;
-    wire         channel_valid = index <= 4'd5;
+    wire         channel_valid = index <= 4'd6;
     wire         direct_answer = request_valid & ~window_read;
     wire         direct_error = window | ~channel_valid | (request_write & (index < 4'd3));
     wire         read_clk;
@@ -574,7 +586,8 @@
                         4'd2: channel_words[32*word +: 32] <= {16'd0, cal_count[16*word +: 16]};
                         4'd3: channel_words[32*word +: 32] <= {16'd0, no_edge_count[16*word +: 16]};
                         4'd4: channel_words[32*word +: 32] <= {16'd0, lost_count[16*word +: 16]};
-                        default: channel_words[32*word +: 32] <= {16'd0, skip_count[16*word +: 16]};
+                        4'd5: channel_words[32*word +: 32] <= {16'd0, skip_count[16*word +: 16]};
+                        default: channel_words[32*word +: 32] <= 32'd0;
                     endcase
                 end
             end
@@ -598,6 +611,22 @@
             read_stage <= direct_answer;
     end
 
+    // DEAD_COUNT
+    // The addressed channel's count is taken at the step that takes the
+    // channel words, and joins the answer of a read of index 6.
+    reg  [15:0]  dead_word;
+    reg          dead_read;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            dead_word <= 16'd0;
+            dead_read <= 1'b0;
+        end else begin
+            dead_word <= dead_count[16*reg_channel +: 16];
+            dead_read <= request_valid & ~window & ~request_write & (index == 4'd6);
+        end
+    end
+
     // answer
     wire window_timeout = window_pending & ~window_issue & (window_wait == 4'd15);
     wire answer = read_stage | window_data_stage | window_timeout;
@@ -623,15 +652,19 @@
         .gated_clk (answer_clk)
     );
 
+    // A read of index 6 is the only access under way, so its count joins
+    // whichever word the answer takes.
+    wire [31:0] dead_answer = {16'd0, dead_read ? dead_word : 16'd0};
+
     always @(posedge answer_clk or negedge rst_n) begin
         if (!rst_n)
             reg_rdata <= 32'd0;
         else if (window_data_stage)
-            reg_rdata <= window_word;
+            reg_rdata <= window_word | dead_answer;
         else if (window_timeout)
-            reg_rdata <= 32'd0;
+            reg_rdata <= dead_answer;
         else
-            reg_rdata <= channel_words[32*read_channel +: 32];
+            reg_rdata <= channel_words[32*read_channel +: 32] | dead_answer;
     end
 
 endmodule
diff -ruN a/rtl/tdc_regfile.v b/rtl/tdc_regfile.v
--- a/rtl/tdc_regfile.v
+++ b/rtl/tdc_regfile.v
@@ -20,6 +20,7 @@
     output reg          cal_enable,
     input  wire [3:0]   clear_done,
     input  wire [15:0]  calibrated,
+    output reg  [3:0]   dead_cycles,
 
     output reg  [3:0]   reg_req,
     output reg          reg_write,
@@ -30,7 +31,7 @@
     input  wire [3:0]   reg_error
 );
 
-    localparam [31:0] ID_VALUE = 32'h5444_4311;
+    localparam [31:0] ID_VALUE = 32'h5444_4314;
 
     localparam [2:0] STATE_IDLE = 3'd0;
     localparam [2:0] STATE_DECODE = 3'd1;
@@ -69,6 +70,7 @@
     wire is_local = (reg_addr[15:4] == 12'h000);
     wire is_channel = (reg_addr[15:10] == 6'b000100);
     wire is_window = reg_addr[15];
+    wire is_dead_time = (reg_addr[15:2] == 14'h0004);
     wire [1:0] target_group = is_window ? reg_addr[14:13] : reg_addr[9:8];
 
     // CAL_LOG2 takes 8 to 24
@@ -118,6 +120,7 @@
             channel_enable <= 16'hFFFF;
             cal_log2 <= 5'd16;
             cal_enable <= 1'b1;
+            dead_cycles <= 4'd0;
         end else begin
             reg_req <= 4'd0;
 
@@ -153,6 +156,9 @@
                             if (write_strobe[1])
                                 cal_enable <= reg_wdata[8];
                         end
+                    end else if (is_dead_time) begin
+                        if (reg_write && write_strobe[0])
+                            dead_cycles <= reg_wdata[3:0];
                     end else if (is_channel || is_window) begin
                         group <= target_group;
                         reg_req[target_group] <= 1'b1;
@@ -197,6 +203,9 @@
             if (is_local) begin
                 ack_rdata <= reg_write ? 32'd0 : local_rdata;
                 ack_error <= local_error;
+            end else if (is_dead_time) begin
+                ack_rdata <= reg_write ? 32'd0 : {28'd0, dead_cycles};
+                ack_error <= 1'b0;
             end
         end else if (state == STATE_GROUP && reg_ack[group]) begin
             ack_rdata <= reg_rdata[32*group +: 32];
diff -ruN a/rtl/tdc_top.v b/rtl/tdc_top.v
--- a/rtl/tdc_top.v
+++ b/rtl/tdc_top.v
@@ -117,6 +117,8 @@
     wire [15:0]  hit_two_edge;
     wire [15:0]  no_edge;
     wire [15:0]  lane_lost;
+    wire [15:0]  dead_ignored;
+    wire [3:0]   dead_cycles;
 
     genvar lane;
     generate
@@ -133,12 +135,14 @@
                 .strobe       (fe_strobe[FIRST +: CHANNELS_PER_LANE]),
                 .enable       (channel_enable[FIRST +: CHANNELS_PER_LANE]),
                 .count        (count),
+                .dead_cycles  (dead_cycles),
                 .hit_valid    (hit_valid[FIRST +: CHANNELS_PER_LANE]),
                 .hit_code     (hit_code[7*FIRST +: 7*CHANNELS_PER_LANE]),
                 .hit_coarse   (hit_coarse[14*FIRST +: 14*CHANNELS_PER_LANE]),
                 .hit_two_edge (hit_two_edge[FIRST +: CHANNELS_PER_LANE]),
                 .no_edge      (no_edge[FIRST +: CHANNELS_PER_LANE]),
-                .lane_lost    (lane_lost[FIRST +: CHANNELS_PER_LANE])
+                .lane_lost    (lane_lost[FIRST +: CHANNELS_PER_LANE]),
+                .ignored      (dead_ignored[FIRST +: CHANNELS_PER_LANE])
             );
         end
     endgenerate
@@ -183,6 +187,7 @@
                 .hit_two_edge   (hit_two_edge[4*group +: 4]),
                 .no_edge        (no_edge[4*group +: 4]),
                 .lane_lost      (lane_lost[4*group +: 4]),
+                .dead_ignored   (dead_ignored[4*group +: 4]),
                 .cal_log2       (cal_log2),
                 .cal_enable     (cal_enable),
                 .reg_req        (reg_req[group]),
@@ -261,6 +266,7 @@
         .cal_enable     (cal_enable),
         .clear_done     (clear_done),
         .calibrated     (calibrated),
+        .dead_cycles    (dead_cycles),
         .reg_req        (reg_req),
         .reg_write      (reg_write),
         .reg_addr       (reg_addr),
