// Client transmit encoder. It serves the clients in turn, one per cycle, and rebuilds 66b
// blocks from each client's egress FIFO: starts in lane 0 or lane 4, data, terminates,
// ordered sets, and idles in every slot that has nothing else to send. A frame that cannot
// continue (empty or cleared FIFO, an entry with err, the client disabled) is ended with an
// error block, and its remaining entries are dropped as they reach the head between frames.
// While a client's hunt is out of SYNC, or the core domain is in reset, each idle block of
// that client leaves as a Local Fault block.
module dmp_encoder
  import lumbyn_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst,
  input  logic [3:0]  lf_out_of_sync,
  input  logic        lf_core_up,
  input  logic [3:0]  fifo_valid,
  input  blk_entry_t  fifo_data [4],
  input  logic [3:0]  fifo_clear,
  output logic [3:0]  fifo_pop,
  input  logic [3:0]  dmp_enable,
  output logic [65:0] tx_block,
  output logic        tx_valid,
  output logic [1:0]  tx_tag
);

  // Every 32nd block of a client is owed as an idle block. A 2,008-byte frame spans 252
  // blocks, so at most 8 idle blocks are owed when it ends, and the counter saturates at 15.
  localparam int OWED_MAX = 15;

  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  logic [1:0] slot;

  // Per-client state
  logic [3:0] busy;
  logic [3:0] shift4;
  logic [3:0] term_due;
  logic [3:0][2:0] term_bytes;
  logic [3:0][31:0] resid;
  logic [3:0] gap_lane0;
  logic [3:0] gap_lane4;
  logic [3:0][3:0] owed;
  logic [3:0][4:0] block_count;
  logic [3:0]  clear_seen;

  // Selected client
  blk_entry_t  head;
  logic        head_valid;
  logic        clear;
  logic        enable;
  logic [7:0]  head_byte [8];
  logic        s_busy;
  logic        s_shift4;
  logic        s_term_due;
  logic [2:0]  s_term_bytes;
  logic [31:0] s_resid;
  logic        s_gap_lane0;
  logic        s_gap_lane4;
  logic [3:0]  s_owed;
  logic [4:0]  s_block_count;

  assign head = fifo_data[slot];
  assign head_valid = fifo_valid[slot];
  assign clear = clear_seen[slot] || fifo_clear[slot];
  assign enable = dmp_enable[slot];
  assign s_busy = busy[slot];
  assign s_shift4 = shift4[slot];
  assign s_term_due = term_due[slot];
  assign s_term_bytes = term_bytes[slot];
  assign s_resid = resid[slot];
  assign s_gap_lane0 = gap_lane0[slot];
  assign s_gap_lane4 = gap_lane4[slot];
  assign s_owed = owed[slot];
  assign s_block_count = block_count[slot];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_byte[i] = head.data[63 - 8 * i -: 8];
    end
  end

  // Terminate block with k data bytes
  function automatic logic [65:0] terminate(input logic [2:0] k, input logic [55:0] bytes);
    logic [65:0] block;
    logic [7:0]  block_type;
    case (k)
      3'd0: block_type = 8'h87;
      3'd1: block_type = 8'h99;
      3'd2: block_type = 8'hAA;
      3'd3: block_type = 8'hB4;
      3'd4: block_type = 8'hCC;
      3'd5: block_type = 8'hD2;
      3'd6: block_type = 8'hE1;
      default: block_type = 8'hFF;
    endcase
    block = {56'h0, block_type, 2'b01};
    for (int i = 0; i < 7; i++) begin
      if (3'(i) < k) begin
        block[10 + 8 * i +: 8] = bytes[55 - 8 * i -: 8];
      end
    end
    return block;
  endfunction

  // Data block from 8 bytes, byte 0 first
  function automatic logic [65:0] data_block(input logic [63:0] bytes);
    logic [65:0] block;
    block[1:0] = 2'b10;
    for (int i = 0; i < 8; i++) begin
      block[2 + 8 * i +: 8] = bytes[63 - 8 * i -: 8];
    end
    return block;
  endfunction

  // Slot decision
  logic [65:0] block;
  logic        pop;
  logic        paid;
  logic        n_busy;
  logic        n_shift4;
  logic        n_term_due;
  logic [2:0]  n_term_bytes;
  logic [31:0] n_resid;
  logic        n_gap_lane0;
  logic        n_gap_lane4;
  logic [3:0]  n_owed;
  logic [2:0]  last_k;

  always_comb begin
    block = IDLE_BLOCK;
    pop = 1'b0;
    paid = 1'b0;
    n_busy = s_busy;
    n_shift4 = s_shift4;
    n_term_due = s_term_due;
    n_term_bytes = s_term_bytes;
    n_resid = s_resid;
    n_gap_lane0 = s_gap_lane0;
    n_gap_lane4 = s_gap_lane4;
    last_k = 3'd0;

    if (s_term_due) begin
      // Every byte of the frame is already held
      block = terminate(s_term_bytes, {s_resid, 24'h0});
      n_term_due = 1'b0;
      n_busy = 1'b0;
      n_gap_lane0 = s_term_bytes <= 3'd2;
      n_gap_lane4 = 1'b1;
    end else if (s_busy) begin
      if (!enable || clear || !head_valid || head.err || head.sof) begin
        block = ERROR_BLOCK;
        n_busy = 1'b0;
        n_gap_lane0 = 1'b1;
        n_gap_lane4 = 1'b1;
        pop = head_valid && head.err && !head.sof && !clear;
      end else begin
        pop = 1'b1;
        if (!s_shift4) begin
          if (!head.eof || head.nbytes[3]) begin
            block = data_block(head.data);
            n_term_due = head.eof;
            n_term_bytes = 3'd0;
          end else begin
            last_k = head.nbytes[2:0];
            block = terminate(last_k, head.data[63:8]);
            n_busy = 1'b0;
            n_gap_lane0 = last_k <= 3'd2;
            n_gap_lane4 = last_k != 3'd7;
          end
        end else begin
          if (head.eof && head.nbytes <= 4'd3) begin
            last_k = 3'd4 + head.nbytes[2:0];
            block = terminate(last_k, {s_resid, head.data[63:40]});
            n_busy = 1'b0;
            n_gap_lane0 = 1'b0;
            n_gap_lane4 = last_k != 3'd7;
          end else begin
            block = data_block({s_resid, head.data[63:32]});
            n_resid = head.data[31:0];
            n_term_due = head.eof;
            n_term_bytes = head.nbytes[2:0] - 3'd4;
          end
        end
      end
    end else begin
      // Between frames: drop leftovers, pay owed idles, then sets and starts
      paid = 1'b1;
      n_gap_lane0 = 1'b1;
      n_gap_lane4 = 1'b1;
      if (head_valid && (!head.sof || head.err || !enable)) begin
        pop = 1'b1;
      end else if (s_owed != 4'd0 || !head_valid) begin
        pop = 1'b0;
      end else if (head.os) begin
        pop = 1'b1;
        paid = 1'b0;
        block = {28'h0, (head_byte[0] == 8'h5C) ? 4'hF : 4'h0,
                 head_byte[3], head_byte[2], head_byte[1], 8'h4B, 2'b01};
      end else if (s_gap_lane0) begin
        pop = 1'b1;
        paid = 1'b0;
        block = {head_byte[7], head_byte[6], head_byte[5], head_byte[4],
                 head_byte[3], head_byte[2], head_byte[1], 8'h78, 2'b01};
        n_busy = 1'b1;
        n_shift4 = 1'b0;
        n_term_due = head.eof;
        n_term_bytes = 3'd0;
      end else if (s_gap_lane4) begin
        // The four idles in front of /S/ complete the gap one block earlier
        pop = 1'b1;
        paid = 1'b0;
        block = {head_byte[3], head_byte[2], head_byte[1], 4'h0, 28'h0, 8'h33, 2'b01};
        n_busy = 1'b1;
        n_shift4 = 1'b1;
        n_resid = head.data[31:0];
        n_term_due = head.eof;
        n_term_bytes = 3'd4;
      end
    end

    // Idle debt
    n_owed = s_owed;
    if (s_block_count == 5'd31 && s_owed != 4'(OWED_MAX)) begin
      n_owed = s_owed + 4'd1;
    end
    if (paid && s_owed != 4'd0) begin
      n_owed = n_owed - 4'd1;
    end
  end

  // FIFO pops
  always_comb begin
    fifo_pop = '0;
    fifo_pop[slot] = pop && !rst;
  end

  // State update
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
      clear_seen <= '0;
    end else begin
      slot <= slot + 2'd1;
      for (int c = 0; c < 4; c++) begin
        clear_seen[c] <= fifo_clear[c] || (clear_seen[c] && slot != 2'(c));
      end
    end
  end

  // Client state, clocked in the client's slot. resid is written in every
  // slot, reset included, so its gate leaves out rst.
  logic [3:0] state_enable;
  logic [3:0] resid_enable;

  for (genvar c = 0; c < 4; c++) begin : g_client
    logic state_clock;
    logic resid_clock;

    assign state_enable[c] = rst || slot == 2'(c);
    assign resid_enable[c] = slot == 2'(c);

    clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(17))) u_state_gate (
      .clk     (clk),
      .en      (state_enable[c]),
      .test_en (test_en),
      .gclk    (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (rst) begin
        busy[c] <= 1'b0;
        shift4[c] <= 1'b0;
        term_due[c] <= 1'b0;
        term_bytes[c] <= '0;
        gap_lane0[c] <= 1'b1;
        gap_lane4[c] <= 1'b1;
        owed[c] <= '0;
        block_count[c] <= '0;
      end else begin
        busy[c] <= n_busy;
        shift4[c] <= n_shift4;
        term_due[c] <= n_term_due;
        term_bytes[c] <= n_term_bytes;
        gap_lane0[c] <= n_gap_lane0;
        gap_lane4[c] <= n_gap_lane4;
        owed[c] <= n_owed;
        block_count[c] <= s_block_count + 5'd1;
      end
    end

    clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(32))) u_resid_gate (
      .clk     (clk),
      .en      (resid_enable[c]),
      .test_en (test_en),
      .gclk    (resid_clock)
    );

    always_ff @(posedge resid_clock) begin
      resid[c] <= n_resid;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_tag <= '0;
    end else begin
      tx_valid <= 1'b1;
      tx_tag <= slot;
    end
  end

  // Local Fault in place of an idle block: the LF block (type 0x55, O0 and O4 zero, data
  // 00 00 01 in lanes 1 to 3 and 5 to 7) differs from the idle block in six bits, which
  // are forced while the slot's client is out of SYNC or the core domain is in reset.
  // paid is high exactly where block is the idle block.
  logic        lf_select;
  logic [65:0] tx_block_next;

  assign lf_select = paid && (lf_out_of_sync[slot] || !lf_core_up);

  always_comb begin
    tx_block_next = block;
    tx_block_next[2] = block[2] || lf_select;
    tx_block_next[8] = block[8] || lf_select;
    tx_block_next[26] = block[26] || lf_select;
    tx_block_next[58] = block[58] || lf_select;
    tx_block_next[3] = block[3] && !lf_select;
    tx_block_next[5] = block[5] && !lf_select;
  end

  always_ff @(posedge clk) begin
    tx_block <= tx_block_next;
  end

endmodule
