diff -ruN a/tb/ufs_tracer_tb.sv b/tb/ufs_tracer_tb.sv
--- a/tb/ufs_tracer_tb.sv	2026-12-26 03:00:30.025116934 +0000
+++ b/tb/ufs_tracer_tb.sv	2026-12-26 03:00:30.029928842 +0000
@@ -133,6 +133,7 @@
   // counters of one direction, by index
   localparam int C_WORDS      = 0;
   localparam int C_FRAMES     = 1;
+  localparam int C_CONTROL    = 6;
 
   // global counter, by index
   localparam int G_FULL_DROPS = 1;
@@ -2820,7 +2821,226 @@
     check_status("lane events", 0, 0);
   endtask
 
+  // control frame runs, two frames to a merged word
+  localparam int TRAFFIC_RUN = 80;
+  localparam int HOLD_RUN    = 64;
 
+  // pairs that the merge takes from the burst queued so far
+  function automatic int burst_pairs(int d);
+    int count;
+    count = 0;
+    foreach (links[d].stream[i])
+      if (links[d].stream[i].merge)
+        count++;
+    return count;
+  endfunction
+
+  // run start on a word boundary
+  function automatic void start_run(int d, string what);
+    if (burst_pairs(d) % 4 != 0)
+      fail($sformatf("%s: run starts %0d pairs into a merged word", what, burst_pairs(d) % 4));
+  endfunction
+
+  // words from the frame before to the run end
+  function automatic int run_words(int d, int last_before, int run);
+    return (links[d].remaining(last_before) + 2 * run) / 4;
+  endfunction
+
+  // both SOFs start a word on lane 0, which cancels the lane skew
+  task automatic measure_run(int d, int last_before, int first_after, int words, int run, string what);
+    longint span;
+    wait_frame(first_after, 100.0);
+    span = frame_sof_now[first_after] - frame_sof_now[last_before];
+    $display("control_burst: %s, %0d control frames, %0d merged words with the frame before in %0d core cycles",
+             what, run, words, span);
+    scenario(span >= words - 1 && span <= words + 1, {what, ", one merged word a cycle"});
+  endtask
+
+  // run with traffic in the other direction
+  task automatic control_run_in_traffic(int d);
+    int       other;
+    int       last_before;
+    int       first_after;
+    int       words;
+    int       first_concurrent;
+    int       last_concurrent;
+    longint   replays_before;
+    bit [4:0] acknowledged;
+    string    what;
+    other = 1 - d;
+    what = $sformatf("%s run in traffic", d ? "d2h" : "h2d");
+    if (links[d].stream.size() != 0 || links[d].in_burst)
+      fail($sformatf("%s: the link is not between bursts", what));
+
+    // no AFC of the other receiver may land inside the run
+    replays_before = links[other].replays;
+    links[other].afc_enabled = 0;
+    if (d == 0) begin
+      first_concurrent = send(1, ufs_builder::data(TC_DATA_IN, 1, 1, 0, 32));
+      void'(send(1, ufs_builder::nop(1)));
+      void'(send(1, ufs_builder::data(TC_DATA_IN, 1, 1, 32, 32)));
+      last_concurrent = send(1, ufs_builder::plain(TC_QUERY_RSP, 251, 0, 8));
+      void'(send(0, ufs_builder::nop(0)));
+      last_before = send(0, ufs_builder::command(3, 3, 1, 0, 64));
+    end else begin
+      first_concurrent = send(0, ufs_builder::data(TC_DATA_OUT, 2, 2, 0, 32));
+      void'(send(0, ufs_builder::nop(0)));
+      void'(send(0, ufs_builder::data(TC_DATA_OUT, 2, 2, 32, 32)));
+      last_concurrent = send(0, ufs_builder::plain(TC_QUERY_REQ, 251, 0, 8));
+      void'(send(1, ufs_builder::response(1, 1, 0)));
+      last_before = send(1, ufs_builder::rtt(4, 0, 0, 64));
+    end
+
+    // every pairing of AFC and NAC in a word, and NACs that bring replays of the traffic
+    start_run(d, what);
+    words = run_words(d, last_before, TRAFFIC_RUN);
+    acknowledged = links[other].rx_last_good;
+    for (int i = 0; i < TRAFFIC_RUN; i++) begin
+      if (i % 16 inside {1, 4, 10, 11})
+        links[d].push_control_frame(CTRL_NAC, 0);
+      else
+        links[d].push_control_frame(CTRL_AFC, acknowledged);
+    end
+
+    // traffic after the run
+    if (d == 0) begin
+      first_after = send(0, ufs_builder::command(4, 0, 0, 1, 64));
+      void'(send(0, ufs_builder::plain(TC_QUERY_REQ, 252, 0, 12)));
+    end else begin
+      first_after = send(1, ufs_builder::data(TC_DATA_IN, 3, 3, 0, 64));
+      void'(send(1, ufs_builder::nop(1)));
+    end
+    measure_run(d, last_before, first_after, words, TRAFFIC_RUN, what);
+    links[other].afc_enabled = 1;
+    quiesce();
+
+    // overlap and replays
+    scenario(frame_sof_now[first_concurrent] < frame_sof_now[first_after] &&
+             frame_end_now[last_concurrent] > frame_end_now[last_before],
+             {what, ", other direction busy during the run"});
+    scenario(links[other].replays > replays_before, {what, ", replays after the NACs"});
+    $display("control_burst: %s, %0d replays dropped in the other direction", what,
+             links[other].replays - replays_before);
+  endtask
+
+  // run whose last AFC ends the other direction's hold
+  task automatic control_run_ends_hold(int d, int ends_hold);
+    int       other;
+    int       last_before;
+    int       first_after;
+    int       words;
+    int       held;
+    bit [4:0] lost;
+    bit [4:0] last_held;
+    longint   gaps_before;
+    string    what;
+    other = 1 - d;
+    what = $sformatf("%s run ends the %s hold", d ? "d2h" : "h2d", other ? "d2h" : "h2d");
+    gaps_before = links[other].gap_headers;
+
+    // frame lost at the tap, three held
+    links[other].afc_enabled = 0;
+    lost = links[other].tx_sequence;
+    void'(links[other].send_upiu(ufs_builder::nop(other), 284, 0, 1));
+    void'(send(other, ufs_builder::nop(other)));
+    void'(send(other, ufs_builder::plain(other ? TC_QUERY_RSP : TC_QUERY_REQ, 253, 0, 8)));
+    held = send(other, ufs_builder::nop(other));
+    last_held = frames[held].sequence_number;
+    while (links[other].backlog() != 0 || links[other].pending.size() != 0)
+      #5;
+    wait_ns(150.0);
+    scenario(links[other].mode == HOLD && links[other].expected == lost, {what, ", hold before the run"});
+    if (links[d].stream.size() != 0 || links[d].in_burst)
+      fail($sformatf("%s: the link is not between bursts", what));
+
+    // traffic before the run
+    if (d == 1) begin
+      void'(send(1, ufs_builder::response(2, 2, 0)));
+      last_before = send(1, ufs_builder::nop(1));
+    end else begin
+      void'(send(0, ufs_builder::command(7, 4, 1, 0, 64)));
+      last_before = send(0, ufs_builder::nop(0));
+    end
+    start_run(d, what);
+    words = run_words(d, last_before, HOLD_RUN);
+
+    // a NAC ahead of the deciding AFC would bring a replay of the lost frame, and the replay would end the hold
+    for (int i = 0; i < HOLD_RUN; i++) begin
+      if (i < ends_hold)
+        links[d].push_control_frame(CTRL_AFC, lost - 1);
+      else if (i == ends_hold)
+        links[d].push_control_frame(CTRL_AFC, last_held);
+      else
+        links[d].push_control_frame(CTRL_NAC, 0);
+    end
+
+    // traffic after the run
+    if (d == 1) begin
+      first_after = send(1, ufs_builder::response(3, 3, 0));
+      void'(send(1, ufs_builder::nop(1)));
+    end else begin
+      first_after = send(0, ufs_builder::command(8, 5, 1, 0, 64));
+      void'(send(0, ufs_builder::nop(0)));
+    end
+    measure_run(d, last_before, first_after, words, HOLD_RUN, what);
+    scenario(links[other].mode == ADOPT, {what, ", hold left on the AFC"});
+
+    // message end awaited, then a header with the gap flag
+    void'(send(other, ufs_builder::nop(other)));
+    if (other == 0) begin
+      void'(send(0, ufs_builder::data(TC_DATA_OUT, 4, 0, 0, 64)));
+      void'(send(0, ufs_builder::command(6, 2, 0, 0, 0)));
+    end else begin
+      void'(send(1, ufs_builder::response(4, 0, 0)));
+      void'(send(1, ufs_builder::data(TC_DATA_IN, 7, 4, 0, 64)));
+    end
+    void'(send(other, ufs_builder::nop(other)));
+    links[other].afc_enabled = 1;
+    quiesce();
+    scenario(links[other].gap_headers == gaps_before + 1, {what, ", gap flag after the hold"});
+  endtask
+
+  task automatic test_control_burst();
+    bit [31:0] value;
+    real       lane;
+    lane = core_period_ns * 1.002;
+    set_lanes(lane, lane * 1.0003, lane * 1.0001, lane * 1.0004);
+    u_h0.phase_ns = 0.17;
+    u_h1.phase_ns = 0.58;
+    u_d0.phase_ns = 0.31;
+    u_d1.phase_ns = 0.66;
+    power_on();
+    set_skew(0, 8);
+    set_skew(1, -8);
+
+    // open tasks for the traffic around the runs
+    void'(send(0, ufs_builder::command(1, 1, 1, 0, 64)));
+    void'(send(0, ufs_builder::command(2, 2, 0, 1, 64)));
+    void'(send(1, ufs_builder::nop(1)));
+    quiesce();
+    void'(send(1, ufs_builder::rtt(2, 2, 0, 64)));
+    quiesce();
+
+    control_run_in_traffic(0);
+    control_run_in_traffic(1);
+    control_run_ends_hold(1, 49);
+    control_run_ends_hold(0, 48);
+
+    // close the tasks that are still open
+    void'(send(1, ufs_builder::response(6, 2, 0)));
+    void'(send(1, ufs_builder::response(7, 4, 0)));
+    void'(send(1, ufs_builder::data(TC_DATA_IN, 8, 5, 0, 64)));
+    void'(send(1, ufs_builder::response(8, 5, 0)));
+    quiesce();
+
+    // counters and status
+    for (int d = 0; d < 2; d++) begin
+      read_register(counter_address(d, C_CONTROL), value);
+      $display("control_burst: %s control frames expected %0d, read %0d", d ? "d2h" : "h2d", links[d].control, value);
+    end
+    check_counters("control burst", 1);
+    check_status("control burst", 0, 0);
+  endtask
 
   // run selection
   initial begin : main
@@ -2869,6 +3089,7 @@
       "registers": watchdog_ns = 80000.0;
       "lane_events": watchdog_ns = 60000.0;
       "slots": watchdog_ns = 60000.0;
+      "control_burst": watchdog_ns = 40000.0;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -2965,5 +3186,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "control_burst") begin
+      test_control_burst();
+      finish_run();
+    end
+  end
 
 endmodule
