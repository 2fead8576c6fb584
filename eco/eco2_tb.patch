--- a/tb/ucu_ref_pkg.sv
+++ b/tb/ucu_ref_pkg.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] ADDR_COMMAND = 12'h008;
   localparam logic [11:0] ADDR_SATURATED = 12'h00c;
   localparam logic [11:0] ADDR_COUNTERS = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h5543_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5543_0002;
 
   // Table preload, taken by the loader bound into every bank's register file
   int preload_slice;
@@ -67,9 +67,10 @@
     return key_with_fold(h, upper);
   endfunction
 
-  // End marker: the slice's spill words since its last marker or the core reset, modulo 2^16
+  // End marker: the flag in bit 63, and the slice's spill words since its last marker or the
+  // core reset, modulo 2^16
   function automatic logic [63:0] end_marker(int words);
-    return {48'h0, 16'(words)};
+    return {1'b1, 47'h0, 16'(words)};
   endfunction
 
   // Register decode
--- a/tb/ucu_tb.sv
+++ b/tb/ucu_tb.sv
@@ -288,6 +288,13 @@
   int spill_turns = 0;
   int spill_previous = 0;
 
+  // Consumer queues, one per slice, of the spill port's words sorted by spill_slice. A word
+  // with bit 63 set ends each stream.
+  logic [63:0] slice_queue [SLICES][$];
+  int queue_ends [SLICES][$];
+  int flag_cycles = 0;
+  int flag_high_idle = 0;
+
   // Reset tracking
   longint core_fall_clk = 0;
   longint core_rise_clk = 0;
@@ -423,6 +430,7 @@
       streams[s].delete();
       preloads[s].delete();
       marker_words[s] = 0;
+      slice_queue[s].delete();
       current[s] = null;
       draining[s] = 1'b0;
       drain_pending[s] = 1'b0;
@@ -468,6 +476,42 @@
     return level;
   endfunction
 
+  // A word with bit 63 set ends the stream in its slice's queue. Its count must match the
+  // words in front of it, and those must be the words of the slice's oldest stream whose
+  // end marker the bench has not seen yet.
+  function automatic void end_queued_stream(int slice);
+    logic [63:0] end_word;
+    stream_model stream;
+    int words;
+    end_word = slice_queue[slice].pop_back();
+    words = slice_queue[slice].size();
+    if (end_word !== end_marker(words))
+      fail($sformatf("slice %0d queue: end word %016h after %0d words, expected %016h", slice, end_word, words,
+                     end_marker(words)));
+    stream = stream_for_spill(slice);
+    if (stream != null && stream.received_spills.size() != words) begin
+      fail($sformatf("slice %0d queue: bit 63 ended a stream of %0d words, but %s has %0d", slice, words,
+                     stream.name(), stream.received_spills.size()));
+    end else if (stream != null) begin
+      for (int i = 0; i < words; i++) begin
+        if (slice_queue[slice][i] !== stream.received_spills[i]) begin
+          fail($sformatf("slice %0d queue: word %0d is %016h, but %s has %016h", slice, i, slice_queue[slice][i],
+                         stream.name(), stream.received_spills[i]));
+          break;
+        end
+      end
+    end
+    queue_ends[slice].push_back(words);
+    slice_queue[slice].delete();
+  endfunction
+
+  // Every queued word must be followed by its stream's end word
+  function automatic void check_queues(string when);
+    for (int s = 0; s < SLICES; s++)
+      if (slice_queue[s].size() > 0)
+        fail($sformatf("%s: slice %0d queue ends in %0d words that no end word followed", when, s, slice_queue[s].size()));
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Core-side driver and monitor. Everything is sampled at the rising edge of clk and
   // driven with nonblocking assignments, so the sampled values are those before the edge.
@@ -488,6 +532,14 @@
     quiet = !lost && (rst_n == 1'b0 || outputs_quiet);
     keys_blocked = !lost && (rst_n == 1'b0 || since_rise <= CLEAR_MIN_CYCLES);
 
+    // End marker flag, in every cycle
+    flag_cycles++;
+    if (spill_data[63] !== spill_last)
+      fail($sformatf("spill_data[63] is %b and spill_last %b, with spill_valid %b and rst_n %b", spill_data[63],
+                     spill_last, spill_valid, rst_n));
+    else if (spill_last === 1'b1 && (spill_valid !== 1'b1 || rst_n !== 1'b1))
+      flag_high_idle++;
+
     // Key ports
     for (int s = 0; s < SLICES; s++) begin
       taken[s] = key_valid[s] && key_ready[s] === 1'b1;
@@ -596,6 +648,12 @@
       fail($sformatf("spill_valid is 1 while the core is in reset or has had no vector since (%0d clk edges after rst_n fell)", since_fall));
     if (!lost && rst_n && spill_pending && (spill_valid !== 1'b1 || {spill_data, spill_slice, spill_last} !== spill_held))
       fail("spill word changed or withdrew before spill_ready took it");
+    // Consumer queues, ahead of the monitor so that the stream is still open
+    if (spill_transfer && !lost && rst_n) begin
+      slice_queue[int'(spill_slice)].push_back(spill_data);
+      if (spill_data[63])
+        end_queued_stream(int'(spill_slice));
+    end
     if (spill_transfer && !lost && rst_n) begin
       int s;
       stream_model stream;
@@ -1161,6 +1219,14 @@
         fail($sformatf("%s: %s got ERROR", when, ops[i].describe()));
   endtask
 
+  task automatic expect_id(string when);
+    logic [31:0] data;
+    logic resp;
+    ahb_read(ADDR_ID, data, resp);
+    if (resp !== 1'b0 || data !== ID_VALUE)
+      fail($sformatf("%s: ID reads %08h (resp %b), expected %08h", when, data, resp, ID_VALUE));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Start of every run: both resets together at their minimum length
 
@@ -1908,6 +1974,7 @@
       wait_ready(clearing_seen);
       if (!clearing_seen)
         fail("STATUS never showed CLEARING after rst_n rose");
+      expect_id($sformatf("round %0d, after the table clear", round));
       sinks_ready();
       wait_idle(30000, "streams after a core reset");
       check_counters("after a core reset in mid-traffic");
@@ -2224,6 +2291,28 @@
     sinks_ready();
     wait_idle(30000, "streams after both resets");
     check_counters("after both resets");
+
+    // ID in the first hclk cycle after hresetn rises, while rst_n still holds the core,
+    // and again once the table clear is over
+    op = read_op(ADDR_ID);
+    wait_until(off_edge($realtime + 0.37));
+    fork
+      core_reset(core_reset_min());
+      begin
+        hclk_cycles(1);
+        after_fabric_reset(op, fabric_reset_min());
+      end
+    join
+    if (op.core_state != CORE_DOWN)
+      fail("bench: the ID read after hresetn came after the core reset and its table clear");
+    if (op.resp !== 1'b0 || op.rdata !== ID_VALUE)
+      fail($sformatf("ID read in the first cycle after hresetn, with the core in reset: %08h resp %b", op.rdata, op.resp));
+    hclk_cycles(1);
+    begin
+      bit clearing_seen;
+      wait_ready(clearing_seen);
+    end
+    expect_id("after both resets and the table clear");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2494,13 +2583,30 @@
       wanted = {wanted, $sformatf(" %0d", want[i])};
     if (!same)
       fail($sformatf("%s: slice %0d end markers counted%s, expected%s", when, slice, seen, wanted));
-    marker_log[slice].delete();
+
+    // The same streams, found by bit 63 in the slice's queue
+    same = queue_ends[slice].size() == want.size();
+    seen = "";
+    for (int i = 0; i < queue_ends[slice].size(); i++) begin
+      seen = {seen, $sformatf(" %0d", queue_ends[slice][i])};
+      if (same && 16'(queue_ends[slice][i]) != 16'(want[i]))
+        same = 1'b0;
+    end
+    if (!same)
+      fail($sformatf("%s: bit 63 ended %0d streams in slice %0d's queue (words:%s), expected %0d (words:%s)", when,
+                     queue_ends[slice].size(), slice, seen, want.size(), wanted));
+    forget_markers(slice);
   endtask
 
+  function automatic void forget_markers(int slice);
+    marker_log[slice].delete();
+    queue_ends[slice].delete();
+  endfunction
+
   task automatic test_marker_counts();
     sinks_ready();
     for (int s = 0; s < SLICES; s++)
-      marker_log[s].delete();
+      forget_markers(s);
 
     // No spill word, and exactly one
     for (int v = 0; v < 20; v++)
@@ -2553,7 +2659,7 @@
 
   task automatic test_marker_wrap();
     sinks_ready();
-    marker_log[1].delete();
+    forget_markers(1);
 
     // 65,539 words, 3 past the wrap, then a short stream to show the restart
     queue_spilling_stream(1, 8192 * LANES + 3);
@@ -2587,7 +2693,8 @@
     core_reset(core_reset_min());
     hclk_cycles(1);
     wait_ready(clearing_seen);
-    marker_log[0].delete();
+    expect_id("after the table clear of a core reset in mid-stream");
+    forget_markers(0);
     source[0].push_back(traffic.empty_vector(1'b1));
     queue_spilling_stream(0, 2);
     wait_idle(5000, "streams after a core reset");
@@ -2595,7 +2702,7 @@
     check_counters("after a core reset in mid-stream");
 
     // COMMAND bit 0 while slice 2 is stopped by spill_ready in mid-stream
-    marker_log[2].delete();
+    forget_markers(2);
     queue_spilling_stream(2, 1000);
     cycles = 0;
     while (marker_words[2] < 200 && cycles < 3000) begin
@@ -2683,6 +2790,9 @@
     endcase
     wait_idle(20000, "end of test");
     clk_cycles(20);
+    check_queues("end of test");
+    $display("spill_data[63] checked in %0d clk cycles, %0d of them idle or in reset with spill_last high", flag_cycles,
+             flag_high_idle);
     $display("%0d streams checked, %0d end markers checked, %0d clk cycles, sort order %0d", streams_checked, markers_checked,
              clk_edges, stream_model::sort_order);
     finish_run();
