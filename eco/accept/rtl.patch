--- a/rtl/dmp_deframer.sv
+++ b/rtl/dmp_deframer.sv
@@ -3,7 +3,9 @@
 // with the client's x^43 history. A frame is checked and accepted where its
 // type header ends, if a descriptor and min(ACCEPT_WORDS, frame words) of the
 // store are free, or all of its words while a cut of the client is open, so a
-// dropped frame writes nothing. Accepted payload is rotated into the client's
+// dropped frame writes nothing. The free words are counted after exactly the
+// claims that the client's words in the two stages behind the type header
+// still make. Accepted payload is rotated into the client's
 // write queue from a word boundary and drains into its store. A word that
 // finds the store full cuts the frame there, and the reader ends it with an
 // error once it has read up to cut_ptr.
@@ -335,9 +337,7 @@
   logic        ck_os;
   logic [10:0] ck_nbytes;
   logic [8:0]  ck_need;
-  logic [8:0]  ck_need_near;
   logic [8:0]  ck_need_all;
-  logic [8:0]  ck_need_all_near;
   logic [2:0]  ck_seg_start;
   logic [3:0]  ck_seg_bytes;
 
@@ -360,9 +360,7 @@
     ck_os <= type_os;
     ck_nbytes <= payload_bytes;
     ck_need <= {3'd0, need_words};
-    ck_need_near <= {3'd0, need_words} + 9'd4;
     ck_need_all <= need_all;
-    ck_need_all_near <= need_all + 9'd4;
     ck_seg_start <= seg_start[2:0];
     ck_seg_bytes <= seg_end - seg_start;
   end
@@ -371,11 +369,20 @@
   //
   // room counts store words that no word in the write queue or the store has
   // claimed yet. Claims land from the wq stage, so the two words behind the
-  // type header can still claim up to four words. We ask for those four on top
-  // when one of them belongs to the same client. Keep this margin, because it
-  // also makes sure that the frame before can't be cut after the accept. While
-  // a cut is open we take a frame only if all of its words fit, so it can never
-  // be cut itself and at most one cut per client is ever open.
+  // type header still make theirs: the wq word claims wq_words at this edge,
+  // and the ac word claims words_done in this cycle unless it finds the store
+  // full and is cut. A frame is taken when room less exactly these claims
+  // covers its need. That need is at least one word, so a taken frame leaves
+  // room for the ac word, and the frame before can't be cut by the accept.
+  // While a cut is open, or opens at one of the two words, we take a frame
+  // only if all of its words fit, so it can never be cut itself and at most
+  // one cut per client is ever open.
+  //
+  // The ac word's claim comes late in the cycle, so the free words are
+  // compared with the need for each claim first, and words_done then picks
+  // the answer. The ac word is cut exactly when the free words before its
+  // claim are fewer than words_done. With two words done that leaves one free
+  // word, which a one-word frame may still take.
   logic [8:0] room [4];
   logic [8:0] claim_ptr [4];
   logic [3:0] cut_open;
@@ -396,21 +403,32 @@
   logic        wq_cut;
 
   logic       frame_new;
-  logic       near;
+  logic       same_ac;
+  logic       same_wq;
+  logic [1:0] claim_wq;
   logic       cut_block;
-  logic [8:0] need_now;
+  logic [9:0] free_now;
+  logic [9:0] spare_now;
+  logic       last_fits;
+  logic [1:0] words_done;
+  logic       room_ok;
   logic       accept;
 
   always_comb begin
     frame_new = ck_valid && ck_new && ck_keep;
-    near = (ac_valid && ac_tag == ck_tag) || (wq_valid && wq_tag == ck_tag);
-    cut_block = cut_open[ck_tag] || (wq_valid && wq_cut && wq_tag == ck_tag);
-    if (cut_block) begin
-      need_now = near ? ck_need_all_near : ck_need_all;
-    end else begin
-      need_now = near ? ck_need_near : ck_need;
-    end
-    accept = frame_new && ck_good && (desc_count[ck_tag] != 6'(DESC_DEPTH)) && (room[ck_tag] >= need_now);
+    same_ac = ac_valid && ac_tag == ck_tag;
+    same_wq = wq_valid && wq_tag == ck_tag;
+    claim_wq = same_wq ? wq_words : 2'd0;
+    cut_block = cut_open[ck_tag] || (same_wq && wq_cut);
+    free_now = {1'b0, room[ck_tag]} - {8'd0, claim_wq};
+    spare_now = free_now - {1'b0, cut_block ? ck_need_all : ck_need};
+    last_fits = (free_now == 10'd1) && (ck_need_all == 9'd1);
+    case (same_ac ? words_done : 2'd0)
+      2'd0: room_ok = !spare_now[9];
+      2'd1: room_ok = $signed(spare_now) >= 10'sd1;
+      default: room_ok = ($signed(spare_now) >= 10'sd2) || last_fits;
+    endcase
+    accept = frame_new && ck_good && (desc_count[ck_tag] != 6'(DESC_DEPTH)) && room_ok;
   end
 
   always_ff @(posedge clk) begin
@@ -462,7 +480,8 @@
       desc_count <= '{default: '0};
     end else begin
       for (int c = 0; c < 4; c++) begin
-        logic push;
+        logic       push;
+        logic [5:0] count_kept;
         push = accept && ck_tag == 2'(c);
         if (push) begin
           desc_wr[c] <= desc_wr[c] + 5'd1;
@@ -470,7 +489,10 @@
         if (desc_pop[c]) begin
           desc_rd[c] <= desc_rd[c] + 5'd1;
         end
-        desc_count[c] <= desc_count[c] + {5'd0, push} - {5'd0, desc_pop[c]};
+
+        // accept comes late, so it only picks between the two counts
+        count_kept = desc_count[c] - {5'd0, desc_pop[c]};
+        desc_count[c] <= push ? count_kept + 6'd1 : count_kept;
       end
     end
   end
@@ -536,7 +558,6 @@
   logic [2:0] fill_now;
   logic [3:0] fill_sum;
   logic       frame_done;
-  logic [1:0] words_done;
   logic [7:0] lanes_tail;
   logic [7:0] lanes_next;
   logic [1:0] in_flight;
