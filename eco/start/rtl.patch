--- a/rtl/cdc_fifo.sv
+++ b/rtl/cdc_fifo.sv
@@ -23,7 +23,8 @@
   input  logic             rd_en,
   output logic [WIDTH-1:0] rd_data,
   output logic             rd_valid,
-  output logic             rd_clear
+  output logic             rd_clear,
+  output logic             rd_more
 );
 
   localparam int CODES = 2 * DEPTH;
@@ -259,6 +260,8 @@
   logic [PW-1:0]    rd_index_next;
 
   assign rd_valid = out_valid && !rd_clearing;
+  // Entries behind the output register, as the read side sees them (release 2.2)
+  assign rd_more = rd_gray != wr_gray_at_rd;
   assign rd_data = out_data;
   assign rd_pop = rd_en && rd_valid;
   assign rd_load = !rd_clearing && (rd_gray != wr_gray_at_rd) && (!out_valid || rd_pop);
--- a/rtl/lumbyn_gfp.sv
+++ b/rtl/lumbyn_gfp.sv
@@ -210,7 +210,8 @@
       .rd_en    (ing_rd_pop[c]),
       .rd_data  (ing_rd_data[c]),
       .rd_valid (ing_rd_valid[c]),
-      .rd_clear (ing_rd_clear[c])
+      .rd_clear (ing_rd_clear[c]),
+      .rd_more  ()
     );
 
     map_builder u_builder (
@@ -364,6 +365,8 @@
   blk_entry_t  egr_rd_data [CLIENTS];
   logic [3:0]  egr_rd_pop;
   logic [3:0]  egr_rd_clear;
+  logic [3:0]  egr_rd_more;
+  logic [3:0]  egr_start_valid;
 
   for (genvar c = 0; c < CLIENTS; c++) begin : u_egr
     gfp_store u_store (
@@ -396,8 +399,20 @@
       .rd_en    (egr_rd_pop[c]),
       .rd_data  (egr_rd_data[c]),
       .rd_valid (egr_rd_valid[c]),
-      .rd_clear (egr_rd_clear[c])
+      .rd_clear (egr_rd_clear[c]),
+      .rd_more  (egr_rd_more[c])
     );
+
+    // Release 2.2: the encoder sees a frame's first entry only when the frame
+    // also ends in it, or when a second entry is behind it (START_ENTRIES).
+    // Ordered sets and err entries carry the frame's end, and entries that are
+    // not starts pass, so only a start waits, and a second entry always comes.
+    assign egr_start_valid[c] = egr_rd_valid[c]
+        && (egr_rd_more[c] || !egr_rd_data[c].sof || egr_rd_data[c].eof);
+  end
+
+  if (START_ENTRIES != 2) begin : g_start_entries
+    $error("the egress start gate serves START_ENTRIES = 2 alone");
   end
 
   dmp_reader u_reader (
@@ -447,7 +462,7 @@
     .rst        (cli_rst),
     .lf_out_of_sync (lf_out_of_sync),
     .lf_core_up (lf_core_up),
-    .fifo_valid (egr_rd_valid),
+    .fifo_valid (egr_start_valid),
     .fifo_data  (egr_rd_data),
     .fifo_clear (egr_rd_clear),
     .fifo_pop   (egr_rd_pop),
--- a/rtl/lumbyn_pkg.sv
+++ b/rtl/lumbyn_pkg.sv
@@ -8,6 +8,10 @@
   localparam int MAX_PAYLOAD_BYTES = 2008;
   localparam int OS_SPACING = 8;
   localparam int START_WORDS = 16;
+  // Entries in an egress FIFO, the head included, before the encoder starts a
+  // frame that does not end in its first entry (release 2.2). The gate in
+  // lumbyn_gfp compares the FIFO's pointers, so it serves the value 2 alone.
+  localparam int START_ENTRIES = 2;
   localparam int ACCEPT_WORDS = 32;
   localparam int SNAPSHOT_TIMEOUT = 64;
 
