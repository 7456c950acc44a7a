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
  logic [11:0]           queue [DESC_DEPTH];
  logic [QUEUE_BITS-1:0] queue_wr;
  logic [QUEUE_BITS-1:0] queue_rd;
  logic [QUEUE_BITS:0]   desc_count;
  logic [QUEUE_BITS:0]   after_pop;
  logic                  head_pop;
  logic [11:0]           push_entry;
  logic [11:0]           next_entry;
  logic [15:0]           next_pli;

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

  // Store write register
  always_ff @(posedge clk) begin
    if (take && !bad && !fifo_clear) begin
      if (fifo_data.sof) begin
        frame_os <= fifo_data.os;
      end
      frame_bytes <= new_bytes[10:0];
      st_wr_data <= merged;
      st_wr_addr <= base_ptr;
      acc <= word_full ? carry : merged;
    end else if (write_accepted && tail_pending) begin
      st_wr_data <= acc;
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

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_wr] <= push_entry;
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

  always_ff @(posedge clk) begin
    if (head_pop || !desc_valid) begin
      desc_os <= next_entry[11];
      desc_nbytes <= next_entry[10:0];
      desc_core_hdr <= {next_pli, crc16(next_pli)} ^ CORE_XOR;
    end
  end

endmodule
