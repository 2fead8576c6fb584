--- a/tb/ucu_ref_pkg.sv
+++ b/tb/ucu_ref_pkg.sv
@@ -67,6 +67,11 @@
     return key_with_fold(h, upper);
   endfunction
 
+  // End marker: the slice's spill words since its last marker or the core reset, modulo 2^16
+  function automatic logic [63:0] end_marker(int words);
+    return {48'h0, 16'(words)};
+  endfunction
+
   // Register decode
   typedef enum int {ACCESS_ERROR, ACCESS_LOCAL, ACCESS_CORE} access_t;
 
--- a/tb/ucu_tb.sv
+++ b/tb/ucu_tb.sv
@@ -262,6 +262,7 @@
   int spill_stretch_left = 0;
   bit res_level = 1'b1;
   bit spill_level = 1'b1;
+  int spill_every = 0;
 
   stream_model streams [SLICES][$];
   stream_model current [SLICES];
@@ -279,6 +280,14 @@
   logic [3:0] saturated_maybe = '0;
   logic [63:0] preloads [SLICES][$];
 
+  // End markers
+  int marker_words [SLICES];
+  logic [15:0] marker_log [SLICES][$];
+  int markers_checked = 0;
+  int markers_waited = 0;
+  int spill_turns = 0;
+  int spill_previous = 0;
+
   // Reset tracking
   longint core_fall_clk = 0;
   longint core_rise_clk = 0;
@@ -324,6 +333,7 @@
       count_keys[s] = '0;
       count_spills[s] = '0;
       count_streams[s] = '0;
+      marker_words[s] = 0;
       for (int w = 0; w < 4; w++)
         count_at_fall[s][w] = '0;
       ready_since_rise[s] = 1'b0;
@@ -412,6 +422,7 @@
       count_at_fall[s][3] = count_streams[s];
       streams[s].delete();
       preloads[s].delete();
+      marker_words[s] = 0;
       current[s] = null;
       draining[s] = 1'b0;
       drain_pending[s] = 1'b0;
@@ -590,11 +601,18 @@
       stream_model stream;
       s = int'(spill_slice);
       stream = stream_for_spill(s);
+      if (s != spill_previous)
+        spill_turns++;
+      spill_previous = s;
       if (stream == null) begin
         fail($sformatf("spill word %016h (last %0b) from slice %0d, which has no stream in progress", spill_data, spill_last, s));
       end else if (spill_last) begin
