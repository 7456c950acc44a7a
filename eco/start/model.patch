--- a/model/gfp_model_pkg.sv
+++ b/model/gfp_model_pkg.sv
@@ -606,7 +606,8 @@
     endfunction
 
     // Empties the stream at a reset. The ids of the frames that were in it
-    // are left in flushed.
+    // are left in flushed. Their terminates never reach the pins, so the
+    // last one is forgotten, or the next frame would wait for a gap after it.
     function void flush();
       foreach (queue[i]) begin
         if (queue[i].ch == ctrl_char(XG_START)) flushed.push_back(queue[i].id);
@@ -614,6 +615,7 @@
       if (in_frame) flushed.push_back(current_id);
       queue = {};
       tail_position = popped;
+      if (last_term >= popped) last_term = -100;
       in_frame = 1'b0;
       owed = 0;
       blocks_sent = 0;
