--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -663,8 +663,9 @@
   );
 
   // new open-task entry
+  // a response leaves the entry as it was, because the open flag in flops retires the tag
   assign task_write_enable = stage_valid[5] &&
-                             (update_kind.command || (update_open && (update_kind.data || update_kind.response)));
+                             (update_kind.command || (update_open && update_kind.data));
 
   always_comb begin
     task_next = update_entry;
