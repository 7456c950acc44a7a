--- a/tb/lumbyn_gfp_tb.sv
+++ b/tb/lumbyn_gfp_tb.sv
@@ -175,6 +175,26 @@
   int source_next = 0;
   bit inject_idle_word = 1'b0;
 
+  // Line words by plan, one entry per clk_core cycle: a client or none
+  bit plan_active = 1'b0;
+  int line_plan[$];
+
+  // Loopback through the ODTU multiplexer: a queue per client and an
+  // interleaver that keeps each client's words on line_rx within the bound
+  logic [63:0] loop_words[4][$];
+  int loop_arrival[4][$];
+  logic [7:0] loop_history[4];
+
+  // Line RX bound at the pins: at most two words of a client in consecutive
+  // cycles and three in any eight. Boosted words are exempt while
+  // boost_exempt is set, where their frames may be starved, and while clk_cli
+  // is stopped, where no frame is in progress on cli_tx to starve. The
+  // plusarg must_boost breaks the bound with frames that must be carried.
+  bit boost_exempt = 1'b0;
+  bit bound_failed = 1'b0;
+  bit driven_exempt = 1'b1;
+  logic [7:0] bound_history[4];
+
   // Figures
   int cli_window_cycles = 0;
   int rx_window_blocks = 0;
@@ -311,9 +331,10 @@
     rx_tag = (rx_tag + 1) % 4;
 
     // A start block sampled before the crossing FIFOs open is discarded, and
-    // one sampled at the edge by which they are open must be carried
+    // one sampled at the edge by which they are open must be carried. Both
+    // take their fate from the edge that samples their start block.
     if (probe_enable && cli_cycle == cli_early_cycle) begin
-      frame = send_frame(client, 200, PAT_RANDOM, FATE_DROP);
+      frame = send_frame(client, 200);
       note($sformatf("client %0d: start block driven for clk_cli edge %0d after reset", client, CLI_OPEN_FIRST - 1));
     end
     if (probe_enable && cli_cycle == cli_probe_cycle) begin
@@ -579,6 +600,7 @@
     logic [3:0] pulses;
     int outstanding;
     bit due;
+    int driven_client;
 
     now = $realtime;
     launch = last_core_edge;
@@ -592,6 +614,7 @@
       core_release_cycle = core_cycle;
     end
     if ({line_tx_valid, line_tx_tag, line_tx_data} != last_line_output) core_output_steps++;
+    bound_sample();
     if (core_cycle == lf_hunt_cycle) begin
       lf_change(lf_watch, lf_hunt_mode);
       lf_hunt_ns = now;
@@ -662,21 +685,58 @@
     line_tx_req <= #(DRIVE_NS) pulses;
 
     // Loopback or line source
