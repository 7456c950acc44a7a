--- a/model/gfp_model_pkg.sv
+++ b/model/gfp_model_pkg.sv
@@ -29,6 +29,7 @@
   localparam logic [7:0] BT_START4 = 8'h33;
   localparam logic [7:0] BT_OS0 = 8'h4B;
   localparam logic [7:0] BT_OS4 = 8'h2D;
+  localparam logic [7:0] BT_OS04 = 8'h55;
 
   // Sequence ordered sets, control character first
   localparam logic [31:0] LOCAL_FAULT = 32'h9C00_0001;
@@ -282,6 +283,19 @@
     return block;
   endfunction
 
+  // Local Fault in both halves of a type 0x55 block, as the encoder sends it
+  // in place of an idle block while the client is out of SYNC
+  function automatic logic [65:0] local_fault_block();
+    logic [63:0] payload;
+    payload = '0;
+    payload[7:0] = BT_OS04;
+    for (int k = 1; k < 4; k++) begin
+      payload[8 * k +: 8] = LOCAL_FAULT[24 - 8 * k +: 8];
+      payload[32 + 8 * k +: 8] = LOCAL_FAULT[24 - 8 * k +: 8];
+    end
+    return {payload, SYNC_CTRL};
+  endfunction
+
   function automatic logic [65:0] error_block();
     logic [65:0] block;
     column_t column;
@@ -677,6 +691,7 @@
     string errors[$];
     int blocks;
     int busy_blocks;
+    int fault_blocks;
     int gap_chars;
     bit seen_term;
     int first_start_block;
@@ -687,6 +702,7 @@
       in_frame = 1'b0;
       blocks = 0;
       busy_blocks = 0;
+      fault_blocks = 0;
       gap_chars = 100;
       seen_term = 1'b0;
     endfunction
@@ -707,6 +723,20 @@
       bit pure_idle;
       int os_lane;
       bit error_block_seen;
+
+      // A Local Fault block takes the slot of an idle block, so it counts
+      // as idle for the rate and as gap, never as a block of a frame
+      if (block == local_fault_block()) begin
+        blocks++;
+        fault_blocks++;
+        if (in_frame) begin
+          errors.push_back($sformatf("client %0d: Local Fault inside a frame", client));
+          abort(now_ns);
+        end
+        gap_chars = gap_chars + 8;
+        return;
+      end
+
       error_block_seen = (block == error_block());
       if (!decode_block(block, column))
         errors.push_back($sformatf("client %0d: block %h is no valid 66b block", client, block));
