// cHEC hunt and frame delineation for the line RX words.
// Each client's GFP stream is delineated on its own (HUNT, PRESYNC, SYNC),
// with its state in per-client registers and one datapath selected by the
// tag. We check a client's headers on a window of the last three bytes of its
// previous word and all of its current word, so the eight alignments cover
// every header that ends in the current word, and the current word leaves at
// once with lane masks of its payload area, its last type header byte and the
// last byte of a frame. A header that starts in lanes 5 to 7 is checked with
// the client's next word, but the word it starts in already knows its place
// from the PLI, so no word waits for the client's next one.
module dmp_hunt
  import lumbyn_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst,

  // Line RX pins
  input  logic [63:0] line_rx_data,
  input  logic        line_rx_valid,
  input  logic [1:0]  line_rx_tag,

  output logic [3:0]  in_sync,

  // Delineated words to the deframer
  output logic        dl_valid,
  output logic [1:0]  dl_tag,
  output logic [63:0] dl_data,
  output logic [7:0]  dl_area,
  output logic [7:0]  dl_thend,
  output logic [7:0]  dl_last,
  output logic [15:0] dl_pli,
  output logic        dl_keep,

  output logic [3:0]  ev_hec_err
);

  // The top state bit is in_sync
  localparam logic [1:0] HUNT = 2'b00;
  localparam logic [1:0] PRESYNC = 2'b01;
  localparam logic [1:0] SYNC = 2'b10;

  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] crc;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      if (crc[15] ^ data[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // Lanes [low, high) of a word, lane 0 in bit 0
  function automatic logic [7:0] lane_range(input logic [3:0] low, input logic [3:0] high);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = (4'(i) >= low) && (4'(i) < high);
    end
    return mask;
  endfunction

  // Pin registers
  logic        in_valid;
  logic [1:0]  in_tag;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= line_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= line_rx_tag;
    in_data <= line_rx_data;
  end

  // Tail of the previous word and the current word of the client
  localparam int TAIL_BITS = 24;
  localparam int WINDOW_BITS = TAIL_BITS + 64;

  logic [3:0][TAIL_BITS-1:0] prev_word;
  logic [3:0]   have_prev;
  logic         win_valid;
  logic [1:0]   win_tag;
  logic         win_have;
  logic [WINDOW_BITS-1:0] win_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      have_prev <= '0;
      win_valid <= 1'b0;
      win_have <= 1'b0;
    end else begin
      win_valid <= in_valid;
      win_have <= in_valid && have_prev[in_tag];
      if (in_valid) begin
        have_prev[in_tag] <= 1'b1;
      end
    end
  end

  localparam int WINDOW_GATES = gates_for(WINDOW_BITS);

  logic [WINDOW_BITS-1:0] win_next;

  assign win_next = {prev_word[in_tag], in_data};

  always_ff @(posedge clk) begin
    win_tag <= in_tag;
  end

  // Previous word's tail per client, first stage behind the pin registers
  localparam int TAIL_GATES = gates_for(TAIL_BITS);
  localparam int TAIL_SLICE = TAIL_BITS / TAIL_GATES;

  logic [3:0] prev_word_enable;

  for (genvar c = 0; c < 4; c++) begin : g_prev_word
    logic [TAIL_GATES-1:0] prev_word_clock;

    assign prev_word_enable[c] = in_valid && in_tag == 2'(c);

    clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(TAIL_GATES)) u_prev_word_gate (
      .clk     (clk),
      .en      (prev_word_enable[c]),
      .test_en (test_en),
      .gclk    (prev_word_clock)
    );

    for (genvar g = 0; g < TAIL_GATES; g++) begin : g_slice
      always_ff @(posedge prev_word_clock[g]) begin
        prev_word[c][g * TAIL_SLICE +: TAIL_SLICE] <= in_data[g * TAIL_SLICE +: TAIL_SLICE];
      end
    end
  end

  // Window, loaded with in_valid
  logic                    win_bytes_enable;
  logic [WINDOW_GATES-1:0] win_bytes_clock;

  assign win_bytes_enable = in_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(WINDOW_GATES)) u_win_bytes_gate (
    .clk     (clk),
    .en      (win_bytes_enable),
    .test_en (test_en),
    .gclk    (win_bytes_clock)
  );

  for (genvar g = 0; g < WINDOW_GATES; g++) begin : g_win_bytes
    localparam int LOW = g * GATE_SINKS;
    localparam int WIDTH = (WINDOW_BITS - LOW < GATE_SINKS) ? WINDOW_BITS - LOW : GATE_SINKS;

    always_ff @(posedge win_bytes_clock[g]) begin
      win_bytes[LOW +: WIDTH] <= win_next[LOW +: WIDTH];
    end
  end

  // Header check at the eight alignments of the window. Alignments 0 to 2
  // start in the previous word's tail, so they need one.
  logic [7:0]  hdr_match;
  logic [7:0]  hdr_fits;
  logic [7:0]  hdr_short;
  logic [7:0]  hdr_area;
  logic [2:0]  hdr_next_pos [8];
  logic [16:0] hdr_next_gap [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [31:0] header;
      header = win_bytes[WINDOW_BITS - 1 - 8 * p -: 32] ^ CORE_XOR;
      hdr_match[p] = (win_have || p >= 3) && (crc16(header[31:16]) == header[15:0]);

      // In HUNT a header must also give a length that we carry. A chance cHEC
      // match in payload could otherwise hold PRESYNC for up to 64 KB.
      hdr_fits[p] = header[31:16] <= 16'(4 + MAX_PAYLOAD_BYTES);

      // An idle or reserved header can put the next header in the same word
      hdr_short[p] = (p < 4) && (header[31:16] < 16'(4 - p));
      hdr_next_pos[p] = 3'(p + 4) + header[18:16];
      hdr_next_gap[p] = {1'b0, header[31:16]} + 17'(p) - 17'd4;

      // Reserved frames of PLI 1 to 3 are skipped and not descrambled
      hdr_area[p] = header[31:16] >= 16'd4;
    end
  end

  logic        chk_valid;
  logic [1:0]  chk_tag;
  logic [WINDOW_BITS-1:0] chk_bytes;
  logic [7:0]  chk_match;
  logic [7:0]  chk_fits;
  logic [7:0]  chk_short;
  logic [7:0]  chk_area;
  logic [2:0]  chk_next_pos [8];
  logic [7:0][16:0] chk_next_gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      chk_valid <= 1'b0;
      chk_match <= '0;
    end else begin
      chk_valid <= win_valid;
      chk_match <= hdr_match;
    end
  end

  always_ff @(posedge clk) begin
    chk_tag <= win_tag;
  end

  // Check stage data, loaded with win_valid
  localparam int BYTE_GATES = gates_for(WINDOW_BITS);
  localparam int GAP_GATES = gates_for(8 * 17);
  localparam int GAP_GROUP = 8 / GAP_GATES;

  logic                  chk_bytes_enable;
  logic [BYTE_GATES-1:0] chk_bytes_clock;
  logic                  chk_flags_enable;
  logic [1:0]            chk_flags_clock;
  logic                  chk_next_gap_enable;
  logic [GAP_GATES-1:0]  chk_next_gap_clock;

  assign chk_bytes_enable = win_valid;
  assign chk_flags_enable = win_valid;
  assign chk_next_gap_enable = win_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(BYTE_GATES)) u_chk_bytes_gate (
    .clk     (clk),
    .en      (chk_bytes_enable),
    .test_en (test_en),
    .gclk    (chk_bytes_clock)
  );

  for (genvar g = 0; g < BYTE_GATES; g++) begin : g_chk_bytes
    localparam int LOW = g * GATE_SINKS;
    localparam int WIDTH = (WINDOW_BITS - LOW < GATE_SINKS) ? WINDOW_BITS - LOW : GATE_SINKS;

    always_ff @(posedge chk_bytes_clock[g]) begin
      chk_bytes[LOW +: WIDTH] <= win_bytes[LOW +: WIDTH];
    end
  end

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(6 * 8))) u_chk_flags_gate (
    .clk     (clk),
    .en      (chk_flags_enable),
    .test_en (test_en),
    .gclk    (chk_flags_clock)
  );

  always_ff @(posedge chk_flags_clock[0]) begin
    chk_fits <= hdr_fits;
    chk_short <= hdr_short;
    chk_area <= hdr_area;
  end

  always_ff @(posedge chk_flags_clock[1]) begin
    chk_next_pos <= hdr_next_pos;
  end

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(GAP_GATES)) u_chk_next_gap_gate (
    .clk     (clk),
    .en      (chk_next_gap_enable),
    .test_en (test_en),
    .gclk    (chk_next_gap_clock)
  );

  for (genvar g = 0; g < GAP_GATES; g++) begin : g_chk_next_gap
    always_ff @(posedge chk_next_gap_clock[g]) begin
      for (int p = g * GAP_GROUP; p < (g + 1) * GAP_GROUP; p++) begin
        chk_next_gap[p] <= hdr_next_gap[p];
      end
    end
  end

  // Outcome per alignment, with a second header
  logic [7:0]  out_ok2;
  logic [7:0]  out_area;
  logic [2:0]  out_pos [8];
  logic [16:0] out_gap [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [2:0] second;
      second = chk_next_pos[p];
      out_ok2[p] = chk_match[second];
      if (chk_short[p]) begin
        out_pos[p] = second;
        out_gap[p] = chk_next_gap[second];
        out_area[p] = chk_area[second];
      end else begin
        out_pos[p] = 3'(p);
        out_gap[p] = chk_next_gap[p];
        out_area[p] = chk_area[p];
      end
    end
  end

  logic        cand_valid;
  logic [1:0]  cand_tag;
  logic [WINDOW_BITS-1:0] cand_bytes;
  logic [7:0]  cand_match;
  logic [7:0]  cand_fits;
  logic [7:0]  cand_short;
  logic [7:0]  cand_ok2;
  logic [7:0]  cand_area;
  logic [2:0]  cand_pos [8];
  logic [7:0][16:0] cand_gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      cand_match <= '0;
    end else begin
      cand_valid <= chk_valid;
      cand_match <= chk_match;
    end
  end

  always_ff @(posedge clk) begin
    cand_tag <= chk_tag;
  end

  // Candidate stage data, loaded with chk_valid
  logic                  cand_bytes_enable;
  logic [BYTE_GATES-1:0] cand_bytes_clock;
  logic                  cand_flags_enable;
  logic [1:0]            cand_flags_clock;
  logic                  cand_gap_enable;
  logic [GAP_GATES-1:0]  cand_gap_clock;

  assign cand_bytes_enable = chk_valid;
  assign cand_flags_enable = chk_valid;
  assign cand_gap_enable = chk_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(BYTE_GATES)) u_cand_bytes_gate (
    .clk     (clk),
    .en      (cand_bytes_enable),
    .test_en (test_en),
    .gclk    (cand_bytes_clock)
  );

  for (genvar g = 0; g < BYTE_GATES; g++) begin : g_cand_bytes
    localparam int LOW = g * GATE_SINKS;
    localparam int WIDTH = (WINDOW_BITS - LOW < GATE_SINKS) ? WINDOW_BITS - LOW : GATE_SINKS;

    always_ff @(posedge cand_bytes_clock[g]) begin
      cand_bytes[LOW +: WIDTH] <= chk_bytes[LOW +: WIDTH];
    end
  end

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(8 * 8))) u_cand_flags_gate (
    .clk     (clk),
    .en      (cand_flags_enable),
    .test_en (test_en),
    .gclk    (cand_flags_clock)
  );

  always_ff @(posedge cand_flags_clock[0]) begin
    cand_fits <= chk_fits;
    cand_short <= chk_short;
    cand_ok2 <= out_ok2;
  end

  always_ff @(posedge cand_flags_clock[1]) begin
    cand_area <= out_area;
    cand_pos <= out_pos;
  end

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(GAP_GATES)) u_cand_gap_gate (
    .clk     (clk),
    .en      (cand_gap_enable),
    .test_en (test_en),
    .gclk    (cand_gap_clock)
  );

  for (genvar g = 0; g < GAP_GATES; g++) begin : g_cand_gap
    always_ff @(posedge cand_gap_clock[g]) begin
      for (int p = g * GAP_GROUP; p < (g + 1) * GAP_GROUP; p++) begin
        cand_gap[p] <= out_gap[p];
      end
    end
  end

  // Delineation state per client
  logic [1:0]  state [4];
  logic [3:0][16:0] gap;

  logic [1:0]  cur_state;
  logic [16:0] cur_gap;
  logic        hunting;
  logic [2:0]  first_pos;
  logic        found;
  logic [2:0]  h1;
  logic        ok1;
  logic        two;
  logic        ok2;
  logic        passed;

  always_comb begin
    cur_state = state[cand_tag];
    cur_gap = gap[cand_tag];
    hunting = cur_state == HUNT;

    first_pos = '0;
    for (int p = 7; p >= 0; p--) begin
      if (cand_match[p] && cand_fits[p]) begin
        first_pos = 3'(p);
      end
    end

    if (hunting) begin
      found = |(cand_match & cand_fits);
      h1 = first_pos;
    end else begin
      found = cur_gap[16:3] == '0;
      h1 = cur_gap[2:0];
    end
    ok1 = cand_match[h1];
    two = cand_short[h1];
    ok2 = cand_ok2[h1];
    passed = ok1 && (!two || ok2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '{default: HUNT};
    end else if (cand_valid && found) begin
      if (passed) begin
        state[cand_tag] <= (hunting && !two) ? PRESYNC : SYNC;
      end else begin
        state[cand_tag] <= HUNT;
      end
    end
  end

  // Gap per client. found and passed are too deep for the enable, so it
  // takes every word of the client and the body keeps its conditions.
  logic [3:0] gap_enable;

  for (genvar c = 0; c < 4; c++) begin : g_gap
    logic gap_clock;

    assign gap_enable[c] = cand_valid && cand_tag == 2'(c);

    clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(17))) u_gap_gate (
      .clk     (clk),
      .en      (gap_enable[c]),
      .test_en (test_en),
      .gclk    (gap_clock)
    );

    always_ff @(posedge gap_clock) begin
      if (!rst) begin
        if (!found) begin
          gap[c] <= cur_gap - 17'd8;
        end else if (passed) begin
          gap[c] <= cand_gap[h1];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      in_sync[c] = state[c][1];
    end
  end

  // A failed check in PRESYNC or SYNC, or on the second header of a word
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_hec_err <= '0;
    end else begin
      ev_hec_err <= '0;
      if (cand_valid && found && !passed && (!hunting || ok1)) begin
        ev_hec_err[cand_tag] <= 1'b1;
      end
    end
  end

  logic        dec_valid;
  logic [1:0]  dec_tag;
  logic [WINDOW_BITS-1:0] dec_bytes;
  logic        dec_hunting;
  logic        dec_found;
  logic        dec_passed;
  logic [2:0]  dec_h1;
  logic        dec_two;
  logic [2:0]  dec_last_pos;
  logic        dec_last_area;
  logic        dec_near;
  logic        dec_ahead;
  logic [3:0]  dec_gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= cand_valid;
    end
  end

  logic                  dec_bytes_enable;
  logic [BYTE_GATES-1:0] dec_bytes_clock;

  assign dec_bytes_enable = cand_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(BYTE_GATES)) u_dec_bytes_gate (
    .clk     (clk),
    .en      (dec_bytes_enable),
    .test_en (test_en),
    .gclk    (dec_bytes_clock)
  );

  for (genvar g = 0; g < BYTE_GATES; g++) begin : g_dec_bytes
    localparam int LOW = g * GATE_SINKS;
    localparam int WIDTH = (WINDOW_BITS - LOW < GATE_SINKS) ? WINDOW_BITS - LOW : GATE_SINKS;

    always_ff @(posedge dec_bytes_clock[g]) begin
      dec_bytes[LOW +: WIDTH] <= cand_bytes[LOW +: WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    dec_tag <= cand_tag;
    dec_hunting <= hunting;
    dec_found <= found;
    dec_passed <= passed;
    dec_h1 <= h1;
    dec_two <= two;
    dec_last_pos <= cand_pos[h1];
    dec_last_area <= cand_area[h1];
    dec_near <= !hunting && (cur_gap[16:4] == '0) && (cur_gap[3:0] >= 4'd4) && (cur_gap[3:0] <= 4'd11);
    dec_ahead <= !hunting && !found && (cur_gap[16:4] == '0) && (cur_gap[3:0] <= 4'd10);
    dec_gap <= cur_gap[3:0];
  end

  // Lane marks
  //
  // Window position w is lane w - 3 of the current word. Per client we keep
  // whether the frame in progress has a payload area and a type header end
  // that falls into the next word. The bytes of a header that runs in from
  // the previous word are never area, since the old frame's area ends where
  // the header starts and the new one begins after it.
  logic [3:0]  carry_area;
  logic [3:0]  carry_thend;
  logic [3:0][1:0] carry_lane;
  logic [3:0][15:0] carry_pli;
  logic [3:0]  carry_keep;

  logic [15:0] pli_last;
  logic [3:0]  area_high;
  logic        new_area;
  logic        new_ends;
  logic [3:0]  new_high;
  logic [7:0]  mark_area;
  logic [7:0]  mark_thend;
  logic [7:0]  mark_last;
  logic [15:0] mark_pli;
  logic        mark_keep;

  always_comb begin
    pli_last = dec_bytes[WINDOW_BITS - 1 - 8 * dec_last_pos -: 16] ^ CORE_XOR[31:16];

    // The old frame's area ends at the header found, or at one that starts in
    // lanes 5 to 7 and is checked with the next word
    if (dec_found) begin
      area_high = (dec_h1 < 3'd3) ? 4'd0 : {1'b0, dec_h1} - 4'd3;
    end else if (dec_ahead) begin
      area_high = dec_gap - 4'd3;
    end else begin
      area_high = 4'd8;
    end
    new_area = dec_found && dec_passed && dec_last_area;

    mark_area = '0;
    if (carry_area[dec_tag]) begin
      mark_area = lane_range(4'd0, area_high);
    end
    // The new frame's area runs from its type header to its last byte, or to
    // lane 7 when it goes on into the next word. A frame of PLI 4 to 6 whose
    // header ends in lanes 0 to 2 ends in this word, and the next header,
    // which starts in lanes 5 to 7, is checked with the next word.
    new_ends = !dec_last_pos[2] && pli_last <= 16'(7 - dec_last_pos);
    new_high = new_ends ? {1'b0, dec_last_pos} + 4'd1 + pli_last[3:0] : 4'd8;
    if (new_area && dec_last_pos != 3'd7) begin
      mark_area = mark_area | lane_range({1'b0, dec_last_pos} + 4'd1, new_high);
    end

    mark_thend = '0;
    mark_pli = pli_last;
    mark_keep = !dec_hunting;
    if (carry_thend[dec_tag]) begin
      mark_thend[{1'b0, carry_lane[dec_tag]}] = 1'b1;
      mark_pli = carry_pli[dec_tag];
      mark_keep = carry_keep[dec_tag];
    end else if (new_area && !dec_last_pos[2]) begin
      mark_thend[dec_last_pos + 3'd4] = 1'b1;
    end

    // A frame of PLI 4 to 7 can end in the word where its header ends
    mark_last = '0;
    if (carry_area[dec_tag] && dec_near) begin
      mark_last[3'(dec_gap - 4'd4)] = 1'b1;
    end else if (new_area && new_ends) begin
      mark_last[3'({1'b0, dec_last_pos} + pli_last[3:0])] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_area <= '0;
      carry_thend <= '0;
    end else if (dec_valid) begin
      if (dec_found && dec_passed) begin
        // A type header that starts at lane 5 or later ends in the next word
        carry_area[dec_tag] <= dec_last_area;
        carry_thend[dec_tag] <= dec_last_area && dec_last_pos[2];
      end else if (dec_found) begin
        carry_area[dec_tag] <= 1'b0;
        carry_thend[dec_tag] <= 1'b0;
      end else begin
        carry_thend[dec_tag] <= 1'b0;
      end
    end
  end

  // Type header end carried over
  logic [3:0] carry_enable;

  for (genvar c = 0; c < 4; c++) begin : g_carry
    logic carry_clock;

    assign carry_enable[c] = dec_valid && dec_found && dec_passed && dec_tag == 2'(c);

    clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(2 + 16 + 1))) u_carry_gate (
      .clk     (clk),
      .en      (carry_enable[c]),
      .test_en (test_en),
      .gclk    (carry_clock)
    );

    always_ff @(posedge carry_clock) begin
      carry_lane[c] <= dec_last_pos[1:0];
      carry_pli[c] <= pli_last;
      carry_keep[c] <= dec_two || !dec_hunting;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      dl_valid <= 1'b0;
    end else begin
      dl_valid <= dec_valid;
    end
  end

  localparam int WORD_GATES = gates_for(64);
  localparam int WORD_SLICE = 64 / WORD_GATES;

  logic                  dl_data_enable;
  logic [WORD_GATES-1:0] dl_data_clock;

  assign dl_data_enable = dec_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(WORD_GATES)) u_dl_data_gate (
    .clk     (clk),
    .en      (dl_data_enable),
    .test_en (test_en),
    .gclk    (dl_data_clock)
  );

  for (genvar g = 0; g < WORD_GATES; g++) begin : g_dl_data
    always_ff @(posedge dl_data_clock[g]) begin
      dl_data[g * WORD_SLICE +: WORD_SLICE] <= dec_bytes[g * WORD_SLICE +: WORD_SLICE];
    end
  end

  always_ff @(posedge clk) begin
    dl_tag <= dec_tag;
    dl_area <= mark_area;
    dl_thend <= mark_thend;
    dl_last <= mark_last;
    dl_pli <= mark_pli;
    dl_keep <= mark_keep;
  end

endmodule