+    driven_client = -1;
+    driven_exempt = 1'b0;
+    if (!rst_core_n) begin
+      for (int c = 0; c < 4; c++) begin
+        loop_words[c].delete();
+        loop_arrival[c].delete();
+      end
+    end else if (loopback && line_tx_valid) begin
+      loop_words[int'(line_tx_tag)].push_back(line_tx_data);
+      loop_arrival[int'(line_tx_tag)].push_back(core_cycle);
+    end
+
     if (inject_idle_word) begin
       inject_idle_word = 1'b0;
+      driven_client = 0;
       line_rx_valid <= #(DRIVE_NS) 1'b1;
       line_rx_tag <= #(DRIVE_NS) 2'd0;
       line_rx_data <= #(DRIVE_NS) IDLE_WORD;
       lf_word(0, IDLE_WORD);
+    end else if (plan_active) begin
+      int planned;
+      planned = (line_plan.size() > 0) ? line_plan.pop_front() : -1;
+      if (planned >= 0 && rst_core_n) begin
+        logic [63:0] word;
+        word = line_source[planned].next_word();
+        driven_client = planned;
+        line_rx_valid <= #(DRIVE_NS) 1'b1;
+        line_rx_tag <= #(DRIVE_NS) 2'(planned);
+        line_rx_data <= #(DRIVE_NS) word;
+        lf_word(planned, word);
+      end else begin
+        line_rx_valid <= #(DRIVE_NS) 1'b0;
+      end
     end else if (loopback) begin
-      line_rx_valid <= #(DRIVE_NS) line_tx_valid;
-      line_rx_tag <= #(DRIVE_NS) line_tx_tag;
-      // A held client's words are zeros, in which the hunt finds no header
-      if (line_tx_valid && int'(line_tx_tag) == lf_jam) begin
-        line_rx_data <= #(DRIVE_NS) '0;
+      int chosen;
+      chosen = loop_pick();
+      if (chosen >= 0) begin
+        logic [63:0] word;
+        word = loop_words[chosen].pop_front();
+        void'(loop_arrival[chosen].pop_front());
+        driven_client = chosen;
+        line_rx_valid <= #(DRIVE_NS) 1'b1;
+        line_rx_tag <= #(DRIVE_NS) 2'(chosen);
+        // A held client's words are zeros, in which the hunt finds no header
+        if (chosen == lf_jam) begin
+          line_rx_data <= #(DRIVE_NS) '0;
+        end else begin
+          line_rx_data <= #(DRIVE_NS) word;
+          lf_word(chosen, word);
+        end
       end else begin
-        line_rx_data <= #(DRIVE_NS) line_tx_data;
-        if (line_tx_valid) lf_word(int'(line_tx_tag), line_tx_data);
+        line_rx_valid <= #(DRIVE_NS) 1'b0;
       end
     end else begin
       int chosen;
@@ -694,9 +754,11 @@
           end
         end
       end
+      driven_exempt |= chosen >= 0 && source_boost[chosen] && (boost_exempt || !cli_clock_on);
       if (chosen >= 0 && rst_core_n) begin
         logic [63:0] word;
         word = line_source[chosen].next_word();
+        driven_client = chosen;
         source_next = (chosen + 1) % 4;
         line_rx_valid <= #(DRIVE_NS) 1'b1;
         line_rx_tag <= #(DRIVE_NS) 2'(chosen);
@@ -706,8 +768,35 @@
         line_rx_valid <= #(DRIVE_NS) 1'b0;
       end
     end
+    for (int c = 0; c < 4; c++) loop_history[c] = {loop_history[c][6:0], driven_client == c};
   end
 
+  // The oldest queued word whose client may take the next line cycle
+  function automatic int loop_pick();
+    int chosen;
+    chosen = -1;
+    for (int c = 0; c < 4; c++) begin
+      if (loop_words[c].size() == 0) continue;
+      if (loop_history[c][1:0] == 2'b11 || $countones(loop_history[c][6:0]) >= 3) continue;
+      if (chosen < 0 || loop_arrival[c][0] < loop_arrival[chosen][0]) chosen = c;
+    end
+    return chosen;
+  endfunction
+
+  // The words that the pins take at this edge, against the bound
+  function automatic void bound_sample();
+    bit counted;
+    for (int c = 0; c < 4; c++) begin
+      counted = line_rx_valid && int'(line_rx_tag) == c && !driven_exempt && rst_core_n;
+      bound_history[c] = {bound_history[c][6:0], counted};
+      if (!counted || bound_failed) continue;
+      if (bound_history[c][2:0] == 3'b111 || $countones(bound_history[c]) > 3) begin
+        fail($sformatf("line_rx client %0d: words %b in the last eight cycles, over the bound", c, bound_history[c]));
+        bound_failed = 1'b1;
+      end
+    end
+  endfunction
+
   function automatic void take_line_word(int client, logic [63:0] data, realtime pin_ns);
     int seen;
     if (credits[client] > answered[client]) begin
@@ -1524,8 +1613,10 @@
     wait_ns(600.0);
     ring_expect(9'h003, 32'h0000_000F);
 
-    // Line errors
+    // Line errors. The plusarg must_boost runs client 0 over the bound here,
+    // which the bound check must report.
     read_counters();
+    source_boost[0] = $test$plusargs("must_boost");
     push_source_frame(0, 200, FATE_MUST);
     push_source_frame(0, 200, FATE_DROP, UPI_DATA, -1, '0, 32'h0000_0100);
     push_source_frame(0, 200, FATE_MUST);
@@ -1538,6 +1629,7 @@
     push_source_frame(3, 200, FATE_MUST);
     push_source_frame(3, 200, FATE_MUST);
     wait_source_empty();
+    source_boost[0] = 1'b0;
     drain(10000.0);
     read_counters();
     check_counter(0, DMP_DROPS, 1);
@@ -1599,6 +1691,7 @@
       intact_before[c] = tx_frames[c];
       source_boost[c] = clients[c];
     end
+    boost_exempt = 1'b1;
     for (int k = 0; k < 10; k++) begin
       for (int c = 0; c < 4; c++) begin
         if (clients[c]) push_source_frame(c, 1500, FATE_MAY);
@@ -1606,6 +1699,8 @@
     end
     wait_source_empty();
     for (int c = 0; c < 4; c++) source_boost[c] = 1'b0;
+    repeat (8) @(posedge clk_core);
+    boost_exempt = 1'b0;
 
     // The burst leaves the stores full, and a frame that finds too few free
     // words is dropped. We let the 256 words drain, one per four clk_cli
@@ -2681,6 +2776,123 @@
     drain(10000.0);
   endtask
 
+  // Egress start cases
+  //
+  // Client 0 alone on the line, by plan, with every other client silent. Each
+  // shift is an episode of its own under a clk_core reset, so that the reader's
+  // slots keep their place against the line words, and the release moves one
+  // clk_core cycle at a time against the encoder's turn of four clk_cli cycles.
+  // The release waits for a client 0 slot of the encoder whose next clk_core
+  // edge follows within START_PHASE_NS, so that a shift run alone sees the
+  // same phase as in the sweep.
+  localparam int START_SHIFTS = 7;
+  localparam real START_PHASE_NS = 0.15;
+  localparam int START_SYNC_WORDS = 4;
+
+  // Gaps in clk_core cycles before each client 0 word, one digit a word, all
+  // within the bound. The frame's type header sits in lanes 0 to 3 of a line
+  // word, so its last line word completes two store words, whose write
+  // backlog holds the reader off for one of its slots. In start_loss the frame
+  // of 129 bytes (18 store words) loses the slot of its second entry, right
+  // after the first read. In start_hold the frame of 137 bytes (19 store
+  // words) and the shorter gaps before words 25 and 26 move the backlog one
+  // slot on, so the reader takes two entries and then loses the slot of the
+  // third. A short frame follows in start_hold.
+  localparam string LOSS_GAPS = "88888888888888888888888888";
+  localparam string HOLD_GAPS = "888888888888888888888888448888";
+  localparam int LOSS_FRAME_BYTES = 129;
+  localparam int HOLD_FRAME_BYTES = 137;
+  localparam int HOLD_TAIL_BYTES = 17;
+
+  function automatic void plan_words(string gaps);
+    line_plan.delete();
+    for (int i = 0; i < gaps.len(); i++) begin
+      for (int k = 1; k < gaps[i] - "0"; k++) line_plan.push_back(-1);
+      line_plan.push_back(0);
+    end
+  endfunction
+
+  // Waits for a client 0 slot of the encoder, then for the clk_core edge
+  // just after it
+  task automatic await_start_phase();
+    realtime slot_ns;
+    forever begin
+      @(negedge clk_cli);
+      if (cli_tx_tag != 2'd3) continue;
+      @(posedge clk_cli);
+      slot_ns = $realtime;
+      @(posedge clk_core);
+      if ($realtime - slot_ns < START_PHASE_NS) return;
+    end
+  endtask
+
+  task automatic start_episode(bit hold, int shift, output bit whole);
+    int errors_before;
+    int frames_before;
+    int cut_before;
+    int wanted;
+    realtime deadline;
+    string name;
+
+    name = hold ? "start_hold" : "start_loss";
+    errors_before = error_count;
+    frames_before = tx_frames[0];
+    cut_before = tx_cut[0];
+
+    @(posedge clk_core);
+    #(DRIVE_NS) rst_core_n = 1'b0;
+    line_plan.delete();
+    for (int c = 0; c < 4; c++) line_source[c] = new();
+    wait_ns(40.0);
+    await_start_phase();
+    repeat (shift) @(posedge clk_core);
+    @(negedge clk_core);
+    release_core_request = 1'b1;
+    while (!rst_core_n) @(posedge clk_core);
+    @(negedge clk_core);
+
+    for (int k = 0; k < 2 * START_SYNC_WORDS + 1; k++) line_source[0].push_idle();
+    push_source_frame(0, hold ? HOLD_FRAME_BYTES : LOSS_FRAME_BYTES, FATE_MUST);
+    if (hold) push_source_frame(0, HOLD_TAIL_BYTES, FATE_MUST);
+    plan_words(hold ? HOLD_GAPS : LOSS_GAPS);
+
+    while (line_plan.size() > 0) @(posedge clk_core);
+    wanted = frames_before + cut_before + (hold ? 2 : 1);
+    deadline = $realtime + 2000.0;
+    while (tx_frames[0] + tx_cut[0] < wanted && error_count == errors_before && $realtime < deadline) @(posedge clk_cli);
+    wait_ns(200.0);
+
+    whole = error_count == errors_before && tx_cut[0] == cut_before && tx_frames[0] == frames_before + (hold ? 2 : 1);
+    if (whole) begin
+      note($sformatf("%s shift %0d: frames whole, PASS", name, shift));
+    end else begin
+      note($sformatf("%s shift %0d: FAIL", name, shift));
+      if (error_count == errors_before) fail($sformatf("%s shift %0d: frames did not leave cli_tx whole", name, shift));
+      tx_expect[0].weaken_all();
+    end
+  endtask
+
+  task automatic run_start(bit hold, bit single);
+    int first_shift;
+    int last_shift;
+    int failed;
+    bit whole;
+
+    first_shift = 0;
+    last_shift = START_SHIFTS - 1;
+    if (single && $value$plusargs("start_shift=%d", first_shift)) last_shift = first_shift;
+
+    set_requests(REQ_OFF);
+    loopback = 1'b0;
+    plan_active = 1'b1;
+    failed = 0;
+    for (int shift = first_shift; shift <= last_shift; shift++) begin
+      start_episode(hold, shift, whole);
+      if (!whole) failed++;
+    end
+    note($sformatf("%s: %0d of %0d shifts failed", hold ? "start_hold" : "start_loss", failed, last_shift - first_shift + 1));
+  endtask
+
   task automatic finish_run();
     set_requests(REQ_OFF);
     repeat (60) @(posedge clk_core);
@@ -2731,6 +2943,8 @@
       last_answer_cycles[c] = 0;
       last_word_header[c] = 1'b0;
       source_boost[c] = 1'b0;
+      bound_history[c] = '0;
+      loop_history[c] = '0;
       idle_score[c] = 0;
       idle_score_max[c] = 0;
       lane_rate_failed[c] = 1'b0;
@@ -2774,6 +2988,8 @@
       "egress_burst": begin
         run_egress_burst();
         run_lf_hold(2);
+        run_start(1'b0, 1'b0);
+        run_start(1'b1, 1'b0);
       end
       "resets": begin
         run_resets();
@@ -2790,6 +3006,8 @@
         run_accept_edge();
         accept_near_cases();
       end
+      "start_loss": run_start(1'b0, 1'b1);
+      "start_hold": run_start(1'b1, 1'b1);
       "lf_hold": run_lf_hold(2);
       "lf_resets": run_lf_resets();
       "lf_line": run_lf_line();