-        if (spill_data !== 64'h0)
-          fail($sformatf("end marker of %s carries %016h", stream.name(), spill_data));
+        if (spill_data !== end_marker(marker_words[s]))
+          fail($sformatf("end marker of %s carries %016h, expected %016h after %0d spill words", stream.name(),
+                         spill_data, end_marker(marker_words[s]), marker_words[s]));
+        marker_log[s].push_back(spill_data[15:0]);
+        marker_words[s] = 0;
+        markers_checked++;
         if (!stream.closed)
           fail($sformatf("end marker of %s before its last vector was accepted", stream.name()));
         stream.spill_done = 1'b1;
@@ -602,8 +620,11 @@
         stream.add_spill(spill_data);
         flush_errors(stream);
         count_spills[s]++;
+        marker_words[s]++;
       end
     end
+    if (!lost && rst_n && spill_valid === 1'b1 && spill_last === 1'b1 && !spill_ready)
+      markers_waited++;
     spill_pending = !lost && rst_n && spill_valid === 1'b1 && !spill_ready;
     spill_held = {spill_data, spill_slice, spill_last};
 
@@ -643,7 +664,10 @@
 
     // Sinks
     res_ready <= next_ready(res_ready_percent, res_stretch, res_stretch_left, res_level);
-    spill_ready <= next_ready(spill_ready_percent, spill_stretch, spill_stretch_left, spill_level);
+    if (spill_every > 0)
+      spill_ready <= clk_edges % spill_every == 0;
+    else
+      spill_ready <= next_ready(spill_ready_percent, spill_stretch, spill_stretch_left, spill_level);
   end
 
   // ---------------------------------------------------------------------------
@@ -1121,6 +1145,7 @@
     spill_ready_percent = 100;
     res_stretch = 0;
     spill_stretch = 0;
+    spill_every = 0;
   endfunction
 
   // Reads every counter when no traffic is moving and compares with the bench's counts
@@ -2428,6 +2453,172 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // 14. End marker counts
+
+  // A stream with the given number of spill words: a vector of residents, one in each bank,
+  // then their rivals, eight to a vector
+  function automatic void queue_spilling_stream(int slice, int words);
+    int index_of_bank [BANKS];
+    int left;
+    int upper;
+    for (int b = 0; b < BANKS; b++)
+      index_of_bank[b] = traffic.below(ENTRIES);
+    source[slice].push_back(traffic.collide_vector(index_of_bank, 16'h0, words == 0));
+    left = words;
+    upper = 1;
+    while (left > 0) begin
+      vector_t vector;
+      int lanes;
+      lanes = left < LANES ? left : LANES;
+      vector = traffic.collide_vector(index_of_bank, 16'(upper), left == lanes);
+      vector.mask = 8'((1 << lanes) - 1);
+      source[slice].push_back(vector);
+      left -= lanes;
+      upper++;
+    end
+  endfunction
+
+  task automatic expect_markers(int slice, int want [$], string when);
+    string seen;
+    string wanted;
+    bit same;
+    same = marker_log[slice].size() == want.size();
+    seen = "";
+    wanted = "";
+    for (int i = 0; i < marker_log[slice].size(); i++) begin
+      seen = {seen, $sformatf(" %0d", marker_log[slice][i])};
+      if (same && int'(marker_log[slice][i]) != want[i])
+        same = 1'b0;
+    end
+    foreach (want[i])
+      wanted = {wanted, $sformatf(" %0d", want[i])};
+    if (!same)
+      fail($sformatf("%s: slice %0d end markers counted%s, expected%s", when, slice, seen, wanted));
+    marker_log[slice].delete();
+  endtask
+
+  task automatic test_marker_counts();
+    sinks_ready();
+    for (int s = 0; s < SLICES; s++)
+      marker_log[s].delete();
+
+    // No spill word, and exactly one
+    for (int v = 0; v < 20; v++)
+      source[0].push_back(traffic.spread_vector(v == 19));
+    source[1].push_back(traffic.empty_vector(1'b1));
+    queue_spilling_stream(2, 1);
+    queue_spilling_stream(3, 1);
+    queue_spilling_stream(3, 0);
+    wait_idle(5000, "streams of none and one spill word");
+    expect_markers(0, '{0}, "a stream without spills");
+    expect_markers(1, '{0}, "an empty stream");
+    expect_markers(2, '{1}, "a stream with one spill");
+    expect_markers(3, '{1, 0}, "one spill, then none");
+
+    // Slices 0 and 1 drain with spill_ready low, so that each end marker waits behind the
+    // slice's spill words and the next stream's words behind it. The port then takes one
+    // word in every four cycles, and the slices take turns on it.
+    spill_ready_percent = 0;
+    queue_spilling_stream(0, 5);
+    queue_spilling_stream(0, 3);
+    queue_spilling_stream(1, 7);
+    queue_spilling_stream(1, 2);
+    begin
+      int cycles;
+      int first [2];
+      for (int s = 0; s < 2; s++)
+        first[s] = stream_number[s];
+      cycles = 0;
+      while (cycles < 3000 && !(stream_number[0] >= first[0] + 2 && stream_number[1] >= first[1] + 2 &&
+                                oldest_drained(0) && oldest_drained(1))) begin
+        @(posedge clk);
+        cycles++;
+      end
+      if (cycles >= 3000)
+        fail("with spill_ready low, the first streams of slices 0 and 1 did not drain and the next did not start");
+    end
+    clk_cycles(100);
+    markers_waited = 0;
+    spill_turns = 0;
+    spill_every = 4;
+    wait_idle(5000, "two slices behind spill_ready");
+    if (markers_waited == 0 || spill_turns < 4)
+      fail($sformatf("bench: %0d end markers waited on spill_ready, and the port changed slices %0d times",
+                     markers_waited, spill_turns));
+    expect_markers(0, '{5, 3}, "slice 0 behind spill_ready");
+    expect_markers(1, '{7, 2}, "slice 1 behind spill_ready");
+    sinks_ready();
+    check_counters("after end markers of none, one and a few words");
+  endtask
+
+  task automatic test_marker_wrap();
+    sinks_ready();
+    marker_log[1].delete();
+
+    // 65,539 words, 3 past the wrap, then a short stream to show the restart
+    queue_spilling_stream(1, 8192 * LANES + 3);
+    queue_spilling_stream(1, 4);
+    wait_idle(100000, "a stream of 65,539 spill words");
+    expect_markers(1, '{3, 4}, "after the count wrapped");
+    check_counters("after the count wrapped");
+  endtask
+
+  task automatic test_marker_clears();
+    bit clearing_seen;
+    logic resp;
+    int cycles;
+    sinks_ready();
+
+    // Core reset while slice 0's words leave and its vectors are still coming. A vector
+    // that the port holds may be taken after the reset, as the first of a stream with no spill.
+    queue_spilling_stream(0, 600);
+    cycles = 0;
+    while (marker_words[0] < 150 && cycles < 3000) begin
+      @(posedge clk);
+      cycles++;
+    end
+    #(0.01);
+    if (marker_words[0] < 150 || current[0] == null || source[0].size() < 2)
+      fail($sformatf("bench: slice 0 sent %0d spill words before the reset, with %0d vectors of its stream to go",
+                     marker_words[0], source[0].size()));
+    while (source[0].size() > 1)
+      void'(source[0].pop_back());
+    wait_until(off_edge($realtime + 0.21));
+    core_reset(core_reset_min());
+    hclk_cycles(1);
+    wait_ready(clearing_seen);
+    marker_log[0].delete();
+    source[0].push_back(traffic.empty_vector(1'b1));
+    queue_spilling_stream(0, 2);
+    wait_idle(5000, "streams after a core reset");
+    expect_markers(0, '{0, 2}, "after a core reset in mid-stream");
+    check_counters("after a core reset in mid-stream");
+
+    // COMMAND bit 0 while slice 2 is stopped by spill_ready in mid-stream
+    marker_log[2].delete();
+    queue_spilling_stream(2, 1000);
+    cycles = 0;
+    while (marker_words[2] < 200 && cycles < 3000) begin
+      @(posedge clk);
+      cycles++;
+    end
+    spill_ready_percent = 0;
+    clk_cycles(600);
+    if (marker_words[2] < 200 || current[2] == null || source[2].size() == 0)
+      fail($sformatf("bench: slice 2 sent %0d spill words before the COMMAND clear, with %0d vectors of its stream to go",
+                     marker_words[2], source[2].size()));
+    ahb_write(ADDR_COMMAND, 32'h1, resp);
+    if (resp !== 1'b0)
+      fail("COMMAND clear got ERROR");
+    clear_bench_counters();
+    check_counters("after a COMMAND clear in mid-stream");
+    spill_ready_percent = 100;
+    wait_idle(10000, "a stream across a COMMAND clear");
+    expect_markers(2, '{1000}, "across a COMMAND clear");
+    check_counters("after a stream across a COMMAND clear");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run
 
   function automatic int name_hash(string text);
@@ -2454,6 +2645,7 @@
       "reset_fabric": watchdog_ns = 250000.0;
       "random": watchdog_ns = 150000.0;
       "spill": watchdog_ns = 150000.0;
+      "marker_wrap": watchdog_ns = 200000.0;
       default: watchdog_ns = 80000.0;
     endcase
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
@@ -2484,11 +2676,15 @@
       "random": test_random();
       "streams": test_streams();
       "saturation": test_saturation();
+      "marker_counts": test_marker_counts();
+      "marker_wrap": test_marker_wrap();
+      "marker_clears": test_marker_clears();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle(20000, "end of test");
     clk_cycles(20);
-    $display("%0d streams checked, %0d clk cycles, sort order %0d", streams_checked, clk_edges, stream_model::sort_order);
+    $display("%0d streams checked, %0d end markers checked, %0d clk cycles, sort order %0d", streams_checked, markers_checked,
+             clk_edges, stream_model::sort_order);
     finish_run();
   end
 
