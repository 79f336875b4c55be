# ----------------------------------------------------------------------
# bench.patch   fill word runs and the overflow pulse bound
# ----------------------------------------------------------------------

diff --git a/tb/venc_tb.sv b/tb/venc_tb.sv
index f922dc9..d1008a1 100644
--- a/tb/venc_tb.sv
+++ b/tb/venc_tb.sv
@@ -34,6 +34,10 @@ module venc_tb;
   localparam int  MAIN         = 0;
   localparam int  POST         = 1;
 
+  localparam int  FIFO_WORDS   = 256;
+  localparam int  FILL_SLACK   = 8;
+  localparam int  PULSE_BEATS  = FIFO_WORDS + 16;
+
   localparam int  PASS_DEPTH   = 4096;
   localparam int  SLICE_DEPTH  = 1024;
   localparam int  FULL_PASS    = 263;
@@ -106,6 +110,7 @@ module venc_tb;
   string plan [$];
   string scenario       = "";
   string main_case      = "workload";
+  string post_case      = "reset_post";
   string reset_domain   = "";
   int    seed           = 1;
   real   core_period    = 8.417;
@@ -120,6 +125,8 @@ module venc_tb;
   bit    slice_pauses   = 1'b0;
   bit    measure        = 1'b0;
   bit    reencode_reset = 1'b0;
+  bit    fill_gaps      = 1'b0;
+  bit    fill_backlog   = 1'b0;
 
   // ======================================================================
   // Case files
@@ -185,6 +192,20 @@ module venc_tb;
   int          frames_ended        = 0;
   int          ended_mb [MAX_FRAMES];
 
+  // overflow bound and fill words
+  int          overflow_owed       = 0;
+  int          owed_checked        = 0;
+  longint      owed_beat [$];
+  int          fills_taken         = 0;
+  int          fill_streak         = 0;
+  bit          fill_waited         = 1'b0;
+  int          fill_refusals       = 0;
+  int          fill_wait_taken     = 0;
+  longint      fill_wait_cycle     = 0;
+  longint      fill_last_cycle     = 0;
+  int          fill_run_words      = 0;
+  longint      fill_run_cycles     = 0;
+
   // sink and output monitor
   bit          monitor_active      = 1'b0;
   longint      tx_edges            = 0;
@@ -455,10 +476,16 @@ module venc_tb;
   // Input stream tracking
   // ======================================================================
 
+  function automatic void owe_pulse();
+    overflow_owed++;
+    owed_beat.push_back(beats_accepted);
+  endfunction
+
   // Follows the stream syntax of the words accepted, so that the source
-  // knows where frames and slices end. Returns {slice end, frame end}.
-  function automatic logic [1:0] track_word(input logic [31:0] word);
-    logic [1:0] events;
+  // knows where frames and slices end, and counts the words that owe a
+  // pulse on stat_overflow. Returns {fill word, slice end, frame end}.
+  function automatic logic [2:0] track_word(input logic [31:0] word);
+    logic [2:0] events;
     int         payload;
     int         width;
     int         height;
@@ -468,7 +495,7 @@ module venc_tb;
     int         stride;
     int         credit;
 
-    events = 2'b00;
+    events = 3'b000;
     if (packet_left > 0) begin
       payload = 36 - packet_left;
       if (payload <= 3)
@@ -486,10 +513,14 @@ module venc_tb;
             && q_max >= q_min && stride >= 1 && credit <= 107520) begin
           pending_width  = width;
           pending_height = height;
