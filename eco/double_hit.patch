diff -ruN a/rtl/tdc_channel_state.v b/rtl/tdc_channel_state.v
--- a/rtl/tdc_channel_state.v
+++ b/rtl/tdc_channel_state.v
@@ -11,6 +11,7 @@
     input  wire        swap,
     input  wire        no_edge,
     input  wire        buffer_lost,
+    input  wire        buffer_lost_double,
     input  wire        lane_lost,
     input  wire        fifo_lost,
     input  wire        fifo_write,
@@ -35,10 +36,10 @@
     wire [31:0] hit_count_wide = {7'd0, hit_count_next};
     wire        reached = hit_count_wide[cal_n];
     wire        lost_any = buffer_lost | lane_lost | fifo_lost;
-    wire [1:0]  lost_events = {1'b0, buffer_lost} + {1'b0, lane_lost} + {1'b0, fifo_lost};
+    wire [2:0]  lost_events = {2'b0, buffer_lost} + {2'b0, buffer_lost_double} + {2'b0, lane_lost} + {2'b0, fifo_lost};
 
     wire [16:0] no_edge_sum = {1'b0, no_edge_count} + {16'd0, no_edge};
-    wire [16:0] lost_sum = {1'b0, lost_count} + {15'd0, lost_events};
+    wire [16:0] lost_sum = {1'b0, lost_count} + {14'd0, lost_events};
     wire [16:0] skip_sum = {1'b0, skip_count} + {16'd0, skip};
 
     assign counting = clear_done & ~waiting & ~calibrating;
@@ -88,7 +89,7 @@
                 no_edge_count <= no_edge_sum[15:0];
 
             if (clear_lost)
-                lost_count <= {14'd0, lost_events};
+                lost_count <= {13'd0, lost_events};
             else if (lost_sum[16])
                 lost_count <= 16'hFFFF;
             else
diff -ruN a/rtl/tdc_edge_encoder.v b/rtl/tdc_edge_encoder.v
--- a/rtl/tdc_edge_encoder.v
+++ b/rtl/tdc_edge_encoder.v
@@ -2,11 +2,12 @@
     input  wire [127:0] corrected,
     output reg  [6:0]   code,
     output reg          found,
-    output reg          several
+    output reg          excess
 );
 
 reg [127:0] node_found;
-reg [127:0] node_several;
+reg [127:0] node_two;
+reg [127:0] node_three;
 reg [895:0] node_code;
 integer level;
 integer node;
@@ -14,13 +15,16 @@
 always @* begin
     // edge positions, with b[128] = 0
     node_found = corrected & ~{1'b0, corrected[127:1]};
-    node_several = 128'd0;
+    node_two = 128'd0;
+    node_three = 128'd0;
     node_code = 896'd0;
 
     // pairwise tree, the lower half wins
+    // Each node tells whether its taps hold one, two, or three or more edges.
     for (level = 0; level < 7; level = level + 1) begin
         for (node = 0; node < (64 >> level); node = node + 1) begin
-            node_several[node] = node_several[2*node] | node_several[2*node+1] | (node_found[2*node] & node_found[2*node+1]);
+            node_three[node] = node_three[2*node] | node_three[2*node+1] | (node_two[2*node] & node_found[2*node+1]) | (node_found[2*node] & node_two[2*node+1]);
+            node_two[node] = node_two[2*node] | node_two[2*node+1] | (node_found[2*node] & node_found[2*node+1]);
             node_code[7*node +: 7] = node_found[2*node] ? node_code[14*node +: 7] : (node_code[14*node+7 +: 7] | (7'd1 << level));
             node_found[node] = node_found[2*node] | node_found[2*node+1];
         end
@@ -28,7 +32,7 @@
 
     code = node_code[6:0];
     found = node_found[0];
-    several = node_several[0];
+    excess = node_three[0];
 end
 
 endmodule
diff -ruN a/rtl/tdc_encoder_lane.v b/rtl/tdc_encoder_lane.v
--- a/rtl/tdc_encoder_lane.v
+++ b/rtl/tdc_encoder_lane.v
@@ -10,8 +10,9 @@
     input  wire [13:0]             count,
     output reg  [CHANNELS-1:0]     hit_valid,
     output wire [7*CHANNELS-1:0]   hit_code,
+    output wire [7*CHANNELS-1:0]   hit_upper_code,
     output wire [14*CHANNELS-1:0]  hit_coarse,
-    output wire [CHANNELS-1:0]     hit_two_edge,
+    output wire [CHANNELS-1:0]     hit_excess,
     output reg  [CHANNELS-1:0]     no_edge,
     output wire [CHANNELS-1:0]     lane_lost
 );
@@ -31,17 +32,20 @@
 wire [127:0]        ordered_taps;
 
 wire [6:0]          code;
+wire [6:0]          upper_code;
 wire                found;
-wire                several;
+wire                excess;
 reg  [6:0]          edge_code;
+reg  [6:0]          edge_upper_code;
 reg                 edge_found;
-reg                 edge_several;
+reg                 edge_excess;
 reg                 edge_valid;
 wire [CHANNELS-1:0] edge_channel;
 
 reg  [6:0]          out_code;
+reg  [6:0]          out_upper_code;
 reg  [13:0]         out_coarse;
-reg                 out_two_edge;
+reg                 out_excess;
 
 // count copy
 // The lane latency is fixed, so E4 takes the sampling edge's count from a
@@ -196,24 +200,31 @@
     end
 end
 
-// E3 lowest edge
+// E3 lowest and highest edge
 tdc_edge_encoder u_edge_encoder (
     .corrected (ordered_taps),
     .code      (code),
     .found     (found),
-    .several   (several)
+    .excess    (excess)
+);
+
+tdc_upper_edge_encoder u_upper_encoder (
+    .corrected (ordered_taps),
+    .code      (upper_code)
 );
 
 always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
         edge_code <= 7'd0;
+        edge_upper_code <= 7'd0;
         edge_found <= 1'b0;
-        edge_several <= 1'b0;
+        edge_excess <= 1'b0;
         edge_valid <= 1'b0;
     end else begin
         edge_code <= code;
+        edge_upper_code <= upper_code;
         edge_found <= found;
-        edge_several <= several;
+        edge_excess <= excess;
         edge_valid <= corrected;
     end
 end
@@ -222,21 +233,24 @@
 always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
         out_code <= 7'd0;
+        out_upper_code <= 7'd0;
         out_coarse <= 14'd0;
-        out_two_edge <= 1'b0;
+        out_excess <= 1'b0;
         hit_valid <= {CHANNELS{1'b0}};
         no_edge <= {CHANNELS{1'b0}};
     end else begin
         out_code <= edge_code;
+        out_upper_code <= edge_upper_code;
         out_coarse <= count_copy - 14'd2;
-        out_two_edge <= edge_several;
+        out_excess <= edge_excess;
         hit_valid <= edge_channel & {CHANNELS{edge_valid & edge_found}};
         no_edge <= edge_channel & {CHANNELS{edge_valid & ~edge_found}};
     end
 end
 
 assign hit_code = {CHANNELS{out_code}};
+assign hit_upper_code = {CHANNELS{out_upper_code}};
 assign hit_coarse = {CHANNELS{out_coarse}};
-assign hit_two_edge = {CHANNELS{out_two_edge}};
+assign hit_excess = {CHANNELS{out_excess}};
 
 endmodule
diff -ruN a/rtl/tdc_group.v b/rtl/tdc_group.v
--- a/rtl/tdc_group.v
+++ b/rtl/tdc_group.v
@@ -6,8 +6,9 @@
     input  wire        scan_en,
     input  wire [3:0]  hit_valid,
     input  wire [27:0] hit_code,
+    input  wire [27:0] hit_upper_code,
     input  wire [55:0] hit_coarse,
-    input  wire [3:0]  hit_two_edge,
+    input  wire [3:0]  hit_excess,
     input  wire [3:0]  no_edge,
     input  wire [3:0]  lane_lost,
     input  wire [4:0]  cal_log2,
@@ -52,6 +53,7 @@
     wire [3:0]   cal_start;
     wire [3:0]   swap;
     wire [3:0]   buffer_lost;
+    wire [3:0]   buffer_lost_double;
     wire [3:0]   fifo_write_channel;
     wire [3:0]   fifo_lost_channel;
     wire [3:0]   clear_no_edge;
@@ -62,36 +64,37 @@
     generate
         for (c = 0; c < 4; c = c + 1) begin : channels
             tdc_channel_state u_state (
-                .clk           (clk),
-                .rst_n         (rst_n),
-                .cal_log2      (cal_log2),
-                .clear_done    (clear_done),
-                .count_start   (clear_end),
-                .increment     (increment_channel[c]),
-                .skip          (skip_channel[c]),
-                .cal_start     (cal_start[c]),
-                .calibrating   (calibrating[c]),
-                .swap          (swap[c]),
-                .no_edge       (no_edge[c]),
-                .buffer_lost   (buffer_lost[c]),
-                .lane_lost     (lane_lost[c]),
-                .fifo_lost     (fifo_lost_channel[c]),
-                .fifo_write    (fifo_write_channel[c]),
-                .clear_no_edge (clear_no_edge[c]),
-                .clear_lost    (clear_lost[c]),
-                .clear_skip    (clear_skip[c]),
-                .counting      (counting[c]),
-                .waiting       (waiting[c]),
-                .active_half   (active_half[c]),
-                .calibrated    (calibrated[c]),
-                .cal_n         (cal_n[5*c +: 5]),
-                .hit_count     (hit_count[25*c +: 25]),
-                .cal_count     (cal_count[16*c +: 16]),
-                .no_edge_count (no_edge_count[16*c +: 16]),
-                .lost_count    (lost_count[16*c +: 16]),
-                .skip_count    (skip_count[16*c +: 16]),
-                .lost_pending  (lost_pending[c]),
-                .write_ptr     (fifo_write_ptr[8*c +: 8])
+                .clk                (clk),
+                .rst_n              (rst_n),
+                .cal_log2           (cal_log2),
+                .clear_done         (clear_done),
+                .count_start        (clear_end),
+                .increment          (increment_channel[c]),
+                .skip               (skip_channel[c]),
+                .cal_start          (cal_start[c]),
+                .calibrating        (calibrating[c]),
+                .swap               (swap[c]),
+                .no_edge            (no_edge[c]),
+                .buffer_lost        (buffer_lost[c]),
+                .buffer_lost_double (buffer_lost_double[c]),
+                .lane_lost          (lane_lost[c]),
+                .fifo_lost          (fifo_lost_channel[c]),
+                .fifo_write         (fifo_write_channel[c]),
+                .clear_no_edge      (clear_no_edge[c]),
+                .clear_lost         (clear_lost[c]),
+                .clear_skip         (clear_skip[c]),
+                .counting           (counting[c]),
+                .waiting            (waiting[c]),
+                .active_half        (active_half[c]),
+                .calibrated         (calibrated[c]),
+                .cal_n              (cal_n[5*c +: 5]),
+                .hit_count          (hit_count[25*c +: 25]),
+                .cal_count          (cal_count[16*c +: 16]),
+                .no_edge_count      (no_edge_count[16*c +: 16]),
+                .lost_count         (lost_count[16*c +: 16]),
+                .skip_count         (skip_count[16*c +: 16]),
+                .lost_pending       (lost_pending[c]),
+                .write_ptr          (fifo_write_ptr[8*c +: 8])
             );
         end
     endgenerate
@@ -99,21 +102,26 @@
     // input buffers
     wire [3:0]  request;
     wire [87:0] head;
+    wire [3:0]  head_first;
+    wire [3:0]  head_second;
     reg  [1:0]  grant_channel;
     wire        grant_valid = |request;
 
     generate
         for (c = 0; c < 4; c = c + 1) begin : buffers
             tdc_hit_buffer u_buffer (
-                .clk       (clk),
-                .rst_n     (rst_n),
-                .scan_en   (scan_en),
-                .hit_valid (hit_valid[c]),
-                .hit_data  ({hit_two_edge[c], hit_coarse[14*c +: 14], hit_code[7*c +: 7]}),
-                .grant     (grant_valid & (grant_channel == c)),
-                .request   (request[c]),
-                .head_data (head[22*c +: 22]),
-                .lost      (buffer_lost[c])
+                .clk         (clk),
+                .rst_n       (rst_n),
+                .scan_en     (scan_en),
+                .hit_valid   (hit_valid[c]),
+                .hit_data    ({hit_excess[c], hit_upper_code[7*c +: 7], hit_coarse[14*c +: 14], hit_code[7*c +: 7]}),
+                .grant       (grant_valid & (grant_channel == c)),
+                .request     (request[c]),
+                .head_data   (head[22*c +: 22]),
+                .head_first  (head_first[c]),
+                .head_second (head_second[c]),
+                .lost        (buffer_lost[c]),
+                .lost_double (buffer_lost_double[c])
             );
         end
     endgenerate
@@ -144,6 +152,26 @@
 
     wire [21:0] grant_data = head[22*grant_channel +: 22];
 
+    // table of a snapshot's second word
+    // The second word looks up with the half and calibration state that the
+    // first word sampled at the arbiter, so that a swap between the two words
+    // cannot put them on different tables and out of time order.
+    reg  [3:0] pair_half;
+    reg  [3:0] pair_calibrated;
+    wire       grant_second = head_second[grant_channel];
+    wire       grant_half = grant_second ? pair_half[grant_channel] : active_half[grant_channel];
+    wire       grant_calibrated = grant_second ? pair_calibrated[grant_channel] : calibrated[grant_channel];
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pair_half <= 4'd0;
+            pair_calibrated <= 4'd0;
+        end else if (grant_valid & head_first[grant_channel]) begin
+            pair_half[grant_channel] <= active_half[grant_channel];
+            pair_calibrated[grant_channel] <= calibrated[grant_channel];
+        end
+    end
+
     // histogram slot
     wire       engine_take;
     wire [8:0] engine_addr;
@@ -161,7 +189,7 @@
     reg  [1:0] hit5_channel;
     reg  [6:0] hit5_code;
     reg [13:0] hit5_coarse;
-    reg        hit5_two_edge;
+    reg        hit5_excess;
     reg        hit5_half;
     reg        hit5_calibrated;
     reg  [8:0] op5_addr;
@@ -191,9 +219,9 @@
         hit5_channel <= grant_channel;
         hit5_code <= grant_data[6:0];
         hit5_coarse <= grant_data[20:7];
-        hit5_two_edge <= grant_data[21];
-        hit5_half <= active_half[grant_channel];
-        hit5_calibrated <= calibrated[grant_channel];
+        hit5_excess <= grant_data[21];
+        hit5_half <= grant_half;
+        hit5_calibrated <= grant_calibrated;
         op5_addr <= engine_take ? engine_addr : {grant_channel, grant_data[6:0]};
     end
 
@@ -400,7 +428,7 @@
     reg  [1:0] hit6_channel;
     reg  [6:0] hit6_code;
     reg [13:0] hit6_coarse;
-    reg        hit6_two_edge;
+    reg        hit6_excess;
     reg        hit6_half;
     reg        hit6_calibrated;
 
@@ -427,7 +455,7 @@
         hit6_channel <= hit5_channel;
         hit6_code <= hit5_code;
         hit6_coarse <= hit5_coarse;
-        hit6_two_edge <= hit5_two_edge;
+        hit6_excess <= hit5_excess;
         hit6_half <= hit5_half;
         hit6_calibrated <= hit5_calibrated;
     end
@@ -439,7 +467,7 @@
     reg  [1:0] hit7_channel;
     reg  [6:0] hit7_code;
     reg [13:0] hit7_coarse;
-    reg        hit7_two_edge;
+    reg        hit7_excess;
     reg        hit7_half;
     reg        hit7_calibrated;
     reg [31:0] table_word;
@@ -464,7 +492,7 @@
         hit7_channel <= hit6_channel;
         hit7_code <= hit6_code;
         hit7_coarse <= hit6_coarse;
-        hit7_two_edge <= hit6_two_edge;
+        hit7_excess <= hit6_excess;
         hit7_half <= hit6_half;
         hit7_calibrated <= hit6_calibrated;
     end
@@ -491,7 +519,7 @@
     reg        word_valid;
     reg  [1:0] word_channel;
     reg [25:0] word_time;
-    reg        word_two_edge;
+    reg        word_excess;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
@@ -512,7 +540,7 @@
     always @(posedge word_clk) begin
         word_channel <= hit7_channel;
         word_time <= hit_time[29:4];
-        word_two_edge <= hit7_two_edge;
+        word_excess <= hit7_excess;
     end
 
     // fifo write (E9)
@@ -529,7 +557,7 @@
         .clk        (clk),
         .write_en   (fifo_write),
         .write_addr ({word_channel, write_ptr[6:0]}),
-        .write_data ({FIRST_CHANNEL[3:2], word_channel, word_time, word_two_edge, lost_pending[word_channel]}),
+        .write_data ({FIRST_CHANNEL[3:2], word_channel, word_time, word_excess, lost_pending[word_channel]}),
         .write_mask (4'b1111),
         .read_en    (fifo_read_en),
         .read_addr  (fifo_read_addr),
diff -ruN a/rtl/tdc_hit_buffer.v b/rtl/tdc_hit_buffer.v
--- a/rtl/tdc_hit_buffer.v
+++ b/rtl/tdc_hit_buffer.v
@@ -3,28 +3,49 @@
     input  wire        rst_n,
     input  wire        scan_en,
     input  wire        hit_valid,
-    input  wire [21:0] hit_data,
+    input  wire [28:0] hit_data,
     input  wire        grant,
     output wire        request,
     output wire [21:0] head_data,
-    output wire        lost
+    output wire        head_first,
+    output wire        head_second,
+    output wire        lost,
+    output wire        lost_double
 );
 
-    reg  [2:0]  count;
-    reg  [1:0]  read_ptr;
-    reg  [1:0]  write_ptr;
-    wire [87:0] entries;
+    reg  [2:0]   count;
+    reg  [1:0]   read_ptr;
+    reg  [1:0]   write_ptr;
+    reg          second_pending;
+    wire [115:0] entries;
 
     wire empty = (count == 3'd0);
     wire full = (count == 3'd4);
-    wire pop = grant & ~empty;
-    wire bypass = grant & empty;
+
+    // head entry
+    // A snapshot with one edge has the same lowest and highest code.
+    wire [28:0] head = empty ? hit_data : entries[29*read_ptr +: 29];
+    wire        head_excess = head[28];
+    wire [6:0]  head_upper_code = head[27:21];
+    wire [13:0] head_coarse = head[20:7];
+    wire [6:0]  head_code = head[6:0];
+    wire        head_double = (head_upper_code != head_code);
+    wire        incoming_double = (hit_data[27:21] != hit_data[6:0]);
+
+    // A snapshot with two edges stays at the head until its second word has
+    // been granted. Arriving at an empty buffer, it is stored while its first
+    // word passes, so that the second word has a place to wait.
+    wire pop = grant & ~empty & (~head_double | second_pending);
+    wire bypass = grant & empty & ~incoming_double;
     wire store = hit_valid & ~bypass;
     wire push = store & (~full | pop);
 
     assign request = ~empty | hit_valid;
-    assign head_data = empty ? hit_data : entries[22*read_ptr +: 22];
+    assign head_first = head_double & ~second_pending;
+    assign head_second = second_pending;
+    assign head_data = {head_excess, head_coarse, head_first ? head_upper_code : head_code};
     assign lost = store & full & ~pop;
+    assign lost_double = lost & incoming_double;
 
     // pointers
     always @(posedge clk or negedge rst_n) begin
@@ -32,6 +53,7 @@
             count <= 3'd0;
             read_ptr <= 2'd0;
             write_ptr <= 2'd0;
+            second_pending <= 1'b0;
         end else begin
             if (push & ~pop)
                 count <= count + 3'd1;
@@ -41,6 +63,10 @@
                 write_ptr <= write_ptr + 2'd1;
             if (pop)
                 read_ptr <= read_ptr + 2'd1;
+            if (pop)
+                second_pending <= 1'b0;
+            else if (grant & head_first)
+                second_pending <= 1'b1;
         end
     end
 
@@ -49,7 +75,7 @@
     generate
         for (i = 0; i < 4; i = i + 1) begin : slots
             wire       entry_clk;
-            reg [21:0] entry;
+            reg [28:0] entry;
 
             tdc_clock_gate u_gate (
                 .clk       (clk),
@@ -61,7 +87,7 @@
             always @(posedge entry_clk)
                 entry <= hit_data;
 
-            assign entries[22*i +: 22] = entry;
+            assign entries[29*i +: 29] = entry;
         end
     endgenerate
 
diff -ruN a/rtl/tdc_top.v b/rtl/tdc_top.v
--- a/rtl/tdc_top.v
+++ b/rtl/tdc_top.v
@@ -107,8 +107,9 @@
     wire [15:0]  channel_enable;
     wire [15:0]  hit_valid;
     wire [111:0] hit_code;
+    wire [111:0] hit_upper_code;
     wire [223:0] hit_coarse;
-    wire [15:0]  hit_two_edge;
+    wire [15:0]  hit_excess;
     wire [15:0]  no_edge;
     wire [15:0]  lane_lost;
 
@@ -120,19 +121,20 @@
             tdc_encoder_lane #(
                 .CHANNELS (CHANNELS_PER_LANE)
             ) u_lane (
-                .clk          (clk_core),
-                .rst_n        (rst_n),
-                .scan_en      (scan_en),
-                .snapshot     (snapshot[128*FIRST +: 128*CHANNELS_PER_LANE]),
-                .strobe       (fe_strobe[FIRST +: CHANNELS_PER_LANE]),
-                .enable       (channel_enable[FIRST +: CHANNELS_PER_LANE]),
-                .count        (count),
-                .hit_valid    (hit_valid[FIRST +: CHANNELS_PER_LANE]),
-                .hit_code     (hit_code[7*FIRST +: 7*CHANNELS_PER_LANE]),
-                .hit_coarse   (hit_coarse[14*FIRST +: 14*CHANNELS_PER_LANE]),
-                .hit_two_edge (hit_two_edge[FIRST +: CHANNELS_PER_LANE]),
-                .no_edge      (no_edge[FIRST +: CHANNELS_PER_LANE]),
-                .lane_lost    (lane_lost[FIRST +: CHANNELS_PER_LANE])
+                .clk            (clk_core),
+                .rst_n          (rst_n),
+                .scan_en        (scan_en),
+                .snapshot       (snapshot[128*FIRST +: 128*CHANNELS_PER_LANE]),
+                .strobe         (fe_strobe[FIRST +: CHANNELS_PER_LANE]),
+                .enable         (channel_enable[FIRST +: CHANNELS_PER_LANE]),
+                .count          (count),
+                .hit_valid      (hit_valid[FIRST +: CHANNELS_PER_LANE]),
+                .hit_code       (hit_code[7*FIRST +: 7*CHANNELS_PER_LANE]),
+                .hit_upper_code (hit_upper_code[7*FIRST +: 7*CHANNELS_PER_LANE]),
+                .hit_coarse     (hit_coarse[14*FIRST +: 14*CHANNELS_PER_LANE]),
+                .hit_excess     (hit_excess[FIRST +: CHANNELS_PER_LANE]),
+                .no_edge        (no_edge[FIRST +: CHANNELS_PER_LANE]),
+                .lane_lost      (lane_lost[FIRST +: CHANNELS_PER_LANE])
             );
         end
     endgenerate
@@ -173,8 +175,9 @@
                 .scan_en        (scan_en),
                 .hit_valid      (hit_valid[4*group +: 4]),
                 .hit_code       (hit_code[28*group +: 28]),
+                .hit_upper_code (hit_upper_code[28*group +: 28]),
                 .hit_coarse     (hit_coarse[56*group +: 56]),
-                .hit_two_edge   (hit_two_edge[4*group +: 4]),
+                .hit_excess     (hit_excess[4*group +: 4]),
                 .no_edge        (no_edge[4*group +: 4]),
                 .lane_lost      (lane_lost[4*group +: 4]),
                 .cal_log2       (cal_log2),
diff -ruN a/rtl/tdc_upper_edge_encoder.v b/rtl/tdc_upper_edge_encoder.v
--- a/rtl/tdc_upper_edge_encoder.v
+++ b/rtl/tdc_upper_edge_encoder.v
@@ -0,0 +1,27 @@
+module tdc_upper_edge_encoder (
+    input  wire [127:0] corrected,
+    output reg  [6:0]   code
+);
+
+reg [127:0] node_found;
+reg [895:0] node_code;
+integer level;
+integer node;
+
+always @* begin
+    // edge positions, with b[128] = 0
+    node_found = corrected & ~{1'b0, corrected[127:1]};
+    node_code = 896'd0;
+
+    // pairwise tree, the upper half wins
+    for (level = 0; level < 7; level = level + 1) begin
+        for (node = 0; node < (64 >> level); node = node + 1) begin
+            node_code[7*node +: 7] = node_found[2*node+1] ? (node_code[14*node+7 +: 7] | (7'd1 << level)) : node_code[14*node +: 7];
+            node_found[node] = node_found[2*node] | node_found[2*node+1];
+        end
+    end
+
+    code = node_code[6:0];
+end
+
+endmodule
