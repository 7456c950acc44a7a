// Extra top-level testbench of Lumbyn-GFP, for start lanes, deep descriptor queues, hunt alignments and rare cases
module lumbyn_gfp_extra_tb;

  import lumbyn_pkg::*;
  import gfp_model_pkg::*;

  localparam real CLI_NS = 1.5515;
  localparam real RING_NS = 8.0;
  localparam real WATCHDOG_NS = 60000.0;
  localparam int CREDIT_KEEP = 6;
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
  logic [3:0]  ring_node_id = 4'h6;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  lumbyn_gfp dut (
    .clk_core       (clk_core),
    .clk_cli        (clk_cli),
    .clk_ring       (clk_ring),
    .clk_shift      (clk_shift),
    .rst_core_n     (rst_core_n),
    .rst_cli_n      (rst_cli_n),
    .rst_ring_n     (rst_ring_n),
    .cli_rx_block   (cli_rx_block),
    .cli_rx_valid   (cli_rx_valid),
    .cli_rx_tag     (cli_rx_tag),
    .cli_tx_block   (cli_tx_block),
    .cli_tx_valid   (cli_tx_valid),
    .cli_tx_tag     (cli_tx_tag),
    .line_tx_data   (line_tx_data),
    .line_tx_valid  (line_tx_valid),
    .line_tx_tag    (line_tx_tag),
    .line_tx_req    (line_tx_req),
    .line_rx_data   (line_rx_data),
    .line_rx_valid  (line_rx_valid),
    .line_rx_tag    (line_rx_tag),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_node_id   (ring_node_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Run state
  string test_name;
  real core_ns = 0.9412;
  int error_count = 0;
  bit running = 1'b0;
  bit loopback = 1'b1;
  bit credits_on = 1'b0;
  bit source_on = 1'b0;
  int next_id = 0;

  client_stream rx_stream[4];
  client_sink tx_sink[4];
  gfp_line_sink line_sink[4];
  gfp_line_source line_source[4];
  frame_queue line_expect[4];
  frame_queue tx_expect[4];
  int credits[4];
  int answered[4];
  int source_words[4];
  int line_frames[4];
  int tx_frames[4];
  int last_start_lane[4];
  int lane_4_to_0[4];
  int lane_0_to_4[4];

  // Raw client blocks, sent ahead of the stream
  typedef logic [65:0] block_queue_t[$];
  typedef logic [31:0] set_queue_t[$];

  block_queue_t raw_blocks[4];
  set_queue_t line_sets[4];
  set_queue_t tx_sets[4];
  int line_set_count[4];
  int tx_set_count[4];
  bit core_held = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks
  // core_held parks clk_core low
  initial begin
    #0.31;
    forever begin
      #(core_ns / 2.0);
      if (clk_core || !core_held) clk_core = ~clk_core;
    end
  end

  initial begin
    #0.73;
    forever #(CLI_NS / 2.0) clk_cli = ~clk_cli;
  end

  initial begin
    #1.9;
    forever #(RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  // Client side, sampled and driven on the falling edge
  int rx_tag = 0;
  bit tx_started = 1'b0;
  logic [1:0] tx_next_tag = '0;

  always @(negedge clk_cli) begin
    int started;
    int ended;

    if (running && rst_cli_n) begin
      if (cli_tx_valid) begin
        if (tx_started && cli_tx_tag != tx_next_tag)
          fail($sformatf("cli_tx tag %0d, expected %0d", cli_tx_tag, tx_next_tag));
        tx_next_tag = cli_tx_tag + 2'd1;
        tx_started = 1'b1;
        take_tx_block(int'(cli_tx_tag), cli_tx_block);
      end else if (tx_started) begin
        fail("cli_tx_valid fell after the client TX had started");
      end
    end

    if (raw_blocks[rx_tag].size() > 0) cli_rx_block = raw_blocks[rx_tag].pop_front();
    else cli_rx_block = rx_stream[rx_tag].next_block(started, ended);
    cli_rx_valid = rst_cli_n;
    cli_rx_tag = 2'(rx_tag);
    rx_tag = (rx_tag + 1) % 4;
  end

  function automatic void take_tx_block(int client, logic [65:0] block);
    gfp_frame got;
    string message;
    int lane;

    // Start lane of each frame, to see both orders of back-to-back starts
    lane = -1;
    if (block[1:0] == SYNC_CTRL && block[9:2] == BT_START0) lane = 0;
    if (block[1:0] == SYNC_CTRL && block[9:2] == BT_START4) lane = 4;
    if (lane >= 0) begin
      if (last_start_lane[client] == 4 && lane == 0) lane_4_to_0[client]++;
      if (last_start_lane[client] == 0 && lane == 4) lane_0_to_4[client]++;
      last_start_lane[client] = lane;
    end

    tx_sink[client].push_block(block, $realtime);
    while (tx_sink[client].errors.size() > 0) fail($sformatf("cli_tx %s", tx_sink[client].errors.pop_front()));
    while (tx_sink[client].ordered_sets.size() > 0) begin
      logic [31:0] value;
      value = tx_sink[client].ordered_sets.pop_front();
      if (tx_sets[client].size() == 0) begin
        fail($sformatf("cli_tx client %0d: ordered set %h where none was sent", client, value));
        tx_sink[client].ordered_sets.delete();
      end else begin
        if (value != tx_sets[client][0])
          fail($sformatf("cli_tx client %0d: ordered set %h, expected %h", client, value, tx_sets[client][0]));
        void'(tx_sets[client].pop_front());
        tx_set_count[client]++;
      end
    end
    while (tx_sink[client].frames.size() > 0) begin
      got = tx_sink[client].frames.pop_front();
      if (got.errored) fail($sformatf("cli_tx client %0d: frame of %0d bytes ended with an error block", client, got.data.size()));
      void'(tx_expect[client].match(got, message));
      if (message.len() > 0) fail($sformatf("cli_tx client %0d: %s", client, message));
      if (!got.errored) tx_frames[client]++;
    end
  endfunction

  // Line side, sampled and driven on the falling edge
  int core_cycle = 0;

  always @(negedge clk_core) begin
    logic [3:0] pulses;
    int client;

    core_cycle++;
    if (running && rst_core_n && line_tx_valid) take_line_word(int'(line_tx_tag), line_tx_data);

    pulses = '0;
    if (credits_on && rst_core_n) begin
      for (int c = 0; c < 4; c++) begin
        if (credits[c] - answered[c] < CREDIT_KEEP) begin
          pulses[c] = 1'b1;
          credits[c]++;
        end
      end
    end
    line_tx_req = pulses;

    // Loopback, or one word of each client every 8 cycles from the line source
    if (loopback) begin
      line_rx_valid = line_tx_valid && rst_core_n;
      line_rx_tag = line_tx_tag;
      line_rx_data = line_tx_data;
    end else if (source_on && rst_core_n && core_cycle % 2 == 0) begin
      client = (core_cycle / 2) % 4;
      line_rx_valid = 1'b1;
      line_rx_tag = 2'(client);
      line_rx_data = line_source[client].next_word();
      source_words[client]++;
    end else begin
      line_rx_valid = 1'b0;
    end
  end

  function automatic void take_line_word(int client, logic [63:0] data);
    gfp_frame got;
    string message;

    if (answered[client] >= credits[client]) fail($sformatf("line word for client %0d without a credit", client));
    answered[client]++;
    line_sink[client].push_word(data, $realtime);
    while (line_sink[client].errors.size() > 0) fail($sformatf("line_tx %s", line_sink[client].errors.pop_front()));
    while (line_sink[client].frames.size() > 0) begin
      got = line_sink[client].frames.pop_front();
      if (got.os && line_sets[client].size() > 0) begin
        if (got.data.size() != 4)
          fail($sformatf("line_tx client %0d: ordered set frame of %0d bytes", client, got.data.size()));
        else if ({got.data[0], got.data[1], got.data[2], got.data[3]} != line_sets[client][0])
          fail($sformatf("line_tx client %0d: ordered set frame %h%h%h%h, expected %h", client,
                         got.data[0], got.data[1], got.data[2], got.data[3], line_sets[client][0]));
        void'(line_sets[client].pop_front());
        line_set_count[client]++;
        continue;
      end
      if (got.os) begin
        fail($sformatf("line_tx client %0d: data frame of %0d bytes sent with UPI %h", client, got.data.size(), got.upi));
        got.os = 1'b0;
      end
      void'(line_expect[client].match(got, message));
      if (message.len() > 0) fail($sformatf("line_tx client %0d: %s", client, message));
      line_frames[client]++;
    end
  endfunction

  // Frames
  function automatic gfp_frame make_frame(int client, int size, int fate = FATE_MUST);
    gfp_frame frame;
    frame = new(client);
    frame.id = next_id;
    next_id++;
    frame.fate = fate;
    for (int i = 0; i < 7; i++) frame.data.push_back(8'h55);
    frame.data.push_back(8'hD5);
    for (int i = 0; i < size; i++) frame.data.push_back(8'($urandom));
    return frame;
  endfunction

  function automatic void send_frame(int client, int size);
    gfp_frame frame;
    frame = make_frame(client, size);
    rx_stream[client].add_frame(frame.data, frame.id);
    line_expect[client].push(frame);
    tx_expect[client].push(frame.copy());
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

  task automatic drain(string phase, real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while ((streams_busy() || must_left() > 0) && $realtime < deadline) @(posedge clk_cli);
    for (int c = 0; c < 4; c++) begin
      if (line_expect[c].must_count() > 0)
        fail($sformatf("%s: client %0d has %0d frames that never left on line_tx", phase, c, line_expect[c].must_count()));
      if (tx_expect[c].must_count() > 0)
        fail($sformatf("%s: client %0d has %0d frames that never left on cli_tx", phase, c, tx_expect[c].must_count()));
    end
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_cli_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_ns(60.0);
    @(posedge clk_ring);
    #0.05 rst_ring_n = 1'b1;
    @(negedge clk_cli);
    rst_cli_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    running = 1'b1;
    wait_ns(150.0);
  endtask

  // Mapper bursts: credits held back while the clients queue their frames in the
  // mapper, then released so that the frames cross the line and reach the
  // encoder back to back
  task automatic burst(string phase, int frames, int min_size, int max_size);
    credits_on = 1'b0;
    for (int n = 0; n < frames; n++) begin
      for (int c = 0; c < 4; c++) send_frame(c, $urandom_range(min_size, max_size));
    end
    while (streams_busy()) @(posedge clk_cli);
    wait_ns(200.0);
    credits_on = 1'b1;
    drain(phase, 20000.0);
  endtask

  // Runs

  // Sizes cover every terminate lane, so that lane 4 starts follow lane 0
  // starts and the reverse
  task automatic run_lanes();
    credits_on = 1'b1;
    wait_ns(300.0);
    for (int round = 0; round < 4; round++) begin
      burst($sformatf("lanes round %0d", round), 14, 56, 112);
    end
    for (int c = 0; c < 4; c++) begin
      $display("client %0d: %0d frames, %0d lane 4 to lane 0 starts, %0d lane 0 to lane 4 starts",
               c, tx_frames[c], lane_4_to_0[c], lane_0_to_4[c]);
      if (lane_4_to_0[c] < 3 || lane_0_to_4[c] < 3)
        fail($sformatf("client %0d: too few start lane changes on cli_tx", c));
    end
  endtask

  // Each burst leaves more than a dozen descriptors queued behind the packer's
  // head, and three bursts of 20 write every queue entry at least once while
  // it is not the head
  task automatic run_queue();
    credits_on = 1'b1;
    wait_ns(300.0);
    for (int round = 0; round < 3; round++) begin
      burst($sformatf("queue round %0d", round), 20, 32, 64);
    end
  endtask

  // Hunt at each byte alignment. Per client and round, a frame with a bad cHEC
  // sends the client back to HUNT, zero bytes move the next header to the
  // wanted lane, and of the three frames that follow the first is found in
  // HUNT and the other two must arrive.
  function automatic void hunt_round(int client, int lane, bit from_reset);
    gfp_frame frame;
    int position;
    int fill;

    if (!from_reset) begin
      frame = make_frame(client, $urandom_range(60, 100), FATE_DROP);
      line_source[client].push_frame(frame.data, UPI_DATA, -1, 32'h0000_0100);
      tx_expect[client].push(frame);
    end

    position = 8 * source_words[client] + line_source[client].pending();
    fill = (lane - position % 8 + 8) % 8 + 8;
    for (int i = 0; i < fill; i++) line_source[client].push_byte(8'h00, 1'b0);

    for (int k = 0; k < 3; k++) begin
      frame = make_frame(client, $urandom_range(56, 90), (k == 0) ? FATE_DROP : FATE_MUST);
      line_source[client].push_frame(frame.data, UPI_DATA);
      line_source[client].push_idle();
      tx_expect[client].push(frame);
    end
  endfunction

  task automatic run_hunt();
    loopback = 1'b0;
    for (int round = 0; round < 8; round++) begin
      for (int c = 0; c < 4; c++) hunt_round(c, (c + round) % 8, round == 0);
      source_on = 1'b1;
      drain($sformatf("hunt round %0d", round), 8000.0);
    end
  endtask

  // Rare cases

  // Ring reads, without the timing checks of the main testbench
  logic [15:0] ring_words[$];

  always @(posedge clk_ring) begin
    if (ring_out_valid) ring_words.push_back(ring_out_data);
  end

  task automatic ring_read(logic [8:0] address, output logic [31:0] value);
    logic [15:0] header;
    int waited;
    header = {1'b1, 1'b0, 1'b0, ring_node_id, address};
    @(posedge clk_ring);
    ring_words.delete();
    ring_in_valid <= #0.05 1'b1;
    ring_in_data <= #0.05 header;
    repeat (2) begin
      @(posedge clk_ring);
      ring_in_data <= #0.05 16'h0000;
    end
    @(posedge clk_ring);
    ring_in_valid <= #0.05 1'b0;
    waited = 0;
    while (ring_words.size() < 3 && waited < 120) begin
      @(posedge clk_ring);
      waited++;
    end
    value = 'x;
    if (ring_words.size() < 3) fail($sformatf("ring read of %h not answered", address));
    else if (ring_words[0] != {2'b11, 1'b0, header[12:0]}) fail($sformatf("ring read of %h answered with header %h", address, ring_words[0]));
    else value = {ring_words[1], ring_words[2]};
  endtask

  task automatic expect_counter(int client, int index, int unsigned wanted);
    logic [31:0] value;
    ring_read(9'h100 + 9'(8 * client + index), value);
    if (value !== 32'(wanted)) fail($sformatf("counter %0d of client %0d is %0d, expected %0d", index, client, value, wanted));
  endtask

  // Expected counter values since the last reset
  int map_frames[4];
  int map_drops[4];
  int block_errors[4];

  function automatic void idle_blocks(int client, int count);
    for (int i = 0; i < count; i++) raw_blocks[client].push_back(idle_block());
  endfunction

  function automatic logic [65:0] ordered_set_block(int lane, logic [3:0] code, logic [23:0] value);
    column_t column;
    logic [65:0] block;
    for (int k = 0; k < 8; k++) column[k] = ctrl_char(XG_IDLE);
    column[lane] = ctrl_char(XG_SEQ);
    for (int k = 1; k < 4; k++) column[lane + k] = data_char(value[24 - 8 * k +: 8]);
    void'(encode_column(column, block));
    block[((lane == 4) ? 38 : 34) +: 4] = code;
    return block;
  endfunction

  // Type 0x55, an ordered set in each half
  function automatic logic [65:0] double_set_block(logic [3:0] code0, logic [3:0] code4, logic [23:0] value0,
                                                   logic [23:0] value4);
    logic [63:0] payload;
    payload[7:0] = 8'h55;
    for (int k = 1; k < 4; k++) begin
      payload[8 * k +: 8] = value0[24 - 8 * k +: 8];
      payload[32 + 8 * k +: 8] = value4[24 - 8 * k +: 8];
    end
    payload[35:32] = code0;
    payload[39:36] = code4;
    return {payload, SYNC_CTRL};
  endfunction

  // The model decides what a block must give: a set on the line and on
  // cli_tx, or a block error and nothing else
  function automatic void send_set_block(int client, logic [65:0] block);
    column_t column;
    int lane;
    logic [31:0] value;
    lane = (block[9:2] == BT_OS4) ? 4 : 0;
    if (decode_block(block, column) && (block[9:2] == BT_OS0 || block[9:2] == BT_OS4)) begin
      value = {column[lane].data, column[lane + 1].data, column[lane + 2].data, column[lane + 3].data};
      line_sets[client].push_back(value);
      tx_sets[client].push_back(value);
      map_frames[client]++;
    end else begin
      block_errors[client]++;
    end
    raw_blocks[client].push_back(block);
    idle_blocks(client, 2 * OS_SPACING);
  endfunction

  function automatic int sets_left();
    int count;
    count = 0;
    for (int c = 0; c < 4; c++) count += line_sets[c].size() + tx_sets[c].size() + raw_blocks[c].size();
    return count;
  endfunction

  // Sets in lane 4 and lane 0 with O codes 0 and 0xF, then O codes that
  // are neither, and a block with a set in each half, which the parser does
  // not take. Each set is followed by twice the spacing in idles, so that
  // every good set leaves at once and none is held as pending.
  task automatic cover_ordered_sets();
    realtime deadline;
    for (int c = 0; c < 4; c++) begin
      send_set_block(c, ordered_set_block(4, 4'h0, 24'($urandom)));
      send_set_block(c, ordered_set_block(4, 4'hF, 24'($urandom)));
      send_set_block(c, ordered_set_block(0, 4'hF, 24'($urandom)));
      send_set_block(c, ordered_set_block(0, 4'h0, 24'($urandom)));
      send_set_block(c, ordered_set_block(4, 4'h5, 24'($urandom)));
      send_set_block(c, ordered_set_block(0, 4'hA, 24'($urandom)));
      send_set_block(c, ordered_set_block(4, 4'h3 + 4'(c), 24'h00_0001));
      send_set_block(c, double_set_block(4'h0, 4'h0, 24'h00_0001, 24'h00_0002));
      send_set_block(c, ordered_set_block(4, 4'hF, 24'h00_0002 + 24'(c)));
    end

    deadline = $realtime + 5000.0;
    while (sets_left() > 0 && $realtime < deadline) @(posedge clk_cli);
    for (int c = 0; c < 4; c++) begin
      if (line_sets[c].size() > 0)
        fail($sformatf("client %0d: ordered set %h never reached line_tx", c, line_sets[c][0]));
      if (tx_sets[c].size() > 0)
        fail($sformatf("client %0d: ordered set %h never reached cli_tx", c, tx_sets[c][0]));
      $display("client %0d: %0d ordered sets on line_tx, %0d on cli_tx", c, line_set_count[c], tx_set_count[c]);
    end
  endtask

  // Full ingress FIFO. With clk_core parked the FIFO of 6 entries takes a
  // start and 5 data blocks, so the seventh block meets a full FIFO. Clients
  // 1 and 3 end the frame there with an idle or an error block, which must
  // abort it once the FIFO has room. Clients 0 and 2 end it one block before
  // and one block after. No cut frame may leave, and the frames behind them
  // must pass whole.
  task automatic cover_full_fifo();
    int data_blocks[4] = '{4, 5, 6, 5};
    column_t column;
    logic [65:0] block;

    drain("before the full FIFO", 5000.0);
    wait_ns(200.0);
    core_held = 1'b1;
    wait_ns(20.0);

    for (int c = 0; c < 4; c++) begin
      column[0] = ctrl_char(XG_START);
      for (int k = 1; k < 8; k++) column[k] = data_char((k < 7) ? 8'h55 : 8'hD5);
      void'(encode_column(column, block));
      raw_blocks[c].push_back(block);
      for (int n = 0; n < data_blocks[c]; n++) raw_blocks[c].push_back({64'($urandom) << 32 | 64'($urandom), SYNC_DATA});
      raw_blocks[c].push_back((c == 3) ? error_block() : idle_block());
      idle_blocks(c, 4);
      block_errors[c]++;
      map_drops[c]++;
    end

    while (sets_left() > 0) @(posedge clk_cli);
    wait_ns(40.0);
    core_held = 1'b0;
    wait_ns(300.0);

    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 2; n++) begin
        send_frame(c, $urandom_range(60, 200));
        map_frames[c]++;
      end
    end
    drain("after the full FIFO", 10000.0);
    for (int c = 0; c < 4; c++) $display("client %0d: %0d frames on line_tx after the full FIFO", c, line_frames[c]);
  endtask

  // Frames of PLI 4, with the core header in lane 0: the first one found in
  // HUNT, then one in SYNC, which the deframer drops for its length. The
  // frames around them must pass. Payload sizes stay multiples of 4, so that
  // idle frames alone bring the next header back to lane 0.
  task automatic cover_short_frames();
    logic [7:0] none[$];
    gfp_frame frame;

    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 8; i++) line_source[c].push_byte(8'h00, 1'b0);
      line_source[c].push_frame(none, UPI_DATA);
      line_source[c].push_idle();
      for (int k = 0; k < 3; k++) begin
        frame = make_frame(c, 4 * $urandom_range(14, 30));
        line_source[c].push_frame(frame.data, UPI_DATA);
        tx_expect[c].push(frame);
        line_source[c].push_idle();
        if (k == 0) begin
          while (line_source[c].pending() % 8 != 0) line_source[c].push_idle();
          line_source[c].push_frame(none, UPI_DATA);
          line_source[c].push_idle();
        end
      end
    end
    source_on = 1'b1;
    drain("short frames", 8000.0);
    wait_ns(200.0);

    for (int c = 0; c < 4; c++) begin
      expect_counter(c, DMP_FRAMES, 3);
      expect_counter(c, DMP_DROPS, 1);
      expect_counter(c, HEC_ERRORS, 0);
    end
  endtask

  // Edges of clk_shift with scan_en low must leave the OCC count registers
  // alone. The chain runs from scan_in[15] through the core count to the
  // client count and out on scan_out[15], which shows only in test mode.
  // This comes last because test mode stops the functional clocks.
  task automatic cover_count_hold();
    running = 1'b0;
    credits_on = 1'b0;
    source_on = 1'b0;
    wait_ns(100.0);
    test_mode = 1'b1;
    wait_ns(20.0);
    scan_en = 1'b1;
    wait_ns(40.0);
    shift_edge(1'b1);
    shift_edge(1'b0);
    scan_en = 1'b0;
    wait_ns(80.0);

    for (int k = 0; k < 3; k++) shift_edge(1'b1);
    if (scan_out[15] !== 1'b1) fail($sformatf("client OCC count %b after edges with scan_en low, loaded 1", scan_out[15]));

    scan_en = 1'b1;
    wait_ns(20.0);
    shift_edge(1'b1);
    if (scan_out[15] !== 1'b0) fail($sformatf("core OCC count shifted out as %b, loaded 0", scan_out[15]));
    scan_en = 1'b0;
    wait_ns(20.0);
    test_mode = 1'b0;
  endtask

  task automatic shift_edge(logic value);
    scan_in[15] = value;
    #4.0;
    clk_shift = 1'b1;
    #5.0;
    clk_shift = 1'b0;
    #1.0;
  endtask

  task automatic restart(bit use_loopback);
    running = 1'b0;
    credits_on = 1'b0;
    source_on = 1'b0;
    wait_ns(100.0);
    new_clients();
    tx_started = 1'b0;
    loopback = use_loopback;
    reset_all();
  endtask

  task automatic run_cover();
    credits_on = 1'b1;
    wait_ns(300.0);
    cover_ordered_sets();
    cover_full_fifo();
    wait_ns(200.0);
    for (int c = 0; c < 4; c++) begin
      expect_counter(c, MAP_FRAMES, map_frames[c]);
      expect_counter(c, MAP_DROPS, map_drops[c]);
      expect_counter(c, BLK_ERRORS, block_errors[c]);
    end

    restart(1'b0);
    cover_short_frames();
    cover_count_hold();
  endtask

  function automatic void new_clients();
    for (int c = 0; c < 4; c++) begin
      rx_stream[c] = new();
      tx_sink[c] = new(c);
      line_sink[c] = new(c);
      line_source[c] = new();
      line_expect[c] = new();
      tx_expect[c] = new();
      credits[c] = 0;
      answered[c] = 0;
      source_words[c] = 0;
      line_frames[c] = 0;
      tx_frames[c] = 0;
      last_start_lane[c] = -1;
      lane_4_to_0[c] = 0;
      lane_0_to_4[c] = 0;
      raw_blocks[c].delete();
      line_sets[c].delete();
      tx_sets[c].delete();
      line_set_count[c] = 0;
      tx_set_count[c] = 0;
      map_frames[c] = 0;
      map_drops[c] = 0;
      block_errors[c] = 0;
    end
  endfunction

  // Test selection
  realtime watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "lanes";
    if (!$value$plusargs("period_ns=%f", core_ns)) core_ns = 0.9412;
    new_clients();

    fork
      begin
        #(WATCHDOG_NS);
        $display("ERROR: watchdog expired at %0.1f ns", $realtime);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    reset_all();
    case (test_name)
      "lanes": run_lanes();
      "queue": run_queue();
      "hunt": run_hunt();
      "cover": run_cover();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_ns(100.0);

    for (int c = 0; c < 4; c++) $display("client %0d: %0d line frames, %0d client frames", c, line_frames[c], tx_frames[c]);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
