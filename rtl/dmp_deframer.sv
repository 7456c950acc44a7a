// Descrambler and deframer for the delineated line words.
// We pack each word's payload-area bytes to the low lanes and descramble them
// with the client's x^43 history. A frame is checked and accepted where its
// type header ends, if a descriptor and min(ACCEPT_WORDS, frame words) of the
// store are free, or all of its words while a cut of the client is open, so a
// dropped frame writes nothing. The free words are counted after exactly the
// claims that the client's words in the two stages behind the type header
// still make. Accepted payload is rotated into the client's
// write queue from a word boundary and drains into its store. A word that
// finds the store full cuts the frame there, and the reader ends it with an
// error once it has read up to cut_ptr.
module dmp_deframer
  import lumbyn_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst,

  // Delineated words from the hunt
  input  logic        dl_valid,
  input  logic [1:0]  dl_tag,
  input  logic [63:0] dl_data,
  input  logic [7:0]  dl_area,
  input  logic [7:0]  dl_thend,
  input  logic [7:0]  dl_last,
  input  logic [15:0] dl_pli,
  input  logic        dl_keep,

  // Egress store write ports
  output logic [3:0]  st_wr_valid,
  output logic [7:0]  st_wr_addr [4],
  output logic [63:0] st_wr_data [4],
  input  logic [3:0]  st_wr_ready,

  // Reader side
  output logic [3:0]  desc_valid,
  output logic [3:0]  desc_os,
  output logic [10:0] desc_nbytes [4],
  input  logic [3:0]  desc_pop,
  output logic [8:0]  wr_ptr [4],
  output logic [3:0]  wr_backlog,
  input  logic [8:0]  rd_ptr [4],
  output logic [3:0]  cut_pending,
  output logic [8:0]  cut_ptr [4],
  input  logic [3:0]  cut_ack,

  output logic [3:0]  ev_frame,
  output logic [3:0]  ev_drop,
  output logic [3:0]  ev_hec_err
);

  localparam int QUEUE_WORDS = 4;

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

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'b000, bits[i]};
    end
    return count;
  endfunction

  function automatic logic [2:0] lane_of(input logic [7:0] onehot);
    logic [2:0] lane;
    lane = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        lane = lane | 3'(i);
      end
    end
    return lane;
  endfunction

  // Packing network
  //
  // Each area byte moves down by the gaps before it, in steps of 1, 2 and 4
  // lanes. Taken in that order the steps never collide. The first step is
  // taken before the register, the other two after it.
  logic [1:0][7:0][9:0] pack_lane;
  logic [1:0][7:0][2:0] pack_shift;
  logic [1:0][7:0] pack_full;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] earlier;
      logic [2:0] gaps;
      earlier = ~dl_area & 8'((1 << j) - 1);
      gaps = 3'(count_ones(earlier));

      // The first step needs only the parity, which is the shallower path
      gaps[0] = ^earlier;
      pack_lane[0][j] = {dl_data[63 - 8 * j -: 8], dl_thend[j], dl_last[j]};
      pack_shift[0][j] = gaps;
      pack_full[0][j] = dl_area[j];
    end

    for (int j = 0; j < 8; j++) begin
      logic stay;
      logic move;
      stay = pack_full[0][j] && !pack_shift[0][j][0];
      move = (j < 7) && pack_full[0][(j + 1) % 8] && pack_shift[0][(j + 1) % 8][0];
      pack_full[1][j] = stay || move;
      if (move) begin
        pack_lane[1][j] = pack_lane[0][(j + 1) % 8];
        pack_shift[1][j] = pack_shift[0][(j + 1) % 8];
      end else begin
        pack_lane[1][j] = pack_lane[0][j];
        pack_shift[1][j] = pack_shift[0][j];
      end
    end
  end

  logic        gp_valid;
  logic [1:0]  gp_tag;
  logic [3:0]  gp_count;
  logic [7:0][9:0] gp_lane;
  logic [7:0][2:0] gp_shift;
  logic [7:0] gp_full;
  logic [15:0] gp_pli;
  logic        gp_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      gp_valid <= 1'b0;
    end else begin
      gp_valid <= dl_valid && (|dl_area);
    end
  end

  always_ff @(posedge clk) begin
    gp_tag <= dl_tag;
    gp_pli <= dl_pli;
    gp_keep <= dl_keep;
  end

  // Packed lanes, three per gate copy, loaded with the stage valid
  localparam int LANE_GROUP = GATE_SINKS / 10;
  localparam int LANE_GATES = gates_for(8 * 10);

  logic                  gp_lane_enable;
  logic [LANE_GATES-1:0] gp_lane_clock;

  assign gp_lane_enable = dl_valid && (|dl_area);

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(LANE_GATES)) u_gp_lane_gate (
    .clk     (clk),
    .en      (gp_lane_enable),
    .test_en (test_en),
    .gclk    (gp_lane_clock)
  );

  for (genvar g = 0; g < LANE_GATES; g++) begin : g_gp_lane
    always_ff @(posedge gp_lane_clock[g]) begin
      for (int j = g * LANE_GROUP; j < 8 && j < (g + 1) * LANE_GROUP; j++) begin
        gp_lane[j] <= pack_lane[1][j];
      end
    end
  end

  // Shifts, lane flags and byte count
  logic gp_shift_enable;
  logic gp_shift_clock;

  assign gp_shift_enable = dl_valid && (|dl_area);

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(8 * 4 + 4))) u_gp_shift_gate (
    .clk     (clk),
    .en      (gp_shift_enable),
    .test_en (test_en),
    .gclk    (gp_shift_clock)
  );

  always_ff @(posedge gp_shift_clock) begin
    gp_shift <= pack_shift[1];
    gp_full <= pack_full[1];
    gp_count <= count_ones(dl_area);
  end

  // Last two steps
  logic [2:0][7:0][9:0] late_lane;
  logic [2:0][7:0][2:0] late_shift;
  logic [2:0][7:0] late_full;
  logic [63:0] pack_data;
  logic [7:0]  pack_thend;
  logic [7:0]  pack_last;

  always_comb begin
    late_lane[0] = gp_lane;
    late_shift[0] = gp_shift;
    late_full[0] = gp_full;

    for (int k = 1; k < 3; k++) begin
      for (int j = 0; j < 8; j++) begin
        logic stay;
        logic move;
        stay = late_full[k - 1][j] && !late_shift[k - 1][j][k];
        move = (j + (1 << k) < 8) && late_full[k - 1][(j + (1 << k)) % 8] && late_shift[k - 1][(j + (1 << k)) % 8][k];
        late_full[k][j] = stay || move;
        if (move) begin
          late_lane[k][j] = late_lane[k - 1][(j + (1 << k)) % 8];
          late_shift[k][j] = late_shift[k - 1][(j + (1 << k)) % 8];
        end else begin
          late_lane[k][j] = late_lane[k - 1][j];
          late_shift[k][j] = late_shift[k - 1][j];
        end
      end
    end

    for (int i = 0; i < 8; i++) begin
      pack_data[63 - 8 * i -: 8] = late_lane[2][i][9:2];
      pack_thend[i] = late_full[2][i] && late_lane[2][i][1];
      pack_last[i] = late_full[2][i] && late_lane[2][i][0];
    end
  end

  logic        pk_valid;
  logic [1:0]  pk_tag;
  logic [63:0] pk_data;
  logic [3:0]  pk_count;
  logic [8:1]  pk_take;
  logic [7:0]  pk_thend;
  logic [7:0]  pk_last;
  logic [15:0] pk_pli;
  logic        pk_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_valid <= 1'b0;
    end else begin
      pk_valid <= gp_valid;
    end
  end

  always_ff @(posedge clk) begin
    pk_tag <= gp_tag;
  end

  // Lane marks, counts and PLI
  logic       pk_fields_enable;
  logic [1:0] pk_fields_clock;

  assign pk_fields_enable = gp_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(4 + 8 + 8 + 8 + 16 + 1))) u_pk_fields_gate (
    .clk     (clk),
    .en      (pk_fields_enable),
    .test_en (test_en),
    .gclk    (pk_fields_clock)
  );

  always_ff @(posedge pk_fields_clock[0]) begin
    pk_count <= gp_count;
    for (int n = 1; n <= 8; n++) begin
      pk_take[n] <= gp_count == 4'(n);
    end
    pk_thend <= pack_thend;
    pk_last <= pack_last;
  end

  always_ff @(posedge pk_fields_clock[1]) begin
    pk_pli <= gp_pli;
    pk_keep <= gp_keep;
  end

  // Stage data words, two halves per word, each loaded with its stage valid
  localparam int WORD_GATES = gates_for(64);
  localparam int WORD_SLICE = 64 / WORD_GATES;

  logic                  pk_data_enable;
  logic [WORD_GATES-1:0] pk_data_clock;

  assign pk_data_enable = gp_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(WORD_GATES)) u_pk_data_gate (
    .clk     (clk),
    .en      (pk_data_enable),
    .test_en (test_en),
    .gclk    (pk_data_clock)
  );

  for (genvar g = 0; g < WORD_GATES; g++) begin : g_pk_data
    always_ff @(posedge pk_data_clock[g]) begin
      pk_data[g * WORD_SLICE +: WORD_SLICE] <= pack_data[g * WORD_SLICE +: WORD_SLICE];
    end
  end

  // Descrambler and type header
  logic [3:0][42:0] scr_hist;
  logic [3:0][23:0] plain_tail;

  logic [106:0] scr_ext;
  logic [63:0]  plain;
  logic [87:0]  plain_ext;
  logic [42:0]  next_hist;
  logic [23:0]  next_tail;
  logic [31:0]  type_hdr;

  always_comb begin
    scr_ext = {scr_hist[pk_tag], pk_data};
    plain = pk_data ^ scr_ext[106:43];
    plain_ext = {plain_tail[pk_tag], plain};

    next_hist = '0;
    next_tail = '0;
    for (int n = 1; n <= 8; n++) begin
      if (pk_take[n]) begin
        next_hist = next_hist | scr_ext[106 - 8 * n -: 43];
        next_tail = next_tail | plain_ext[87 - 8 * n -: 24];
      end
    end

    type_hdr = '0;
    for (int e = 0; e < 8; e++) begin
      if (pk_thend[e]) begin
        type_hdr = type_hdr | plain_ext[87 - 8 * e -: 32];
      end
    end
  end

  // Descrambler history and plain tail per client
  localparam int HIST_GATES = gates_for(43);

  logic [3:0] scr_hist_enable;
  logic [3:0] plain_tail_enable;

  for (genvar c = 0; c < 4; c++) begin : g_client_hist
    logic [HIST_GATES-1:0] scr_hist_clock;
    logic                  plain_tail_clock;

    assign scr_hist_enable[c] = rst || (pk_valid && pk_tag == 2'(c));
    assign plain_tail_enable[c] = pk_valid && pk_tag == 2'(c);

    clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(HIST_GATES)) u_scr_hist_gate (
      .clk     (clk),
      .en      (scr_hist_enable[c]),
      .test_en (test_en),
      .gclk    (scr_hist_clock)
    );

    for (genvar g = 0; g < HIST_GATES; g++) begin : g_slice
      localparam int LOW = g * GATE_SINKS;
      localparam int WIDTH = (43 - LOW < GATE_SINKS) ? 43 - LOW : GATE_SINKS;

      always_ff @(posedge scr_hist_clock[g]) begin
        if (rst) begin
          scr_hist[c][LOW +: WIDTH] <= '0;
        end else begin
          scr_hist[c][LOW +: WIDTH] <= next_hist[LOW +: WIDTH];
        end
      end
    end

    clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(24))) u_plain_tail_gate (
      .clk     (clk),
      .en      (plain_tail_enable[c]),
      .test_en (test_en),
      .gclk    (plain_tail_clock)
    );

    always_ff @(posedge plain_tail_clock) begin
      plain_tail[c] <= next_tail;
    end
  end

  logic        ds_valid;
  logic [1:0]  ds_tag;
  logic [63:0] ds_data;
  logic [3:0]  ds_count;
  logic [7:0]  ds_thend;
  logic [7:0]  ds_last;
  logic [31:0] ds_type;
  logic [15:0] ds_pli;
  logic        ds_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      ds_valid <= 1'b0;
    end else begin
      ds_valid <= pk_valid;
    end
  end

  always_ff @(posedge clk) begin
    ds_tag <= pk_tag;
  end

  logic       ds_fields_enable;
  logic [1:0] ds_fields_clock;

  assign ds_fields_enable = pk_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(4 + 8 + 8 + 16 + 1))) u_ds_fields_gate (
    .clk     (clk),
    .en      (ds_fields_enable),
    .test_en (test_en),
    .gclk    (ds_fields_clock)
  );

  always_ff @(posedge ds_fields_clock[0]) begin
    ds_count <= pk_count;
    ds_thend <= pk_thend;
    ds_last <= pk_last;
  end

  always_ff @(posedge ds_fields_clock[1]) begin
    ds_pli <= pk_pli;
    ds_keep <= pk_keep;
  end

  logic                  ds_data_enable;
  logic [WORD_GATES-1:0] ds_data_clock;
  logic                  ds_type_enable;
  logic                  ds_type_clock;

  assign ds_data_enable = pk_valid;
  assign ds_type_enable = pk_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(WORD_GATES)) u_ds_data_gate (
    .clk     (clk),
    .en      (ds_data_enable),
    .test_en (test_en),
    .gclk    (ds_data_clock)
  );

  for (genvar g = 0; g < WORD_GATES; g++) begin : g_ds_data
    always_ff @(posedge ds_data_clock[g]) begin
      ds_data[g * WORD_SLICE +: WORD_SLICE] <= plain[g * WORD_SLICE +: WORD_SLICE];
    end
  end

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(32))) u_ds_type_gate (
    .clk     (clk),
    .en      (ds_type_enable),
    .test_en (test_en),
    .gclk    (ds_type_clock)
  );

  always_ff @(posedge ds_type_clock) begin
    ds_type <= type_hdr;
  end

  // Type, length and payload segment
  logic        type_hec_ok;
  logic        type_data;
  logic        type_os;
  logic [10:0] payload_bytes;
  logic        length_ok;
  logic [3:0]  seg_start;
  logic [3:0]  seg_end;
  logic [5:0]  need_words;
  logic [8:0]  need_all;

  always_comb begin
    type_hec_ok = crc16(ds_type[31:16]) == ds_type[15:0];
    type_data = ds_type[31:16] == {8'h00, UPI_DATA};
    type_os = ds_type[31:16] == {8'h00, UPI_OS};
    payload_bytes = 11'(ds_pli - 16'd4);
    if (type_os) begin
      length_ok = ds_pli == 16'd8;
    end else begin
      length_ok = (ds_pli >= 16'd12) && (ds_pli <= 16'(4 + MAX_PAYLOAD_BYTES));
    end

    if (ds_pli > 16'(4 + 8 * ACCEPT_WORDS)) begin
      need_words = 6'(ACCEPT_WORDS);
    end else begin
      need_words = 6'((ds_pli[8:0] + 9'd3) >> 3);
    end
    need_all = 9'((ds_pli[11:0] + 12'd3) >> 3);

    seg_start = (|ds_thend) ? {1'b0, lane_of(ds_thend)} + 4'd1 : 4'd0;
    seg_end = (|ds_last) ? {1'b0, lane_of(ds_last)} + 4'd1 : ds_count;
  end

  logic        ck_valid;
  logic [1:0]  ck_tag;
  logic [63:0] ck_data;
  logic        ck_new;
  logic        ck_end;
  logic        ck_keep;
  logic        ck_good;
  logic        ck_hec_bad;
  logic        ck_os;
  logic [10:0] ck_nbytes;
  logic [8:0]  ck_need;
  logic [8:0]  ck_need_all;
  logic [2:0]  ck_seg_start;
  logic [3:0]  ck_seg_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      ck_valid <= 1'b0;
    end else begin
      ck_valid <= ds_valid;
    end
  end

  always_ff @(posedge clk) begin
    ck_tag <= ds_tag;
    ck_new <= |ds_thend;
    ck_end <= |ds_last;
    ck_keep <= ds_keep;
    ck_good <= type_hec_ok && (type_data || type_os) && length_ok;
    ck_hec_bad <= !type_hec_ok;
    ck_os <= type_os;
    ck_nbytes <= payload_bytes;
    ck_need <= {3'd0, need_words};
    ck_need_all <= need_all;
    ck_seg_start <= seg_start[2:0];
    ck_seg_bytes <= seg_end - seg_start;
  end

  // Kept off the ck registers that start the acceptance path
  logic                  ck_data_enable;
  logic [WORD_GATES-1:0] ck_data_clock;

  assign ck_data_enable = ds_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(WORD_GATES)) u_ck_data_gate (
    .clk     (clk),
    .en      (ck_data_enable),
    .test_en (test_en),
    .gclk    (ck_data_clock)
  );

  for (genvar g = 0; g < WORD_GATES; g++) begin : g_ck_data
    always_ff @(posedge ck_data_clock[g]) begin
      ck_data[g * WORD_SLICE +: WORD_SLICE] <= ds_data[g * WORD_SLICE +: WORD_SLICE];
    end
  end

  // Free words and descriptors per client
  //
  // room counts store words that no word in the write queue or the store has
  // claimed yet. Claims land from the wq stage, so the two words behind the
  // type header still make theirs: the wq word claims wq_words at this edge,
  // and the ac word claims words_done in this cycle unless it finds the store
  // full and is cut. A frame is taken when room less exactly these claims
  // covers its need. That need is at least one word, so a taken frame leaves
  // room for the ac word, and the frame before can't be cut by the accept.
  // While a cut is open, or opens at one of the two words, we take a frame
  // only if all of its words fit, so it can never be cut itself and at most
  // one cut per client is ever open.
  //
  // The ac word's claim comes late in the cycle, so the free words are
  // compared with the need for each claim first, and words_done then picks
  // the answer. The ac word is cut exactly when the free words before its
  // claim are fewer than words_done. With two words done that leaves one free
  // word, which a one-word frame may still take.
  logic [8:0] room [4];
  logic [8:0] claim_ptr [4];
  logic [3:0] cut_open;
  logic [8:0] cut_point [4];
  logic [8:0] rd_seen [4];
  logic [3:0] rd_step;

  logic [4:0]  desc_wr [4];
  logic [4:0]  desc_rd [4];
  logic [5:0]  desc_count [4];
  logic [3:0][DESC_DEPTH-1:0][11:0] desc_mem;

  logic        ac_valid;
  logic [1:0]  ac_tag;
  logic        wq_valid;
  logic [1:0]  wq_tag;
  logic [1:0]  wq_words;
  logic        wq_cut;

  logic       frame_new;
  logic       same_ac;
  logic       same_wq;
  logic [1:0] claim_wq;
  logic       cut_block;
  logic [9:0] free_now;
  logic [9:0] spare_now;
  logic       last_fits;
  logic [1:0] words_done;
  logic       room_ok;
  logic       accept;

  always_comb begin
    frame_new = ck_valid && ck_new && ck_keep;
    same_ac = ac_valid && ac_tag == ck_tag;
    same_wq = wq_valid && wq_tag == ck_tag;
    claim_wq = same_wq ? wq_words : 2'd0;
    cut_block = cut_open[ck_tag] || (same_wq && wq_cut);
    free_now = {1'b0, room[ck_tag]} - {8'd0, claim_wq};
    spare_now = free_now - {1'b0, cut_block ? ck_need_all : ck_need};
    last_fits = (free_now == 10'd1) && (ck_need_all == 9'd1);
    case (same_ac ? words_done : 2'd0)
      2'd0: room_ok = !spare_now[9];
      2'd1: room_ok = $signed(spare_now) >= 10'sd1;
      default: room_ok = ($signed(spare_now) >= 10'sd2) || last_fits;
    endcase
    accept = frame_new && ck_good && (desc_count[ck_tag] != 6'(DESC_DEPTH)) && room_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= '{default: 9'(STORE_WORDS)};
      claim_ptr <= '{default: '0};
      cut_open <= '0;
      rd_seen <= '{default: '0};
      rd_step <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [1:0] claimed;
        logic [2:0] change;
        logic       cut_new;
        claimed = (wq_tag == 2'(c)) ? wq_words : 2'd0;
        change = {2'd0, rd_step[c]} - {1'b0, claimed};
        cut_new = wq_valid && wq_cut && wq_tag == 2'(c);
        rd_seen[c] <= rd_ptr[c];
        rd_step[c] <= rd_ptr[c] != rd_seen[c];
        room[c] <= room[c] + {{6{change[2]}}, change};
        claim_ptr[c] <= claim_ptr[c] + {7'd0, claimed};
        if (cut_new) begin
          cut_open[c] <= 1'b1;
        end else if (cut_ack[c]) begin
          cut_open[c] <= 1'b0;
        end
      end
    end
  end

  // The reader ends a cut frame once its rd_ptr reaches cut_ptr. Frames taken
  // while the cut is open lie behind that point.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (wq_valid && wq_cut && wq_tag == 2'(c)) begin
        cut_point[c] <= claim_ptr[c];
      end
    end
  end

  assign cut_pending = cut_open;
  assign cut_ptr = cut_point;

  // Descriptor queues
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_wr <= '{default: '0};
      desc_rd <= '{default: '0};
      desc_count <= '{default: '0};
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic       push;
        logic [5:0] count_kept;
        push = accept && ck_tag == 2'(c);
        if (push) begin
          desc_wr[c] <= desc_wr[c] + 5'd1;
        end
        if (desc_pop[c]) begin
          desc_rd[c] <= desc_rd[c] + 5'd1;
        end

        // accept comes late, so it only picks between the two counts
        count_kept = desc_count[c] - {5'd0, desc_pop[c]};
        desc_count[c] <= push ? count_kept + 6'd1 : count_kept;
      end
    end
  end

  // Descriptor memory, three entries per gate
  //
  // The enable holds every good frame start at the group's write entry, a
  // superset of accept. We keep accept itself off the enable and inside the
  // body because the acceptance path has no slack to give.
  localparam int DESC_GROUP = GATE_SINKS / 12;
  localparam int DESC_GROUPS = (DESC_DEPTH + DESC_GROUP - 1) / DESC_GROUP;

  logic                        desc_start;
  logic [3:0][DESC_GROUPS-1:0] desc_mem_enable;

  assign desc_start = ck_valid && ck_new && ck_keep && ck_good;

  for (genvar c = 0; c < 4; c++) begin : g_desc_client
    for (genvar k = 0; k < DESC_GROUPS; k++) begin : g_group
      localparam int FIRST = k * DESC_GROUP;
      localparam int LAST = (FIRST + DESC_GROUP > DESC_DEPTH) ? DESC_DEPTH - 1 : FIRST + DESC_GROUP - 1;

      logic desc_mem_clock;

      assign desc_mem_enable[c][k] = desc_start && ck_tag == 2'(c)
                                     && desc_wr[c] >= 5'(FIRST) && desc_wr[c] <= 5'(LAST);

      clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(12 * (LAST - FIRST + 1)))) u_desc_mem_gate (
        .clk     (clk),
        .en      (desc_mem_enable[c][k]),
        .test_en (test_en),
        .gclk    (desc_mem_clock)
      );

      always_ff @(posedge desc_mem_clock) begin
        for (int e = FIRST; e <= LAST; e++) begin
          if (accept && desc_wr[c] == 5'(e)) begin
            desc_mem[c][e] <= {ck_os, ck_nbytes};
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      desc_valid[c] = desc_count[c] != '0;
      {desc_os[c], desc_nbytes[c]} = desc_mem[c][desc_rd[c]];
    end
  end

  // tHEC events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_hec_err <= '0;
    end else begin
      ev_hec_err <= '0;
      if (frame_new && ck_hec_bad) begin
        ev_hec_err[ck_tag] <= 1'b1;
      end
    end
  end

  logic [63:0] ac_data;
  logic        ac_new;
  logic        ac_accept;
  logic        ac_drop;
  logic        ac_end;
  logic [2:0]  ac_seg_start;
  logic [3:0]  ac_seg_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      ac_valid <= 1'b0;
    end else begin
      ac_valid <= ck_valid;
    end
  end

  always_ff @(posedge clk) begin
    ac_tag <= ck_tag;
    ac_new <= ck_new;
    ac_accept <= accept;
    ac_drop <= frame_new && !accept;
    ac_end <= ck_end;
    ac_seg_start <= ck_seg_start;
    ac_seg_bytes <= ck_seg_bytes;
  end

  logic                  ac_data_enable;
  logic [WORD_GATES-1:0] ac_data_clock;

  assign ac_data_enable = ck_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(WORD_GATES)) u_ac_data_gate (
    .clk     (clk),
    .en      (ac_data_enable),
    .test_en (test_en),
    .gclk    (ac_data_clock)
  );

  for (genvar g = 0; g < WORD_GATES; g++) begin : g_ac_data
    always_ff @(posedge ac_data_clock[g]) begin
      ac_data[g * WORD_SLICE +: WORD_SLICE] <= ck_data[g * WORD_SLICE +: WORD_SLICE];
    end
  end

  // Fill position per client
  logic [3:0] writing;
  logic [2:0] fill [4];
  logic [1:0] tail [4];

  logic       seg_on;
  logic [2:0] fill_now;
  logic [3:0] fill_sum;
  logic       frame_done;
  logic [7:0] lanes_tail;
  logic [7:0] lanes_next;
  logic [1:0] in_flight;
  logic [8:0] room_now;
  logic       short_one;
  logic       short_two;
  logic       cut;
  logic [1:0] stored;

  always_comb begin
    seg_on = ac_new ? ac_accept : writing[ac_tag];
    fill_now = ac_new ? 3'd0 : fill[ac_tag];
    fill_sum = {1'b0, fill_now} + (seg_on ? ac_seg_bytes : 4'd0);
    frame_done = seg_on && ac_end;

    if (frame_done) begin
      words_done = (fill_sum > 4'd8) ? 2'd2 : {1'b0, fill_sum != 4'd0};
    end else begin
      words_done = {1'b0, fill_sum[3]};
    end

    for (int i = 0; i < 8; i++) begin
      lanes_tail[i] = seg_on && (3'(i) >= fill_now) && (4'(i) < fill_sum);
      lanes_next[i] = seg_on && fill_sum[3] && (3'(i) < fill_sum[2:0]);
    end

    // Store full check, with the claim one stage ahead taken off first
    in_flight = (wq_valid && wq_tag == ac_tag) ? wq_words : 2'd0;
    room_now = room[ac_tag];
    short_one = room_now < 9'({1'b0, in_flight} + 3'd1);
    short_two = room_now < 9'({1'b0, in_flight} + 3'd2);
    cut = seg_on && ((words_done == 2'd1 && short_one) || (words_done == 2'd2 && short_two));
    stored = cut ? 2'd0 : words_done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= '0;
      fill <= '{default: '0};
      tail <= '{default: '0};
    end else if (ac_valid) begin
      writing[ac_tag] <= seg_on && !ac_end && !cut;
      fill[ac_tag] <= frame_done ? 3'd0 : fill_sum[2:0];
      tail[ac_tag] <= tail[ac_tag] + stored;
    end
  end

  logic [63:0] wq_data;
  logic [2:0]  wq_rotate;
  logic [1:0]  wq_tail;
  logic [7:0]  wq_lanes_tail;
  logic [7:0]  wq_lanes_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_valid <= 1'b0;
      wq_words <= '0;
    end else begin
      wq_valid <= ac_valid;
      wq_words <= ac_valid ? stored : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    wq_tag <= ac_tag;
    wq_rotate <= ac_seg_start - fill_now;
    wq_tail <= tail[ac_tag];
    wq_lanes_tail <= lanes_tail;
    wq_lanes_next <= lanes_next;
    wq_cut <= cut;
  end

  logic                  wq_data_enable;
  logic [WORD_GATES-1:0] wq_data_clock;

  assign wq_data_enable = ac_valid;

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(WORD_GATES)) u_wq_data_gate (
    .clk     (clk),
    .en      (wq_data_enable),
    .test_en (test_en),
    .gclk    (wq_data_clock)
  );

  for (genvar g = 0; g < WORD_GATES; g++) begin : g_wq_data
    always_ff @(posedge wq_data_clock[g]) begin
      wq_data[g * WORD_SLICE +: WORD_SLICE] <= ac_data[g * WORD_SLICE +: WORD_SLICE];
    end
  end

  // Frame events
  // A frame counts once, as stored when its last word gets room, or as dropped
  // at the type header or at its cut.
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_frame <= '0;
      ev_drop <= '0;
    end else begin
      ev_frame <= '0;
      ev_drop <= '0;
      if (ac_valid && frame_done && !cut) begin
        ev_frame[ac_tag] <= 1'b1;
      end
      if (ac_valid && (ac_drop || cut)) begin
        ev_drop[ac_tag] <= 1'b1;
      end
    end
  end

  // Write queues, filled by lane
  logic [3:0][QUEUE_WORDS-1:0][63:0] queue;
  logic [1:0]  queue_head [4];
  logic [2:0]  queue_ready [4];
  logic [7:0]  sent [4];
  logic [3:0]  committed;
  logic [63:0] rotated;
  logic [1:0]  wq_after;
  logic [3:0]  taken;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] source;
      source = 3'(i) + wq_rotate;
      rotated[63 - 8 * i -: 8] = wq_data[63 - 8 * source -: 8];
    end
    wq_after = wq_tail + 2'd1;
    taken = st_wr_valid & st_wr_ready;
  end

  // Queue words, one gate per half word of four lanes
  localparam int HALF_LANES = 4;

  logic [3:0][QUEUE_WORDS-1:0][1:0] queue_enable;

  for (genvar c = 0; c < 4; c++) begin : g_queue_client
    for (genvar w = 0; w < QUEUE_WORDS; w++) begin : g_word
      for (genvar h = 0; h < 2; h++) begin : g_half
        localparam int LANE = h * HALF_LANES;

        logic queue_clock;

        assign queue_enable[c][w][h] = wq_valid && wq_tag == 2'(c)
                                       && (((|wq_lanes_tail[LANE +: HALF_LANES]) && wq_tail == 2'(w))
                                           || ((|wq_lanes_next[LANE +: HALF_LANES]) && wq_after == 2'(w)));

        clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(8 * HALF_LANES))) u_queue_gate (
          .clk     (clk),
          .en      (queue_enable[c][w][h]),
          .test_en (test_en),
          .gclk    (queue_clock)
        );

        always_ff @(posedge queue_clock) begin
          for (int i = LANE; i < LANE + HALF_LANES; i++) begin
            if (wq_lanes_tail[i] && wq_tail == 2'(w)) begin
              queue[c][w][63 - 8 * i -: 8] <= rotated[63 - 8 * i -: 8];
            end
            if (wq_lanes_next[i] && wq_after == 2'(w)) begin
              queue[c][w][63 - 8 * i -: 8] <= rotated[63 - 8 * i -: 8];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '{default: '0};
      queue_ready <= '{default: '0};
      sent <= '{default: '0};
      committed <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [2:0] added;
        added = (wq_valid && wq_tag == 2'(c)) ? {1'b0, wq_words} : 3'd0;
        queue_ready[c] <= queue_ready[c] + added - {2'd0, taken[c]};
        if (taken[c]) begin
          queue_head[c] <= queue_head[c] + 2'd1;
          sent[c] <= sent[c] + 8'd1;
        end

        // Commit a word one cycle after the store takes it. Until then it
        // can still sit in the store's write buffer, where a read misses it.
        committed[c] <= taken[c];
      end
    end
  end

  // Write pointers of all four clients behind one gate
  logic wr_ptr_enable;
  logic wr_ptr_clock;

  assign wr_ptr_enable = rst || (|committed);

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(4 * 9))) u_wr_ptr_gate (
    .clk     (clk),
    .en      (wr_ptr_enable),
    .test_en (test_en),
    .gclk    (wr_ptr_clock)
  );

  always_ff @(posedge wr_ptr_clock) begin
    if (rst) begin
      wr_ptr <= '{default: '0};
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (committed[c]) begin
          wr_ptr[c] <= wr_ptr[c] + 9'd1;
        end
      end
    end
  end

  // Store write ports
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      st_wr_valid[c] = queue_ready[c] != '0;
      wr_backlog[c] = queue_ready[c] >= 3'd2;
      st_wr_addr[c] = sent[c];
      st_wr_data[c] = queue[c][queue_head[c]];
    end
  end

  // Queue overrun and store overwrite checks
  always_ff @(posedge clk) begin
    if (!rst && wq_valid) begin
      assert ({7'd0, wq_words} <= room[wq_tag]);
      assert (!(wq_cut && cut_open[wq_tag]));
    end
    if (!rst && wq_valid && (|wq_lanes_tail)) begin
      assert (queue_ready[wq_tag] - {2'd0, taken[wq_tag]} < 3'(QUEUE_WORDS));
    end
    if (!rst && wq_valid && (|wq_lanes_next)) begin
      assert (queue_ready[wq_tag] - {2'd0, taken[wq_tag]} < 3'(QUEUE_WORDS - 1));
    end
  end

endmodule
