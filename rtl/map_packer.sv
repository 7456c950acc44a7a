// Line packer for the four clients. Each client keeps one next word ready: the
// next 8 bytes of its GFP stream, already masked and scrambled, built from
// idle frames, the queued frame's headers and the payload in its two-word
// read-ahead. A shared pipeline builds one client per cycle in two stages
// (byte merge, then scrambling) and a third stage updates that client's
// scrambler state. Each credit from the line is answered by one word, header
// words first and then the clients in rotation.
module map_packer
  import lumbyn_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst,

  input  logic [3:0]  line_tx_req,
  output logic [63:0] line_tx_data,
  output logic        line_tx_valid,
  output logic [1:0]  line_tx_tag,

  input  logic [3:0]  desc_valid,
  input  logic [31:0] desc_core_hdr [4],
  input  logic [3:0]  desc_os,
  input  logic [10:0] desc_nbytes [4],
  output logic [3:0]  desc_pop,

  output logic [3:0]  st_rd_valid,
  output logic [7:0]  st_rd_addr [4],
  input  logic [3:0]  st_rd_ready,
  input  logic [63:0] st_rd_data [4],
  input  logic [3:0]  st_rd_data_valid,

  output logic [3:0]  word_release
);

  function automatic logic [15:0] crc16(input logic [15:0] value);
    logic [15:0] crc;
    crc = 16'h0000;
    for (int i = 15; i >= 0; i--) begin
      if (crc[15] ^ value[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // Round-robin pick after the last winner
  function automatic logic [3:0] rotate_pick(input logic [3:0] pool, input logic [1:0] last);
    logic [3:0] pick;
    logic [1:0] index;
    pick = 4'b0000;
    for (int step = 4; step >= 1; step--) begin
      index = last + 2'(step);
      if (pool[index]) begin
        pick = 4'b0001 << index;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (onehot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  localparam logic [15:0] TYPE_DATA = {8'h00, UPI_DATA};
  localparam logic [15:0] TYPE_OS = {8'h00, UPI_OS};
  localparam logic [31:0] TYPE_HDR_DATA = {TYPE_DATA, crc16(TYPE_DATA)};
  localparam logic [31:0] TYPE_HDR_OS = {TYPE_OS, crc16(TYPE_OS)};

  // Next words
  logic [3:0][63:0] next_word;
  logic [3:0]  next_valid;
  logic [3:0]  next_hdr;
  logic [3:0]  next_idle;

  // Frame position per client
  logic [3:0]  fr_active;
  logic [3:0][10:0] fr_left;
  logic [3:0][2:0] fr_shift;
  logic [3:0][63:0] fr_older;
  logic [3:0][7:0] fr_words;
  logic [3:0]  fr_spill;
  logic [3:0][1:0] idle_phase;
  logic [3:0][42:0] scr_state;

  // Read-ahead per client
  logic [3:0][7:0] rd_ptr;
  logic [1:0]  ra_reserved [4];
  logic [1:0]  ra_count [4];
  logic [3:0]  ra_head;
  logic [3:0]  ra_tail;
  logic [3:0][1:0][63:0] ra_word;
  logic [3:0][8:0] avail;
  logic [3:0]  head_counted;
  logic [3:0]  launch;
  logic [3:0]  consume;
  logic [3:0]  pop_now;

  // Credits and grant
  logic [3:0]  req_q;
  logic [3:0]  credit [4];
  logic [3:0]  has_credit;
  logic [3:0]  offer;
  logic [3:0]  grant;
  logic [1:0]  grant_last;
  logic [1:0]  grant_index;

  // Build pipeline
  logic [3:0]  busy;
  logic [3:0]  eligible;
  logic [3:0]  urgent;
  logic [3:0]  pick;
  logic [1:0]  pick_last;
  logic        s1_valid;
  logic [1:0]  s1_client;
  logic        s2_valid;
  logic [1:0]  s2_client;
  logic [63:0] s2_word;
  logic [7:0]  s2_scr;
  logic [2:0]  s2_rank [8];
  logic        s2_hdr;
  logic        s2_idle;
  logic        s3_valid;
  logic [1:0]  s3_client;
  logic [63:0] s3_word;
  logic [7:0]  s3_scr;
  logic [2:0]  s3_rank [8];

  // Gate enables
  localparam int WORD_GATES = gates_for(64);
  localparam int POSITION_BITS = 1 + 11 + 8 + 1 + 2;
  localparam int OLDER_BITS = 64 + 3;
  localparam int STATE_BITS = 43;
  localparam int STAGE2_BITS = 2 + 64 + 8 + 24 + 1 + 1;
  localparam int STAGE3_BITS = 2 + 64 + 8 + 24;
  localparam int COUNT_BITS = 8 + 9;
  localparam int ADDRESS_BITS = 4 * 8;

  logic        ahead_enable [4][2];
  logic [3:0]  next_enable;
  logic [3:0]  older_enable;
  logic [3:0]  position_enable;
  logic [3:0]  state_enable;
  logic        stage2_enable;
  logic        stage3_enable;
  logic [3:0]  launch_early;
  logic        address_enable;
  logic        address_clock;
  logic [3:0]  count_enable;

  // Request pins
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 4'b0000;
    end else begin
      req_q <= line_tx_req;
    end
  end

  // Grant
  for (genvar c = 0; c < 4; c++) begin : g_credit
    assign has_credit[c] = (credit[c] != 4'd0) || req_q[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[c] <= 4'd0;
      end else begin
        credit[c] <= credit[c] + {3'd0, req_q[c]} - {3'd0, grant[c]};
      end
    end
  end

  assign offer = has_credit & next_valid;
  assign grant = rotate_pick(|(offer & next_hdr) ? (offer & next_hdr) : offer, grant_last);
  assign grant_index = encode(grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_last <= 2'd0;
      line_tx_valid <= 1'b0;
      line_tx_tag <= 2'd0;
    end else begin
      line_tx_valid <= |grant;
      if (|grant) begin
        grant_last <= grant_index;
        line_tx_tag <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    line_tx_data <= next_word[grant_index];
  end

  // Build select
  for (genvar c = 0; c < 4; c++) begin : g_select
    logic slot_free;
    logic payload_ready;

    // An idle word in stage 2 changes no state, so a header build may follow
    // it straight away.
    assign busy[c] = (s1_valid && s1_client == 2'(c)) || (s2_valid && s2_client == 2'(c) && !s2_idle);
    assign slot_free = !next_valid[c] || grant[c] || (next_idle[c] && desc_valid[c]);
    assign payload_ready = !fr_active[c] || fr_words[c] == 8'd0 || ra_count[c] != 2'd0;
    assign eligible[c] = !busy[c] && slot_free && payload_ready;
    assign urgent[c] = eligible[c] && desc_valid[c] && (!fr_active[c] || fr_left[c] < 11'd8);
  end

  assign pick = rotate_pick(|urgent ? urgent : eligible, pick_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      pick_last <= 2'd0;
    end else begin
      s1_valid <= |pick;
      if (|pick) begin
        pick_last <= encode(pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_client <= encode(pick);
  end

  // Stage 1: byte merge
  logic        b_active;
  logic [10:0] b_left;
  logic [2:0]  b_shift;
  logic        b_spill;
  logic [1:0]  b_phase;
  logic [63:0] b_newer;
  logic [63:0] b_header;
  logic [10:0] b_nbytes;
  logic [3:0]  a_end;
  logic        start_new;
  logic [2:0]  new_shift;
  logic [2:0]  a_first;
  logic [2:0]  gap;
  logic [1:0]  idle_rotate;
  logic [63:0] rotated;
  logic [63:0] header_shifted;
  logic [63:0] idle_bytes;
  logic        uses_newer;
  logic [10:0] new_left;

  assign b_active = fr_active[s1_client];
  assign b_left = fr_left[s1_client];
  assign b_shift = fr_shift[s1_client];
  assign b_spill = fr_spill[s1_client];
  assign b_phase = idle_phase[s1_client];
  assign b_newer = ra_word[s1_client][ra_head[s1_client]];
  assign b_nbytes = desc_nbytes[s1_client];
  assign b_header = {desc_core_hdr[s1_client], desc_os[s1_client] ? TYPE_HDR_OS : TYPE_HDR_DATA};

  assign a_end = !b_active ? 4'd0 : (b_left >= 11'd8 ? 4'd8 : b_left[3:0]);
  assign start_new = desc_valid[s1_client] && (!b_active || b_left < 11'd8);
  assign new_shift = b_active ? b_left[2:0] : {1'b0, 2'd0 - b_phase};
  assign uses_newer = b_active && fr_words[s1_client] != 8'd0;
  assign new_left = b_nbytes + {8'd0, new_shift};

  // The core header of a frame that started at byte 5 or later ends in this
  // word, so its first bytes are not scrambled.
  assign a_first = b_spill ? b_shift - 3'd4 : 3'd0;
  assign gap = b_active ? a_first + 3'd4 : new_shift + 3'd4;
  assign idle_rotate = (b_active ? 2'd0 : b_phase) - a_end[1:0];

  assign rotated = 64'({fr_older[s1_client], b_newer} >> {b_shift, 3'b000});
  assign header_shifted = b_header >> {new_shift, 3'b000};
  assign idle_bytes = 64'({CORE_XOR, CORE_XOR, CORE_XOR} >> {3'd4 - {1'b0, idle_rotate}, 3'b000});

  logic [63:0] merge_word;
  logic [7:0]  merge_scr;
  logic [2:0]  merge_rank [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < a_end) begin
        merge_word[63 - 8*i -: 8] = rotated[63 - 8*i -: 8];
        merge_scr[7 - i] = 3'(i) >= a_first;
        merge_rank[i] = 3'(i) - a_first;
      end else if (start_new && 3'(i) >= new_shift) begin
        merge_word[63 - 8*i -: 8] = header_shifted[63 - 8*i -: 8];
        merge_scr[7 - i] = 3'(i) - new_shift >= 3'd4;
        merge_rank[i] = 3'(i) - gap;
      end else begin
        merge_word[63 - 8*i -: 8] = idle_bytes[63 - 8*i -: 8];
        merge_scr[7 - i] = 1'b0;
        merge_rank[i] = 3'(i) - gap;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Stage 2, loaded behind a valid stage 1
  // Every reader of stages 2 and 3 is qualified by that stage's valid, so a
  // value held while the valid is low is never seen.
  logic [gates_for(STAGE2_BITS)-1:0] stage2_clock;

  assign stage2_enable = s1_valid;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(STAGE2_BITS))
  ) u_stage2_gate (
    .clk     (clk),
    .en      (stage2_enable),
    .test_en (test_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock[0]) begin
    s2_word[35:0] <= merge_word[35:0];
  end

  always_ff @(posedge stage2_clock[1]) begin
    s2_word[63:36] <= merge_word[63:36];
    s2_scr <= merge_scr;
  end

  always_ff @(posedge stage2_clock[2]) begin
    s2_client <= s1_client;
    s2_rank <= merge_rank;
    s2_hdr <= start_new || (b_active && b_spill);
    s2_idle <= !b_active && !start_new;
  end

  assign consume = (s1_valid && uses_newer) ? 4'b0001 << s1_client : 4'b0000;
  assign pop_now = (s1_valid && start_new) ? 4'b0001 << s1_client : 4'b0000;

  // Frame position update
  for (genvar c = 0; c < 4; c++) begin : g_frame
    logic here;

    assign here = s1_valid && s1_client == 2'(c);

    // Frame position
    logic position_clock;

    assign position_enable[c] = rst || here;

    clk_gate #(
      .DRIVE  (BANK_GATE_DRIVE),
      .VT     (BANK_GATE_VT),
      .COPIES (gates_for(POSITION_BITS))
    ) u_position_gate (
      .clk     (clk),
      .en      (position_enable[c]),
      .test_en (test_en),
      .gclk    (position_clock)
    );

    always_ff @(posedge position_clock) begin
      if (rst) begin
        fr_active[c] <= 1'b0;
        fr_left[c] <= 11'd0;
        fr_words[c] <= 8'd0;
        fr_spill[c] <= 1'b0;
        idle_phase[c] <= 2'd0;
      end else begin
        if (start_new) begin
          fr_active[c] <= new_left != 11'd0;
          fr_left[c] <= new_left;
          fr_words[c] <= 8'((b_nbytes + 11'd7) >> 3);
          fr_spill[c] <= new_shift >= 3'd5;
          idle_phase[c] <= 2'd0;
        end else if (b_active) begin
          fr_left[c] <= b_left - {7'd0, a_end};
          fr_spill[c] <= 1'b0;
          if (uses_newer) begin
            fr_words[c] <= fr_words[c] - 8'd1;
          end
          if (b_left <= 11'd8) begin
            fr_active[c] <= 1'b0;
            idle_phase[c] <= 2'd0 - b_left[1:0];
          end
        end
      end
    end

    // Older word and shift, loaded at a frame start or a payload step
    // The enable reads this client's own registers rather than the stage 1
    // muxes, which is the same thing whenever here is high and is shallower.
    logic [gates_for(OLDER_BITS)-1:0] older_clock;

    assign older_enable[c] = here && ((desc_valid[c] && (!fr_active[c] || fr_left[c] < 11'd8))
                                      || (fr_active[c] && fr_words[c] != 8'd0));

    clk_gate #(
      .DRIVE  (BANK_GATE_DRIVE),
      .VT     (BANK_GATE_VT),
      .COPIES (gates_for(OLDER_BITS))
    ) u_older_gate (
      .clk     (clk),
      .en      (older_enable[c]),
      .test_en (test_en),
      .gclk    (older_clock)
    );

    always_ff @(posedge older_clock[0]) begin
      if (start_new) begin
        fr_older[c][35:0] <= b_header[35:0];
      end else begin
        fr_older[c][35:0] <= b_newer[35:0];
      end
    end

    always_ff @(posedge older_clock[1]) begin
      if (start_new) begin
        fr_shift[c] <= new_shift;
        fr_older[c][63:36] <= b_header[63:36];
      end else begin
        fr_older[c][63:36] <= b_newer[63:36];
      end
    end
  end

  // Stage 2: scrambling
  logic [42:0] s2_state;
  logic [7:0]  pre [8];
  logic [63:0] scrambled;

  assign s2_state = scr_state[s2_client];

  // Scrambler state byte for a rank, zero from rank 5 on
  function automatic logic [7:0] rank_mask(input logic [2:0] rank, input logic [42:0] state);
    case (rank)
      3'd0: return state[42:35];
      3'd1: return state[34:27];
      3'd2: return state[26:19];
      3'd3: return state[18:11];
      3'd4: return state[10:3];
      default: return 8'h00;
    endcase
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pre[i] = s2_word[63 - 8*i -: 8] ^ rank_mask(s2_rank[i], s2_state);
    end
  end

  // Ranks 5 to 7 feed back bytes scrambled earlier in the same word. They
  // occur only in one unbroken run, so the feedback bytes sit 5 and 6
  // places before.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (!s2_scr[7 - i]) begin
        scrambled[63 - 8*i -: 8] = s2_word[63 - 8*i -: 8];
      end else if (i >= 5 && s2_rank[i] == 3'd5) begin
        scrambled[63 - 8*i -: 8] = s2_word[63 - 8*i -: 8] ^ {s2_state[2:0], pre[(i + 3) % 8][7:3]};
      end else if (i >= 6 && s2_rank[i] >= 3'd6) begin
        scrambled[63 - 8*i -: 8] = s2_word[63 - 8*i -: 8] ^ {pre[(i + 2) % 8][2:0], pre[(i + 3) % 8][7:3]};
      end else begin
        scrambled[63 - 8*i -: 8] = pre[i];
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_next
    logic written;

    assign written = s2_valid && s2_client == 2'(c);

    always_ff @(posedge clk) begin
      if (rst) begin
        next_valid[c] <= 1'b0;
        next_hdr[c] <= 1'b0;
        next_idle[c] <= 1'b0;
      end else if (written) begin
        next_valid[c] <= 1'b1;
        next_hdr[c] <= s2_hdr;
        next_idle[c] <= s2_idle;
      end else if (grant[c]) begin
        next_valid[c] <= 1'b0;
      end
    end

    // Next word
    logic [WORD_GATES-1:0] next_clock;

    assign next_enable[c] = written;

    clk_gate #(
      .DRIVE  (BANK_GATE_DRIVE),
      .VT     (BANK_GATE_VT),
      .COPIES (WORD_GATES)
    ) u_next_gate (
      .clk     (clk),
      .en      (next_enable[c]),
      .test_en (test_en),
      .gclk    (next_clock)
    );

    for (genvar g = 0; g < WORD_GATES; g++) begin : g_slice
      localparam int LOW = g * GATE_SINKS;
      localparam int HIGH = (LOW + GATE_SINKS > 64 ? 64 : LOW + GATE_SINKS) - 1;

      always_ff @(posedge next_clock[g]) begin
        next_word[c][HIGH:LOW] <= scrambled[HIGH:LOW];
      end
    end
  end

  // Stage 3: scrambler state
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // Stage 3, loaded behind a valid stage 2
  logic [gates_for(STAGE3_BITS)-1:0] stage3_clock;

  assign stage3_enable = s2_valid;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(STAGE3_BITS))
  ) u_stage3_gate (
    .clk     (clk),
    .en      (stage3_enable),
    .test_en (test_en),
    .gclk    (stage3_clock)
  );

  always_ff @(posedge stage3_clock[0]) begin
    s3_word[35:0] <= scrambled[35:0];
  end

  always_ff @(posedge stage3_clock[1]) begin
    s3_word[63:36] <= scrambled[63:36];
    s3_scr <= s2_scr;
  end

  always_ff @(posedge stage3_clock[2]) begin
    s3_client <= s2_client;
    s3_rank <= s2_rank;
  end

  logic [63:0]  by_rank;
  logic [3:0]   scr_total;
  logic [106:0] state_stream;
  logic [42:0]  state_after;

  // Each output place takes the scrambled byte of its rank. The place is the
  // constant loop index, because synthesis front ends differ on a part-select
  // written at a variable place.
  always_comb begin
    by_rank = 64'd0;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        if (s3_scr[7 - i] && s3_rank[i] == 3'(j)) begin
          by_rank[63 - 8*j -: 8] = by_rank[63 - 8*j -: 8] | s3_word[63 - 8*i -: 8];
        end
      end
    end
  end

  always_comb begin
    scr_total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      scr_total = scr_total + 4'(s3_scr[i]);
    end
  end

  assign state_stream = {scr_state[s3_client], by_rank};
  assign state_after = 43'(state_stream >> {4'd8 - scr_total, 3'b000});

  // Scrambler state
  for (genvar c = 0; c < 4; c++) begin : g_state
    logic [gates_for(STATE_BITS)-1:0] state_clock;

    assign state_enable[c] = rst || (s3_valid && s3_client == 2'(c));

    clk_gate #(
      .DRIVE  (BANK_GATE_DRIVE),
      .VT     (BANK_GATE_VT),
      .COPIES (gates_for(STATE_BITS))
    ) u_state_gate (
      .clk     (clk),
      .en      (state_enable[c]),
      .test_en (test_en),
      .gclk    (state_clock)
    );

    always_ff @(posedge state_clock[0]) begin
      if (rst) begin
        scr_state[c][35:0] <= '0;
      end else begin
        scr_state[c][35:0] <= state_after[35:0];
      end
    end

    always_ff @(posedge state_clock[1]) begin
      if (rst) begin
        scr_state[c][42:36] <= '0;
      end else begin
        scr_state[c][42:36] <= state_after[42:36];
      end
    end
  end

  // Store reads into the read-ahead
  for (genvar c = 0; c < 4; c++) begin : g_read
    logic       accepted;
    logic       head_new;
    logic [7:0] head_words;

    assign accepted = st_rd_valid[c] && st_rd_ready[c];
    assign head_new = desc_valid[c] && !head_counted[c];
    assign head_words = 8'((desc_nbytes[c] + 11'd7) >> 3);
    assign launch[c] = (!st_rd_valid[c] || accepted) && ra_reserved[c] != 2'd2
                       && (avail[c] != 9'd0 || (head_new && head_words != 8'd0));

    // Launch without the head word count, which sits behind an adder
    assign launch_early[c] = (!st_rd_valid[c] || accepted) && ra_reserved[c] != 2'd2
                             && (avail[c] != 9'd0 || head_new);

    always_ff @(posedge clk) begin
      if (rst) begin
        st_rd_valid[c] <= 1'b0;
        ra_reserved[c] <= 2'd0;
        ra_count[c] <= 2'd0;
        ra_head[c] <= 1'b0;
        ra_tail[c] <= 1'b0;
        head_counted[c] <= 1'b0;
        word_release[c] <= 1'b0;
        desc_pop[c] <= 1'b0;
      end else begin
        st_rd_valid[c] <= launch[c] || (st_rd_valid[c] && !accepted);
        ra_reserved[c] <= ra_reserved[c] + {1'b0, launch[c]} - {1'b0, consume[c]};
        ra_count[c] <= ra_count[c] + {1'b0, st_rd_data_valid[c]} - {1'b0, consume[c]};
        ra_head[c] <= ra_head[c] ^ consume[c];
        ra_tail[c] <= ra_tail[c] ^ st_rd_data_valid[c];
        head_counted[c] <= !desc_pop[c] && (desc_valid[c] || head_counted[c]);
        word_release[c] <= accepted;
        desc_pop[c] <= pop_now[c];
      end
    end

    // Read pointer and words still to read
    // Both registers keep their value unless a read is launched or a new
    // head is counted, so the gate may stay shut in every other cycle.
    logic count_clock;

    assign count_enable[c] = rst || launch_early[c] || head_new;

    clk_gate #(
      .DRIVE  (BANK_GATE_DRIVE),
      .VT     (BANK_GATE_VT),
      .COPIES (gates_for(COUNT_BITS))
    ) u_count_gate (
      .clk     (clk),
      .en      (count_enable[c]),
      .test_en (test_en),
      .gclk    (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (rst) begin
        rd_ptr[c] <= 8'd0;
        avail[c] <= 9'd0;
      end else begin
        rd_ptr[c] <= rd_ptr[c] + {7'd0, launch[c]};
        avail[c] <= avail[c] + (head_new ? {1'b0, head_words} : 9'd0) - {8'd0, launch[c]};
      end
    end

    // Read address, on the gate shared by all clients
    always_ff @(posedge address_clock) begin
      if (launch[c]) begin
        st_rd_addr[c] <= rd_ptr[c];
      end
    end

    // Read-ahead entries
    // Read data straight from the macro, captured without further logic. The
    // enable comes from registers only and stays off the data path.
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic [WORD_GATES-1:0] ahead_clock;

      assign ahead_enable[c][e] = st_rd_data_valid[c] && ra_tail[c] == 1'(e);

      clk_gate #(
        .DRIVE  (BANK_GATE_DRIVE),
        .VT     (BANK_GATE_VT),
        .COPIES (WORD_GATES)
      ) u_ahead_gate (
        .clk     (clk),
        .en      (ahead_enable[c][e]),
        .test_en (test_en),
        .gclk    (ahead_clock)
      );

      for (genvar g = 0; g < WORD_GATES; g++) begin : g_slice
        localparam int LOW = g * GATE_SINKS;
        localparam int HIGH = (LOW + GATE_SINKS > 64 ? 64 : LOW + GATE_SINKS) - 1;

        always_ff @(posedge ahead_clock[g]) begin
          ra_word[c][e][HIGH:LOW] <= st_rd_data[c][HIGH:LOW];
        end
      end
    end
  end

  // Store read addresses of all four clients on one gate
  assign address_enable = |launch_early;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(ADDRESS_BITS))
  ) u_address_gate (
    .clk     (clk),
    .en      (address_enable),
    .test_en (test_en),
    .gclk    (address_clock)
  );

endmodule
