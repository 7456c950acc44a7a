--- a/rtl/dmp_encoder.sv
+++ b/rtl/dmp_encoder.sv
@@ -3,12 +3,16 @@
 // ordered sets, and idles in every slot that has nothing else to send. A frame that cannot
 // continue (empty or cleared FIFO, an entry with err, the client disabled) is ended with an
 // error block, and its remaining entries are dropped as they reach the head between frames.
+// While a client's hunt is out of SYNC, or the core domain is in reset, each idle block of
+// that client leaves as a Local Fault block (release 2.1).
 module dmp_encoder
   import lumbyn_pkg::*;
 (
   input  logic        clk,
   input  logic        test_en,
   input  logic        rst,
+  input  logic [3:0]  lf_out_of_sync,
+  input  logic        lf_core_up,
   input  logic [3:0]  fifo_valid,
   input  blk_entry_t  fifo_data [4],
   input  logic [3:0]  fifo_clear,
@@ -308,8 +312,27 @@
     end
   end
 
+  // Local Fault in place of an idle block: the LF block (type 0x55, O0 and O4 zero, data
+  // 00 00 01 in lanes 1 to 3 and 5 to 7) differs from the idle block in six bits, which
+  // are forced while the slot's client is out of SYNC or the core domain is in reset.
+  // paid is high exactly where block is the idle block.
+  logic        lf_select;
+  logic [65:0] tx_block_next;
+
+  assign lf_select = paid && (lf_out_of_sync[slot] || !lf_core_up);
+
+  always_comb begin
+    tx_block_next = block;
+    tx_block_next[2] = block[2] || lf_select;
+    tx_block_next[8] = block[8] || lf_select;
+    tx_block_next[26] = block[26] || lf_select;
+    tx_block_next[58] = block[58] || lf_select;
+    tx_block_next[3] = block[3] && !lf_select;
+    tx_block_next[5] = block[5] && !lf_select;
+  end
+
   always_ff @(posedge clk) begin
-    tx_block <= block;
+    tx_block <= tx_block_next;
   end
 
 endmodule
--- a/rtl/lumbyn_gfp.sv
+++ b/rtl/lumbyn_gfp.sv
@@ -424,10 +424,29 @@
     .fifo_wr_ready    (egr_wr_ready)
   );
 
+  // Local Fault flags (release 2.1): each client's hunt state and the core reset
+  // into clk_cli through two flip-flops without a reset. The second flip-flop
+  // holds the inverse of the first: lf_out_of_sync[c] is high while client c's
+  // hunt is not in SYNC, lf_core_up is low while the core domain is in reset.
+  // core_rst is set by rst_core_n without clk_core edges.
+  logic [3:0] lf_in_sync_meta;
+  logic [3:0] lf_out_of_sync;
+  logic       lf_core_rst_meta;
+  logic       lf_core_up;
+
+  always_ff @(posedge cli_clk) begin
+    lf_in_sync_meta <= in_sync_core;
+    lf_out_of_sync <= ~lf_in_sync_meta;
+    lf_core_rst_meta <= core_rst;
+    lf_core_up <= !lf_core_rst_meta;
+  end
+
   dmp_encoder u_encoder (
     .clk        (cli_clk),
     .test_en    (scan_en),
     .rst        (cli_rst),
+    .lf_out_of_sync (lf_out_of_sync),
+    .lf_core_up (lf_core_up),
     .fifo_valid (egr_rd_valid),
     .fifo_data  (egr_rd_data),
     .fifo_clear (egr_rd_clear),
