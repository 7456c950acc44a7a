--- a/tb/lumbyn_gfp_tb.sv
+++ b/tb/lumbyn_gfp_tb.sv
@@ -193,11 +193,49 @@
   int shift_words = 0;
   logic [66:0] last_line_output = '0;
 
-  // Idle blocks on client TX: 33 per idle block minus one per slot
+  // Idle and Local Fault blocks on client TX: 33 per such block minus one per slot
   int idle_score[4];
   int idle_score_max[4];
   bit lane_rate_failed[4];
 
+  // Local Fault expectations per client: idle blocks only, Local Fault blocks
+  // only, Local Fault until the first idle block, or either
+  localparam int LF_OFF = 0;
+  localparam int LF_ON = 1;
+  localparam int LF_WAIT = 2;
+  localparam int LF_ANY = 3;
+
+  // A change of in_sync or of the core reset passes two clk_cli flip-flops,
+  // so the blocks registered at the next two clk_cli edges keep the old
+  // choice. The client's slot comes once in the four edges after them.
+  localparam int LF_FIRST_EDGE = 3;
+  localparam int LF_LAST_EDGE = 6;
+
+  // The hunt checks a header when the client's next word comes, and its
+  // state changes at the fifth clk_core edge after the one that drives that word
+  localparam int HUNT_EDGES = 5;
+
+  localparam logic [63:0] IDLE_WORD = {CORE_XOR, CORE_XOR};
+  localparam logic [63:0] BAD_WORD = {CORE_XOR ^ 32'h0000_0081, CORE_XOR};
+
+  int lf_mode[4];
+  bit lf_pending[4];
+  int lf_next_mode[4];
+  int lf_change_edge[4];
+  int lf_edges[4];
+  int lf_words[4];
+  int lf_jam = -1;
+  int tx_edge = 0;
+  int core_release_cycle = -1000;
+
+  // Hunt changes predicted from the line words of one client
+  int lf_watch = -1;
+  bit lf_watch_sync;
+  logic [63:0] lf_watch_last;
+  int lf_hunt_cycle = -1;
+  int lf_hunt_mode;
+  realtime lf_hunt_ns;
+
   // Ordered sets the parser should forward, by the rate rule
   int os_since[4];
   bit os_last_valid[4];
@@ -382,6 +420,7 @@
   logic [1:0] tx_next_tag = '0;
 
   always @(posedge clk_cli) begin
+    tx_edge++;
     if (cli_tx_tag != last_cli_tag) cli_tag_steps++;
     last_cli_tag = cli_tx_tag;
 
@@ -395,16 +434,17 @@
       tx_started = 1'b0;
     end else if (check_tx) begin
       if (cli_tx_valid) begin
-        int busy_before;
-        if (!tx_started && (cli_tx_tag != 2'd0 || cli_tx_block != idle_block()))
+        if ($isunknown({cli_tx_tag, cli_tx_block}))
+          fail($sformatf("cli_tx has X: tag %b, block %b", cli_tx_tag, cli_tx_block));
+        if (!tx_started && (cli_tx_tag != 2'd0 || (cli_tx_block != idle_block() && cli_tx_block != local_fault_block())))
           fail($sformatf("first cli_tx block after reset has tag %0d and is %h", cli_tx_tag, cli_tx_block));
         if (tx_started && cli_tx_tag != tx_next_tag)
           fail($sformatf("cli_tx tag %0d, expected %0d", cli_tx_tag, tx_next_tag));
         tx_next_tag = cli_tx_tag + 2'd1;
         tx_started = 1'b1;
-        busy_before = tx_sink[cli_tx_tag].busy_blocks;
         tx_sink[cli_tx_tag].push_block(cli_tx_block, $realtime);
-        lane_rate_check(int'(cli_tx_tag), busy_before == tx_sink[cli_tx_tag].busy_blocks);
+        lane_rate_check(int'(cli_tx_tag), cli_tx_block == idle_block() || cli_tx_block == local_fault_block());
+        lf_check(int'(cli_tx_tag), cli_tx_block);
         if (count_window) tx_window_blocks++;
         collect_tx(int'(cli_tx_tag));
       end else if (tx_started) begin
@@ -415,7 +455,7 @@
   end
 
   // At least 1/33 of any window of a client's slots, less 9, must carry
-  // whole idle blocks.
+  // whole idle blocks or Local Fault blocks, which the PCS deletes alike.
   function automatic void lane_rate_check(int client, bit idle);
     idle_score[client] += idle ? 32 : -1;
     if (idle_score[client] > idle_score_max[client]) idle_score_max[client] = idle_score[client];
@@ -425,6 +465,78 @@
     end
   endfunction
 
+  // Local Fault in place of idle blocks
+  function automatic void lf_change(int client, int mode);
+    lf_pending[client] = 1'b1;
+    lf_next_mode[client] = mode;
+    lf_change_edge[client] = tx_edge;
+  endfunction
+
+  function automatic void lf_may_sync(int client);
+    if (lf_pending[client] && lf_next_mode[client] == LF_ON) lf_next_mode[client] = LF_WAIT;
+    else if (!lf_pending[client] && lf_mode[client] == LF_ON) lf_mode[client] = LF_WAIT;
+  endfunction
+
+  // A loss of SYNC that the bench does not time, and its end
+  function automatic void lf_untimed_loss(int client);
+    lf_pending[client] = 1'b0;
+    lf_mode[client] = LF_ANY;
+  endfunction
+
+  function automatic void lf_back_in_sync(int client);
+    if (lf_mode[client] == LF_ANY) lf_mode[client] = LF_WAIT;
+  endfunction
+
+  // The block seen at an edge was registered at the edge before
+  function automatic void lf_check(int client, logic [65:0] block);
+    bit fault;
+    int edges;
+    string when;
+    if (block != idle_block() && block != local_fault_block()) return;
+    fault = block == local_fault_block();
+    edges = tx_edge - 1 - lf_change_edge[client];
+    when = "";
+    if (lf_pending[client]) begin
+      when = $sformatf(", %0d clk_cli edges after a change", edges);
+      if (edges >= LF_FIRST_EDGE) begin
+        lf_pending[client] = 1'b0;
+        lf_mode[client] = lf_next_mode[client];
+        lf_edges[client] = edges;
+      end
+    end
+    case (lf_mode[client])
+      LF_OFF: if (fault) fail($sformatf("cli_tx client %0d: Local Fault while in SYNC with the core up%s", client, when));
+      LF_ON: if (!fault) fail($sformatf("cli_tx client %0d: idle block while out of SYNC or with the core in reset%s", client, when));
+      LF_WAIT: if (!fault) lf_mode[client] = LF_OFF;
+      default: ;
+    endcase
+  endfunction
+
+  // Line words that the hunt takes after a clk_core reset. A client may be in
+  // SYNC once two of its words have come. The words of the watched client
+  // also give the edges at which its hunt loses and regains SYNC.
+  function automatic void lf_word(int client, logic [63:0] word);
+    if (!rst_core_n || core_cycle < core_release_cycle + 2 || client == lf_jam) return;
+    lf_words[client]++;
+    if (lf_words[client] == 2) lf_may_sync(client);
+    if (client == lf_watch) begin
+      if (lf_watch_sync && lf_watch_last == BAD_WORD) begin
+        lf_watch_sync = 1'b0;
+        lf_hunt_cycle = core_cycle + HUNT_EDGES;
+        lf_hunt_mode = LF_ON;
+      end else if (!lf_watch_sync && lf_watch_last == IDLE_WORD) begin
+        lf_watch_sync = 1'b1;
+        lf_hunt_cycle = core_cycle + HUNT_EDGES;
+        lf_hunt_mode = LF_OFF;
+      end
+      lf_watch_last = word;
+    end
+  endfunction
+
+  always @(negedge rst_core_n) begin
+    for (int c = 0; c < 4; c++) lf_change(c, LF_ON);
+  end
+
   function automatic void collect_tx(int client);
     gfp_frame got;
     gfp_frame wanted;
@@ -477,14 +589,21 @@
       rst_core_n <= #(DRIVE_NS) 1'b1;
       core_probe_cycle = core_cycle + 2;
       credit_from_cycle = core_cycle + 3;
+      core_release_cycle = core_cycle;
     end
     if ({line_tx_valid, line_tx_tag, line_tx_data} != last_line_output) core_output_steps++;
+    if (core_cycle == lf_hunt_cycle) begin
+      lf_change(lf_watch, lf_hunt_mode);
+      lf_hunt_ns = now;
+      lf_hunt_cycle = -1;
+    end
     last_line_output = {line_tx_valid, line_tx_tag, line_tx_data};
 
     if (!rst_core_n) begin
       for (int c = 0; c < 4; c++) begin
         credits[c] = 0;
         answered[c] = 0;
+        lf_words[c] = 0;
         credit_cycle[c].delete();
         line_sink[c].restart();
         hold_id[c] = -1;
@@ -547,11 +666,18 @@
       inject_idle_word = 1'b0;
       line_rx_valid <= #(DRIVE_NS) 1'b1;
       line_rx_tag <= #(DRIVE_NS) 2'd0;
-      line_rx_data <= #(DRIVE_NS) {CORE_XOR, CORE_XOR};
+      line_rx_data <= #(DRIVE_NS) IDLE_WORD;
+      lf_word(0, IDLE_WORD);
     end else if (loopback) begin
       line_rx_valid <= #(DRIVE_NS) line_tx_valid;
       line_rx_tag <= #(DRIVE_NS) line_tx_tag;
-      line_rx_data <= #(DRIVE_NS) line_tx_data;
+      // A held client's words are zeros, in which the hunt finds no header
+      if (line_tx_valid && int'(line_tx_tag) == lf_jam) begin
+        line_rx_data <= #(DRIVE_NS) '0;
+      end else begin
+        line_rx_data <= #(DRIVE_NS) line_tx_data;
+        if (line_tx_valid) lf_word(int'(line_tx_tag), line_tx_data);
+      end
     end else begin
       int chosen;
       chosen = -1;
@@ -569,10 +695,13 @@
         end
       end
       if (chosen >= 0 && rst_core_n) begin
+        logic [63:0] word;
+        word = line_source[chosen].next_word();
         source_next = (chosen + 1) % 4;
         line_rx_valid <= #(DRIVE_NS) 1'b1;
         line_rx_tag <= #(DRIVE_NS) 2'(chosen);
-        line_rx_data <= #(DRIVE_NS) line_source[chosen].next_word();
+        line_rx_data <= #(DRIVE_NS) word;
+        lf_word(chosen, word);
       end else begin
         line_rx_valid <= #(DRIVE_NS) 1'b0;
       end
@@ -637,7 +766,7 @@
                      client, wanted.id));
     end
 
-    if (loopback) begin
+    if (loopback && client != lf_jam) begin
       copy = wanted.copy();
       copy.fate = ($realtime < tx_guard_until || wanted.fate == FATE_MAY) ? FATE_MAY : FATE_MUST;
       tx_expect[client].push(copy);
@@ -1422,6 +1551,7 @@
     check_counter(3, HEC_ERRORS, 0);
 
     // cHEC error on client 3
+    lf_untimed_loss(3);
     line_source[3].push_header(core_header(16'h0000) ^ 32'h0000_0081, 1'b0);
     for (int k = 0; k < 16; k++) line_source[3].push_idle();
     push_source_frame(3, 200, FATE_ANY);
@@ -1430,6 +1560,7 @@
     push_source_frame(3, 200, FATE_MUST);
 
     // Loss and regain of delineation on client 2
+    lf_untimed_loss(2);
     line_source[2].push_garbage(1600);
     wait_ns(500.0);
     ring_access(1'b1, 9'h003, '0, data, status);
@@ -1442,6 +1573,8 @@
     wait_source_empty();
     drain(10000.0);
     ring_expect(9'h003, 32'h0000_000F);
+    lf_back_in_sync(2);
+    lf_back_in_sync(3);
     read_counters();
     check_counter(3, HEC_ERRORS, 1);
     check_counter(0, HEC_ERRORS, 0);
@@ -2206,6 +2339,348 @@
     phase_note("after the cases near the previous word");
   endtask
 
+  // Local Fault cases
+
+`ifdef DEFRAMER_PROBE
+  // The hunt's own in_sync, which confirms the edges that the line words predict
+  logic [3:0] probe_sync = '0;
+  realtime probe_sync_ns[4];
+
+  always @(dut.u_hunt.in_sync) begin
+    for (int c = 0; c < 4; c++) begin
+      if (dut.u_hunt.in_sync[c] != probe_sync[c]) probe_sync_ns[c] = $realtime;
+    end
+    probe_sync = dut.u_hunt.in_sync;
+  end
+`endif
+
+  function automatic void count_faults(output int faults[4]);
+    for (int c = 0; c < 4; c++) faults[c] = tx_sink[c].fault_blocks;
+  endfunction
+
+  function automatic bit lf_all_off();
+    for (int c = 0; c < 4; c++) begin
+      if (lf_pending[c] || lf_mode[c] != LF_OFF) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic await_idles(string phase, real limit_ns);
+    realtime deadline;
+    deadline = $realtime + limit_ns;
+    while (!lf_all_off() && $realtime < deadline) @(posedge clk_cli);
+    for (int c = 0; c < 4; c++) begin
+      if (lf_pending[c] || lf_mode[c] != LF_OFF)
+        fail($sformatf("%s: client %0d still sends Local Fault after %0.0f ns", phase, c, limit_ns));
+    end
+  endtask
+
+  // A frame that starts between the rise of rst_core_n and the return of
+  // release_core is covered as well
+  task automatic release_core_guarded();
+    reset_guard_until = $realtime + 1e9;
+    release_core();
+    reset_guard_until = $realtime + CORE_OPEN_NS;
+  endtask
+
+  function automatic void check_response(string phase, int client);
+    if (lf_pending[client]) fail($sformatf("%s: client %0d had no idle slot since the change", phase, client));
+    else if (lf_edges[client] > LF_LAST_EDGE)
+      fail($sformatf("%s: client %0d answered %0d clk_cli edges after the change, at most %0d allowed", phase, client,
+                     lf_edges[client], LF_LAST_EDGE));
+    else note($sformatf("%s: client %0d answered %0d clk_cli edges after the change", phase, client, lf_edges[client]));
+  endfunction
+
+  // Resets in mid-traffic, then clk_core stopped under its reset. A clk_cli
+  // reset alone leaves the hunts in SYNC, so no Local Fault may appear. A
+  // clk_core reset gives Local Fault on every client until its hunt is back
+  // in SYNC.
+  task automatic run_lf_resets();
+    realtime deadline;
+    int faults[4];
+    int edges_seen;
+
+    probe_enable = 1'b0;
+    set_requests(REQ_PACE);
+    deadline = $realtime + 12000.0;
+    for (int c = 0; c < 4; c++) begin
+      fork
+        automatic int client = c;
+        feed_short(client, deadline);
+      join_none
+    end
+    wait_ns(1500.0);
+    await_idles("before the resets", 1.0);
+
+    // rst_cli_n alone
+    count_faults(faults);
+    @(posedge clk_cli);
+    #(DRIVE_NS) rst_cli_n = 1'b0;
+    feed_pause = 1'b1;
+    flush_streams();
+    weaken_for_reset(150.0);
+    tx_guard_until = $realtime + 1e9;
+    repeat (4) @(posedge clk_cli);
+    release_cli();
+    tx_guard_until = $realtime + 400.0;
+    repeat (CLI_OPEN_LAST + 2) @(posedge clk_cli);
+    feed_pause = 1'b0;
+    wait_ns(2500.0);
+    for (int c = 0; c < 4; c++) begin
+      if (tx_sink[c].fault_blocks != faults[c])
+        fail($sformatf("client %0d: %0d Local Fault blocks around a clk_cli reset alone", c, tx_sink[c].fault_blocks - faults[c]));
+    end
+    phase_note("after rst_cli_n alone");
+
+    // rst_core_n alone
+    count_faults(faults);
+    @(posedge clk_core);
+    #(DRIVE_NS) rst_core_n = 1'b0;
+    weaken_for_reset(1e9);
+    tx_guard_until = $realtime + 1e9;
+    wait_ns(200.0);
+    for (int c = 0; c < 4; c++) begin
+      if (lf_pending[c] || lf_mode[c] != LF_ON || tx_sink[c].fault_blocks == faults[c])
+        fail($sformatf("client %0d: no Local Fault 200 ns into a clk_core reset", c));
+    end
+    release_core_guarded();
+    tx_guard_until = $realtime + 900.0;
+    await_idles("after rst_core_n alone", 2000.0);
+    wait_ns(2500.0);
+    phase_note("after rst_core_n alone");
+
+    // Both resets, then no line words, so Local Fault from the first block
+    @(posedge clk_cli);
+    #(DRIVE_NS);
+    rst_core_n = 1'b0;
+    rst_cli_n = 1'b0;
+    feed_pause = 1'b1;
+    flush_streams();
+    weaken_for_reset(1e9);
+    tx_guard_until = $realtime + 1e9;
+    set_requests(REQ_OFF);
+    wait_ns(100.0);
+    count_faults(faults);
+    reset_guard_until = $realtime + 1e9;
+    release_cli_request = 1'b1;
+    release_core_request = 1'b1;
+    while (!rst_cli_n || !rst_core_n) @(posedge clk_cli);
+    reset_guard_until = $realtime + CORE_OPEN_NS;
+    wait_ns(1000.0);
+    for (int c = 0; c < 4; c++) begin
+      if (lf_mode[c] != LF_ON || tx_sink[c].fault_blocks - faults[c] < 100)
+        fail($sformatf("client %0d: %0d Local Fault blocks in 1000 ns without line words after both resets", c,
+                       tx_sink[c].fault_blocks - faults[c]));
+    end
+    set_requests(REQ_PACE);
+    tx_guard_until = $realtime + 900.0;
+    feed_pause = 1'b0;
+    await_idles("after both resets", 2000.0);
+    while ($realtime < deadline) @(posedge clk_cli);
+    drain(20000.0);
+    phase_note("after both resets");
+
+    // clk_core stopped under rst_core_n. The hunt keeps in_sync without
+    // clk_core edges, so the core reset alone must give Local Fault, and a
+    // clk_cli reset of five cycles must leave no X on cli_tx.
+    @(negedge clk_core);
+    core_clock_on = 1'b0;
+    wait_ns(20.0);
+    @(posedge clk_cli);
+    #0.3 rst_core_n = 1'b0;
+    wait_ns(100.0);
+    // Each client answers in its own slot, so the four take edges 3 to 6
+    edges_seen = 0;
+    for (int c = 0; c < 4; c++) begin
+      check_response("clk_core stopped, rst_core_n low", c);
+      if (!lf_pending[c]) edges_seen |= 1 << lf_edges[c];
+    end
+    if (edges_seen != 'b1111 << LF_FIRST_EDGE) fail($sformatf("clients answered at edges %b", edges_seen));
+    @(posedge clk_cli);
+    #(DRIVE_NS) rst_cli_n = 1'b0;
+    repeat (5) @(posedge clk_cli);
+    count_faults(faults);
+    release_cli();
+    wait_ns(500.0);
+    for (int c = 0; c < 4; c++) begin
+      if (lf_mode[c] != LF_ON || tx_sink[c].fault_blocks - faults[c] < 50)
+        fail($sformatf("client %0d: %0d Local Fault blocks after a clk_cli reset with clk_core stopped", c,
+                       tx_sink[c].fault_blocks - faults[c]));
+    end
+    core_clock_on = 1'b1;
+    release_core_guarded();
+    await_idles("after clk_core restarted", 2000.0);
+    for (int c = 0; c < 4; c++) begin
+      for (int k = 0; k < 3; k++) void'(send_frame(c, $urandom_range(64, 400)));
+    end
+    drain(10000.0);
+    phase_note("after clk_core stopped under reset");
+  endtask
+
+  task automatic push_source_set(int client, logic [31:0] value);
+    logic [7:0] payload[$];
+    payload = '{value[31:24], value[23:16], value[15:8], value[7:0]};
+    line_source[client].push_frame(payload, UPI_OS);
+    line_source[client].push_idle();
+  endtask
+
+  // A header with a cHEC error where the hunt expects one, zero words in
+  // which it finds none, and two idle words that bring it back to SYNC
+  function automatic void lose_sync(int client, int zero_words);
+    line_source[client].push_header(core_header(16'h0000) ^ 32'h0000_0081, 1'b0);
+    line_source[client].push_idle();
+    for (int i = 0; i < 8 * zero_words; i++) line_source[client].push_byte(8'h00, 1'b0);
+    for (int k = 0; k < 4; k++) line_source[client].push_idle();
+  endfunction
+
+  task automatic await_hunt(string phase, int client, bit sync, int limit_cycles);
+    int waited;
+    waited = 0;
+    while ((lf_watch_sync != sync || lf_hunt_cycle >= 0) && waited < limit_cycles) begin
+      @(posedge clk_cli);
+      waited++;
+    end
+    if (waited == limit_cycles) fail($sformatf("%s: client %0d, the words for the hunt never left", phase, client));
+`ifdef DEFRAMER_PROBE
+    if (probe_sync_ns[client] != lf_hunt_ns)
+      fail($sformatf("%s: hunt of client %0d changed at %0.3f ns, predicted %0.3f ns", phase, client,
+                     probe_sync_ns[client], lf_hunt_ns));
+`endif
+  endtask
+
+  task automatic await_frames(int client, int count, real limit_ns);
+    realtime deadline;
+    deadline = $realtime + limit_ns;
+    while (tx_frames[client] + tx_cut[client] < count && $realtime < deadline) @(posedge clk_cli);
+  endtask
+
+  // Each client in turn loses SYNC from the line while a frame and an
+  // ordered set are on their way to cli_tx and regains it, takes an ordered
+  // set and a frame, and loses and regains SYNC once more with nothing to
+  // send. The other clients stay in SYNC on idle words.
+  task automatic sync_round(int client);
+    int frames_before;
+    int cut_before;
+    int sets_before;
+
+    lf_watch = client;
+    lf_watch_sync = 1'b1;
+    lf_watch_last = '0;
+    frames_before = tx_frames[client];
+    cut_before = tx_cut[client];
+    sets_before = tx_sink[client].ordered_sets.size();
+
+    // Lost behind a frame and a set
+    @(negedge clk_core);
+    push_source_frame(client, size_for_words(150), FATE_MUST);
+    push_source_set(client, REMOTE_FAULT);
+    lose_sync(client, 160);
+    await_hunt("loss behind a frame", client, 1'b0, 4000);
+    if (tx_frames[client] + tx_cut[client] != frames_before + cut_before)
+      fail($sformatf("client %0d: the frame left cli_tx before SYNC was lost", client));
+    await_frames(client, frames_before + cut_before + 1, 2000.0);
+    wait_ns(100.0);
+    if (tx_frames[client] != frames_before + 1 || tx_cut[client] != cut_before)
+      fail($sformatf("client %0d: the frame in the egress path did not leave whole after the loss of SYNC", client));
+    if (lf_pending[client] || lf_mode[client] != LF_ON)
+      fail($sformatf("client %0d: no Local Fault after the frame", client));
+    await_hunt("regain", client, 1'b1, 1000);
+    repeat (LF_LAST_EDGE + 2) @(posedge clk_cli);
+    check_response("regain", client);
+
+    // A set and a frame in SYNC
+    @(negedge clk_core);
+    push_source_set(client, LOCAL_FAULT);
+    push_source_frame(client, size_for_words(20), FATE_MUST);
+    await_frames(client, frames_before + cut_before + 2, 2000.0);
+    wait_ns(100.0);
+
+    // Lost and regained with nothing to send
+    @(negedge clk_core);
+    lose_sync(client, 40);
+    await_hunt("loss", client, 1'b0, 100);
+    repeat (LF_LAST_EDGE + 2) @(posedge clk_cli);
+    check_response("loss", client);
+    await_hunt("second regain", client, 1'b1, 400);
+    repeat (LF_LAST_EDGE + 2) @(posedge clk_cli);
+    check_response("second regain", client);
+    lf_watch = -1;
+
+    if (tx_sink[client].ordered_sets.size() != sets_before + 2)
+      fail($sformatf("client %0d: %0d ordered sets from the line, expected 2", client,
+                     tx_sink[client].ordered_sets.size() - sets_before));
+    else if (tx_sink[client].ordered_sets[sets_before] != REMOTE_FAULT
+             || tx_sink[client].ordered_sets[sets_before + 1] != LOCAL_FAULT)
+      fail($sformatf("client %0d: ordered sets %h %h, expected %h %h", client, tx_sink[client].ordered_sets[sets_before],
+                     tx_sink[client].ordered_sets[sets_before + 1], REMOTE_FAULT, LOCAL_FAULT));
+  endtask
+
+  task automatic run_lf_line();
+    allow_os = 1'b1;
+
+    // Open the loop under a clk_core reset so that the line sources start aligned
+    @(posedge clk_core);
+    #(DRIVE_NS) rst_core_n = 1'b0;
+    loopback = 1'b0;
+    for (int c = 0; c < 4; c++) begin
+      line_source[c] = new();
+      tx_expect[c].weaken_all();
+    end
+    wait_ns(100.0);
+    release_core_guarded();
+    wait_ns(600.0);
+    ring_expect(9'h003, 32'h0000_000F);
+    await_idles("open loop", 1.0);
+
+    for (int c = 0; c < 4; c++) sync_round(c);
+    drain(10000.0);
+    ring_expect(9'h003, 32'h0000_000F);
+    tx_clear_os();
+  endtask
+
+  // One client, out of SYNC since reset, held there by zero words on its
+  // line while the others run at the full rate. Every block of the held
+  // client is a Local Fault block, which the rate check counts as the idle
+  // block it replaces.
+  task automatic run_lf_hold(int held);
+    realtime deadline;
+    int blocks_before;
+    int faults_before;
+    int blocks;
+    int faults;
+
+    lf_jam = held;
+    set_requests(REQ_PACE);
+    wait_ns(400.0);
+    blocks_before = tx_sink[held].blocks;
+    faults_before = tx_sink[held].fault_blocks;
+    deadline = $realtime + 20000.0;
+    for (int c = 0; c < 4; c++) begin
+      fork
+        automatic int client = c;
+        feed_mixed(client, deadline);
+      join_none
+    end
+    wait_ns(20000.0);
+    drain(20000.0);
+    blocks = tx_sink[held].blocks - blocks_before;
+    faults = tx_sink[held].fault_blocks - faults_before;
+    note($sformatf("client %0d held out of SYNC: %0d Local Fault blocks in %0d slots", held, faults, blocks));
+    if (faults != blocks || blocks < 3000) fail($sformatf("client %0d held out of SYNC: %0d Local Fault blocks in %0d slots",
+                                                          held, faults, blocks));
+    for (int c = 0; c < 4; c++) begin
+      if (c != held && tx_frames[c] < 20) fail($sformatf("client %0d: only %0d frames beside the held client", c, tx_frames[c]));
+    end
+
+    // Release. The held client's descrambler missed the payload sent during
+    // the hold, so the first frame after it can fail its type header.
+    lf_jam = -1;
+    await_idles("after the hold", 2000.0);
+    void'(send_frame(held, 100, PAT_RANDOM, FATE_MAY));
+    for (int c = 0; c < 4; c++) void'(send_frame(c, $urandom_range(64, 400)));
+    drain(10000.0);
+  endtask
+
   task automatic finish_run();
     set_requests(REQ_OFF);
     repeat (60) @(posedge clk_core);
@@ -2215,6 +2690,12 @@
                      c, line_frames[c], tx_frames[c], tx_cut[c], line_expect[c].lost, tx_expect[c].lost));
     end
     if (!test_mode && scan_out !== 16'h0000) fail($sformatf("scan_out %h in functional mode", scan_out));
+
+    // A client whose hunt has had line words must be back to idle blocks
+    for (int c = 0; c < 4; c++) begin
+      if (lf_words[c] >= 16 && (lf_pending[c] || lf_mode[c] != LF_OFF))
+        fail($sformatf("client %0d: no idle block on cli_tx since its hunt took %0d line words", c, lf_words[c]));
+    end
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", error_count);
     $finish;
@@ -2253,6 +2734,11 @@
       idle_score[c] = 0;
       idle_score_max[c] = 0;
       lane_rate_failed[c] = 1'b0;
+      lf_mode[c] = LF_ON;
+      lf_pending[c] = 1'b0;
+      lf_change_edge[c] = 0;
+      lf_edges[c] = -1;
+      lf_words[c] = 0;
       for (int k = 0; k < 6; k++) counters[c][k] = 0;
       req_mode[c] = REQ_OFF;
       keep_level[c] = 2;
@@ -2285,16 +2771,28 @@
       "collisions": run_collisions();
       "store_wrap": run_store_wrap();
       "big_frames": run_big_frames();
-      "egress_burst": run_egress_burst();
-      "resets": run_resets();
+      "egress_burst": begin
+        run_egress_burst();
+        run_lf_hold(2);
+      end
+      "resets": begin
+        run_resets();
+        run_lf_resets();
+      end
       "errors": run_errors();
-      "os_flood": run_os_flood();
+      "os_flood": begin
+        run_os_flood();
+        run_lf_line();
+      end
       "ring_regs": run_ring_regs();
       "occ": run_occ();
       "accept_edge": begin
         run_accept_edge();
         accept_near_cases();
       end
+      "lf_hold": run_lf_hold(2);
+      "lf_resets": run_lf_resets();
+      "lf_line": run_lf_line();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