+        end else begin
+          owe_pulse();
         end
       end
     end else if (word[31]) begin
       if (word[30:24] == 7'h01) begin
+        if (frame_open)
+          owe_pulse();
         frame_open    = 1'b1;
         frame_samples = 0;
         frame_mb      = pending_width * pending_height;
@@ -497,6 +528,10 @@ module venc_tb;
         frames_started++;
       end else if (word[30:24] == 7'h02) begin
         packet_left = 35;
+      end else if (word[30:24] == 7'h03) begin
+        events[2] = 1'b1;
+      end else begin
+        owe_pulse();
       end
     end else if (frame_open) begin
       frame_samples++;
@@ -565,8 +600,41 @@ module venc_tb;
                      delay - mem_period));
   endtask
 
+  function automatic bit fill_offered();
+    return in_valid && in_data[31] && in_data[30:24] == 7'h03 && packet_left == 0;
+  endfunction
+
+  // A fill word refused after FIFO_WORDS fill words in a row stands behind
+  // an input FIFO that holds fill words alone. From then to the end of the
+  // run the FIFO stays full, so the fill words taken must match the
+  // core_clk cycles, one word a cycle, to within the FIFO's ready lag.
+  task automatic track_fill(input bit fill, input bit taken);
+    if (fill_offered() && !in_ready && fill_streak >= FIFO_WORDS) begin
+      fill_refusals++;
+      if (!fill_waited) begin
+        fill_waited     = 1'b1;
+        fill_wait_taken = fills_taken;
+        fill_wait_cycle = core_cycles;
+      end
+    end
+    if (!taken)
+      return;
+    if (fill) begin
+      fills_taken++;
+      fill_streak++;
+      fill_last_cycle = core_cycles;
+    end else begin
+      if (fill_waited) begin
+        fill_run_words  += fills_taken - fill_wait_taken;
+        fill_run_cycles += fill_last_cycle - fill_wait_cycle;
+      end
+      fill_streak = 0;
+      fill_waited = 1'b0;
+    end
+  endtask
+
   always @(posedge bench_mem_clk or posedge source_restart) begin
-    logic [1:0] events;
+    logic [2:0] events;
 
     if (source_restart) begin
       source_restart = 1'b0;
@@ -582,6 +650,7 @@ module venc_tb;
       mem_edges++;
 
       // input handshake
+      events = 3'b000;
       if (in_valid && in_ready) begin
         if (input_blocked())
           fail($sformatf("input beat %0d accepted while a reset behind the input port is asserted", source_index));
@@ -589,6 +658,15 @@ module venc_tb;
         if (source_stream == POST && source_index == 1 && reset_domain != "tx")
           check_recovery();
         beats_accepted++;
+
+        // Once PULSE_BEATS more beats have been taken, a word that owes a
+        // pulse has left the input FIFO and its pulse must have come.
+        while (owed_checked < overflow_owed && beats_accepted - owed_beat[owed_checked] > PULSE_BEATS) begin
+          if (overflow_count <= owed_checked)
+            fail($sformatf("no stat_overflow pulse for dropped word, packet or frame %0d, %0d beats after it",
+                           owed_checked + 1, PULSE_BEATS));
+          owed_checked++;
+        end
         source_index++;
         last_progress = $realtime;
         if (events[0] && frame_pauses && source_index <= source_count(source_stream))
@@ -601,6 +679,7 @@ module venc_tb;
         if (packet_pauses && packet_left == 33)
           source_pause = PACKET_PAUSE;
       end
+      track_fill(events[2], in_valid && in_ready);
 
       // source rule
       if (source_held && mem_rst_n && core_rst_n && (!in_valid || in_data !== source_held_data))
@@ -790,12 +869,14 @@ module venc_tb;
   // fixed delay, the staging words ahead of the header and up to one tx_clk
   // period of the closed-count crossing.
   function automatic bit full_rate();
-    return valid_percent == 100 && !slice_pauses && !packet_pauses && ready_mode != READY_HELD;
+    return valid_percent == 100 && !slice_pauses && !packet_pauses && !fill_gaps && ready_mode != READY_HELD;
   endfunction
 
   // At full input rate the DCT fills a bank in 1,024 cycles, so the
   // quantizer waits before a slice only when the slice ahead took less
-  // than four full passes. A wait only adds cycles.
+  // than four full passes. A wait only adds cycles. Each fill word takes a
+  // parser cycle from the samples, so cases with more than a few of them
+  // in a slice are timed as a lower bound.
   function automatic bit slice_exact(input int stream, input int index);
     return full_rate() && index >= 1 && slice_cycles[stream][index - 1] >= FULL_SLICE;
   endfunction
@@ -826,12 +907,12 @@ module venc_tb;
         largest_offset = real'(expected) - measured;
       if (measured < real'(expected) - SLICE_SLACK || measured > real'(expected) + SLICE_SLACK)
         fail($sformatf("slice %0d of %s closed %0.1f core_clk cycles after the one before, its passes take %0d",
-                       index, stream == MAIN ? main_case : "reset_post", measured, expected));
+                       index, stream == MAIN ? main_case : post_case, measured, expected));
     end else begin
       timed_lower++;
       if (measured < real'(expected) - SLICE_SLACK)
         fail($sformatf("slice %0d of %s closed %0.1f core_clk cycles after the one before, its passes take at least %0d",
-                       index, stream == MAIN ? main_case : "reset_post", measured, expected));
+                       index, stream == MAIN ? main_case : post_case, measured, expected));
     end
   endtask
 
@@ -896,8 +977,14 @@ module venc_tb;
           time_frame(done_count);
         done_count++;
       end
-      if (stat_overflow)
+      // Every pulse follows a word, packet or frame that the stream syntax
+      // drops. A fill word is none of them.
+      if (stat_overflow) begin
         overflow_count++;
