// Top-level testbench of Lumbyn-GFP
module lumbyn_gfp_tb;

  import lumbyn_pkg::*;
  import gfp_model_pkg::*;

  localparam real CLI_NS = 1.5515;
  localparam real RING_NS = 8.0;
  localparam real DRIVE_NS = 0.05;
  localparam real CLI_PIN_NS = 0.620;
  localparam real LINE_PIN_NS = 0.425;
  localparam real LATENCY_LIMIT_PS = 16000.0;
  localparam logic [3:0] NODE_ID = 4'h6;
  localparam int SHIFT_LEAD = 8;

  // Client RX opening after rst_cli_n, in clk_cli edges after the pin rises
  localparam int CLI_OPEN_FIRST = 8;
  localparam int CLI_OPEN_LAST = 11;
  localparam real CORE_OPEN_NS = 20.0;

  localparam int REQ_OFF = 0;
  localparam int REQ_PACE = 1;
  localparam int REQ_KEEP = 2;

  localparam int PAT_RANDOM = 0;
  localparam int PAT_ZEROS = 1;
  localparam int PAT_ONES = 2;
  localparam int PAT_ALTERNATE = 3;
  localparam int PAT_NIBBLES = 4;
  localparam int PAT_PREAMBLE = 5;

  localparam int MAP_FRAMES = 0;
  localparam int MAP_DROPS = 1;
  localparam int DMP_FRAMES = 2;
  localparam int DMP_DROPS = 3;
  localparam int HEC_ERRORS = 4;
  localparam int BLK_ERRORS = 5;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_cli = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_shift = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cli_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [65:0] cli_rx_block = '0;
  logic        cli_rx_valid = 1'b0;
  logic [1:0]  cli_rx_tag = '0;
  logic [65:0] cli_tx_block;
  logic        cli_tx_valid;
  logic [1:0]  cli_tx_tag;
  logic [63:0] line_tx_data;
  logic        line_tx_valid;
  logic [1:0]  line_tx_tag;
  logic [3:0]  line_tx_req = '0;
  logic [63:0] line_rx_data = '0;
  logic        line_rx_valid = 1'b0;
  logic [1:0]  line_rx_tag = '0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic [3:0]  ring_node_id = NODE_ID;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  lumbyn_gfp dut (
    .clk_core(clk_core),
    .clk_cli(clk_cli),
    .clk_ring(clk_ring),
    .clk_shift(clk_shift),
    .rst_core_n(rst_core_n),
    .rst_cli_n(rst_cli_n),
    .rst_ring_n(rst_ring_n),
    .cli_rx_block(cli_rx_block),
    .cli_rx_valid(cli_rx_valid),
    .cli_rx_tag(cli_rx_tag),
    .cli_tx_block(cli_tx_block),
    .cli_tx_valid(cli_tx_valid),
    .cli_tx_tag(cli_tx_tag),
    .line_tx_data(line_tx_data),
    .line_tx_valid(line_tx_valid),
    .line_tx_tag(line_tx_tag),
    .line_tx_req(line_tx_req),
    .line_rx_data(line_rx_data),
    .line_rx_valid(line_rx_valid),
    .line_rx_tag(line_rx_tag),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_node_id(ring_node_id),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Run state
  string test_name;
  real core_ns = 0.9412;
  int error_count = 0;
  bit cli_clock_on = 1'b1;
  bit core_clock_on = 1'b1;

  client_stream rx_stream[4];
  client_sink tx_sink[4];
  gfp_line_sink line_sink[4];
  gfp_line_source line_source[4];
  frame_queue line_expect[4];
  frame_queue tx_expect[4];
  gfp_frame frame_by_id[int];
  int next_id = 0;
  int sent_seq[4];
  int line_resolved[4];
  int line_frames[4];
  int line_os[4];
  logic [31:0] line_os_values[4][$];
  int tx_frames[4];
  int tx_cut[4];
  int rx_os_columns[4];
  int rx_blocks_before_data[4];
  bit rx_data_started[4];

  bit check_line = 1'b1;
  bit check_tx = 1'b1;
  bit loopback = 1'b1;
  bit allow_os = 1'b0;
  bit hold_enable = 1'b0;
  bit strict_latency = 1'b0;
  bit count_window = 1'b0;
  bit feed_pause = 1'b0;
  bit probe_enable = 1'b0;
  bit os_probe = 1'b0;
  realtime reset_guard_until = 0;
  realtime tx_guard_until = 0;

  // Reset release, done by the drivers so that the first access after
  // reset lands on a known edge
  bit release_cli_request = 1'b0;
  bit release_core_request = 1'b0;
  int cli_cycle = 0;
  int cli_release_cycle = -1000;
  int cli_probe_cycle = -1;
  int cli_early_cycle = -1;
  int core_probe_cycle = -1;
  int credit_from_cycle = 0;

  // Line request state
  int req_mode[4];
  int keep_level[4];
  int pace_phase[4];
  int debt[4];
  bit debt_skipped[4];
  int credits[4];
  int answered[4];
  int credit_cycle[4][$];
  int last_answer_cycles[4];
  bit last_word_header[4];
  logic [3:0] force_pulses = '0;
  logic [3:0] occ_requests = '0;
  int hold_id[4];
  gfp_frame await_frame[4];
  realtime last_core_edge = 0;
  int core_cycle = 0;
  int burst_gap_max = 0;

  // Line source used when the loopback is open
  int source_phase[4];
  bit source_boost[4];
  bit source_boost_only = 1'b0;
  int source_next = 0;
  bit inject_idle_word = 1'b0;

  // Figures
  int cli_window_cycles = 0;
  int rx_window_blocks = 0;
  int tx_window_blocks = 0;
  real latency_max_ps = 0;
  int latency_samples = 0;

  // Ring
  logic [15:0] ring_words[$];
  realtime ring_word_ns[$];

  // Scan observation
  int cli_tag_steps = 0;
  logic [1:0] last_cli_tag = '0;
  int core_output_steps = 0;
  int shift_words = 0;
  logic [66:0] last_line_output = '0;

  // Idle blocks on client TX: 33 per idle block minus one per slot
  int idle_score[4];
  int idle_score_max[4];
  bit lane_rate_failed[4];

  // Ordered sets the parser should forward, by the rate rule
  int os_since[4];
  bit os_last_valid[4];
  logic [31:0] os_last[4];
  bit os_pend_valid[4];
  logic [31:0] os_pend[4];
  logic [31:0] os_expected[4][$];

  int unsigned counters[4][6];
  int unsigned counters_before[4][6];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    #0.31;
    forever begin
      #(core_ns / 2.0);
      if (core_clock_on || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin
    #0.73;
    forever begin
      #(CLI_NS / 2.0);
      if (cli_clock_on || clk_cli) clk_cli = ~clk_cli;
    end
  end

  initial begin
    #1.9;
    forever #(RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  // Client RX driver
  int rx_tag = 0;

  always @(posedge clk_cli) begin
    int client;
    int started;
    int ended;
    int ahead;
    logic [65:0] block;
    gfp_frame frame;

    cli_cycle++;
    if (release_cli_request) begin
      release_cli_request = 1'b0;
      rst_cli_n <= #(DRIVE_NS) 1'b1;
      cli_release_cycle = cli_cycle;
      cli_early_cycle = cli_cycle + CLI_OPEN_FIRST - 2;
      cli_probe_cycle = cli_cycle + CLI_OPEN_LAST - 1;
    end

    if (!rst_cli_n) begin
      for (int c = 0; c < 4; c++) begin
        int cut;
        cut = rx_stream[c].cut_frame();
        if (cut >= 0 && frame_by_id[cut].fate == FATE_MUST) frame_by_id[cut].fate = FATE_MAY;
        os_rule_restart(c);
      end
    end

    client = rx_tag;
    rx_tag = (rx_tag + 1) % 4;

    // A start block sampled before the crossing FIFOs open is discarded, and
    // one sampled at the edge by which they are open must be carried
    if (probe_enable && cli_cycle == cli_early_cycle) begin
      frame = send_frame(client, 200, PAT_RANDOM, FATE_DROP);
      note($sformatf("client %0d: start block driven for clk_cli edge %0d after reset", client, CLI_OPEN_FIRST - 1));
    end
    if (probe_enable && cli_cycle == cli_probe_cycle) begin
      frame = send_frame(client, 200);
      note($sformatf("client %0d: start block driven for clk_cli edge %0d after reset", client, CLI_OPEN_LAST));
    end

    // Two different sets as the first blocks after reset. The first must go
    // at once and the second once the spacing has passed.
    if (os_probe && cli_cycle == cli_probe_cycle) begin
      for (int c = 0; c < 4; c++) begin
        rx_stream[c].add_ordered_set(LOCAL_FAULT);
        rx_stream[c].add_ordered_set(REMOTE_FAULT);
      end
    end

    block = rx_stream[client].next_block(started, ended);
    if (rst_cli_n) os_rule_block(client, block);
    cli_rx_block <= #(DRIVE_NS) block;
    cli_rx_valid <= #(DRIVE_NS) 1'b1;
    cli_rx_tag <= #(DRIVE_NS) 2'(client);
    if (count_window) begin
      cli_window_cycles++;
      rx_window_blocks++;
    end

    if (!rx_data_started[client]) rx_blocks_before_data[client]++;
    if (started >= 0) begin
      rx_data_started[client] = 1'b1;
      frame = frame_by_id[started];
      frame.start_ns = $realtime;
      if ((!rst_cli_n || !rst_core_n || $realtime < reset_guard_until) && frame.fate == FATE_MUST) frame.fate = FATE_MAY;
      if (cli_cycle + 1 - cli_release_cycle < CLI_OPEN_FIRST) begin
        if (frame.fate == FATE_MUST || frame.fate == FATE_MAY) frame.fate = FATE_DROP;
      end else if (cli_cycle + 1 - cli_release_cycle < CLI_OPEN_LAST && frame.fate == FATE_MUST) begin
        frame.fate = FATE_MAY;
      end
    end
    if (ended >= 0) begin
      frame = frame_by_id[ended];
      frame.term_ns = $realtime;
      frame.slot_free = (line_resolved[client] == frame.seq) && (await_frame[client] == frame);
    end

    if (hold_enable && rx_stream[client].in_frame && hold_id[client] < 0) begin
      ahead = rx_stream[client].chars_to_term(16);
      if (ahead >= 0) begin
        frame = frame_by_id[rx_stream[client].current_id];
        if (line_resolved[client] == frame.seq) begin
          hold_id[client] = frame.id;
          await_frame[client] = frame;
          frame.credit_held = 1'b1;
        end
      end
    end
  end

  function automatic void os_rule_restart(int client);
    os_since[client] = OS_SPACING;
    os_last_valid[client] = 1'b0;
    os_pend_valid[client] = 1'b0;
  endfunction

  function automatic void os_forward(int client, logic [31:0] value);
    os_expected[client].push_back(value);
    os_last[client] = value;
    os_last_valid[client] = 1'b1;
    os_since[client] = 0;
  endfunction

  function automatic void os_rule_block(int client, logic [65:0] block);
    column_t column;
    int lane;
    bit spaced;
    logic [31:0] value;

    lane = -1;
    if (decode_block(block, column) && block[1:0] == SYNC_CTRL) begin
      if (block[9:2] == BT_OS0) lane = 0;
      else if (block[9:2] == BT_OS4) lane = 4;
    end
    if (lane >= 0) value = {column[lane].data, column[lane + 1].data, column[lane + 2].data, column[lane + 3].data};

    if (os_since[client] < 1000) os_since[client]++;
    spaced = os_since[client] >= OS_SPACING;

    if (spaced && os_pend_valid[client] && (lane >= 0 || block == idle_block())) begin
      os_forward(client, os_pend[client]);
      os_pend_valid[client] = 1'b0;
      if (lane >= 0 && value != os_last[client]) begin
        os_pend[client] = value;
        os_pend_valid[client] = 1'b1;
      end
    end else if (lane >= 0 && spaced) begin
      os_forward(client, value);
    end else if (lane >= 0 && (!os_last_valid[client] || value != os_last[client])) begin
      os_pend[client] = value;
      os_pend_valid[client] = 1'b1;
    end
  endfunction

  // Client TX monitor
  bit tx_started = 1'b0;
  logic [1:0] tx_next_tag = '0;

  always @(posedge clk_cli) begin
    if (cli_tx_tag != last_cli_tag) cli_tag_steps++;
    last_cli_tag = cli_tx_tag;

    if (!rst_cli_n) begin
      for (int c = 0; c < 4; c++) begin
        tx_sink[c].abort($realtime);
        collect_tx(c);
        idle_score[c] = 0;
        idle_score_max[c] = 0;
      end
      tx_started = 1'b0;
    end else if (check_tx) begin
      if (cli_tx_valid) begin
        int busy_before;
        if (!tx_started && (cli_tx_tag != 2'd0 || cli_tx_block != idle_block()))
          fail($sformatf("first cli_tx block after reset has tag %0d and is %h", cli_tx_tag, cli_tx_block));
        if (tx_started && cli_tx_tag != tx_next_tag)
          fail($sformatf("cli_tx tag %0d, expected %0d", cli_tx_tag, tx_next_tag));
        tx_next_tag = cli_tx_tag + 2'd1;
        tx_started = 1'b1;
        busy_before = tx_sink[cli_tx_tag].busy_blocks;
        tx_sink[cli_tx_tag].push_block(cli_tx_block, $realtime);
        lane_rate_check(int'(cli_tx_tag), busy_before == tx_sink[cli_tx_tag].busy_blocks);
        if (count_window) tx_window_blocks++;
        collect_tx(int'(cli_tx_tag));
      end else if (tx_started) begin
        fail("cli_tx_valid low after the client TX had started");
        tx_started = 1'b0;
      end
    end
  end

  // At least 1/33 of any window of a client's slots, less 9, must carry
  // whole idle blocks.
  function automatic void lane_rate_check(int client, bit idle);
    idle_score[client] += idle ? 32 : -1;
    if (idle_score[client] > idle_score_max[client]) idle_score_max[client] = idle_score[client];
    if (idle_score[client] < idle_score_max[client] - 9 * 33 && !lane_rate_failed[client]) begin
      fail($sformatf("cli_tx client %0d: too few idle blocks for the lane rate", client));
      lane_rate_failed[client] = 1'b1;
    end
  endfunction

  function automatic void collect_tx(int client);
    gfp_frame got;
    gfp_frame wanted;
    string message;
    while (tx_sink[client].errors.size() > 0) fail($sformatf("cli_tx %s", tx_sink[client].errors.pop_front()));
    if (!allow_os && tx_sink[client].ordered_sets.size() > 0) begin
      fail($sformatf("cli_tx client %0d: ordered set %h where none was sent", client, tx_sink[client].ordered_sets[0]));
      tx_sink[client].ordered_sets.delete();
    end
    while (tx_sink[client].frames.size() > 0) begin
      got = tx_sink[client].frames.pop_front();
      if (got.errored && $realtime < tx_guard_until && in_transit(client, got)) begin
        tx_cut[client]++;
        continue;
      end
      wanted = tx_expect[client].match(got, message);
      if (message.len() > 0) fail($sformatf("cli_tx client %0d: %s", client, message));
      if (wanted == null) begin
      end else if (got.errored) begin
        tx_cut[client]++;
      end else begin
        tx_frames[client]++;
      end
    end
  endfunction

  // The egress starts a frame before its end has crossed the line, so a
  // frame cut by a reset can still be on its way through line_tx.
  function automatic bit in_transit(int client, gfp_frame got);
    for (int i = 0; i < line_expect[client].items.size() && i < 4; i++) begin
      if (is_prefix(got.data, line_expect[client].items[i].data)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Line side: monitor, requests and loopback
  always @(posedge clk_core) begin
    realtime now;
    realtime launch;
    logic [3:0] pulses;
    int outstanding;
    bit due;

    now = $realtime;
    launch = last_core_edge;
    last_core_edge = now;
    core_cycle++;
    if (release_core_request) begin
      release_core_request = 1'b0;
      rst_core_n <= #(DRIVE_NS) 1'b1;
      core_probe_cycle = core_cycle + 2;
      credit_from_cycle = core_cycle + 3;
    end
    if ({line_tx_valid, line_tx_tag, line_tx_data} != last_line_output) core_output_steps++;
    last_line_output = {line_tx_valid, line_tx_tag, line_tx_data};

    if (!rst_core_n) begin
      for (int c = 0; c < 4; c++) begin
        credits[c] = 0;
        answered[c] = 0;
        credit_cycle[c].delete();
        line_sink[c].restart();
        hold_id[c] = -1;
        await_frame[c] = null;
      end
    end else begin
      if (check_line) begin
        if (line_tx_valid) take_line_word(int'(line_tx_tag), line_tx_data, launch + LINE_PIN_NS);
        for (int c = 0; c < 4; c++) begin
          if (line_tx_req[c] && core_cycle >= credit_from_cycle) begin
            credits[c]++;
            credit_cycle[c].push_back(core_cycle);
          end
          if (await_frame[c] != null && await_frame[c].term_ns > 0 && now >= await_frame[c].term_ns
              && credits[c] - answered[c] < 1)
            await_frame[c].credit_held = 1'b0;
        end
      end
    end

    // Requests
    pulses = '0;
    if (rst_core_n) begin
      for (int c = 0; c < 4; c++) begin
        outstanding = credits[c] - answered[c] + int'(line_tx_req[c]);
        due = 1'b0;
        if (req_mode[c] == REQ_PACE) begin
          pace_phase[c] += 5;
          if (pace_phase[c] >= 34) begin
            pace_phase[c] -= 34;
            if (debt[c] > 0 && !debt_skipped[c]) begin
              debt[c]--;
              debt_skipped[c] = 1'b1;
            end else begin
              due = 1'b1;
              debt_skipped[c] = 1'b0;
            end
          end
        end else if (req_mode[c] == REQ_KEEP) begin
          due = outstanding < keep_level[c];
        end
        if (hold_id[c] >= 0 && !due && outstanding < 2) begin
          due = 1'b1;
          if (req_mode[c] == REQ_PACE) debt[c]++;
        end
        if (force_pulses[c]) due = 1'b1;
        if (due && outstanding < 15) pulses[c] = 1'b1;
      end
    end
    force_pulses = '0;
    if (probe_enable && core_cycle == core_probe_cycle) begin
      pulses = 4'hF;
      inject_idle_word = loopback;
    end
    if (test_mode) pulses = occ_requests;
    line_tx_req <= #(DRIVE_NS) pulses;

    // Loopback or line source
    if (inject_idle_word) begin
      inject_idle_word = 1'b0;
      line_rx_valid <= #(DRIVE_NS) 1'b1;
      line_rx_tag <= #(DRIVE_NS) 2'd0;
      line_rx_data <= #(DRIVE_NS) {CORE_XOR, CORE_XOR};
    end else if (loopback) begin
      line_rx_valid <= #(DRIVE_NS) line_tx_valid;
      line_rx_tag <= #(DRIVE_NS) line_tx_tag;
      line_rx_data <= #(DRIVE_NS) line_tx_data;
    end else begin
      int chosen;
      chosen = -1;
      for (int k = 0; k < 4; k++) begin
        int c;
        c = (source_next + k) % 4;
        source_phase[c] += 5;
        if (source_boost[c] || (source_phase[c] >= 34 && !source_boost_only)) begin
          if (chosen < 0) begin
            chosen = c;
            if (!source_boost[c]) source_phase[c] -= 34;
          end else if (source_phase[c] > 68) begin
            source_phase[c] = 68;
          end
        end
      end
      if (chosen >= 0 && rst_core_n) begin
        source_next = (chosen + 1) % 4;
        line_rx_valid <= #(DRIVE_NS) 1'b1;
        line_rx_tag <= #(DRIVE_NS) 2'(chosen);
        line_rx_data <= #(DRIVE_NS) line_source[chosen].next_word();
      end else begin
        line_rx_valid <= #(DRIVE_NS) 1'b0;
      end
    end
  end

  function automatic void take_line_word(int client, logic [63:0] data, realtime pin_ns);
    int seen;
    if (credits[client] > answered[client]) begin
      answered[client]++;
      last_answer_cycles[client] = core_cycle - credit_cycle[client].pop_front();
    end else begin
      fail($sformatf("line word for client %0d without a credit", client));
    end

    seen = line_sink[client].headers_seen;
    line_sink[client].push_word(data, pin_ns);
    last_word_header[client] = (line_sink[client].headers_seen != seen) || line_sink[client].data_header_started();
    if (last_word_header[client]) begin
      hold_id[client] = -1;
      await_frame[client] = null;
    end
    while (line_sink[client].errors.size() > 0) fail($sformatf("line_tx %s", line_sink[client].errors.pop_front()));
    while (line_sink[client].frames.size() > 0) line_frame_done(client, line_sink[client].frames.pop_front());
  endfunction

  function automatic void line_frame_done(int client, gfp_frame got);
    gfp_frame wanted;
    gfp_frame copy;
    string message;
    real latency_ps;

    if (got.os) begin
      line_os[client]++;
      if (got.data.size() == 4) line_os_values[client].push_back({got.data[0], got.data[1], got.data[2], got.data[3]});
      if (!allow_os) fail($sformatf("line_tx client %0d: ordered set frame where none was sent", client));
      else if (got.data.size() != 4) fail($sformatf("line_tx client %0d: ordered set frame of %0d bytes", client, got.data.size()));
      else if ({got.data[0], got.data[1], got.data[2], got.data[3]} != LOCAL_FAULT
               && {got.data[0], got.data[1], got.data[2], got.data[3]} != REMOTE_FAULT)
        fail($sformatf("line_tx client %0d: ordered set %h%h%h%h was never sent", client,
                       got.data[0], got.data[1], got.data[2], got.data[3]));
      return;
    end

    wanted = line_expect[client].match(got, message);
    if (message.len() > 0) fail($sformatf("line_tx client %0d: %s", client, message));
    if (wanted == null) return;
    line_frames[client]++;
    line_resolved[client] = wanted.seq + 1;

    if (wanted.slot_free && wanted.credit_held && wanted.term_ns > 0) begin
      latency_ps = (got.header_ns - wanted.term_ns - CLI_PIN_NS) * 1000.0;
      latency_samples++;
      if (latency_ps > latency_max_ps) latency_max_ps = latency_ps;
      if (latency_ps > LATENCY_LIMIT_PS)
        fail($sformatf("client %0d frame %0d: latency %0.0f ps", client, wanted.id, latency_ps));
      if (strict_latency)
        note($sformatf("client %0d frame %0d: %0d bytes, start lane %0d, terminate lane %0d, latency %0.0f ps",
                       client, wanted.id, wanted.data.size(), wanted.start_lane, wanted.term_lane, latency_ps));
    end else if (strict_latency) begin
      fail($sformatf("client %0d frame %0d: no credit was held from terminate to header, latency not measured",
                     client, wanted.id));
    end

    if (loopback) begin
      copy = wanted.copy();
      copy.fate = ($realtime < tx_guard_until || wanted.fate == FATE_MAY) ? FATE_MAY : FATE_MUST;
      tx_expect[client].push(copy);
    end
  endfunction

  // Ring capture
  always @(posedge clk_ring) begin
    if (ring_out_valid) begin
      ring_words.push_back(ring_out_data);
      ring_word_ns.push_back($realtime);
    end
  end

  // Sends one packet and waits for the three words that come back.
  task automatic ring_packet(input logic [15:0] header, input logic [31:0] data, output logic [15:0] reply[3],
                             output bit answered_in_time, output int delay_cycles, input int timeout_cycles = 120);
    realtime sent_ns;
    int waited;
    @(posedge clk_ring);
    ring_words.delete();
    ring_word_ns.delete();
    sent_ns = $realtime;
    ring_in_valid <= #(DRIVE_NS) 1'b1;
    ring_in_data <= #(DRIVE_NS) header;
    @(posedge clk_ring);
    ring_in_data <= #(DRIVE_NS) data[31:16];
    @(posedge clk_ring);
    ring_in_data <= #(DRIVE_NS) data[15:0];
    @(posedge clk_ring);
    ring_in_valid <= #(DRIVE_NS) 1'b0;
    ring_in_data <= #(DRIVE_NS) '0;
    waited = 0;
    while (ring_words.size() < 3 && waited < timeout_cycles) begin
      @(posedge clk_ring);
      waited++;
    end
    answered_in_time = ring_words.size() >= 3;
    reply[0] = '0;
    reply[1] = '0;
    reply[2] = '0;
    delay_cycles = -1;
    if (answered_in_time) begin
      for (int k = 0; k < 3; k++) reply[k] = ring_words[k];
      delay_cycles = int'((ring_word_ns[0] - sent_ns) / RING_NS + 0.5);
      if (ring_word_ns[2] - ring_word_ns[0] > 2.5 * RING_NS) fail("ring response words not on consecutive cycles");
    end
    repeat (2) @(posedge clk_ring);
    if (ring_words.size() > 3) fail("ring: more than one packet came back");
  endtask

  task automatic ring_access(input bit read, input logic [8:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit status, input int timeout_cycles = 120,
                             input bit at_once = 1'b0);
    logic [15:0] header;
    logic [15:0] reply[3];
    bit answered_in_time;
    int delay_cycles;
    header = {read, 1'b0, 1'b0, NODE_ID, address};
    ring_packet(header, wdata, reply, answered_in_time, delay_cycles, timeout_cycles);
    rdata = {reply[1], reply[2]};
    status = reply[0][13];
    if (!answered_in_time) begin
      fail($sformatf("ring %s of %h not answered within %0d cycles", read ? "read" : "write", address, timeout_cycles));
      status = 1'b1;
    end else if (reply[0][15] != read || !reply[0][14] || reply[0][12:0] != header[12:0]) begin
      fail($sformatf("ring response header %h to request %h", reply[0], header));
    end else if (!read && rdata != wdata) begin
      fail($sformatf("ring write response carries %h, written %h", rdata, wdata));
    end

    // Words leave 2 cycles after the pin register took them
    if (answered_in_time) begin
      if (!read || address < 9'h004 || at_once) begin
        if (delay_cycles - 2 != 2) fail($sformatf("ring %s of %h answered %0d cycles after the header arrived",
                                                  read ? "read" : "write", address, delay_cycles - 2));
      end else if (delay_cycles - 2 < 2 || delay_cycles - 2 > SNAPSHOT_TIMEOUT + 4) begin
        fail($sformatf("ring read of %h answered %0d cycles after the header arrived", address, delay_cycles - 2));
      end
    end
  endtask

  task automatic ring_expect(input logic [8:0] address, input logic [31:0] value, input bit status_expected = 1'b0);
    logic [31:0] data;
    bit status;
    ring_access(1'b1, address, '0, data, status);
    if (status != status_expected) fail($sformatf("ring read %h: status %0d, expected %0d", address, status, status_expected));
    else if (!status && data != value) fail($sformatf("ring read %h: %h, expected %h", address, data, value));
  endtask

  task automatic ring_write(input logic [8:0] address, input logic [31:0] value, input bit status_expected = 1'b0);
    logic [31:0] data;
    bit status;
    ring_access(1'b0, address, value, data, status);
    if (status != status_expected) fail($sformatf("ring write %h: status %0d, expected %0d", address, status, status_expected));
  endtask

  function automatic logic [8:0] counter_address(int client, int index);
    return 9'h100 + 9'(8 * client + index);
  endfunction

  task automatic read_counters();
    logic [31:0] data;
    bit status;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 6; k++) begin
        counters_before[c][k] = counters[c][k];
        ring_access(1'b1, counter_address(c, k), '0, data, status);
        if (status) fail($sformatf("counter %0d of client %0d read with status set", k, c));
        counters[c][k] = data;
      end
    end
  endtask

  function automatic void check_counter(int client, int index, int unsigned delta);
    int unsigned seen;
    seen = counters[client][index] - counters_before[client][index];
    if (seen != delta) fail($sformatf("counter %0d of client %0d went up by %0d, expected %0d", index, client, seen, delta));
  endfunction

  // Frames
  function automatic gfp_frame make_frame(int client, int size, int pattern, int fate);
    gfp_frame frame;
    frame = new(client);
    frame.id = next_id;
    next_id++;
    frame.seq = sent_seq[client];
    sent_seq[client]++;
    frame.fate = fate;
    frame.data.push_back(8'h55);
    for (int i = 1; i < 7; i++) frame.data.push_back((pattern == PAT_PREAMBLE) ? 8'($urandom) : 8'h55);
    frame.data.push_back((pattern == PAT_PREAMBLE) ? 8'($urandom) : 8'hD5);
    for (int i = 0; i < size; i++) begin
      case (pattern)
        PAT_ZEROS: frame.data.push_back((i % 61 == 7) ? 8'h01 : 8'h00);
        PAT_ONES: frame.data.push_back((i % 59 == 5) ? 8'hFE : 8'hFF);
        PAT_ALTERNATE: frame.data.push_back((i % 2 == 0) ? 8'h00 : 8'hFF);
        PAT_NIBBLES: frame.data.push_back((i % 2 == 0) ? 8'h0F : 8'hF0);
        default: frame.data.push_back(8'($urandom));
      endcase
    end
    frame_by_id[frame.id] = frame;
    return frame;
  endfunction

  function automatic gfp_frame send_frame(int client, int size, int pattern = PAT_RANDOM, int fate = FATE_MUST,
                                          int corrupt = CORRUPT_NONE, int corrupt_at = -1, int start_lane = -1);
    gfp_frame frame;
    frame = make_frame(client, size, pattern, fate);
    rx_stream[client].add_frame(frame.data, frame.id, corrupt, corrupt_at, start_lane);
    frame.start_lane = rx_stream[client].last_start % 8;
    frame.term_lane = rx_stream[client].last_term % 8;
    line_expect[client].push(frame);
    return frame;
  endfunction

  function automatic int mixed_size();
    case ($urandom_range(0, 2))
      0: return $urandom_range(64, 127);
      1: return $urandom_range(128, 700);
      default: return $urandom_range(701, 2000);
    endcase
  endfunction

  function automatic void set_requests(int mode, int level = 2);
    for (int c = 0; c < 4; c++) begin
      req_mode[c] = mode;
      keep_level[c] = level;
    end
  endfunction

  function automatic int must_left();
    int count;
    count = 0;
    for (int c = 0; c < 4; c++) count += line_expect[c].must_count() + tx_expect[c].must_count();
    return count;
  endfunction

  function automatic bit streams_busy();
    for (int c = 0; c < 4; c++) begin
      if (rx_stream[c].pending() > 8 || rx_stream[c].in_frame) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_ns(real delay_ns);
    #(delay_ns);
  endtask

  task automatic drain(real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while ((streams_busy() || must_left() > 0) && $realtime < deadline) @(posedge clk_cli);
    if (must_left() > 0) begin
      for (int c = 0; c < 4; c++) begin
        if (line_expect[c].must_count() > 0)
          fail($sformatf("client %0d: %0d frames never left on line_tx", c, line_expect[c].must_count()));
        if (tx_expect[c].must_count() > 0)
          fail($sformatf("client %0d: %0d frames never left on cli_tx", c, tx_expect[c].must_count()));
      end
    end
    wait_ns(100.0);
  endtask

  task automatic wait_client_below(int client, int chars);
    while (feed_pause || rx_stream[client].pending() >= chars) @(posedge clk_cli);
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_cli_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_ns(60.0);
    @(posedge clk_ring);
    #(DRIVE_NS) rst_ring_n = 1'b1;
    release_cli_request = 1'b1;
    release_core_request = 1'b1;
    wait_ns(150.0);
  endtask

  task automatic release_cli();
    release_cli_request = 1'b1;
    while (!rst_cli_n) @(posedge clk_cli);
  endtask

  task automatic release_core();
    release_core_request = 1'b1;
    while (!rst_core_n) @(posedge clk_core);
  endtask

  function automatic void flush_streams();
    for (int c = 0; c < 4; c++) begin
      rx_stream[c].flush();
      while (rx_stream[c].flushed.size() > 0) begin
        int id;
        id = rx_stream[c].flushed.pop_front();
        if (frame_by_id[id].fate == FATE_MUST) frame_by_id[id].fate = FATE_MAY;
      end
    end
  endfunction

  // Runs

  task automatic feed_mixed(int client, realtime deadline);
    int pattern;
    while ($realtime < deadline) begin
      wait_client_below(client, 400);
      pattern = ($urandom_range(0, 7) == 0) ? PAT_PREAMBLE : PAT_RANDOM;
      void'(send_frame(client, mixed_size(), pattern));
    end
  endtask

  task automatic run_workload();
    realtime deadline;
    int mapper_rate;
    int demapper_rate;
    hold_enable = 1'b1;
    set_requests(REQ_PACE);
    wait_ns(200.0);
    deadline = $realtime + 20000.0;
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int client = c;
        feed_mixed(client, deadline);
      join_none
    end
    wait_ns(1000.0);
    count_window = 1'b1;
    wait_ns(18000.0);
    count_window = 1'b0;
    wait_ns(1200.0);
    drain(20000.0);

    mapper_rate = (cli_window_cycles > 0) ? rx_window_blocks * 1000 / cli_window_cycles : 0;
    demapper_rate = (cli_window_cycles > 0) ? tx_window_blocks * 1000 / cli_window_cycles : 0;
    $display("FIGURE mapper_blocks_per_kcycle %0d", mapper_rate);
    $display("FIGURE demapper_blocks_per_kcycle %0d", demapper_rate);
    $display("FIGURE latency_ps %0d", int'(latency_max_ps + 0.5));
    note($sformatf("latency from %0d frames with a free slot", latency_samples));
    if (latency_samples == 0) fail("no frame found its slot free, latency not measured");
    if (mapper_rate < 1000) fail($sformatf("mapper took %0d blocks per 1000 cycles", mapper_rate));
    if (demapper_rate < 1000) fail($sformatf("demapper sent %0d blocks per 1000 cycles", demapper_rate));
  endtask

  task automatic lanes_for_client(int client);
    gfp_frame frame;
    int size;
    int waited;
    for (int start_lane = 0; start_lane < 8; start_lane += 4) begin
      for (int lane = 0; lane < 8; lane++) begin
        size = 64 + ((lane - start_lane + 8) % 8) + 8 * $urandom_range(0, 24);
        frame = send_frame(client, size, PAT_RANDOM, FATE_MUST, CORRUPT_NONE, -1, start_lane);
        waited = 0;
        while (line_resolved[client] <= frame.seq && waited < 4000) begin
          @(posedge clk_cli);
          waited++;
        end
        repeat ($urandom_range(0, 7)) @(posedge clk_cli);
      end
    end
  endtask

  task automatic run_term_lanes();
    hold_enable = 1'b1;
    strict_latency = 1'b1;
    set_requests(REQ_KEEP, 2);
    wait_ns(200.0);
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int client = c;
        lanes_for_client(client);
      join_none
    end
    wait_ns(500.0);
    drain(20000.0);
    note($sformatf("largest latency %0.0f ps over %0d frames", latency_max_ps, latency_samples));
    if (latency_samples != 64) fail($sformatf("%0d latencies measured, expected 64", latency_samples));
  endtask

  task automatic await_answer(int client, int prior, int limit_cycles);
    int waited;
    waited = 0;
    while (answered[client] == prior && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (answered[client] == prior) fail($sformatf("credit of client %0d not answered within %0d cycles", client, limit_cycles));
  endtask

  task automatic run_collisions();
    int lone_min;
    int lone_max;
    int prior[4];
    gfp_frame frames[4];
    int latency;
    bit header_sent;

    set_requests(REQ_OFF);
    wait_ns(300.0);

    // Lone requests
    lone_min = 1000;
    lone_max = 0;
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      for (int c = 0; c < 4; c++) begin
        prior[c] = answered[c];
        @(posedge clk_core);
        force_pulses = 4'(1 << c);
        await_answer(c, prior[c], 60);
        if (last_answer_cycles[c] < lone_min) lone_min = last_answer_cycles[c];
        if (last_answer_cycles[c] > lone_max) lone_max = last_answer_cycles[c];
        repeat (10) @(posedge clk_core);
      end
    end
    note($sformatf("lone request answered after %0d to %0d cycles", lone_min, lone_max));

    // All four in one cycle
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      for (int c = 0; c < 4; c++) prior[c] = answered[c];
      @(posedge clk_core);
      force_pulses = 4'b1111;
      repeat (lone_max + 8) @(posedge clk_core);
      begin
        bit [3:0] slots;
        slots = '0;
        for (int c = 0; c < 4; c++) begin
          if (answered[c] != prior[c] + 1) fail($sformatf("client %0d: %0d words for one credit", c, answered[c] - prior[c]));
          else if (last_answer_cycles[c] < lone_max || last_answer_cycles[c] > lone_max + 3)
            fail($sformatf("client %0d: collided credit answered after %0d cycles", c, last_answer_cycles[c]));
          else slots[last_answer_cycles[c] - lone_max] = 1'b1;
        end
        if (slots != 4'b1111) fail("four collided credits not answered in four consecutive cycles");
      end
    end

    // Bursts of one client
    for (int c = 0; c < 4; c++) begin
      int last_word_cycle;
      int seen;
      prior[c] = answered[c];
      last_word_cycle = -1;
      seen = answered[c];
      for (int k = 0; k < 15 + lone_max + 60; k++) begin
        @(posedge clk_core);
        if (k < 15) force_pulses = 4'(1 << c);
        if (answered[c] != seen) begin
          if (last_word_cycle >= 0 && core_cycle - last_word_cycle > burst_gap_max) burst_gap_max = core_cycle - last_word_cycle;
          last_word_cycle = core_cycle;
          seen = answered[c];
        end
      end
      if (answered[c] != prior[c] + 15) fail($sformatf("client %0d: %0d words for a burst of 15", c, answered[c] - prior[c]));
    end
    note($sformatf("words of a burst leave at most %0d cycles apart", burst_gap_max));

    // A ready header word against three busy clients
    for (int target = 0; target < 4; target++) begin
      for (int c = 0; c < 4; c++) frames[c] = send_frame(c, (c == target) ? 64 : 1200);
      while (frames[0].term_ns == 0 || frames[1].term_ns == 0 || frames[2].term_ns == 0 || frames[3].term_ns == 0)
        @(posedge clk_cli);
      wait_ns(60.0);
      for (int k = 0; k < 2; k++) begin
        @(posedge clk_core);
        force_pulses = 4'b1111 & ~4'(1 << target);
      end
      repeat (lone_max + 12) @(posedge clk_core);
      for (int c = 0; c < 4; c++) begin
        if (c != target) begin
          req_mode[c] = REQ_KEEP;
          keep_level[c] = 4;
        end
      end
      repeat (12) @(posedge clk_core);
      header_sent = 1'b0;
      for (int attempt = 0; attempt < 4 && !header_sent; attempt++) begin
        prior[target] = answered[target];
        @(posedge clk_core);
        force_pulses = 4'(1 << target);
        await_answer(target, prior[target], 60);
        latency = last_answer_cycles[target];
        header_sent = last_word_header[target];
      end
      if (!header_sent) fail($sformatf("client %0d: header word not seen", target));
      else if (latency > lone_max)
        fail($sformatf("client %0d: header word waited %0d cycles behind payload words, lone request takes %0d",
                       target, latency, lone_max));
      else note($sformatf("client %0d: header word answered after %0d cycles against three busy clients", target, latency));
      set_requests(REQ_KEEP, 3);
      while (line_resolved[0] <= frames[0].seq || line_resolved[1] <= frames[1].seq
             || line_resolved[2] <= frames[2].seq || line_resolved[3] <= frames[3].seq)
        @(posedge clk_core);
      set_requests(REQ_OFF);
      repeat (40) @(posedge clk_core);
    end

    set_requests(REQ_KEEP, 2);
    drain(10000.0);
  endtask

  task automatic wrap_client(int client);
    int bytes;
    int index;
    bytes = 0;
    index = 0;
    while (bytes < 5400) begin
      int size;
      size = $urandom_range(300, 1500);
      wait_client_below(client, 600);
      void'(send_frame(client, size, PAT_ZEROS + index % 4));
      bytes += size + 8;
      index++;
    end
  endtask

  task automatic run_store_wrap();
    set_requests(REQ_KEEP, 3);
    read_counters();
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int client = c;
        wrap_client(client);
      join_none
    end
    wait_ns(1000.0);
    drain(20000.0);
    read_counters();
    for (int c = 0; c < 4; c++) begin
      check_counter(c, MAP_FRAMES, line_frames[c]);
      check_counter(c, DMP_FRAMES, tx_frames[c]);
      check_counter(c, MAP_DROPS, 0);
      check_counter(c, DMP_DROPS, 0);
    end
  endtask

  task automatic big_client(int client);
    for (int k = 0; k < 3; k++) void'(send_frame(client, 2000));
    void'(send_frame(client, 2001, PAT_RANDOM, FATE_DROP));
    void'(send_frame(client, 2000));
  endtask

  task automatic run_big_frames();
    set_requests(REQ_PACE);
    read_counters();
    for (int c = 0; c < 4; c++) big_client(c);
    wait_ns(1000.0);
    drain(30000.0);
    read_counters();
    for (int c = 0; c < 4; c++) begin
      if (line_frames[c] != 4 || tx_frames[c] != 4) fail($sformatf("client %0d: %0d frames on the line, %0d on cli_tx, expected 4",
                                                                    c, line_frames[c], tx_frames[c]));
      check_counter(c, MAP_FRAMES, 4);
      check_counter(c, MAP_DROPS, 1);
      check_counter(c, DMP_FRAMES, 4);
      check_counter(c, DMP_DROPS, 0);
    end
  endtask

  task automatic run_egress_burst();
    realtime deadline;
    int slots;
    int busy;
    req_mode[0] = REQ_PACE;
    read_counters();
    void'(send_frame(0, 2000));
    deadline = $realtime + 36000.0;
    while ($realtime < deadline) begin
      wait_client_below(0, 200);
      void'(send_frame(0, 64));
    end
    drain(20000.0);
    read_counters();
    check_counter(0, DMP_DROPS, 0);
    check_counter(0, MAP_DROPS, 0);
    slots = tx_sink[0].blocks;
    busy = tx_sink[0].busy_blocks;
    note($sformatf("client 0 sent %0d frames, %0d busy blocks in %0d slots", tx_frames[0], busy, slots));
    if (tx_frames[0] < 500) fail($sformatf("only %0d frames in the burst", tx_frames[0]));
  endtask

  task automatic feed_short(int client, realtime deadline);
    while ($realtime < deadline) begin
      wait_client_below(client, 300);
      void'(send_frame(client, $urandom_range(64, 600)));
    end
  endtask

  function automatic void phase_note(string phase);
    note($sformatf("%s: frames on line_tx %0d %0d %0d %0d, on cli_tx %0d %0d %0d %0d", phase,
                   line_frames[0], line_frames[1], line_frames[2], line_frames[3],
                   tx_frames[0], tx_frames[1], tx_frames[2], tx_frames[3]));
  endfunction

  function automatic void weaken_for_reset(realtime window_ns);
    for (int c = 0; c < 4; c++) begin
      line_expect[c].weaken_started($realtime - window_ns);
      tx_expect[c].weaken_all();
    end
  endfunction

  task automatic run_resets();
    realtime deadline;
    logic [31:0] data;
    logic [15:0] reply[3];
    bit status;
    bit answered_in_time;
    int delay_cycles;

    probe_enable = 1'b1;
    set_requests(REQ_PACE);
    deadline = $realtime + 14000.0;
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int client = c;
        feed_short(client, deadline);
      join_none
    end
    wait_ns(2000.0);

    // Client domain alone. The streams are emptied just after the edge,
    // where no driver or feeder runs, so that no frame starts unnoticed.
    @(posedge clk_cli);
    #(DRIVE_NS) rst_cli_n = 1'b0;
    feed_pause = 1'b1;
    flush_streams();
    weaken_for_reset(150.0);
    tx_guard_until = $realtime + 1e9;
    wait_ns(120.0);
    ring_access(1'b1, counter_address(1, BLK_ERRORS), '0, data, status, 20, 1'b1);
    if (!status || data != 0) fail($sformatf("read of a clk_cli counter in reset: status %0d, data %h", status, data));
    ring_access(1'b1, 9'h003, '0, data, status);
    if (status || !data[9] || data[8]) fail($sformatf("status register %h during clk_cli reset", data));
    wait_ns(100.0);
    release_cli();
    tx_guard_until = $realtime + 400.0;
    repeat (CLI_OPEN_LAST + 2) @(posedge clk_cli);
    feed_pause = 1'b0;
    ring_expect(counter_address(1, BLK_ERRORS), 32'd0);
    wait_ns(2500.0);
    phase_note("after the clk_cli reset");

    // Core domain alone, which loses every stored frame
    @(posedge clk_core);
    #(DRIVE_NS) rst_core_n = 1'b0;
    weaken_for_reset(1e9);
    tx_guard_until = $realtime + 1e9;
    wait_ns(120.0);
    ring_access(1'b1, counter_address(2, MAP_FRAMES), '0, data, status, 20, 1'b1);
    if (!status || data != 0) fail($sformatf("read of a clk_core counter in reset: status %0d, data %h", status, data));
    ring_access(1'b1, 9'h003, '0, data, status);
    if (status || !data[8] || data[9]) fail($sformatf("status register %h during clk_core reset", data));
    wait_ns(100.0);
    release_core();
    reset_guard_until = $realtime + CORE_OPEN_NS;
    tx_guard_until = $realtime + 900.0;
    wait_ns(2500.0);
    phase_note("after the clk_core reset");

    // Ring domain alone, traffic must not notice
    read_counters();
    ring_write(9'h001, 32'hCAFE_F00D);
    @(posedge clk_ring);
    #(DRIVE_NS) rst_ring_n = 1'b0;
    wait_ns(200.0);
    @(posedge clk_ring);
    #(DRIVE_NS) rst_ring_n = 1'b1;
    @(posedge clk_ring);
    ring_packet({1'b1, 1'b0, 1'b0, NODE_ID, 9'h000}, '0, reply, answered_in_time, delay_cycles, 40);
    if (!answered_in_time || reply[0][13] || {reply[1], reply[2]} != 32'h4C47_4650)
      fail($sformatf("ID read sampled at the third clk_ring edge after reset: %0d %h %h %h",
                     answered_in_time, reply[0], reply[1], reply[2]));
    ring_expect(9'h001, 32'h0000_0000);
    ring_expect(9'h002, 32'h0000_00FF);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 6; k++) counters_before[c][k] = counters[c][k];
    end
    begin
      int unsigned kept[4][6];
      kept = counters_before;
      read_counters();
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 6; k++) begin
          if (counters[c][k] < kept[c][k])
            fail($sformatf("counter %0d of client %0d fell from %0d to %0d over a ring reset", k, c, kept[c][k], counters[c][k]));
        end
      end
    end

    while ($realtime < deadline) @(posedge clk_cli);
    drain(20000.0);
    phase_note("after the ring reset");

    // Counters after all three resets
    read_counters();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) void'(send_frame(c, $urandom_range(64, 400)));
    end
    drain(10000.0);
    read_counters();
    for (int c = 0; c < 4; c++) begin
      check_counter(c, MAP_FRAMES, 4);
      check_counter(c, DMP_FRAMES, 4);
      check_counter(c, MAP_DROPS, 0);
      check_counter(c, DMP_DROPS, 0);
      check_counter(c, HEC_ERRORS, 0);
      check_counter(c, BLK_ERRORS, 0);
    end
  endtask

  task automatic push_source_frame(int client, int size, int fate, logic [7:0] upi = UPI_DATA, int pli = -1,
                                   logic [31:0] core_flip = '0, logic [31:0] type_flip = '0);
    gfp_frame frame;
    frame = make_frame(client, size, PAT_RANDOM, fate);
    line_source[client].push_frame(frame.data, upi, pli, core_flip, type_flip);
    line_source[client].push_idle();
    line_source[client].push_idle();
    tx_expect[client].push(frame);
  endtask

  task automatic wait_source_empty();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (line_source[c].pending() > 8) busy = 1'b1;
      end
    end
  endtask

  task automatic run_errors();
    logic [31:0] data;
    bit status;
    int extra_errors[3] = '{CORRUPT_SYNC, CORRUPT_TYPE, CORRUPT_IDLE_CODE};
    gfp_frame stalled[4];

    // Client side errors, line looped back
    set_requests(REQ_PACE);
    read_counters();
    void'(send_frame(0, 300));
    void'(send_frame(0, 300, PAT_RANDOM, FATE_DROP, CORRUPT_SYNC, -2));
    void'(send_frame(0, 300));
    void'(send_frame(1, 300));
    void'(send_frame(1, 300, PAT_RANDOM, FATE_DROP, CORRUPT_TYPE, -2));
    void'(send_frame(1, 300));
    void'(send_frame(2, 300));
    rx_stream[2].add_error_column(CORRUPT_IDLE_CODE);
    void'(send_frame(2, 300));
    void'(send_frame(3, 300));
    rx_stream[3].add_error_column(CORRUPT_TYPE_66);
    void'(send_frame(3, 300));

    // More errors between frames, a different number for each client
    for (int c = 1; c < 4; c++) begin
      for (int k = 0; k < c; k++) rx_stream[c].add_error_column(extra_errors[(c + k) % 3]);
      void'(send_frame(c, 100));
    end
    drain(10000.0);
    read_counters();
    for (int c = 0; c < 4; c++) begin
      check_counter(c, BLK_ERRORS, 1 + c);
      check_counter(c, MAP_DROPS, (c < 2) ? 1 : 0);
      check_counter(c, MAP_FRAMES, (c > 0) ? 3 : 2);
      check_counter(c, DMP_FRAMES, (c > 0) ? 3 : 2);
      check_counter(c, DMP_DROPS, 0);
      check_counter(c, HEC_ERRORS, 0);
    end

    // Ingress store full: no requests for client 1
    req_mode[1] = REQ_OFF;
    void'(send_frame(1, 2000));
    void'(send_frame(1, 2000, PAT_RANDOM, FATE_DROP));
    void'(send_frame(1, 2000, PAT_RANDOM, FATE_DROP));
    while (streams_busy()) @(posedge clk_cli);
    wait_ns(300.0);
    req_mode[1] = REQ_PACE;
    void'(send_frame(1, 500));
    drain(20000.0);
    read_counters();
    check_counter(1, MAP_DROPS, 2);
    check_counter(1, MAP_FRAMES, 2);

    // Ingress FIFOs full. clk_core stops while every client is inside a
    // frame, so each frame meets a full FIFO and is dropped.
    for (int c = 0; c < 4; c++) stalled[c] = send_frame(c, 600, PAT_RANDOM, FATE_DROP);
    while (stalled[0].start_ns == 0 || stalled[1].start_ns == 0 || stalled[2].start_ns == 0 || stalled[3].start_ns == 0)
      @(posedge clk_cli);
    wait_ns(20.0);
    @(negedge clk_core);
    core_clock_on = 1'b0;
    wait_ns(200.0);
    core_clock_on = 1'b1;
    for (int c = 0; c < 4; c++) begin
      void'(send_frame(c, 300));
      void'(send_frame(c, 300));
    end
    drain(10000.0);
    read_counters();
    for (int c = 0; c < 4; c++) begin
      check_counter(c, MAP_DROPS, 1);
      check_counter(c, MAP_FRAMES, 2);
      check_counter(c, BLK_ERRORS, 0);
    end

    // Open the loop under a clk_core reset so that the line source starts aligned
    @(posedge clk_core);
    #(DRIVE_NS) rst_core_n = 1'b0;
    loopback = 1'b0;
    for (int c = 0; c < 4; c++) begin
      line_source[c] = new();
      tx_expect[c].weaken_all();
    end
    wait_ns(100.0);
    release_core();
    wait_ns(600.0);
    ring_expect(9'h003, 32'h0000_000F);

    // Line errors
    read_counters();
    push_source_frame(0, 200, FATE_MUST);
    push_source_frame(0, 200, FATE_DROP, UPI_DATA, -1, '0, 32'h0000_0100);
    push_source_frame(0, 200, FATE_MUST);
    push_source_frame(1, 200, FATE_MUST);
    push_source_frame(1, 200, FATE_DROP, 8'h20);
    push_source_frame(1, 200, FATE_MUST);
    push_source_frame(2, 200, FATE_MUST);
    push_source_frame(2, 2009, FATE_DROP);
    push_source_frame(2, 200, FATE_MUST);
    push_source_frame(3, 200, FATE_MUST);
    push_source_frame(3, 200, FATE_MUST);
    wait_source_empty();
    drain(10000.0);
    read_counters();
    check_counter(0, DMP_DROPS, 1);
    check_counter(1, DMP_DROPS, 1);
    check_counter(2, DMP_DROPS, 1);
    check_counter(3, DMP_DROPS, 0);
    for (int c = 0; c < 4; c++) check_counter(c, DMP_FRAMES, 2);
    check_counter(0, HEC_ERRORS, 1);
    check_counter(1, HEC_ERRORS, 0);
    check_counter(2, HEC_ERRORS, 0);
    check_counter(3, HEC_ERRORS, 0);

    // cHEC error on client 3
    line_source[3].push_header(core_header(16'h0000) ^ 32'h0000_0081, 1'b0);
    for (int k = 0; k < 16; k++) line_source[3].push_idle();
    push_source_frame(3, 200, FATE_ANY);
    push_source_frame(3, 200, FATE_ANY);
    push_source_frame(3, 200, FATE_MUST);
    push_source_frame(3, 200, FATE_MUST);

    // Loss and regain of delineation on client 2
    line_source[2].push_garbage(1600);
    wait_ns(500.0);
    ring_access(1'b1, 9'h003, '0, data, status);
    if (data[2]) fail($sformatf("client 2 still in sync during garbage, status %h", data));
    for (int k = 0; k < 24; k++) line_source[2].push_idle();
    push_source_frame(2, 200, FATE_ANY);
    push_source_frame(2, 200, FATE_ANY);
    push_source_frame(2, 200, FATE_MUST);
    push_source_frame(2, 200, FATE_MUST);
    wait_source_empty();
    drain(10000.0);
    ring_expect(9'h003, 32'h0000_000F);
    read_counters();
    check_counter(3, HEC_ERRORS, 1);
    check_counter(0, HEC_ERRORS, 0);
    check_counter(1, HEC_ERRORS, 0);
    if (counters[2][HEC_ERRORS] == counters_before[2][HEC_ERRORS]) fail("loss of delineation on client 2 not counted");

    // Egress store full, on client 3 alone and then on the others together
    fill_egress(4'b1000);
    fill_egress(4'b0111);
  endtask

  task automatic fill_egress(logic [3:0] clients);
    int lost_before[4];
    int lost;
    int cut_before[4];
    int cut;
    int intact_before[4];

    for (int c = 0; c < 4; c++) begin
      lost_before[c] = tx_expect[c].lost;
      cut_before[c] = tx_cut[c];
      intact_before[c] = tx_frames[c];
      source_boost[c] = clients[c];
    end
    for (int k = 0; k < 10; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (clients[c]) push_source_frame(c, 1500, FATE_MAY);
      end
    end
    wait_source_empty();
    for (int c = 0; c < 4; c++) source_boost[c] = 1'b0;

    // The burst leaves the stores full, and a frame that finds too few free
    // words is dropped. We let the 256 words drain, one per four clk_cli
    // cycles, before sending frames that must arrive.
    wait_ns(2500.0);
    for (int c = 0; c < 4; c++) begin
      if (clients[c]) begin
        push_source_frame(c, 300, FATE_MUST);
        push_source_frame(c, 300, FATE_MUST);
      end
    end
    wait_source_empty();
    drain(30000.0);
    read_counters();
    for (int c = 0; c < 4; c++) begin
      if (!clients[c]) continue;
      lost = tx_expect[c].lost - lost_before[c];
      cut = tx_cut[c] - cut_before[c];
      note($sformatf("client %0d egress store full: %0d of 10 frames dropped, %0d cut", c, lost, cut));
      if (lost + cut == 0) fail($sformatf("client %0d: egress store never filled", c));
      check_counter(c, DMP_DROPS, lost + cut);
      check_counter(c, DMP_FRAMES, tx_frames[c] - intact_before[c]);
    end
  endtask

  task automatic flood_client(int client);
    for (int k = 0; k < 400; k++) begin
      wait_client_below(client, 64);
      rx_stream[client].add_ordered_set(LOCAL_FAULT);
      rx_os_columns[client]++;
    end
    for (int k = 0; k < 400; k++) begin
      wait_client_below(client, 64);
      rx_stream[client].add_ordered_set((k % 2 == 0) ? REMOTE_FAULT : LOCAL_FAULT);
      rx_os_columns[client]++;
    end
    for (int k = 0; k < 8; k++) begin
      wait_client_below(client, 400);
      void'(send_frame(client, $urandom_range(64, 800)));
    end
  endtask

  task automatic run_os_flood();
    int first;
    int last;
    int low;
    int count;
    int head;
    allow_os = 1'b1;
    set_requests(REQ_PACE);
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int client = c;
        flood_client(client);
      join_none
    end
    wait_ns(2000.0);
    drain(30000.0);

    for (int c = 0; c < 4; c++) begin
      note($sformatf("client %0d: %0d ordered set columns in %0d blocks, %0d frames on the line, %0d sets on cli_tx",
                     c, rx_os_columns[c], rx_blocks_before_data[c], line_os[c], tx_sink[c].ordered_sets.size()));
      if (line_os[c] * 8 > rx_blocks_before_data[c] + 16)
        fail($sformatf("client %0d: %0d ordered set frames in %0d blocks", c, line_os[c], rx_blocks_before_data[c]));
      check_os_sequence(c);
      foreach (tx_sink[c].ordered_sets[i]) begin
        if (tx_sink[c].ordered_sets[i] != LOCAL_FAULT && tx_sink[c].ordered_sets[i] != REMOTE_FAULT)
          fail($sformatf("cli_tx client %0d: ordered set %h", c, tx_sink[c].ordered_sets[i]));
      end
      if (tx_sink[c].os_block_index.size() < 8) begin
        fail($sformatf("client %0d: only %0d ordered sets reached cli_tx", c, tx_sink[c].os_block_index.size()));
        continue;
      end
      first = tx_sink[c].os_block_index[0];
      last = tx_sink[c].os_block_index[tx_sink[c].os_block_index.size() - 1];
      if (tx_sink[c].first_start_block >= 0 && tx_sink[c].first_start_block < last) last = tx_sink[c].first_start_block;
      head = 0;
      low = 1000;
      for (int window = first; window + 128 <= last; window += 8) begin
        count = 0;
        while (head < tx_sink[c].os_block_index.size() && tx_sink[c].os_block_index[head] < window) head++;
        for (int i = head; i < tx_sink[c].os_block_index.size() && tx_sink[c].os_block_index[i] < window + 128; i++) count++;
        if (count < low) low = count;
      end
      note($sformatf("client %0d: at least %0d ordered sets in every 128 blocks", c, low));
      if (low < 4) fail($sformatf("client %0d: %0d ordered sets in a window of 128 blocks", c, low));
    end
    tx_clear_os();
  endtask

  // The last set can still be on its way when the run ends
  function automatic void check_os_sequence(int client);
    int seen;
    int wanted;
    seen = line_os_values[client].size();
    wanted = os_expected[client].size();
    note($sformatf("client %0d: %0d ordered set frames on the line, %0d by the spacing rule", client, seen, wanted));
    if (seen > wanted || seen < wanted - 1) begin
      fail($sformatf("client %0d: %0d ordered set frames on the line, the spacing rule gives %0d", client, seen, wanted));
      return;
    end
    for (int i = 0; i < seen; i++) begin
      if (line_os_values[client][i] != os_expected[client][i]) begin
        fail($sformatf("client %0d: ordered set frame %0d is %h, expected %h", client, i, line_os_values[client][i],
                       os_expected[client][i]));
        return;
      end
    end
  endfunction

  function automatic void tx_clear_os();
    for (int c = 0; c < 4; c++) begin
      tx_sink[c].ordered_sets.delete();
      tx_sink[c].os_block_index.delete();
    end
  endfunction

  task automatic run_ring_regs();
    logic [31:0] patterns[4];
    logic [15:0] reply[3];
    logic [15:0] header;
    bit answered_in_time;
    int delay_cycles;
    logic [31:0] data;
    bit status;
    logic [8:0] unmapped[7];

    set_requests(REQ_PACE);
    wait_ns(800.0);

    ring_expect(9'h000, 32'h4C47_4650);
    ring_expect(9'h001, 32'h0000_0000);
    ring_expect(9'h002, 32'h0000_00FF);
    ring_expect(9'h003, 32'h0000_000F);
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};
    foreach (patterns[i]) begin
      ring_write(9'h001, patterns[i]);
      ring_expect(9'h001, patterns[i]);
    end
    ring_write(9'h002, 32'h0000_005A);
    ring_expect(9'h002, 32'h0000_005A);
    ring_write(9'h002, 32'h0000_00A5);
    ring_expect(9'h002, 32'h0000_00A5);
    ring_write(9'h002, 32'hFFFF_FF00);
    ring_expect(9'h002, 32'h0000_0000);
    ring_write(9'h002, 32'hFFFF_FFFF);
    ring_expect(9'h002, 32'h0000_00FF);

    // Read-only and unmapped addresses
    ring_write(9'h000, 32'h1234_5678, 1'b1);
    ring_expect(9'h000, 32'h4C47_4650);
    ring_write(9'h003, 32'hFFFF_FFFF, 1'b1);
    ring_write(counter_address(2, MAP_FRAMES), 32'h0000_0055, 1'b1);
    unmapped = '{9'h004, 9'h0FF, 9'h106, 9'h107, 9'h11E, 9'h120, 9'h1FF};
    foreach (unmapped[i]) begin
      ring_access(1'b1, unmapped[i], '0, data, status);
      if (!status || data != 0) fail($sformatf("read of unmapped %h: status %0d, data %h", unmapped[i], status, data));
      ring_write(unmapped[i], 32'h0000_0001, 1'b1);
    end

    // Every counter, before and after traffic
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 6; k++) ring_expect(counter_address(c, k), 32'h0);
    end
    read_counters();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 3; k++) void'(send_frame(c, $urandom_range(64, 900)));
    end
    drain(10000.0);
    read_counters();
    for (int c = 0; c < 4; c++) begin
      check_counter(c, MAP_FRAMES, 3);
      check_counter(c, DMP_FRAMES, 3);
      for (int k = 0; k < 6; k++) begin
        if (k != MAP_FRAMES && k != DMP_FRAMES) check_counter(c, k, 0);
      end
    end
    ring_expect(counter_address(3, DMP_FRAMES), 32'd3);

    // Packets for other nodes, and responses, pass unchanged
    for (int k = 0; k < 4; k++) begin
      case (k)
        0: header = {1'b1, 1'b0, 1'b0, NODE_ID ^ 4'h1, 9'h000};
        1: header = {1'b0, 1'b0, 1'b0, NODE_ID ^ 4'h8, 9'h001};
        2: header = {1'b1, 1'b1, 1'b0, NODE_ID, 9'h001};
        default: header = {1'b0, 1'b1, 1'b1, NODE_ID, 9'h101};
      endcase
      ring_packet(header, 32'hDEAD_0000 + 32'(k), reply, answered_in_time, delay_cycles);
      if (!answered_in_time) fail($sformatf("ring packet %h not forwarded", header));
      else if (reply[0] != header || {reply[1], reply[2]} != 32'hDEAD_0000 + 32'(k))
        fail($sformatf("ring packet %h forwarded as %h %h %h", header, reply[0], reply[1], reply[2]));
      else if (delay_cycles - 2 != 2)
        fail($sformatf("ring packet %h forwarded %0d cycles after it arrived", header, delay_cycles - 2));
    end
    ring_expect(9'h001, 32'h0000_0000);

    // A clk_cli counter with clk_cli stopped
    @(negedge clk_cli);
    cli_clock_on = 1'b0;
    wait_ns(50.0);
    ring_access(1'b1, counter_address(0, BLK_ERRORS), '0, data, status, SNAPSHOT_TIMEOUT + 30);
    if (!status || data != 0) fail($sformatf("read with clk_cli stopped: status %0d, data %h", status, data));
    ring_access(1'b1, counter_address(1, BLK_ERRORS), '0, data, status, 20, 1'b1);
    if (!status || data != 0) fail($sformatf("second read with clk_cli stopped: status %0d, data %h", status, data));
    ring_expect(counter_address(0, MAP_FRAMES), 32'd3);
    ring_expect(9'h003, 32'h0000_000F);
    cli_clock_on = 1'b1;
    wait_ns(500.0);
    ring_expect(counter_address(0, BLK_ERRORS), 32'd0);
    ring_expect(counter_address(1, BLK_ERRORS), 32'd0);
    void'(send_frame(0, 100));
    drain(5000.0);
    ring_expect(counter_address(0, MAP_FRAMES), 32'd4);
  endtask

  task automatic shift_bit(logic value);
    scan_in[15] = value;
    #4.0;
    if (line_tx_valid) shift_words++;
    clk_shift = 1'b1;
    #5.0;
    clk_shift = 1'b0;
    #1.0;
  endtask

  task automatic run_occ();
    int cli_steps;
    int core_steps;
    int shift_edges;
    int pulses_for[2];
    logic core_bit;
    logic cli_bit;
    logic first_out;
    logic second_out;

    set_requests(REQ_PACE);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 3; k++) void'(send_frame(c, $urandom_range(64, 600)));
    end
    drain(10000.0);
    if (scan_out !== 16'h0000) fail($sformatf("scan_out %h in functional mode", scan_out));

    set_requests(REQ_OFF);
    wait_ns(100.0);
    check_tx = 1'b0;
    check_line = 1'b0;
    pulses_for[0] = -1;
    pulses_for[1] = -1;
    occ_requests = 4'hF;

    for (int combination = 0; combination < 4; combination++) begin
      core_bit = combination[0];
      cli_bit = combination[1];

      // Shift
      test_mode = 1'b1;
      wait_ns(20.0);
      scan_en = 1'b1;
      wait_ns(40.0);
      cli_steps = cli_tag_steps;
      core_steps = core_output_steps;
      shift_words = 0;

      // The first shift is longer and runs with all line requests high. Both
      // fast domains take clk_shift, so words must leave and the client tags
      // must step on.
      shift_edges = (combination == 0) ? SHIFT_LEAD + 2 : 2;
      for (int k = 0; k < shift_edges - 2; k++) shift_bit(1'b0);
      shift_bit(cli_bit);
      shift_bit(core_bit);
      occ_requests = 4'h0;
      wait_ns(40.0);
      cli_steps = cli_tag_steps - cli_steps;
      core_steps = core_output_steps - core_steps;
      if (cli_steps > shift_edges) fail($sformatf("%0d clk_cli steps during a shift of %0d pulses", cli_steps, shift_edges));
      if (core_steps > shift_edges) fail($sformatf("%0d clk_core steps during a shift of %0d pulses", core_steps, shift_edges));
      if (combination == 0) begin
        note($sformatf("shift of %0d pulses: %0d clk_cli steps, %0d clk_core output changes, %0d line words",
                       shift_edges, cli_steps, core_steps, shift_words));
        if (cli_steps == 0) fail("clk_cli domain did not move on clk_shift in shift mode");
        if (core_steps == 0 || shift_words == 0) fail("clk_core domain did not move on clk_shift in shift mode");
      end

      // Capture, twice without a shift between
      // On a netlist the shift loads every flip-flop, and the client tag
      // only moves on a pulse if the loaded slot differs from it. The first
      // capture leaves the tag one slot behind the slot counter, so in the
      // second every pulse steps the tag. scan_en rises between the two
      // with clk_shift held low, which must let no fast pulse through.
      for (int capture = 0; capture < 2; capture++) begin
        cli_steps = cli_tag_steps;
        core_steps = core_output_steps;
        scan_en = 1'b0;
        wait_ns(80.0);
        cli_steps = cli_tag_steps - cli_steps;
        core_steps = core_output_steps - core_steps;
        note($sformatf("capture %0d with counts core %0d, cli %0d: %0d clk_cli pulses seen, %0d clk_core output changes",
                       capture, core_bit, cli_bit, cli_steps, core_steps));
        if (cli_steps > 2) fail($sformatf("%0d clk_cli pulses in capture", cli_steps));
        if (core_steps > 2) fail($sformatf("%0d clk_core output changes in capture", core_steps));
        if (capture == 0) begin
          cli_steps = cli_tag_steps;
          core_steps = core_output_steps;
          scan_en = 1'b1;
          wait_ns(40.0);
          if (cli_tag_steps != cli_steps) fail("clk_cli pulses with scan_en high and clk_shift low");
          if (core_output_steps != core_steps) fail("clk_core pulses with scan_en high and clk_shift low");
        end
      end
      if (cli_steps < 1) fail($sformatf("%0d clk_cli pulses in capture", cli_steps));
      if (pulses_for[cli_bit] < 0) pulses_for[cli_bit] = cli_steps;
      else if (pulses_for[cli_bit] != cli_steps) fail("clk_cli capture pulses differ for the same count");

      // Shift out
      scan_en = 1'b1;
      wait_ns(20.0);
      first_out = scan_out[15];
      shift_bit(1'b0);
      second_out = scan_out[15];
      if (first_out !== cli_bit || second_out !== core_bit)
        fail($sformatf("OCC counts shifted out as %b %b, loaded cli %b core %b", first_out, second_out, cli_bit, core_bit));
      scan_en = 1'b0;
      wait_ns(40.0);
    end
    if (pulses_for[0] == pulses_for[1]) fail("both OCC count values give the same number of pulses");
    note($sformatf("OCC count 0 gives %0d pulses, count 1 gives %0d", pulses_for[0], pulses_for[1]));

    test_mode = 1'b0;
    scan_en = 1'b0;
    wait_ns(100.0);
    if (scan_out !== 16'h0000) fail($sformatf("scan_out %h after test mode", scan_out));

    // Functional again after a reset. The checks resume while the resets
    // are still asserted, so that the first client TX block is seen.
    rst_core_n = 1'b0;
    rst_cli_n = 1'b0;
    @(posedge clk_cli);
    for (int c = 0; c < 4; c++) begin
      tx_sink[c] = new(c);
      line_sink[c].restart();
    end
    check_tx = 1'b1;
    check_line = 1'b1;
    reset_all();
    set_requests(REQ_PACE);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 3; k++) void'(send_frame(c, $urandom_range(64, 600)));
    end
    drain(10000.0);
  endtask

  // Egress acceptance at its threshold
  function automatic int size_for_words(int words);
    return 8 * words - 8;
  endfunction

  // The hunt passes a word on only once the next word of its client has
  // come, so the clients go on with idle words for a while after the burst.
  task automatic source_burst(logic [3:0] clients);
    for (int c = 0; c < 4; c++) source_boost[c] = clients[c];
    wait_source_empty();
    repeat (32) @(posedge clk_core);
    for (int c = 0; c < 4; c++) source_boost[c] = 1'b0;
  endtask

  // The frames queued for client 0 start while it sends alone, so that no
  // word of its own is in flight beside the type header. The other clients
  // join a few cycles later, and each later word of client 0 then follows a
  // payload word of client 3.
  task automatic offer_edge(int others_words, int tail_words);
    source_boost[0] = 1'b1;
    repeat (4) @(posedge clk_core);
    for (int c = 1; c < 4; c++) push_source_frame(c, size_for_words(others_words), FATE_MUST);
    if (tail_words > 0) push_source_frame(3, size_for_words(tail_words), FATE_MUST);
    source_burst(4'b1111);
    wait_ns(200.0);
  endtask

  // With clk_cli stopped nothing leaves an egress store except the
  // FIFO_DEPTH words that its crossing FIFO takes, so the free words follow
  // from what was sent.
  task automatic fill_stopped(int frames, int words);
    int free_words;
    @(negedge clk_cli);
    cli_clock_on = 1'b0;
    for (int k = 0; k < frames; k++) push_source_frame(0, size_for_words(words), FATE_MUST);
    source_burst(4'b0001);
    wait_ns(200.0);
    free_words = STORE_WORDS + FIFO_DEPTH - frames * words;
    note($sformatf("client 0 egress store filled with %0d words, %0d free", frames * words, free_words));
  endtask

  task automatic run_accept_edge();
    loopback = 1'b0;
    wait_ns(600.0);
    ring_expect(9'h003, 32'h0000_000F);
    read_counters();
    source_boost_only = 1'b1;

    // Exactly ACCEPT_WORDS free: a frame of that many words is taken whole
    fill_stopped(10, 23);
    push_source_frame(0, size_for_words(ACCEPT_WORDS), FATE_MUST);
    offer_edge(39, 0);
    cli_clock_on = 1'b1;
    drain(20000.0);
    read_counters();
    check_counter(0, DMP_FRAMES, 11);
    check_counter(0, DMP_DROPS, 0);
    for (int c = 1; c < 4; c++) begin
      check_counter(c, DMP_FRAMES, 1);
      check_counter(c, DMP_DROPS, 0);
    end

    // One word less: the same frame is dropped at its type header and writes
    // nothing, so a frame of exactly the free words still fits behind it
    fill_stopped(11, 21);
    push_source_frame(0, size_for_words(ACCEPT_WORDS), FATE_DROP);
    push_source_frame(0, size_for_words(ACCEPT_WORDS - 1), FATE_MUST);
    offer_edge(71, 2);
    cli_clock_on = 1'b1;
    drain(20000.0);
    read_counters();
    check_counter(0, DMP_FRAMES, 12);
    check_counter(0, DMP_DROPS, 1);
    for (int c = 1; c < 4; c++) begin
      check_counter(c, DMP_FRAMES, (c == 3) ? 2 : 1);
      check_counter(c, DMP_DROPS, 0);
    end

    // A clk_cli reset alone between frames. Client 3 has passed 112 entries
    // through its egress FIFO, so both pointers are away from zero when the
    // reset clears them, and its last frame is short enough to still lie
    // in the FIFO's entries.
    source_boost_only = 1'b0;
    for (int c = 0; c < 4; c++) source_phase[c] = 9 * c;
    @(posedge clk_cli);
    #(DRIVE_NS) rst_cli_n = 1'b0;
    wait_ns(100.0);
    release_cli();
    repeat (CLI_OPEN_LAST + 2) @(posedge clk_cli);
    read_counters();
    for (int c = 0; c < 4; c++) push_source_frame(c, 200, FATE_MUST);
    wait_source_empty();
    drain(10000.0);
    read_counters();
    for (int c = 0; c < 4; c++) begin
      check_counter(c, DMP_FRAMES, 1);
      check_counter(c, DMP_DROPS, 0);
    end

    // A clk_core reset pin pulse of one cycle while the packer scrambles.
    // Whatever its pipeline held, every scrambler state starts again at zero.
    set_requests(REQ_PACE);
    for (int k = 0; k < 12; k++) begin
      for (int c = 0; c < 4; c++) void'(send_frame(c, 100));
    end
    wait_ns(800.0);
    @(posedge clk_core);
    #(DRIVE_NS) rst_core_n = 1'b0;
    weaken_for_reset(1e9);
    release_core();
    reset_guard_until = $realtime + CORE_OPEN_NS;
    wait_ns(300.0);
    for (int c = 0; c < 4; c++) void'(send_frame(c, 300));
    drain(10000.0);
    phase_note("after a one-cycle clk_core reset");
  endtask

  // Acceptance within two words of the client's previous word
  //
  // A frame's type header is checked while the client's words in the two
  // stages behind it still make their claims. Each case below queues client 0
  // frames with no idle word between them, so that the word in front of each
  // type header is the previous frame's last word. With client 0 sending alone
  // that word sits one stage behind the header (ac), and with client 1 sending
  // in turn it sits two stages behind (wq). The lead frame of each case comes
  // after idle words, with no word of its own near.
  localparam int NEAR_NONE = 0;
  localparam int NEAR_AC = 1;
  localparam int NEAR_WQ = 2;

  typedef struct {
    int near;
    int free_words;
    bit cut_block;
    bit accept;
  } header_check_t;

  header_check_t checks_planned[$];
  string check_names[$];
  header_check_t checks_seen[$];
  bit probe_checks = 1'b0;

  function automatic void plan_check(string name, int near, int free_words, bit cut_block, bit accept);
    header_check_t check;
    check.near = near;
    check.free_words = free_words;
    check.cut_block = cut_block;
    check.accept = accept;
    checks_planned.push_back(check);
    check_names.push_back(name);
  endfunction

`ifdef DEFRAMER_PROBE
  // The deframer's view of each client 0 type header, taken mid-cycle. The
  // free words are counted after the claims of client 0 words at ac and wq,
  // where a word cut at ac claims nothing.
  always @(negedge clk_core) begin
    header_check_t check;
    bit same_ac;
    bit same_wq;
    int claims;
    if (probe_checks && dut.u_deframer.frame_new && dut.u_deframer.ck_tag == 2'd0) begin
      same_ac = dut.u_deframer.ac_valid && dut.u_deframer.ac_tag == 2'd0;
      same_wq = dut.u_deframer.wq_valid && dut.u_deframer.wq_tag == 2'd0;
      claims = same_wq ? int'(dut.u_deframer.wq_words) : 0;
      if (same_ac && !dut.u_deframer.cut) claims += int'(dut.u_deframer.words_done);
      check.near = same_ac ? NEAR_AC : (same_wq ? NEAR_WQ : NEAR_NONE);
      check.free_words = int'(dut.u_deframer.room[0]) - claims;
      check.cut_block = dut.u_deframer.cut_open[0] || (same_wq && dut.u_deframer.wq_cut) || (same_ac && dut.u_deframer.cut);
      check.accept = dut.u_deframer.accept;
      checks_seen.push_back(check);
    end
  end
`endif

  function automatic string check_text(header_check_t check);
    string text;
    case (check.near)
      NEAR_AC: text = "client word at ac";
      NEAR_WQ: text = "client word at wq";
      default: text = "no client word near";
    endcase
    text = {text, $sformatf(", %0d free words", check.free_words)};
    if (check.cut_block) text = {text, " under a cut"};
    if (check.accept) text = {text, ", taken"};
    else text = {text, ", dropped"};
    return text;
  endfunction

  function automatic void compare_checks(string name);
    header_check_t want;
    header_check_t got;
    string check_name;
`ifdef DEFRAMER_PROBE
    if (checks_seen.size() != checks_planned.size())
      fail($sformatf("%s: %0d client 0 type headers checked, expected %0d", name, checks_seen.size(), checks_planned.size()));
    while (checks_planned.size() > 0 && checks_seen.size() > 0) begin
      want = checks_planned.pop_front();
      got = checks_seen.pop_front();
      check_name = check_names.pop_front();
      note($sformatf("%s %s: %s", name, check_name, check_text(got)));
      if (got != want) fail($sformatf("%s %s: planned %s", name, check_name, check_text(want)));
    end
`else
    note($sformatf("%s: deframer probe not built, header checks not confirmed", name));
`endif
    checks_planned.delete();
    check_names.delete();
    checks_seen.delete();
  endfunction

  // A frame whose type header directly follows the last word of the one before
  function automatic void push_tight(int size, int fate);
    gfp_frame frame;
    frame = make_frame(0, size, PAT_RANDOM, fate);
    line_source[0].push_frame(frame.data, UPI_DATA);
    tx_expect[0].push(frame);
  endfunction

  // Client 1 sends a long frame in turn with client 0, so that every client
  // 0 word has a client 1 word beside it in the pipeline
  task automatic offer_near(int near);
    if (near == NEAR_WQ) push_source_frame(1, size_for_words(150), FATE_MUST);
    probe_checks = 1'b1;
    source_burst((near == NEAR_WQ) ? 4'b0011 : 4'b0001);
    wait_ns(200.0);
    probe_checks = 1'b0;
  endtask

  // Lead frame, a frame of one word more than is free, a short frame, and a
  // frame of exactly the free words. Under a cut both need all their words,
  // and the sizes are then over ACCEPT_WORDS, so that only the cut rule drops
  // the second one.
  task automatic offer_edge_pair(int near, int free_words, bit cut_open);
    int lead_words;
    int short_words;
    int edge_words;
    lead_words = 4;
    short_words = 3;
    edge_words = free_words - lead_words - short_words;
    push_tight(size_for_words(lead_words), FATE_MUST);
    plan_check("lead", NEAR_NONE, free_words, cut_open, 1'b1);
    push_tight(size_for_words(edge_words + short_words + 1), FATE_DROP);
    plan_check("one word over", near, free_words - lead_words, cut_open, 1'b0);
    push_tight(size_for_words(short_words), FATE_MUST);
    plan_check("short", near, free_words - lead_words, cut_open, 1'b1);
    push_tight(size_for_words(edge_words), FATE_MUST);
    plan_check("exact", near, edge_words, cut_open, 1'b1);
    offer_near(near);
  endtask

  task automatic check_near_counters(string name, int frames, int drops, int cuts, int tx_cut_before, bit partner);
    drain(8000.0);
    read_counters();
    compare_checks(name);
    check_counter(0, DMP_FRAMES, frames);
    check_counter(0, DMP_DROPS, drops);
    for (int c = 1; c < 4; c++) begin
      check_counter(c, DMP_FRAMES, (c == 1 && partner) ? 1 : 0);
      check_counter(c, DMP_DROPS, 0);
    end
    if (tx_cut[0] - tx_cut_before != cuts)
      fail($sformatf("%s: %0d frames cut on cli_tx, expected %0d", name, tx_cut[0] - tx_cut_before, cuts));
  endtask

  // Exactly the free words, with and without an open cut
  task automatic near_edge(int near);
    string name;
    int free_words;
    int cut_before;
    int out_before;

    name = (near == NEAR_AC) ? "ac" : "wq";
    cut_before = tx_cut[0];
    fill_stopped(9, 26);
    free_words = STORE_WORDS + FIFO_DEPTH - 9 * 26;
    offer_edge_pair(near, free_words, 1'b0);
    cli_clock_on = 1'b1;
    check_near_counters({"edge at ", name}, 12, 1, 0, cut_before, near == NEAR_WQ);

    // The cut frame is taken with ACCEPT_WORDS free and cut after them. We
    // then let clk_cli run until two whole fill frames have left cli_tx, and
    // stop it at once. The encoder takes no entry in the slot of a terminate
    // block, so the reader has read those frames, FIFO_DEPTH words behind
    // them and one more in the FIFO's output register, which clk_cli loaded
    // while it ran. The cut stays open.
    cut_before = tx_cut[0];
    fill_stopped(10, 23);
    push_source_frame(0, size_for_words(40), FATE_MAY);
    source_burst(4'b0001);
    wait_ns(200.0);
    out_before = tx_frames[0];
    cli_clock_on = 1'b1;
    while (tx_frames[0] < out_before + 2) @(negedge clk_cli);
    cli_clock_on = 1'b0;
    wait_ns(200.0);
    free_words = 2 * 23 + 1;
    note($sformatf("client 0 cut open with %0d free words", free_words));
    offer_edge_pair(near, free_words, 1'b1);
    cli_clock_on = 1'b1;
    check_near_counters({"cut at ", name}, 13, 2, 1, cut_before, near == NEAR_WQ);
  endtask

  // The previous frame is cut at its last word while the next type header is
  // checked. A leading idle puts its type header in lanes 0 to 3, so its last
  // line word completes two store words and meets exactly one free word. The
  // one-word frame behind it takes that word whether the cut word is at ac or
  // already at wq, and the next one-word frame finds none.
  task automatic near_cut(int near);
    string name;
    int free_words;
    int cut_before;
    int cut_words;

    name = (near == NEAR_AC) ? "ac" : "wq";
    cut_before = tx_cut[0];
    fill_stopped(9, 25);
    free_words = STORE_WORDS + FIFO_DEPTH - 9 * 25;
    cut_words = free_words + 1;
    line_source[0].push_idle();
    push_tight(8 * cut_words - 4 - 8, FATE_MAY);
    plan_check("cut one", NEAR_NONE, free_words, 1'b0, 1'b1);
    push_tight(size_for_words(1), FATE_MUST);
    plan_check("one word", near, 1, 1'b1, 1'b1);
    push_tight(size_for_words(1), FATE_DROP);
    plan_check("one word over", near, 0, 1'b1, 1'b0);
    offer_near(near);
    cli_clock_on = 1'b1;
    check_near_counters({"cut behind at ", name}, 10, 2, 1, cut_before, near == NEAR_WQ);
  endtask

  // The line pauses while the frame's words hold every free store word. Its
  // last word waits in the hunt for the next word of client 0, so no word
  // reaches the deframer, but the stages still carry the last word's fields
  // through the pause, and those would find the store full. The reader then
  // frees a fill frame's words before the line goes on, so the frame must
  // come out whole and nothing is cut or dropped.
  task automatic pause_full();
    int free_words;
    int cut_before;
    int out_before;

    cut_before = tx_cut[0];
    fill_stopped(9, 25);
    free_words = STORE_WORDS + FIFO_DEPTH - 9 * 25;
    push_source_frame(0, size_for_words(free_words + 1), FATE_MUST);

    // Stop at the negedge after the source gave its last frame word
    source_boost[0] = 1'b1;
    while (line_source[0].pending() > 8) @(negedge clk_core);
    source_boost[0] = 1'b0;
    note($sformatf("line paused with %0d of %0d frame words past the hunt", free_words, free_words + 1));
    wait_ns(200.0);

    out_before = tx_frames[0];
    cli_clock_on = 1'b1;
    while (tx_frames[0] < out_before + 1) @(negedge clk_cli);
    cli_clock_on = 1'b0;
    source_burst(4'b0001);
    wait_ns(200.0);
    cli_clock_on = 1'b1;
    check_near_counters("pause at a full store", 10, 0, 0, cut_before, 1'b0);
  endtask

  task automatic accept_near_cases();
    // The clk_core reset of the run before cleared the deframer's
    // descramblers, and the line sources have sent no payload since, so they
    // start again from zero as well
    for (int c = 0; c < 4; c++) line_source[c] = new();
    loopback = 1'b0;
    wait_ns(600.0);
    ring_expect(9'h003, 32'h0000_000F);
    read_counters();
    source_boost_only = 1'b1;
    near_edge(NEAR_AC);
    near_edge(NEAR_WQ);
    near_cut(NEAR_AC);
    near_cut(NEAR_WQ);
    pause_full();
    phase_note("after the cases near the previous word");
  endtask

  task automatic finish_run();
    set_requests(REQ_OFF);
    repeat (60) @(posedge clk_core);
    for (int c = 0; c < 4; c++) begin
      if (credits[c] != answered[c]) fail($sformatf("client %0d: %0d credits, %0d words", c, credits[c], answered[c]));
      note($sformatf("client %0d: %0d frames on line_tx, %0d on cli_tx, %0d cut, %0d lost on the line, %0d lost after",
                     c, line_frames[c], tx_frames[c], tx_cut[c], line_expect[c].lost, tx_expect[c].lost));
    end
    if (!test_mode && scan_out !== 16'h0000) fail($sformatf("scan_out %h in functional mode", scan_out));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", core_ns)) note($sformatf("clk_core period %0.4f ns", core_ns));
    for (int c = 0; c < 4; c++) begin
      rx_stream[c] = new();
      tx_sink[c] = new(c);
      line_sink[c] = new(c);
      line_source[c] = new();
      line_expect[c] = new();
      tx_expect[c] = new();
      hold_id[c] = -1;
      await_frame[c] = null;
      sent_seq[c] = 0;
      line_resolved[c] = 0;
      line_frames[c] = 0;
      line_os[c] = 0;
      os_rule_restart(c);
      tx_frames[c] = 0;
      tx_cut[c] = 0;
      rx_os_columns[c] = 0;
      rx_blocks_before_data[c] = 0;
      rx_data_started[c] = 1'b0;
      debt[c] = 0;
      debt_skipped[c] = 1'b0;
      credits[c] = 0;
      answered[c] = 0;
      last_answer_cycles[c] = 0;
      last_word_header[c] = 1'b0;
      source_boost[c] = 1'b0;
      idle_score[c] = 0;
      idle_score_max[c] = 0;
      lane_rate_failed[c] = 1'b0;
      for (int k = 0; k < 6; k++) counters[c][k] = 0;
      req_mode[c] = REQ_OFF;
      keep_level[c] = 2;
      pace_phase[c] = 7 * c;
      source_phase[c] = 9 * c;
    end

    case (test_name)
      "egress_burst": watchdog_ns = 120000.0;
      "workload": watchdog_ns = 90000.0;
      default: watchdog_ns = 80000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("ERROR: watchdog expired at %0.1f ns", $realtime);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    if (test_name == "os_flood") begin
      os_probe = 1'b1;
      allow_os = 1'b1;
    end
    reset_all();
    case (test_name)
      "workload": run_workload();
      "term_lanes": run_term_lanes();
      "collisions": run_collisions();
      "store_wrap": run_store_wrap();
      "big_frames": run_big_frames();
      "egress_burst": run_egress_burst();
      "resets": run_resets();
      "errors": run_errors();
      "os_flood": run_os_flood();
      "ring_regs": run_ring_regs();
      "occ": run_occ();
      "accept_edge": begin
        run_accept_edge();
        accept_near_cases();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
