// Egress reader from the four egress stores to the egress FIFOs.
// A client takes its next descriptor when idle and starts the frame once
// min(START_WORDS, frame words) are committed in its store. The clients read
// in fixed slots, one cycle in four each, when a committed word and FIFO room
// are there. A client has at most one read in flight, from the pick until its
// FIFO write, so the FIFO's ready at the pick covers the entry. A frame that
// the deframer cut is read up to cut_ptr and ended with an err entry.
module dmp_reader
  import lumbyn_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst,

  // Descriptors and pointers from the deframer
  input  logic [3:0]  desc_valid,
  input  logic [3:0]  desc_os,
  input  logic [10:0] desc_nbytes [4],
  output logic [3:0]  desc_pop,
  input  logic [8:0]  wr_ptr [4],
  input  logic [3:0]  wr_backlog,
  output logic [8:0]  rd_ptr [4],
  input  logic [3:0]  cut_pending,
  input  logic [8:0]  cut_ptr [4],
  output logic [3:0]  cut_ack,

  // Egress store read ports
  output logic [3:0]  st_rd_valid,
  output logic [7:0]  st_rd_addr [4],
  input  logic [3:0]  st_rd_ready,
  input  logic [63:0] st_rd_data [4],
  input  logic [3:0]  st_rd_data_valid,

  // Egress FIFO write side
  output logic [3:0]  fifo_wr_en,
  output blk_entry_t  fifo_wr_data,
  input  logic [3:0]  fifo_wr_ready
);

  // Frame in progress per client
  logic [3:0] active;
  logic [3:0] first;
  logic [3:0] frame_os;
  logic [3:0][7:0] words_left;
  logic [3:0][3:0] last_bytes;
  logic [3:0][4:0] start_words;
  logic [3:0] busy;
  logic [3:0] ready_words;
  logic [3:0] at_cut;

  // Committed words ahead of the read pointer
  //
  // The deframer accepts a frame only with min(ACCEPT_WORDS, its words) free,
  // so a cut frame always holds its start words and the wait below ends.
  // ACCEPT_WORDS must therefore stay at or above START_WORDS. A frame that
  // sits at cut_ptr with words left is the cut one. Words of later frames can
  // already lie behind cut_ptr, so no read is picked there.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_words <= '0;
      at_cut <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [8:0] avail;
        avail = wr_ptr[c] - rd_ptr[c];
        ready_words[c] <= active[c] && (avail >= {4'd0, start_words[c]});
        at_cut[c] <= active[c] && cut_pending[c] && rd_ptr[c] == cut_ptr[c];
      end
    end
  end

  // Client c reads only in its own slot, every fourth cycle. A read takes
  // four cycles from the pick to the FIFO write, so a client with words
  // waiting reads in each of its slots, even with all four clients busy. A
  // rotation among ready clients could cost a client three cycles a word.
  //
  // A read wins the store port over a waiting write, so we hold reads back
  // while the deframer has a write backlog for that store. Its queue cannot
  // overrun then, and the egress FIFO covers the pause.
  logic [1:0] slot;
  logic       pick_read;
  logic       pick_cut;
  logic       pick;
  logic [3:0] ending;

  always_comb begin
    pick_read = ready_words[slot] && active[slot] && !busy[slot] && fifo_wr_ready[slot] && st_rd_ready[slot]
                && !wr_backlog[slot] && !at_cut[slot];
    pick_cut = at_cut[slot] && active[slot] && !busy[slot] && fifo_wr_ready[slot];
    pick = pick_read || pick_cut;

    st_rd_valid = '0;
    st_rd_valid[slot] = pick_read;
    ending = '0;
    ending[slot] = pick_cut;
    for (int c = 0; c < 4; c++) begin
      st_rd_addr[c] = rd_ptr[c][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      active <= '0;
      first <= '0;
      busy <= '0;
      desc_pop <= '0;
      cut_ack <= '0;
      rd_ptr <= '{default: '0};
    end else begin
      slot <= slot + 2'd1;
      cut_ack <= ending;

      for (int c = 0; c < 4; c++) begin
        desc_pop[c] <= !active[c] && desc_valid[c] && !desc_pop[c];

        if (desc_pop[c]) begin
          active[c] <= 1'b1;
          first[c] <= 1'b1;
        end else if (ending[c]) begin
          active[c] <= 1'b0;
        end else if (st_rd_valid[c]) begin
          first[c] <= 1'b0;
          if (words_left[c] == 8'd1) begin
            active[c] <= 1'b0;
          end
        end

        // Release space per read
        if (st_rd_valid[c]) begin
          rd_ptr[c] <= rd_ptr[c] + 9'd1;
        end
        if (st_rd_valid[c] || ending[c]) begin
          busy[c] <= 1'b1;
        end else if (fifo_wr_en[c]) begin
          busy[c] <= 1'b0;
        end
      end
    end
  end

  // Frame fields per client. st_rd_valid comes from the store and FIFO
  // ready inputs, so the enable takes the client's slot while it is active
  // and the body keeps both conditions.
  logic [3:0] frame_enable;

  for (genvar c = 0; c < 4; c++) begin : g_frame
    logic frame_clock;

    assign frame_enable[c] = desc_pop[c] || (active[c] && slot == 2'(c));

    clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(gates_for(8 + 4 + 1 + 5))) u_frame_gate (
      .clk     (clk),
      .en      (frame_enable[c]),
      .test_en (test_en),
      .gclk    (frame_clock)
    );

    always_ff @(posedge frame_clock) begin
      if (desc_pop[c]) begin
        logic [7:0] words;
        words = desc_nbytes[c][10:3] + {7'd0, |desc_nbytes[c][2:0]};
        words_left[c] <= words;
        last_bytes[c] <= (desc_nbytes[c][2:0] == 3'd0) ? 4'd8 : {1'b0, desc_nbytes[c][2:0]};
        frame_os[c] <= desc_os[c];
        start_words[c] <= (words < 8'(START_WORDS)) ? words[4:0] : 5'(START_WORDS);
      end else if (st_rd_valid[c]) begin
        words_left[c] <= words_left[c] - 8'd1;
        start_words[c] <= 5'd1;
      end
    end
  end

  // Reads in flight, two cycles from the store
  logic [1:0] flight_valid;
  logic [1:0] flight_read;
  logic [1:0] flight_client [2];
  logic [7:0] flight_meta [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], pick};
    end
  end

  // An err entry carries no bytes and no read
  always_ff @(posedge clk) begin
    flight_client[0] <= slot;
    flight_read[0] <= pick_read;
    if (pick_cut) begin
      flight_meta[0] <= {1'b1, frame_os[slot], 1'b1, first[slot], 4'd0};
    end else begin
      flight_meta[0] <= {1'b0, frame_os[slot], words_left[slot] == 8'd1, first[slot],
                         (words_left[slot] == 8'd1) ? last_bytes[slot] : 4'd8};
    end
    flight_read[1] <= flight_read[0];
    flight_client[1] <= flight_client[0];
    flight_meta[1] <= flight_meta[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_en <= '0;
    end else begin
      fifo_wr_en <= '0;
      if (flight_valid[1]) begin
        fifo_wr_en[flight_client[1]] <= 1'b1;
      end
    end
  end

  // FIFO entry, loaded with flight_valid[1]
  localparam int ENTRY_GATES = gates_for(ENTRY_BITS);
  localparam int ENTRY_SLICE = ENTRY_BITS / ENTRY_GATES;

  blk_entry_t             entry_next;
  logic                   entry_enable;
  logic [ENTRY_GATES-1:0] entry_clock;

  always_comb begin
    entry_next.os = flight_meta[1][6];
    entry_next.err = flight_meta[1][7];
    entry_next.eof = flight_meta[1][5];
    entry_next.sof = flight_meta[1][4];
    entry_next.nbytes = flight_meta[1][3:0];
    entry_next.data = st_rd_data[flight_client[1]];
  end

  assign entry_enable = flight_valid[1];

  clk_gate #(.DRIVE(BANK_GATE_DRIVE), .VT(BANK_GATE_VT), .COPIES(ENTRY_GATES)) u_entry_gate (
    .clk     (clk),
    .en      (entry_enable),
    .test_en (test_en),
    .gclk    (entry_clock)
  );

  for (genvar g = 0; g < ENTRY_GATES; g++) begin : g_entry
    always_ff @(posedge entry_clock[g]) begin
      fifo_wr_data[g * ENTRY_SLICE +: ENTRY_SLICE] <= entry_next[g * ENTRY_SLICE +: ENTRY_SLICE];
    end
  end

  // Read data two cycles on
  always_ff @(posedge clk) begin
    if (!rst && flight_valid[1] && flight_read[1]) begin
      assert (st_rd_data_valid[flight_client[1]]);
    end
  end

endmodule
