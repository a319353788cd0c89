--- a/rtl/frame_decoder.sv
+++ b/rtl/frame_decoder.sv
@@ -703,6 +703,7 @@
   logic [4:0] afc_sequence;
   logic       afc_last_valid;
   logic [4:0] afc_last_sequence;
+  logic       afc_trusted;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -735,6 +736,19 @@
       afc_last_sequence <= afc_sequence;
   end
 
+  // The lost mark, kept as its inverse: a clear marks the last acknowledgement lost until the next
+  // good one, so that a hold that begins meanwhile ends at once. The register holds the value that the
+  // spare flop of the metal-only change holds.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      afc_trusted <= 1'b1;
+    end else if (afc_cleared) begin
+      afc_trusted <= 1'b0;
+    end else if (afc_seen) begin
+      afc_trusted <= 1'b1;
+    end
+  end
+
   logic       crc_good;
   logic       in_sequence;
   logic [4:0] distance;
@@ -801,9 +815,13 @@
     gap_after = gap || (gap_pending && !take_header);
 
     // expected does not move while in hold, so the acknowledgement is checked against it directly; an
-    // acknowledgement that came before the hold began counts as well
-    leave_hold = (afc_seen && (mode_after == HOLD) && (acknowledged < 5'd16))
-               || (entering_hold && afc_last_valid && !afc_cleared && (last_acknowledged < 5'd16));
+    // acknowledgement that came before the hold began counts as well, and a clear ends the hold, since
+    // the acknowledgement that it stands for may have passed
+    leave_hold = (mode_after == HOLD)
+               && ((afc_seen && (acknowledged < 5'd16))
+                   || afc_cleared
+                   || (entering_hold && !afc_trusted)
+                   || (entering_hold && afc_last_valid && (last_acknowledged < 5'd16)));
   end
 
   always_ff @(posedge clk) begin
@@ -816,7 +834,7 @@
       message <= WAIT_EOM;
       gap_pending <= 1'b1;
     end else if (leave_hold) begin
-      mode <= ADOPT;
+      mode <= NORMAL;
       message <= WAIT_EOM;
       gap_pending <= 1'b1;
     end else begin
