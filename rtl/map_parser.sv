// Client receive parser. We register the client pins, check each 66b block and turn the
// frames and ordered sets of each client into entries for that client's crossing FIFO,
// keeping per-client state that the block's tag selects. Every block gives at most one
// entry, which holds that block's own bytes and nothing else: 8 for a lane 0 start or a
// data block, 4 for a lane 4 start, k for a terminate. The builder packs them into words,
// so a terminate is written in the cycle it is seen, whatever its lane.
module map_parser
  import lumbyn_pkg::*;
(
  input  logic             clk,
  input  logic             test_en,
  input  logic             rst,
  input  logic [65:0]      rx_block,
  input  logic             rx_valid,
  input  logic [1:0]       rx_tag,
  input  logic [3:0]       map_enable,
  output logic [3:0]       fifo_wr_en,
  output blk_entry_t       fifo_wr_data,
  input  logic [3:0]       fifo_wr_ready,
  output logic [3:0]       ev_blk_err
);

  // Input register
  logic [65:0] blk;
  logic        blk_valid;
  logic [1:0]  tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      tag <= '0;
    end else begin
      blk_valid <= rx_valid;
      tag <= rx_tag;
    end
  end

  always_ff @(posedge clk) begin
    blk <= rx_block;
  end

  // Per-client state
  logic        in_frame [4];
  logic        fwd [4];
  logic        open [4];
  logic [3:0]  os_count [4];
  logic        last_valid [4];
  logic [3:0][31:0] last_os;
  logic        pend_valid [4];
  logic [3:0][31:0] pend_os;

  // Block decode
  logic [7:0] octet [8];
  logic [7:0] code_nz;
  logic       is_data;
  logic       is_ctrl;
  logic       is_idle;
  logic       is_s0;
  logic       is_s4;
  logic       is_os0;
  logic       is_os4;
  logic       is_term;
  logic [2:0] term_k;
  logic [7:0] term_mask;
  logic       bad;
  logic       code_err;
  logic [3:0] o_code;
  logic [31:0] os_value;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      octet[k] = blk[2 + 8 * k +: 8];
      code_nz[k] = |blk[10 + 7 * k +: 7];
    end

    is_data = blk[1:0] == 2'b10;
    is_ctrl = blk[1:0] == 2'b01;
    is_idle = is_ctrl && octet[0] == 8'h1E;
    is_s0 = is_ctrl && octet[0] == 8'h78;
    is_s4 = is_ctrl && octet[0] == 8'h33;
    is_os0 = is_ctrl && octet[0] == 8'h4B;
    is_os4 = is_ctrl && octet[0] == 8'h2D;

    is_term = is_ctrl;
    term_k = 3'd0;
    case (octet[0])
      8'h87: term_k = 3'd0;
      8'h99: term_k = 3'd1;
      8'hAA: term_k = 3'd2;
      8'hB4: term_k = 3'd3;
      8'hCC: term_k = 3'd4;
      8'hD2: term_k = 3'd5;
      8'hE1: term_k = 3'd6;
      8'hFF: term_k = 3'd7;
      default: is_term = 1'b0;
    endcase

    // Codes after /T/ sit in lanes k+1 to 7
    term_mask = 8'hFE << term_k;

    bad = !(is_data || is_idle || is_s0 || is_s4 || is_os0 || is_os4 || is_term);

    o_code = is_os4 ? blk[41:38] : blk[37:34];

    code_err = 1'b0;
    if (is_idle) begin
      code_err = |code_nz;
    end
    if (is_s4) begin
      code_err = |code_nz[3:0];
    end
    if (is_os0) begin
      code_err = |code_nz[7:4];
    end
    if (is_os4) begin
      code_err = |code_nz[3:0];
    end
    if ((is_os0 || is_os4) && o_code != 4'h0 && o_code != 4'hF) begin
      code_err = 1'b1;
    end
    if (is_term) begin
      code_err = |(code_nz & term_mask);
    end

    os_value[31:24] = (o_code == 4'hF) ? 8'h5C : 8'h9C;
    os_value[23:0] = is_os4 ? {octet[5], octet[6], octet[7]} : {octet[1], octet[2], octet[3]};
  end

  // Selected client
  logic        enable;
  logic        ready;
  logic        s_in_frame;
  logic        s_fwd;
  logic        s_open;
  logic [3:0]  s_os_count;
  logic        s_last_valid;
  logic [31:0] s_last_os;
  logic        s_pend_valid;
  logic [31:0] s_pend_os;

  assign enable = map_enable[tag];
  assign ready = fifo_wr_ready[tag];
  assign s_in_frame = in_frame[tag];
  assign s_fwd = fwd[tag];
  assign s_open = open[tag];
  assign s_os_count = os_count[tag];
  assign s_last_valid = last_valid[tag];
  assign s_last_os = last_os[tag];
  assign s_pend_valid = pend_valid[tag];
  assign s_pend_os = pend_os[tag];

  // Next state and entry
  logic        n_in_frame;
  logic        n_fwd;
  logic        n_open;
  logic [3:0]  n_os_count;
  logic        n_last_valid;
  logic [31:0] n_last_os;
  logic        n_pend_valid;
  logic [31:0] n_pend_os;
  logic        write;
  blk_entry_t  entry;
  logic        blk_err;
  logic        good_term;
  logic        cut;
  logic        os_arrive;
  logic        os_spaced;
  logic        os_slot;
  logic        send_pend;
  logic        send_new;
  logic        os_sent;
  logic [31:0] os_sent_value;
  logic [31:0] os_ref;
  logic        os_ref_valid;
  logic        start_ok;
  logic        os_due;

  always_comb begin
    n_in_frame = s_in_frame;
    n_fwd = s_fwd;
    n_open = s_open;
    n_last_valid = s_last_valid;
    n_last_os = s_last_os;
    n_pend_valid = s_pend_valid;
    n_pend_os = s_pend_os;

    write = 1'b0;
    entry.os = 1'b0;
    entry.err = 1'b0;
    entry.eof = 1'b0;
    entry.sof = 1'b0;
    entry.nbytes = 4'd0;
    entry.data = {octet[0], octet[1], octet[2], octet[3], octet[4], octet[5], octet[6], octet[7]};

    // Block errors, a missing terminate included
    blk_err = enable && (bad || code_err
                         || ((is_s0 || is_s4) && s_in_frame)
                         || (is_term && !s_in_frame)
                         || ((is_idle || is_os0 || is_os4) && s_in_frame));

    // Stream position
    // A block with a bad sync header or an unknown type also ends the frame, so that the
    // idle after an errored terminate is not counted as a second error. A start sets it
    // below only where the start begins a frame.
    if (bad || is_idle || is_os0 || is_os4 || is_term) begin
      n_in_frame = 1'b0;
    end

    // Abort left over from a refused entry
    // A frame whose entry the FIFO refused is still open at the builder, so we end it with
    // an errored eof at the client's next block. Only a refused write leads here, never a
    // terminate that the FIFO took. A start that can begin a frame, and a block that
    // forwards an ordered set, write their own entry instead: the builder ends an open
    // frame as errored when any entry with sof reaches it, and has already ended it when
    // the FIFO was cleared, so the abort never takes the slot of a start or a set.
    start_ok = enable && (is_s0 || is_s4) && !code_err;
    os_arrive = enable && (is_os0 || is_os4) && !code_err;
    os_spaced = s_os_count == 4'(OS_SPACING);
    os_due = enable && os_spaced && (os_arrive || (is_idle && !code_err && s_pend_valid));
    if (s_open && !s_fwd && !start_ok && !os_due) begin
      write = 1'b1;
      entry.eof = 1'b1;
      entry.err = 1'b1;
      if (ready) begin
        n_open = 1'b0;
      end
    end

    // Anything but data or a clean terminate cuts a forwarded frame
    good_term = is_term && !code_err;
    cut = s_fwd && (!enable || !(is_data || good_term));

    if (cut) begin
      n_fwd = 1'b0;
      if (s_open) begin
        write = 1'b1;
        entry.eof = 1'b1;
        entry.err = 1'b1;
        if (ready) begin
          n_open = 1'b0;
        end
      end
    end

    // Frame bytes
    if (s_fwd && !cut) begin
      write = 1'b1;
      if (is_data) begin
        entry.nbytes = 4'd8;
      end else begin
        entry.data = {octet[1], octet[2], octet[3], octet[4], octet[5], octet[6], octet[7], 8'h00};
        entry.nbytes = {1'b0, term_k};
        entry.eof = 1'b1;
        n_fwd = 1'b0;
      end

      // A refused entry is lost, and the builder gets an abort at the next block
      if (!ready) begin
        n_fwd = 1'b0;
      end else if (entry.eof) begin
        n_open = 1'b0;
      end
    end

    // Frame start
    // A start inside a forwarded frame finds its slot taken by the old frame's abort and is
    // skipped whole. That start, and one with a code error, begins no frame, so the client
    // is outside one and the new frame's terminate is an error. A start that the FIFO
    // refuses still begins a frame, which is then discarded whole without errors, and the
    // abort is left over for the next block.
    if (is_s0 || is_s4) begin
      n_fwd = 1'b0;
      n_in_frame = !enable || (!code_err && !(s_in_frame && write));
      if (start_ok && !write) begin
        write = 1'b1;
        entry.sof = 1'b1;
        if (is_s0) begin
          entry.nbytes = 4'd8;
          entry.data = {8'h55, octet[1], octet[2], octet[3], octet[4], octet[5], octet[6], octet[7]};
        end else begin
          entry.nbytes = 4'd4;
          entry.data = {8'h55, octet[5], octet[6], octet[7], 32'h0};
        end
        if (ready) begin
          n_fwd = 1'b1;
          n_open = 1'b1;
        end
      end
    end

    // Ordered sets
    os_slot = enable && !write && os_spaced && ((is_idle && !code_err) || os_arrive);
    send_pend = os_slot && s_pend_valid;
    send_new = os_slot && !s_pend_valid && os_arrive;
    os_sent_value = send_pend ? s_pend_os : os_value;

    if (send_pend || send_new) begin
      write = 1'b1;
      entry.os = 1'b1;
      entry.sof = 1'b1;
      entry.eof = 1'b1;
      entry.nbytes = 4'd4;
      entry.data = {os_sent_value, 32'h0};
    end

    // A set's entry ends a frame left open by a refused entry, so no abort is left over
    os_sent = (send_pend || send_new) && ready;
    if (os_sent) begin
      n_open = 1'b0;
      n_os_count = 4'd1;
      n_last_valid = 1'b1;
      n_last_os = os_sent_value;
    end else if (os_spaced) begin
      n_os_count = s_os_count;
    end else begin
      n_os_count = s_os_count + 4'd1;
    end

    if (os_sent && send_pend) begin
      n_pend_valid = 1'b0;
    end

    // A set that could not go now is kept as pending unless it repeats the last one sent
    os_ref = os_sent ? os_sent_value : s_last_os;
    os_ref_valid = os_sent || s_last_valid;
    if (os_arrive && !(os_sent && send_new)) begin
      if (!os_ref_valid || os_value != os_ref || (os_spaced && !os_sent)) begin
        n_pend_valid = 1'b1;
        n_pend_os = os_value;
      end
    end

    if (!enable) begin
      n_pend_valid = 1'b0;
    end
  end

  // FIFO write
  always_comb begin
    fifo_wr_en = '0;
    fifo_wr_en[tag] = blk_valid && write;
  end

  assign fifo_wr_data = entry;

  // State update
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        in_frame[c] <= 1'b0;
        fwd[c] <= 1'b0;
        open[c] <= 1'b0;
        os_count[c] <= 4'(OS_SPACING);
        last_valid[c] <= 1'b0;
        pend_valid[c] <= 1'b0;
      end
    end else if (blk_valid) begin
      in_frame[tag] <= n_in_frame;
      fwd[tag] <= n_fwd;
      open[tag] <= n_open;
      os_count[tag] <= n_os_count;
      last_valid[tag] <= n_last_valid;
      pend_valid[tag] <= n_pend_valid;
    end
  end

  // Ordered set history of each client, last sent on copy 0, pending on copy 1
  logic [3:0] history_enable;

  for (genvar c = 0; c < 4; c++) begin : g_history
    logic [gates_for(64)-1:0] history_clock;

    assign history_enable[c] = blk_valid && tag == 2'(c);

    clk_gate #(
      .DRIVE  (BANK_GATE_DRIVE),
      .VT     (BANK_GATE_VT),
      .COPIES (gates_for(64))
    ) u_history_gate (
      .clk     (clk),
      .en      (history_enable[c]),
      .test_en (test_en),
      .gclk    (history_clock)
    );

    always_ff @(posedge history_clock[0]) begin
      last_os[c] <= n_last_os;
    end

    always_ff @(posedge history_clock[1]) begin
      pend_os[c] <= n_pend_os;
    end
  end

  // Block error events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_blk_err <= '0;
    end else begin
      ev_blk_err <= '0;
      ev_blk_err[tag] <= blk_valid && blk_err;
    end
  end

endmodule
