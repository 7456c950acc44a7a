// Frame builder of one client. We pack the payload bytes of each frame from
// the ingress FIFO into 64-bit words, write them to the client's store from a
// word boundary, and count the frame's bytes. Once the frame's last word has
// been accepted by the store we push a descriptor, whose queue head carries
// the masked core header for the packer. Dropped frames rewind the write
// pointer to their first word.
module map_builder
  import lumbyn_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst,

  input  logic        fifo_valid,
  input  blk_entry_t  fifo_data,
  output logic        fifo_pop,
  input  logic        fifo_clear,

  output logic        st_wr_valid,
  output logic [7:0]  st_wr_addr,
  output logic [63:0] st_wr_data,
  input  logic        st_wr_ready,

  output logic        desc_valid,
  output logic [31:0] desc_core_hdr,
  output logic        desc_os,
  output logic [10:0] desc_nbytes,
  input  logic        desc_pop,

  input  logic        word_release,

  output logic        ev_frame,
  output logic        ev_drop
);

  localparam int QUEUE_BITS = $clog2(DESC_DEPTH);

  // cHEC over the two PLI bytes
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

  logic [63:0] acc;
  logic [2:0]  fill;
  logic        frame_open;
  logic        discard;
  logic        frame_os;
  logic [10:0] frame_bytes;
  logic [7:0]  wr_ptr;
  logic [7:0]  frame_start;
  logic [8:0]  committed;
  logic        closing;
  logic        tail_pending;

  // Entry fields
  logic [3:0]  entry_bytes;
  logic [3:0]  base_fill;
  logic [4:0]  total;
  logic        word_full;
  logic [11:0] new_bytes;
  logic [7:0]  base_words;
  logic [8:0]  free_words;
  logic [1:0]  need_words;
  logic        queue_full;
  logic        take;
  logic        abort_open;
  logic        bad;
  logic [127:0] window;
  logic [63:0] merged;
  logic [63:0] carry;
  logic        write_accepted;
  logic        push_closed;
  logic        push_empty;
  logic        push;
  logic [7:0]  base_ptr;
  logic [7:0]  push_end;
  logic        frame_os_final;
  logic [10:0] frame_bytes_final;

  // Descriptor queue
  logic [DESC_DEPTH-1:0][11:0] queue;
  logic [QUEUE_BITS-1:0] queue_wr;
  logic [QUEUE_BITS-1:0] queue_rd;
  logic [QUEUE_BITS:0]   desc_count;
  logic [QUEUE_BITS:0]   after_pop;
  logic                  head_pop;
  logic [11:0]           push_entry;
  logic [11:0]           next_entry;
  logic [15:0]           next_pli;

  localparam int QUEUE_GROUP = GATE_SINKS / 12;
  localparam int QUEUE_GATES = (DESC_DEPTH + QUEUE_GROUP - 1) / QUEUE_GROUP;

  logic                   push_early;
  logic [QUEUE_GATES-1:0] queue_enable;

  assign entry_bytes = (fifo_data.nbytes > 4'd8) ? 4'd8 : fifo_data.nbytes;
  assign base_fill = fifo_data.sof ? 4'd0 : {1'b0, fill};
  assign total = {1'b0, base_fill} + {1'b0, entry_bytes};
  assign word_full = total >= 5'd8;
  assign new_bytes = (fifo_data.sof ? 12'd0 : {1'b0, frame_bytes}) + {8'd0, entry_bytes};
  assign base_words = base_ptr - frame_start;
  assign free_words = 9'(STORE_WORDS) - committed - {1'b0, base_words};

  always_comb begin
    need_words = 2'd0;
    if (word_full) begin
      need_words = (fifo_data.eof && total != 5'd8) ? 2'd2 : 2'd1;
    end else if (fifo_data.eof && total != 5'd0) begin
      need_words = 2'd1;
    end
  end

  // Entry handling
  assign fifo_pop = fifo_valid && !fifo_clear && !st_wr_valid && !closing;
  assign take = fifo_pop && (!discard || fifo_data.sof);
  assign abort_open = take && fifo_data.sof && frame_open;
  assign queue_full = fifo_data.eof && desc_count == (QUEUE_BITS + 1)'(DESC_DEPTH);
  assign bad = fifo_data.err || new_bytes > 12'(MAX_PAYLOAD_BYTES)
               || {7'd0, need_words} > free_words || queue_full;

  // Byte merge at the fill level
  assign window = {fifo_data.data, 64'h0} >> {base_fill, 3'b000};
  assign carry = window[63:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < base_fill) begin
        merged[63 - 8*i -: 8] = acc[63 - 8*i -: 8];
      end else begin
        merged[63 - 8*i -: 8] = window[127 - 8*i -: 8];
      end
    end
  end

  assign write_accepted = st_wr_valid && st_wr_ready;
  assign push_closed = write_accepted && closing && !tail_pending;
  assign push_empty = take && !bad && !fifo_clear && fifo_data.eof && total == 5'd0;
  assign push = push_closed || push_empty;
  assign base_ptr = fifo_data.sof ? frame_start : wr_ptr;
  assign push_end = push_closed ? wr_ptr : base_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 3'd0;
      frame_open <= 1'b0;
      discard <= 1'b1;
      wr_ptr <= 8'd0;
      frame_start <= 8'd0;
      closing <= 1'b0;
      tail_pending <= 1'b0;
      st_wr_valid <= 1'b0;
      ev_drop <= 1'b0;
      ev_frame <= 1'b0;
    end else begin
      ev_drop <= 1'b0;
      ev_frame <= push;

      if (write_accepted) begin
        st_wr_valid <= 1'b0;
      end

      // Crossing cleared under an open frame
      if (fifo_clear) begin
        discard <= 1'b1;
        if (frame_open) begin
          frame_open <= 1'b0;
          fill <= 3'd0;
          wr_ptr <= frame_start;
          ev_drop <= 1'b1;
        end
      end else if (take) begin
        if (bad) begin
          frame_open <= 1'b0;
          fill <= 3'd0;
          wr_ptr <= frame_start;
          discard <= !fifo_data.eof;
          ev_drop <= 1'b1;
        end else begin
          ev_drop <= abort_open;
          discard <= 1'b0;
          frame_open <= !fifo_data.eof;
          wr_ptr <= base_ptr + {7'd0, word_full};
          if (word_full) begin
            st_wr_valid <= 1'b1;
            fill <= fifo_data.eof ? 3'd0 : total[2:0];
          end else if (fifo_data.eof && total != 5'd0) begin
            st_wr_valid <= 1'b1;
            wr_ptr <= base_ptr + 8'd1;
            fill <= 3'd0;
          end else begin
            fill <= fifo_data.eof ? 3'd0 : total[2:0];
          end
          closing <= fifo_data.eof && total != 5'd0;
          tail_pending <= fifo_data.eof && word_full && total != 5'd8;
        end
      end

      // Closing writes
      if (write_accepted && tail_pending) begin
        st_wr_valid <= 1'b1;
        wr_ptr <= wr_ptr + 8'd1;
        tail_pending <= 1'b0;
      end
      if (push) begin
        closing <= 1'b0;
        frame_start <= push_end;
      end
    end
  end

  // Store write word and the frame's running fields
  // The enable takes every taken entry, bad ones too, because bad sits behind
  // the byte count and space arithmetic. The write conditions stay in the body.
  localparam int WRITE_BITS = 64 + 64 + 8 + 11 + 1;

  logic                             write_enable;
  logic [gates_for(WRITE_BITS)-1:0] write_clock;

  assign write_enable = take || (write_accepted && tail_pending);

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(WRITE_BITS))
  ) u_write_gate (
    .clk     (clk),
    .en      (write_enable),
    .test_en (test_en),
    .gclk    (write_clock)
  );

  // Copies 0 and 1 take the data halves, 2 and 3 the accumulator halves
  for (genvar h = 0; h < 2; h++) begin : g_write_half
    always_ff @(posedge write_clock[h]) begin
      if (take && !bad && !fifo_clear) begin
        st_wr_data[32*h +: 32] <= merged[32*h +: 32];
      end else if (write_accepted && tail_pending) begin
        st_wr_data[32*h +: 32] <= acc[32*h +: 32];
      end
    end

    always_ff @(posedge write_clock[2 + h]) begin
      if (take && !bad && !fifo_clear) begin
        acc[32*h +: 32] <= word_full ? carry[32*h +: 32] : merged[32*h +: 32];
      end
    end
  end

  always_ff @(posedge write_clock[4]) begin
    if (take && !bad && !fifo_clear) begin
      if (fifo_data.sof) begin
        frame_os <= fifo_data.os;
      end
      frame_bytes <= new_bytes[10:0];
      st_wr_addr <= base_ptr;
    end else if (write_accepted && tail_pending) begin
      st_wr_addr <= wr_ptr;
    end
  end

  // Store occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= 9'd0;
    end else begin
      committed <= committed + (push ? {1'b0, push_end - frame_start} : 9'd0)
                   - {8'd0, word_release};
    end
  end

  // Descriptor queue

  assign head_pop = desc_pop && desc_valid;
  assign after_pop = desc_count - {{QUEUE_BITS{1'b0}}, head_pop};
  assign push_entry = push ? {frame_os_final, frame_bytes_final} : 12'd0;

  // A last entry that adds no bytes pushes the frame at once
  assign frame_os_final = (take && fifo_data.sof) ? fifo_data.os : frame_os;
  assign frame_bytes_final = take ? new_bytes[10:0] : frame_bytes;

  // Queue entries, three to a gate
  // The enable leaves out bad, which sits behind the byte count and space
  // arithmetic, and so also opens for an empty last entry that is dropped.
  // Each entry keeps its own write condition.
  assign push_early = push_closed
                      || (take && fifo_data.eof && fifo_data.nbytes == 4'd0
                          && (fifo_data.sof || fill == 3'd0));

  for (genvar g = 0; g < QUEUE_GATES; g++) begin : g_queue
    logic queue_clock;

    assign queue_enable[g] = push_early && int'(queue_wr) / QUEUE_GROUP == g;

    clk_gate #(
      .DRIVE  (BANK_GATE_DRIVE),
      .VT     (BANK_GATE_VT),
      .COPIES (1)
    ) u_queue_gate (
      .clk     (clk),
      .en      (queue_enable[g]),
      .test_en (test_en),
      .gclk    (queue_clock)
    );

    for (genvar k = 0; k < QUEUE_GROUP && g * QUEUE_GROUP + k < DESC_DEPTH; k++) begin : g_entry
      always_ff @(posedge queue_clock) begin
        if (push && queue_wr == QUEUE_BITS'(g * QUEUE_GROUP + k)) begin
          queue[g * QUEUE_GROUP + k] <= push_entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr <= '0;
      queue_rd <= '0;
      desc_count <= '0;
      desc_valid <= 1'b0;
    end else begin
      queue_wr <= queue_wr + QUEUE_BITS'(push);
      queue_rd <= queue_rd + QUEUE_BITS'(head_pop);
      desc_count <= after_pop + (QUEUE_BITS + 1)'(push);
      desc_valid <= (after_pop != '0) || push;
    end
  end

  // Queue head with its core header
  assign next_entry = (after_pop == '0) ? push_entry
                      : (head_pop ? queue[queue_rd + QUEUE_BITS'(1)] : queue[queue_rd]);
  assign next_pli = 16'(next_entry[10:0]) + 16'd4;

  // Head gate, core header on copy 0
  localparam int HEAD_BITS = 32 + 1 + 11;

  logic                            head_enable;
  logic [gates_for(HEAD_BITS)-1:0] head_clock;

  assign head_enable = head_pop || !desc_valid;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(HEAD_BITS))
  ) u_head_gate (
    .clk     (clk),
    .en      (head_enable),
    .test_en (test_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock[0]) begin
    desc_core_hdr <= {next_pli, crc16(next_pli)} ^ CORE_XOR;
  end

  always_ff @(posedge head_clock[1]) begin
    desc_os <= next_entry[11];
    desc_nbytes <= next_entry[10:0];
  end

endmodule