+        if (overflow_count > overflow_owed)
+          fail($sformatf("stat_overflow pulse %0d, with %0d words, packets or frames taken that owe a pulse and %0d fill words",
+                         overflow_count, overflow_owed, fills_taken));
+      end
     end
   end
 
@@ -1097,6 +1184,13 @@ module venc_tb;
     $display("bench: %s reset asserted at %0.1f ns, frame sample %0d of %0d, slice word %0d", reset_domain, $realtime,
              frame_samples, frame_total, word_in_slice);
 
+    // A mem_clk or core_clk reset flushes the words in flight without their
+    // pulses, and a mem_clk flush reports the frame that it cuts.
+    if (reset_domain == "mem")
+      owe_pulse();
+    if (reset_domain != "tx")
+      owed_checked = overflow_owed;
+
     if (reset_domain == "mem") begin
       mem_rst_n   = 1'b0;
       mem_fall_ns = $realtime;
@@ -1190,6 +1284,21 @@ module venc_tb;
     if (overflow != want_overflow)
       fail($sformatf("%0d stat_overflow pulses, expected %0d", overflow, want_overflow));
 
+    // fill words
+    if (fills_taken > 0)
+      $display("bench: %0d fill words taken, %0d refused behind an input FIFO of fill words", fills_taken,
+               fill_refusals);
+    if (fill_backlog) begin
+      $display("bench: %0d fill words taken in %0d core_clk cycles behind an input FIFO of fill words",
+               fill_run_words, fill_run_cycles);
+      if (fill_run_words == 0)
+        fail("no fill word waited behind an input FIFO that held fill words alone");
+      else if (longint'(fill_run_words) > fill_run_cycles + FILL_SLACK
+               || longint'(fill_run_words) < fill_run_cycles - FILL_SLACK)
+        fail($sformatf("%0d fill words passed a full input FIFO in %0d core_clk cycles, not one a cycle",
+                       fill_run_words, fill_run_cycles));
+    end
+
     if (measure) begin
       later_mb = 0;
       for (int frame = 1; frame < frames_ended && frame < MAX_FRAMES; frame++)
@@ -1256,6 +1365,8 @@ module venc_tb;
       "reset_mem":  plan = '{"reset_mem", "reset_mem_reencode"};
       "reset_tx":   plan = '{"reset_tx", "reset_tx_reencode"};
       "reset_core": plan = '{"reset_core", "reset_core_reencode"};
+      "fill":       plan = '{"fill_words", "fill_full"};
+      "fill_reset": plan = '{"reset_mem_fill", "reset_tx_fill", "reset_core_fill"};
       default:      plan = '{name};
     endcase
   endtask
@@ -1263,6 +1374,7 @@ module venc_tb;
   task automatic set_scenario(input string name);
     scenario       = name;
     main_case      = name;
+    post_case      = "reset_post";
     reset_domain   = "";
     reencode_reset = 1'b0;
     measure        = 1'b0;
@@ -1272,6 +1384,8 @@ module venc_tb;
     frame_pauses   = 1'b0;
     packet_pauses  = 1'b0;
     slice_pauses   = 1'b0;
+    fill_gaps      = 1'b0;
+    fill_backlog   = 1'b0;
 
     case (name)
       "workload":         measure = 1'b1;
@@ -1306,6 +1420,16 @@ module venc_tb;
         ready_percent = 55;
       end
       "capture":          main_case = "reencode_backlog";
+      "fill_words":       fill_gaps = 1'b1;
+      "fill_full": begin
+        fill_gaps    = 1'b1;
+        fill_backlog = 1'b1;
+      end
+      "reset_mem_fill", "reset_tx_fill", "reset_core_fill": begin
+        main_case    = "workload";
+        post_case    = "fill_post";
+        reset_domain = name.substr(6, name.len() - 6);
+      end
       default: begin
         fail($sformatf("unknown test %s", name));
         finish_run();
@@ -1335,6 +1459,17 @@ module venc_tb;
     frames_started     = 0;
     frames_ended       = 0;
 
+    // overflow bound and fill words
+    overflow_owed      = 0;
+    owed_checked       = 0;
+    owed_beat.delete();
+    fills_taken        = 0;
+    fill_streak        = 0;
+    fill_waited        = 1'b0;
+    fill_refusals      = 0;
+    fill_run_words     = 0;
+    fill_run_cycles    = 0;
+
     // sink
     ready_release_set  = 1'b0;
     output_stalled     = 1'b0;
@@ -1415,7 +1550,7 @@ module venc_tb;
       $display("bench: scenario %s at %0.1f ns", scenario, $realtime);
       load_case(MAIN, main_case);
       if (reset_domain != "")
-        load_case(POST, "reset_post");
+        load_case(POST, post_case);
       if (errors != 0)
         finish_run();
       start_scenario(number);
