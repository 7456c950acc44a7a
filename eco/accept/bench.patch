--- a/tb/lumbyn_gfp_tb.sv
+++ b/tb/lumbyn_gfp_tb.sv
@@ -1941,6 +1941,271 @@
     phase_note("after a one-cycle clk_core reset");
   endtask
 
+  // Acceptance within two words of the client's previous word
+  //
+  // A frame's type header is checked while the client's words in the two
+  // stages behind it still make their claims. Each case below queues client 0
+  // frames with no idle word between them, so that the word in front of each
+  // type header is the previous frame's last word. With client 0 sending alone
+  // that word sits one stage behind the header (ac), and with client 1 sending
+  // in turn it sits two stages behind (wq). The lead frame of each case comes
+  // after idle words, with no word of its own near.
+  localparam int NEAR_NONE = 0;
+  localparam int NEAR_AC = 1;
+  localparam int NEAR_WQ = 2;
+
+  typedef struct {
+    int near;
+    int free_words;
+    bit cut_block;
+    bit accept;
+  } header_check_t;
+
+  header_check_t checks_planned[$];
+  string check_names[$];
+  header_check_t checks_seen[$];
+  bit probe_checks = 1'b0;
+
+  function automatic void plan_check(string name, int near, int free_words, bit cut_block, bit accept);
+    header_check_t check;
+    check.near = near;
+    check.free_words = free_words;
+    check.cut_block = cut_block;
+    check.accept = accept;
+    checks_planned.push_back(check);
+    check_names.push_back(name);
+  endfunction
+
+`ifdef DEFRAMER_PROBE
+  // The deframer's view of each client 0 type header, taken mid-cycle. The
+  // free words are counted after the claims of client 0 words at ac and wq,
+  // where a word cut at ac claims nothing.
+  always @(negedge clk_core) begin
+    header_check_t check;
+    bit same_ac;
+    bit same_wq;
+    int claims;
+    if (probe_checks && dut.u_deframer.frame_new && dut.u_deframer.ck_tag == 2'd0) begin
+      same_ac = dut.u_deframer.ac_valid && dut.u_deframer.ac_tag == 2'd0;
+      same_wq = dut.u_deframer.wq_valid && dut.u_deframer.wq_tag == 2'd0;
+      claims = same_wq ? int'(dut.u_deframer.wq_words) : 0;
+      if (same_ac && !dut.u_deframer.cut) claims += int'(dut.u_deframer.words_done);
+      check.near = same_ac ? NEAR_AC : (same_wq ? NEAR_WQ : NEAR_NONE);
+      check.free_words = int'(dut.u_deframer.room[0]) - claims;
+      check.cut_block = dut.u_deframer.cut_open[0] || (same_wq && dut.u_deframer.wq_cut) || (same_ac && dut.u_deframer.cut);
+      check.accept = dut.u_deframer.accept;
+      checks_seen.push_back(check);
+    end
+  end
+`endif
+
+  function automatic string check_text(header_check_t check);
+    string text;
+    case (check.near)
+      NEAR_AC: text = "client word at ac";
+      NEAR_WQ: text = "client word at wq";
+      default: text = "no client word near";
+    endcase
+    text = {text, $sformatf(", %0d free words", check.free_words)};
+    if (check.cut_block) text = {text, " under a cut"};
+    if (check.accept) text = {text, ", taken"};
+    else text = {text, ", dropped"};
+    return text;
+  endfunction
+
+  function automatic void compare_checks(string name);
+    header_check_t want;
+    header_check_t got;
+    string check_name;
+`ifdef DEFRAMER_PROBE
+    if (checks_seen.size() != checks_planned.size())
+      fail($sformatf("%s: %0d client 0 type headers checked, expected %0d", name, checks_seen.size(), checks_planned.size()));
+    while (checks_planned.size() > 0 && checks_seen.size() > 0) begin
+      want = checks_planned.pop_front();
+      got = checks_seen.pop_front();
+      check_name = check_names.pop_front();
+      note($sformatf("%s %s: %s", name, check_name, check_text(got)));
+      if (got != want) fail($sformatf("%s %s: planned %s", name, check_name, check_text(want)));
+    end
+`else
+    note($sformatf("%s: deframer probe not built, header checks not confirmed", name));
+`endif
+    checks_planned.delete();
+    check_names.delete();
+    checks_seen.delete();
+  endfunction
+
+  // A frame whose type header directly follows the last word of the one before
+  function automatic void push_tight(int size, int fate);
+    gfp_frame frame;
+    frame = make_frame(0, size, PAT_RANDOM, fate);
+    line_source[0].push_frame(frame.data, UPI_DATA);
+    tx_expect[0].push(frame);
+  endfunction
+
+  // Client 1 sends a long frame in turn with client 0, so that every client
+  // 0 word has a client 1 word beside it in the pipeline
+  task automatic offer_near(int near);
+    if (near == NEAR_WQ) push_source_frame(1, size_for_words(150), FATE_MUST);
+    probe_checks = 1'b1;
+    source_burst((near == NEAR_WQ) ? 4'b0011 : 4'b0001);
+    wait_ns(200.0);
+    probe_checks = 1'b0;
+  endtask
+
+  // Lead frame, a frame of one word more than is free, a short frame, and a
+  // frame of exactly the free words. Under a cut both need all their words,
+  // and the sizes are then over ACCEPT_WORDS, so that only the cut rule drops
+  // the second one.
+  task automatic offer_edge_pair(int near, int free_words, bit cut_open);
+    int lead_words;
+    int short_words;
+    int edge_words;
+    lead_words = 4;
+    short_words = 3;
+    edge_words = free_words - lead_words - short_words;
+    push_tight(size_for_words(lead_words), FATE_MUST);
+    plan_check("lead", NEAR_NONE, free_words, cut_open, 1'b1);
+    push_tight(size_for_words(edge_words + short_words + 1), FATE_DROP);
+    plan_check("one word over", near, free_words - lead_words, cut_open, 1'b0);
+    push_tight(size_for_words(short_words), FATE_MUST);
+    plan_check("short", near, free_words - lead_words, cut_open, 1'b1);
+    push_tight(size_for_words(edge_words), FATE_MUST);
+    plan_check("exact", near, edge_words, cut_open, 1'b1);
+    offer_near(near);
+  endtask
+
+  task automatic check_near_counters(string name, int frames, int drops, int cuts, int tx_cut_before, bit partner);
+    drain(8000.0);
+    read_counters();
+    compare_checks(name);
+    check_counter(0, DMP_FRAMES, frames);
+    check_counter(0, DMP_DROPS, drops);
+    for (int c = 1; c < 4; c++) begin
+      check_counter(c, DMP_FRAMES, (c == 1 && partner) ? 1 : 0);
+      check_counter(c, DMP_DROPS, 0);
+    end
+    if (tx_cut[0] - tx_cut_before != cuts)
+      fail($sformatf("%s: %0d frames cut on cli_tx, expected %0d", name, tx_cut[0] - tx_cut_before, cuts));
+  endtask
+
+  // Exactly the free words, with and without an open cut
+  task automatic near_edge(int near);
+    string name;
+    int free_words;
+    int cut_before;
+    int out_before;
+
+    name = (near == NEAR_AC) ? "ac" : "wq";
+    cut_before = tx_cut[0];
+    fill_stopped(9, 26);
+    free_words = STORE_WORDS + FIFO_DEPTH - 9 * 26;
+    offer_edge_pair(near, free_words, 1'b0);
+    cli_clock_on = 1'b1;
+    check_near_counters({"edge at ", name}, 12, 1, 0, cut_before, near == NEAR_WQ);
+
+    // The cut frame is taken with ACCEPT_WORDS free and cut after them. We
+    // then let clk_cli run until two whole fill frames have left cli_tx, and
+    // stop it at once. The encoder takes no entry in the slot of a terminate
+    // block, so the reader has read those frames, FIFO_DEPTH words behind
+    // them and one more in the FIFO's output register, which clk_cli loaded
+    // while it ran. The cut stays open.
+    cut_before = tx_cut[0];
+    fill_stopped(10, 23);
+    push_source_frame(0, size_for_words(40), FATE_MAY);
+    source_burst(4'b0001);
+    wait_ns(200.0);
+    out_before = tx_frames[0];
+    cli_clock_on = 1'b1;
+    while (tx_frames[0] < out_before + 2) @(negedge clk_cli);
+    cli_clock_on = 1'b0;
+    wait_ns(200.0);
+    free_words = 2 * 23 + 1;
+    note($sformatf("client 0 cut open with %0d free words", free_words));
+    offer_edge_pair(near, free_words, 1'b1);
+    cli_clock_on = 1'b1;
+    check_near_counters({"cut at ", name}, 13, 2, 1, cut_before, near == NEAR_WQ);
+  endtask
+
+  // The previous frame is cut at its last word while the next type header is
+  // checked. A leading idle puts its type header in lanes 0 to 3, so its last
+  // line word completes two store words and meets exactly one free word. The
+  // one-word frame behind it takes that word whether the cut word is at ac or
+  // already at wq, and the next one-word frame finds none.
+  task automatic near_cut(int near);
+    string name;
+    int free_words;
+    int cut_before;
+    int cut_words;
+
+    name = (near == NEAR_AC) ? "ac" : "wq";
+    cut_before = tx_cut[0];
+    fill_stopped(9, 25);
+    free_words = STORE_WORDS + FIFO_DEPTH - 9 * 25;
+    cut_words = free_words + 1;
+    line_source[0].push_idle();
+    push_tight(8 * cut_words - 4 - 8, FATE_MAY);
+    plan_check("cut one", NEAR_NONE, free_words, 1'b0, 1'b1);
+    push_tight(size_for_words(1), FATE_MUST);
+    plan_check("one word", near, 1, 1'b1, 1'b1);
+    push_tight(size_for_words(1), FATE_DROP);
+    plan_check("one word over", near, 0, 1'b1, 1'b0);
+    offer_near(near);
+    cli_clock_on = 1'b1;
+    check_near_counters({"cut behind at ", name}, 10, 2, 1, cut_before, near == NEAR_WQ);
+  endtask
+
+  // The line pauses while the frame's words hold every free store word. Its
+  // last word waits in the hunt for the next word of client 0, so no word
+  // reaches the deframer, but the stages still carry the last word's fields
+  // through the pause, and those would find the store full. The reader then
+  // frees a fill frame's words before the line goes on, so the frame must
+  // come out whole and nothing is cut or dropped.
+  task automatic pause_full();
+    int free_words;
+    int cut_before;
+    int out_before;
+
+    cut_before = tx_cut[0];
+    fill_stopped(9, 25);
+    free_words = STORE_WORDS + FIFO_DEPTH - 9 * 25;
+    push_source_frame(0, size_for_words(free_words + 1), FATE_MUST);
+
+    // Stop at the negedge after the source gave its last frame word
+    source_boost[0] = 1'b1;
+    while (line_source[0].pending() > 8) @(negedge clk_core);
+    source_boost[0] = 1'b0;
+    note($sformatf("line paused with %0d of %0d frame words past the hunt", free_words, free_words + 1));
+    wait_ns(200.0);
+
+    out_before = tx_frames[0];
+    cli_clock_on = 1'b1;
+    while (tx_frames[0] < out_before + 1) @(negedge clk_cli);
+    cli_clock_on = 1'b0;
+    source_burst(4'b0001);
+    wait_ns(200.0);
+    cli_clock_on = 1'b1;
+    check_near_counters("pause at a full store", 10, 0, 0, cut_before, 1'b0);
+  endtask
+
+  task automatic accept_near_cases();
+    // The clk_core reset of the run before cleared the deframer's
+    // descramblers, and the line sources have sent no payload since, so they
+    // start again from zero as well
+    for (int c = 0; c < 4; c++) line_source[c] = new();
+    loopback = 1'b0;
+    wait_ns(600.0);
+    ring_expect(9'h003, 32'h0000_000F);
+    read_counters();
+    source_boost_only = 1'b1;
+    near_edge(NEAR_AC);
+    near_edge(NEAR_WQ);
+    near_cut(NEAR_AC);
+    near_cut(NEAR_WQ);
+    pause_full();
+    phase_note("after the cases near the previous word");
+  endtask
+
   task automatic finish_run();
     set_requests(REQ_OFF);
     repeat (60) @(posedge clk_core);
@@ -2026,7 +2291,10 @@
       "os_flood": run_os_flood();
       "ring_regs": run_ring_regs();
       "occ": run_occ();
-      "accept_edge": run_accept_edge();
+      "accept_edge": begin
+        run_accept_edge();
+        accept_near_cases();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -10,7 +10,7 @@
 rtl="rtl/lumbyn_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/lumbyn_pkg.sv$')"
 files="$rtl sim/fakeram_256x64.v sim/asap7_cells.v model/gfp_model_pkg.sv tb/lumbyn_gfp_tb.sv"
 
-verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
+verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+DEFRAMER_PROBE \
   --timescale 1ns/1ps --top-module lumbyn_gfp_tb \
   -Mdir "$out/obj" -o lumbyn_gfp_tb $files > "$out/build.log" 2>&1 || {
   tail -20 "$out/build.log"
