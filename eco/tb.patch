--- a/tb/ufs_tb_pkg.sv
+++ b/tb/ufs_tb_pkg.sv
@@ -394,6 +394,8 @@
     bit       gap_pending;
     bit [4:0] last_afc;
     bit       afc_seen;
+    // last afc marked lost by a clear
+    bit       afc_lost;
     bit       blind;
     bit       blind_armed;
     bit       verbose;
@@ -505,6 +507,8 @@
       gap_pending = 0;
       last_afc = 0;
       afc_seen = 0;
+      // no afc seen or lost after a core reset
+      afc_lost = 0;
       blind = 0;
       blind_armed = 0;
     endfunction
@@ -1111,6 +1115,8 @@
         PK_FRAMING: begin
           framing_lo += pair.info;
           framing_hi += pair.info2;
+          // a framing error clears the other direction's last afc
+          other.tap_clear();
           if (mode == NORMAL)
             begin_hold();
         end
@@ -1216,16 +1222,18 @@
       in_message = !frame.eom;
     endfunction
 
+    // a hold that begins while the last afc is marked lost ends at once
     function void begin_hold();
       mode = HOLD;
-      if (afc_seen && in_window(last_afc, expected))
+      if (afc_lost || (afc_seen && in_window(last_afc, expected)))
         leave_hold();
     endfunction
 
+    // hold left on an afc or a clear returns to normal for n and waits for an end of message
     function void leave_hold();
       if (verbose)
-        $display("%0.1f tap %0d hold for %0d left on an AFC", $realtime, dir, expected);
-      mode = ADOPT;
+        $display("%0.1f tap %0d hold for %0d left without the replay", $realtime, dir, expected);
+      mode = NORMAL;
       gap_pending = 1;
       wait_eom = 1;
     endfunction
@@ -1234,22 +1242,36 @@
     function void tap_afc(bit [4:0] acknowledged);
       last_afc = acknowledged;
       afc_seen = 1;
+      afc_lost = 0;
       if (mode == HOLD && in_window(acknowledged, expected))
         leave_hold();
     endfunction
 
+    // a clear from the other direction ends a hold in progress and marks the last afc lost
+    function void tap_clear();
+      afc_seen = 0;
+      afc_lost = 1;
+      if (mode == HOLD)
+        leave_hold();
+    endfunction
+
     // lane reset, stopped lane or resynchronization
     function void abort();
       if (verbose)
         $display("%0.1f tap %0d abort in mode %0d expecting %0d", $realtime, dir, mode, expected);
+
+      // an abort clears the other direction's last afc
+      other.tap_clear();
       if (mode == ADOPT) begin
         gap_pending = 1;
         wait_eom = 1;
         return;
       end
+
+      // an abort begins a hold that waits for the replay or a fresh afc
       gap_pending = 1;
       wait_eom = 1;
-      begin_hold();
+      mode = HOLD;
     endfunction
   endclass
 
--- a/tb/ufs_tracer_tb.sv
+++ b/tb/ufs_tracer_tb.sv
@@ -1282,7 +1282,17 @@
       wait_links_idle();
       wait_core(100);
       scenario(links[0].held_lo == mark + extra, "frames held while no AFC comes");
-      scenario(links[0].mode == ((extra == 15) ? ADOPT : HOLD), "AFC window end");
+      scenario(links[0].mode == ((extra == 15) ? NORMAL : HOLD), "AFC window end");
+
+      // hold left on an afc returns to normal for n, so after the afc of n + 15 the next 16 frames read as
+      // 16 to 1 behind n and are dropped as replays until number n comes round
+      if (extra == 15) begin
+        mark = links[0].replays;
+        for (int k = 0; k < 16; k++)
+          void'(send(0, ufs_builder::nop(0)));
+        wait_links_idle();
+        scenario(links[0].replays == mark + 16, "16 replays after a hold left on an AFC of N + 15");
+      end
       if (extra == 16) begin
         links[0].afc_enabled = 0;
         for (int k = 0; k < 16; k++)
@@ -1370,11 +1380,18 @@
     quiesce();
     scenario(links[0].replays_sent > mark, "replay after a framing error on the wire");
 
-    // a CRC error in adopt gives a CRC-error record with expected number 0
-    void'(links[0].send_upiu(ufs_builder::nop(0), 284, 0, 1));
-    quiesce();
+    // counters before the core reset, which clears them
+    check_counters("errors before the core reset", 0);
+
+    // a CRC error in adopt gives a CRC-error record with expected number 0, and adopt is entered only
+    // after a core reset, since a hold left on an afc returns to normal for n
+    assert_core_reset();
+    #(CORE_RESET_NS);
+    release_core_reset();
+    while (core_now <= SWEEP_CYCLES + 50)
+      @(posedge clk_core);
     links[0].afc_enabled = 0;
-    scenario(links[0].mode == ADOPT, "adopt after an AFC");
+    scenario(links[0].mode == ADOPT, "adopt after a core reset");
     void'(links[0].send_upiu(ufs_builder::nop(0), 284, 0, 1));
     void'(send(0, ufs_builder::nop(0)));
     void'(send(0, ufs_builder::command(10, 0, 1, 0, 512)));
@@ -2731,11 +2748,18 @@
       scenario(links[d].gap_headers == gap_before + 1, "gap flag after a resynchronization");
     end
 
-    // a missed marker while the decoder adopts after an AFC: it keeps adopt and waits for the message end
+    // counters before the core reset, which clears them
+    check_counters("lane events before the core reset", 0);
+
+    // a missed marker in adopt keeps adopt and waits for the message end, and adopt is entered only after
+    // a core reset, since a hold left on an afc returns to normal for n
+    assert_core_reset();
+    #(CORE_RESET_NS);
+    release_core_reset();
+    while (core_now <= SWEEP_CYCLES + 50)
+      @(posedge clk_core);
     for (int d = 0; d < 2; d++) begin
-      void'(links[d].send_upiu(ufs_builder::nop(d), 284, 0, 1));
-      quiesce();
-      scenario(links[d].mode == ADOPT, "adopt after an AFC");
+      scenario(links[d].mode == ADOPT, "adopt after a core reset");
       gap_before = links[d].gap_headers;
       links[d].burst_end();
       links[d].burst_start_missing(d);
@@ -2746,7 +2770,8 @@
       void'(send(d, ufs_builder::plain(d ? TC_QUERY_RSP : TC_QUERY_REQ, 7, 0, 8)));
       void'(send(d, ufs_builder::nop(d)));
       quiesce();
-      scenario(links[d].resyncs == 2 && links[d].gap_headers == gap_before + 1,
+      // the core reset clears the counts
+      scenario(links[d].resyncs == 1 && links[d].gap_headers == gap_before + 1,
                "gap flag after a missed marker in adopt");
     end
 
@@ -2983,7 +3008,8 @@
       void'(send(0, ufs_builder::nop(0)));
     end
     measure_run(d, last_before, first_after, words, HOLD_RUN, what);
-    scenario(links[other].mode == ADOPT, {what, ", hold left on the AFC"});
+    // hold left on an afc returns to normal for n
+    scenario(links[other].mode == NORMAL && links[other].expected == lost, {what, ", hold left on the AFC"});
 
     // message end awaited, then a header with the gap flag
     void'(send(other, ufs_builder::nop(other)));
