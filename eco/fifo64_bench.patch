diff -ruN a/tb/tdc_tb.sv b/tb/tdc_tb.sv
--- a/tb/tdc_tb.sv
+++ b/tb/tdc_tb.sv
@@ -8,7 +8,7 @@
   localparam int SHAPE_CONSTANT = 2;
   localparam int SHAPE_EMPTY = 3;
 
-  localparam bit [31:0] BLOCK_ID = METAL_ID;
+  localparam bit [31:0] BLOCK_ID = FIFO64_ID;
 
   localparam int CH_STATUS = 'h00;
   localparam int HIT_COUNT = 'h04;
@@ -2529,6 +2529,535 @@
     data = result.data;
   endtask
 
+  // shallow-FIFO derivative
+
+  localparam int FIFO_PART_FILL = 0;
+  localparam int FIFO_PART_EDGE = 1;
+  localparam int FIFO_PART_SLOTS = 2;
+  localparam int FIFO_PART_CALIBRATE = 3;
+  localparam int FIFO_PART_RESET = 4;
+  localparam int FIFO_PART_STATUS = 5;
+
+  // A run of the derivative chains up to two parts, each after a core reset of its own
+  task automatic run_fifo_parts(realtime limit_ns, int first, int second = -1);
+    int parts [2];
+    parts = '{first, second};
+    start_run(limit_ns);
+    for (int i = 0; i < 2; i++) begin
+      if (parts[i] < 0)
+        continue;
+      if (i > 0) begin
+        pulse_reset(1, 0);
+        wait_cycles(2);
+      end
+      bound_cycles = 0;
+      ready_rate = 256;
+      for (int c = 0; c < CHANNELS; c++)
+        count_exact[c] = 0;
+      case (parts[i])
+        FIFO_PART_FILL: fifo_fill();
+        FIFO_PART_EDGE: fifo_edge();
+        FIFO_PART_SLOTS: fifo_slots();
+        FIFO_PART_CALIBRATE: fifo_calibrate();
+        FIFO_PART_RESET: fifo_reset();
+        default: fifo_status();
+      endcase
+    end
+    finish_run();
+  endtask
+
+  // returns just after core edge n, before the front end and ro_ready are driven for the cycle
+  task automatic at_edge(longint n);
+    if (cycle > n)
+      fail($sformatf("edge %0d planned at cycle %0d", n, cycle));
+    while (cycle < n) begin
+      @(posedge clk_core);
+      #(core_period * 0.05);
+    end
+  endtask
+
+  // After a register access or a wait on clk_core, the edge count can lag by one at the
+  // instant of an edge, so hits are planned from just after the next edge.
+  task automatic align();
+    @(posedge clk_core);
+    #(core_period * 0.05);
+  endtask
+
+  // ro_ready high for core edge t alone
+  task automatic single_beat(longint t);
+    longint earlier;
+    at_edge(t - 1);
+    ready_rate = 256;
+    earlier = words_out;
+    at_edge(t);
+    ready_rate = 0;
+    if (words_out != earlier + 1)
+      fail($sformatf("%0d words in the single beat at edge %0d (cycle %0d)", words_out - earlier, t, cycle));
+  endtask
+
+  function automatic bit [127:0] any_code();
+    return thermometer(rng.range(0, 127));
+  endfunction
+
+  // a lone hit on every channel, so that each lost flag still owed shows on a word
+  task automatic flush_flags();
+    for (int c = 0; c < CHANNELS; c++) begin
+      hit(c, any_code());
+      wait_cycles(1);
+    end
+    drain();
+  endtask
+
+  task automatic check_flags(bit [15:0] channels = 16'hffff);
+    for (int c = 0; c < CHANNELS; c++) begin
+      string reason;
+      if (!channels[c])
+        continue;
+      reason = model[c].check_flags_exact();
+      if (reason != "")
+        fail(reason);
+    end
+  endtask
+
+  task automatic expect_lost(int c, int unsigned lost, string what);
+    expect_read(channel_address(c, LOST_COUNT), lost, $sformatf("LOST_COUNT %0d %s", c, what));
+  endtask
+
+  // hits whose outcome the bench planned, checked once the link has drained
+  longint planned_e0 [$];
+  int planned_channel [$];
+  bit planned_written [$];
+
+  task automatic planned_hit(int c, longint e0, bit written);
+    at_edge(e0);
+    hit(c, any_code());
+    planned_e0.push_back(e0);
+    planned_channel.push_back(c);
+    planned_written.push_back(written);
+  endtask
+
+  task automatic check_planned();
+    foreach (planned_e0[i]) begin
+      if (model[planned_channel[i]].arrived(planned_e0[i]) != planned_written[i])
+        fail($sformatf("channel %0d: hit at E0=%0d %s, expected %s", planned_channel[i], planned_e0[i],
+                       planned_written[i] ? "lost" : "written", planned_written[i] ? "written" : "lost"));
+    end
+    planned_e0.delete();
+    planned_channel.delete();
+    planned_written.delete();
+  endtask
+
+  // With the link stalled, channel 4g fills its FIFO and every place on the way to
+  // the link, so that the drain of group g stops. Channel 4g + 1 then gets 65 hits and
+  // 4g + 2 gets 64, one each every other cycle, and each FIFO holds every word until
+  // it is full.
+  task automatic fifo_fill();
+    tdc_fifo_model expected [CHANNELS];
+    wait_clear_done();
+    for (int c = 0; c < CHANNELS; c++) begin
+      count_exact[c] = 1;
+      expected[c] = new();
+    end
+    ready_rate = 0;
+    for (int i = 0; i < 100; i++) begin
+      for (int g = 0; g < 4; g++)
+        hit(4 * g, any_code());
+      wait_cycles(1);
+    end
+    wait_cycles(20);
+    for (int g = 0; g < 4; g++) begin
+      bit [31:0] lost;
+      read_value(channel_address(4 * g, LOST_COUNT), lost);
+      $display("channel %0d: %0d of 100 hits lost with the link stalled, %0d words beyond its FIFO", 4 * g, lost, 100 - FIFO_DEPTH - lost);
+      if (lost == 0)
+        fail($sformatf("channel %0d lost none of 100 hits with the link stalled", 4 * g));
+    end
+
+    align();
+    for (int i = 0; i < 2 * FIFO_DEPTH; i++) begin
+      longint e0;
+      e0 = cycle + 1;
+      for (int g = 0; g < 4; g++) begin
+        int c;
+        c = 4 * g + 1 + i % 2;
+        planned_hit(c, e0, !expected[c].step(1, 0));
+      end
+    end
+    wait_cycles(20);
+    for (int g = 0; g < 4; g++) begin
+      expect_lost(4 * g + 1, 0, "after 64 hits with the link stalled");
+      expect_lost(4 * g + 2, 0, "after 64 hits with the link stalled");
+    end
+    begin
+      longint e0;
+      align();
+      e0 = cycle;
+      for (int g = 0; g < 4; g++)
+        planned_hit(4 * g + 1, e0, !expected[4 * g + 1].step(1, 0));
+    end
+    wait_cycles(20);
+    for (int g = 0; g < 4; g++) begin
+      expect_lost(4 * g + 1, 1, "after 65 hits with the link stalled");
+      expect_lost(4 * g + 2, 0, "with 64 words in its FIFO");
+    end
+
+    // the next word written after the loss carries the flag
+    ready_rate = 256;
+    drain();
+    begin
+      longint e0;
+      align();
+      e0 = cycle;
+      for (int g = 0; g < 4; g++)
+        planned_hit(4 * g + 1, e0, 1);
+    end
+    drain();
+    check_planned();
+    flush_flags();
+    check_flags();
+    check_channels();
+  endtask
+
+  // With channel c alone in its group and the link stalled, c fills its FIFO and the
+  // places on the way to the link
+  task automatic fill_alone(int c);
+    bit [31:0] lost_before;
+    bit [31:0] lost_after;
+    read_value(channel_address(c, LOST_COUNT), lost_before);
+    ready_rate = 0;
+    for (int i = 0; i < 90; i++) begin
+      hit(c, any_code());
+      wait_cycles(1);
+    end
+    wait_cycles(30);
+    read_value(channel_address(c, LOST_COUNT), lost_after);
+    if (lost_after == lost_before)
+      fail($sformatf("channel %0d lost none of 90 hits with the link stalled", c));
+  endtask
+
+  // A single beat lets the drain read one word of the full FIFO. A hit written at the
+  // edge of that read finds 64 words and is lost, and one written at the next edge
+  // finds 63. The run learns the edge of the read from a hit in every cycle around the
+  // beat, then writes hits at that edge with 64 and with 63 words in the FIFO.
+  task automatic fifo_edge_channel(int c);
+    longint t;
+    longint burst [$];
+    longint written [$];
+    longint offset;
+    longint read_edge;
+    tdc_fifo_model expected;
+
+    // 64 words and a hit in every cycle through one beat: only one hit is written
+    fill_alone(c);
+    t = cycle + 30;
+    fork
+      single_beat(t);
+      for (longint e0 = t - 20; e0 <= t + 20; e0++) begin
+        at_edge(e0);
+        hit(c, any_code());
+        burst.push_back(e0);
+      end
+    join
+    wait_cycles(30);
+    ready_rate = 256;
+    drain();
+    foreach (burst[i])
+      if (model[c].arrived(burst[i]))
+        written.push_back(burst[i]);
+    if (written.size() != 1) begin
+      fail($sformatf("channel %0d: %0d of %0d hits written with 64 words and one beat", c, written.size(), burst.size()));
+      return;
+    end
+    offset = written[0] + 9 - 1 - t;
+    $display("channel %0d: the drain reads %0d edges after a single beat", c, offset);
+
+    // 64 words, hits written at the read's edge and at the next one, and one more later
+    fill_alone(c);
+    expected = new(FIFO_DEPTH);
+    t = cycle + 30;
+    read_edge = t + offset;
+    fork
+      single_beat(t);
+      begin
+        planned_hit(c, read_edge - 9, !expected.step(1, 1));
+        planned_hit(c, read_edge - 8, !expected.step(1, 0));
+        planned_hit(c, read_edge + 10, !expected.step(1, 0));
+      end
+    join
+
+    // one read alone, then 63 words at the read's edge with a hit written there; the
+    // FIFO then holds 63, so of two hits later the first is written and the second lost
+    wait_cycles(20);
+    align();
+    single_beat(cycle + 2);
+    void'(expected.step(0, 1));
+    wait_cycles(20);
+    t = cycle + 30;
+    read_edge = t + offset;
+    fork
+      single_beat(t);
+      begin
+        planned_hit(c, read_edge - 9, !expected.step(1, 1));
+        planned_hit(c, read_edge + 10, !expected.step(1, 0));
+        planned_hit(c, read_edge + 11, !expected.step(1, 0));
+      end
+    join
+    if (expected.words != FIFO_DEPTH)
+      fail($sformatf("the FIFO model holds %0d words at the end", expected.words));
+    wait_cycles(20);
+    ready_rate = 256;
+    drain();
+    check_planned();
+  endtask
+
+  task automatic fifo_edge();
+    wait_clear_done();
+    for (int c = 0; c < CHANNELS; c++)
+      count_exact[c] = 1;
+    fifo_edge_channel(1);
+    fifo_edge_channel(14);
+    fifo_edge_channel(10);
+    flush_flags();
+    check_flags();
+    check_channels();
+  endtask
+
+  // The four channels of groups 0 and 2 take turns at a hit per cycle in each group, in
+  // rounds of up to 64 hits a channel with the link stalled or slow, so that every
+  // channel holds words in its FIFO at once and each slot index wraps at 64 at least
+  // four times. A round that follows a partial drain overfills some FIFOs, so hits are
+  // also lost at every pointer position.
+  task automatic fifo_slots();
+    int group_of [2] = '{0, 2};
+    wait_clear_done();
+    for (int c = 0; c < CHANNELS; c++)
+      count_exact[c] = 1;
+    for (int round = 0; round < 8; round++) begin
+      int left [CHANNELS];
+      int turn [2];
+      bit busy;
+      for (int c = 0; c < CHANNELS; c++)
+        left[c] = 0;
+      foreach (group_of[k])
+        for (int c = 4 * group_of[k]; c < 4 * group_of[k] + 4; c++)
+          left[c] = rng.range(52, 64);
+      turn = '{0, 0};
+      ready_rate = (round % 3 == 1) ? 48 : 0;
+      busy = 1;
+      while (busy) begin
+        busy = 0;
+        foreach (group_of[k]) begin
+          for (int step = 0; step < 4; step++) begin
+            int c;
+            c = 4 * group_of[k] + (turn[k] + step) % 4;
+            if (left[c] > 0) begin
+              hit(c, any_code());
+              left[c]--;
+              turn[k] = (c + 1) % 4;
+              busy = 1;
+              break;
+            end
+          end
+        end
+        wait_cycles(1);
+      end
+      wait_cycles(10);
+      ready_rate = 256;
+      if (round % 2 == 0)
+        drain();
+      else
+        wait_cycles(rng.range(20, 60));
+    end
+    drain();
+    foreach (group_of[k])
+      for (int c = 4 * group_of[k]; c < 4 * group_of[k] + 4; c++) begin
+        model[c].close_pending();
+        $display("channel %0d: %0d words, slot index wrapped %0d times, %0d hits lost", c, model[c].received,
+                 model[c].received / FIFO_DEPTH, model[c].missing_e0.size());
+        if (model[c].received < 4 * FIFO_DEPTH)
+          fail($sformatf("channel %0d: only %0d words through its FIFO", c, model[c].received));
+      end
+
+    // Every slot of both macros full at once. Channel 4g fills its FIFO and stops the
+    // drain, then 4g + 1 to 4g + 3 take 65 hits each in turns, and only the last is lost.
+    begin
+      tdc_fifo_model expected [CHANNELS];
+      ready_rate = 0;
+      for (int i = 0; i < 100; i++) begin
+        foreach (group_of[k])
+          hit(4 * group_of[k], any_code());
+        wait_cycles(1);
+      end
+      wait_cycles(20);
+      for (int c = 0; c < CHANNELS; c++)
+        expected[c] = new();
+      align();
+      for (int i = 0; i < 3 * (FIFO_DEPTH + 1); i++) begin
+        longint e0;
+        e0 = cycle + 1;
+        foreach (group_of[k]) begin
+          int c;
+          c = 4 * group_of[k] + 1 + i % 3;
+          planned_hit(c, e0, !expected[c].step(1, 0));
+        end
+      end
+      wait_cycles(20);
+      ready_rate = 256;
+      drain();
+      check_planned();
+    end
+    flush_flags();
+    check_flags();
+    check_channels();
+  endtask
+
+  // With the link stalled, channel 8 hits in two cycles of three and channel 9 in the
+  // third, so that the group takes a hit in every cycle and both FIFOs are full long
+  // before channel 8 counts to 2^8. The lost hits count, and the engine runs with both
+  // FIFOs full. Channel 9 then counts to 2^8 and calibrates, with channel 8 hitting in
+  // one cycle of three.
+  task automatic fifo_calibrate();
+    longint stop;
+    write_register(16'h0008, 32'h0000_0108);
+    wait_clear_done();
+    for (int c = 0; c < CHANNELS; c++)
+      count_exact[c] = 1;
+    bound_cycles = 1024 + 24;
+    ready_rate = 0;
+    stop = NEVER;
+    for (int i = 0; cycle < stop; i++) begin
+      hit(i % 3 == 2 ? 9 : 8, any_code());
+      if (model[8].waiting && stop == NEVER)
+        stop = cycle + 200;
+      wait_cycles(1);
+    end
+    wait_calibrated(8, 3000);
+    model[8].start_count(cal_log2);
+    for (int c = 8; c < 10; c++) begin
+      bit [31:0] lost;
+      read_value(channel_address(c, LOST_COUNT), lost);
+      if (lost == 0)
+        fail($sformatf("channel %0d lost no hit while channel 8 calibrated with the link stalled", c));
+    end
+    if (!model[9].counting)
+      fail("channel 9 reached its count before channel 8 had calibrated");
+    stop = NEVER;
+    for (int i = 0; cycle < stop; i++) begin
+      if (i % 3 < 2)
+        hit(i % 3 == 0 ? 9 : 8, any_code());
+      if (model[9].waiting && stop == NEVER)
+        stop = cycle + 300;
+      wait_cycles(1);
+    end
+    wait_calibrated(9, 3000);
+    model[9].start_count(cal_log2);
+
+    // the link drains, and the first words after the swaps carry the lost flag
+    ready_rate = 256;
+    drain();
+    for (int i = 0; i < 40; i++) begin
+      hit(8 + i % 2, any_code());
+      wait_cycles(2);
+    end
+    drain();
+    check_table(8, 1);
+    check_table(9, 1);
+    check_flags(16'h0300);
+    check_channels();
+  endtask
+
+  // Each reset alone and both together while the link is stalled, with one channel of
+  // every group at a hit in most cycles and its FIFO full. After a core reset the FIFO
+  // of channel 5 holds exactly 64 words again once channel 4 has stopped the drain, and
+  // after a bus reset alone it still holds the 64 that it had.
+  task automatic fifo_reset();
+    wait_clear_done();
+    for (int kind = 0; kind < 3; kind++) begin
+      bit core;
+      bit axi;
+      tdc_fifo_model expected;
+      core = kind != 1;
+      axi = kind != 0;
+      ready_rate = 0;
+      for (int c = 0; c < CHANNELS; c++)
+        generate_hits(c, (c % 5 == 0) ? 200 : 12, SHAPE_MIXED, 0, 127, -1);
+      wait_cycles(rng.range(250, 350));
+      stop_one(5);
+      pulse_reset(core, axi);
+      wait_cycles(rng.range(20, 60));
+      stop_generators();
+      wait_cycles(20);
+      expected = new(core ? 0 : FIFO_DEPTH);
+      if (core) begin
+        for (int i = 0; i < 100; i++) begin
+          hit(4, any_code());
+          wait_cycles(1);
+        end
+        wait_cycles(20);
+      end
+      align();
+      for (int i = 0; i < (core ? FIFO_DEPTH + 1 : 1); i++)
+        planned_hit(5, cycle + 1, !expected.step(1, 0));
+      wait_cycles(20);
+      ready_rate = 256;
+      drain();
+      flush_flags();
+      check_planned();
+      if (core)
+        wait_clear_done();
+      check_channels(0);
+    end
+  endtask
+
+  // ID and ALL_CALIBRATED, with the calibrating channels' FIFOs full
+  task automatic fifo_status();
+    expect_read(16'h0000, FIFO64_ID, "ID");
+    expect_read(16'h0003, FIFO64_ID, "ID at 0x0003");
+    expect_read(16'h000c, 32'h0000_0000, "STATUS in the sweep");
+    write_register(16'h0004, 32'h0000_0000);
+    expect_read(16'h000c, 32'h0000_0002, "STATUS with every channel disabled", 32'hffff_fffe);
+    write_register(16'h0004, 32'h0000_ffff);
+    write_register(16'h0008, 32'h0000_0108);
+    wait_clear_done();
+    bound_cycles = 1024 + 24;
+    for (int c = 0; c < CHANNELS; c++)
+      count_exact[c] = 1;
+    ready_rate = 0;
+    for (int i = 0; i < 2; i++) begin
+      int c;
+      c = 13 - i;
+      generate_hits(c, 256, SHAPE_CLEAN, 0, 127, -1);
+      while (!model[c].waiting)
+        @(posedge clk_core);
+      stop_one(c);
+      wait_calibrated(c, 3000);
+      model[c].start_count(cal_log2);
+      if (i == 0) begin
+        set_enable_and_check_status(16'h2000);
+        set_enable_and_check_status(16'h3000);
+        set_enable_and_check_status(16'h0000);
+        set_enable_and_check_status(16'h2001);
+        write_register(16'h0004, 32'h0000_ffff);
+      end
+    end
+    set_enable_and_check_status(16'h3000);
+    set_enable_and_check_status(16'h7000);
+    set_enable_and_check_status(16'hffff);
+    expect_read(16'h0000, FIFO64_ID, "ID after the calibrations");
+    ready_rate = 256;
+    drain();
+    check_table(12, 3);
+    check_table(13, 3);
+    flush_flags();
+    check_flags();
+    check_channels();
+  endtask
+
+  task automatic set_enable_and_check_status(bit [15:0] enable);
+    write_register(16'h0004, {16'h0, enable});
+    expect_read(16'h000c, status_word(calibrated_channels(), channel_enable, 1'b1), $sformatf("STATUS with CHANNEL_ENABLE %04h", enable));
+  endtask
+
   // dispatch
 
   initial begin
@@ -2606,6 +3135,9 @@
       "reset": test_reset();
       "reset_transfer": test_reset_transfer();
       "reset_assert": test_reset_assert();
+      "fifo_depth": run_fifo_parts(8_000_000, FIFO_PART_FILL, FIFO_PART_EDGE);
+      "fifo_slots": run_fifo_parts(8_000_000, FIFO_PART_SLOTS, FIFO_PART_CALIBRATE);
+      "fifo_reset": run_fifo_parts(8_000_000, FIFO_PART_RESET, FIFO_PART_STATUS);
       default: begin
         fail($sformatf("no test named %s", test_name));
         finish_run();
