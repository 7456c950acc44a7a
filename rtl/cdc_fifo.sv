// Dual-clock FIFO between two asynchronous domains. Entries sit in flip-flops written on
// wr_clk, each behind its own clock gate, and leave through a one-entry output register on
// rd_clk, which keeps the read side shallow. Each side counts over 2*DEPTH Gray codes, and the other side sees that count
// through one sync_cell per bit. A reset on either side is passed to the other side by a
// request and acknowledge handshake that clears both, and a side moves its pointer back to
// zero only while the other side is known to ignore it.
module cdc_fifo
  import lumbyn_pkg::*;
#(
  parameter int WIDTH = ENTRY_BITS,
  parameter int DEPTH = FIFO_DEPTH,
  parameter bit EARLY_GATE = 0
) (
  input  logic             wr_clk,
  input  logic             test_en,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             rd_clear,
  output logic             rd_more
);

  localparam int CODES = 2 * DEPTH;
  localparam int PW = $clog2(CODES);
  localparam int AW = $clog2(DEPTH);

  // A depth that is not a power of two uses the middle CODES codes of the reflected Gray
  // code. The first and last of them differ only in the top bit, so the wrap is one step.
  localparam int OFFSET = ((1 << PW) - CODES) / 2;

  function automatic logic [PW-1:0] gray(input logic [PW-1:0] index);
    logic [PW-1:0] code;
    code = index + PW'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PW-1:0] next_index(input logic [PW-1:0] index);
    return (index == PW'(CODES - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [AW-1:0] next_addr(input logic [AW-1:0] addr);
    return (addr == AW'(DEPTH - 1)) ? '0 : addr + 1'b1;
  endfunction

  function automatic logic [PW-1:0] far_index(input logic [PW-1:0] index);
    return (index >= PW'(DEPTH)) ? index - PW'(DEPTH) : index + PW'(DEPTH);
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] mem;

  // Handshake and pointer crossings
  logic          wr_req;
  logic          wr_drop;
  logic          wr_pending;
  logic          wr_peer_req;
  logic          wr_peer_req_d;
  logic          wr_peer_ack;
  logic          rd_req;
  logic          rd_drop;
  logic          rd_pending;
  logic          rd_peer_req;
  logic          rd_peer_req_d;
  logic          rd_peer_ack;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] wr_gray_at_rd;
  logic [PW-1:0] rd_gray_at_wr;

  sync_cell u_wr_peer_req (
    .clk (wr_clk),
    .d   (rd_req),
    .q   (wr_peer_req)
  );

  sync_cell u_wr_peer_ack (
    .clk (wr_clk),
    .d   (rd_peer_req),
    .q   (wr_peer_ack)
  );

  sync_cell u_rd_peer_req (
    .clk (rd_clk),
    .d   (wr_req),
    .q   (rd_peer_req)
  );

  sync_cell u_rd_peer_ack (
    .clk (rd_clk),
    .d   (wr_peer_req),
    .q   (rd_peer_ack)
  );

  for (genvar i = 0; i < PW; i++) begin : g_ptr_sync
    sync_cell u_wr_gray (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_at_rd[i])
    );

    sync_cell u_rd_gray (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_at_wr[i])
    );
  end

  // Write side clear
  // Reset puts the side into the wait after a drop with a request pending, and the request
  // is raised once reset has ended and the answer is low. A request must never rise while
  // an older answer may still be high, or that answer is taken for the new one. Holding it
  // low for the whole reset also gives the loop through the other side's synchronizers a
  // known value, which a gate-level run from unknown flops needs.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_req <= 1'b0;
      wr_drop <= 1'b1;
      wr_pending <= 1'b1;
    end else if (wr_drop) begin
      wr_req <= !wr_peer_ack && wr_pending;
      wr_drop <= wr_peer_ack;
      wr_pending <= wr_peer_ack && wr_pending;
    end else if (wr_req) begin
      wr_req <= !wr_peer_ack;
      wr_drop <= wr_peer_ack;
      wr_pending <= 1'b0;
    end
  end

  // The extra stage keeps this side clearing one cycle after the request is seen to fall,
  // by which time the other side's zeroed pointer has passed its own synchronizers.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_peer_req_d <= 1'b0;
    end else begin
      wr_peer_req_d <= wr_peer_req;
    end
  end

  logic wr_clearing;
  logic wr_zero;

  // Our own pointer is zeroed when the answer arrives, not at reset, because until then the
  // read side may still be sampling it.
  assign wr_clearing = wr_rst || wr_req || wr_drop || wr_peer_req || wr_peer_req_d;
  assign wr_zero = (wr_req && !wr_drop && wr_peer_ack && !wr_rst) || wr_peer_req || wr_peer_req_d;

  // Write pointer
  logic [PW-1:0] wr_index;
  logic [AW-1:0] wr_addr;
  logic [PW-1:0] wr_gray_far;
  logic          wr_full;
  logic          wr_push;
  logic [PW-1:0] wr_index_next;

  assign wr_full = rd_gray_at_wr == wr_gray_far;
  assign wr_ready = !wr_clearing && !wr_full;
  assign wr_push = wr_en && wr_ready;
  assign wr_index_next = next_index(wr_index);

  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      wr_index <= '0;
      wr_addr <= '0;
      wr_gray <= gray('0);
      wr_gray_far <= gray(PW'(DEPTH));
    end else if (wr_push) begin
      wr_index <= wr_index_next;
      wr_addr <= next_addr(wr_addr);
      wr_gray <= gray(wr_index_next);
      wr_gray_far <= gray(far_index(wr_index_next));
    end
  end

  // Entries, opened by a push to the entry
  // With EARLY_GATE the gate opens for the next entry whenever there is room,
  // and the push stays a condition inside. The ingress FIFOs need it, because
  // their wr_en comes from deep in the parser's cycle and the gate sees its
  // clock a leaf level before the registers do.
  localparam int COPIES = gates_for(WIDTH);

  logic [DEPTH-1:0]  entry_enable;
  logic [COPIES-1:0] entry_clock [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (EARLY_GATE) begin : g_early
      assign entry_enable[i] = wr_ready && wr_addr == AW'(i);
    end else begin : g_late
      assign entry_enable[i] = wr_push && wr_addr == AW'(i);
    end

    clk_gate #(
      .DRIVE  (BANK_GATE_DRIVE),
      .VT     (BANK_GATE_VT),
      .COPIES (COPIES)
    ) u_entry_gate (
      .clk     (wr_clk),
      .en      (entry_enable[i]),
      .test_en (test_en),
      .gclk    (entry_clock[i])
    );

    for (genvar g = 0; g < COPIES; g++) begin : g_slice
      localparam int LOW = g * GATE_SINKS;
      localparam int SIZE = (WIDTH - LOW < GATE_SINKS) ? WIDTH - LOW : GATE_SINKS;

      always_ff @(posedge entry_clock[i][g]) begin
        if (!EARLY_GATE || wr_en) begin
          mem[i][LOW +: SIZE] <= wr_data[LOW +: SIZE];
        end
      end
    end
  end

  // Read side clear
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_req <= 1'b0;
      rd_drop <= 1'b1;
      rd_pending <= 1'b1;
    end else if (rd_drop) begin
      rd_req <= !rd_peer_ack && rd_pending;
      rd_drop <= rd_peer_ack;
      rd_pending <= rd_peer_ack && rd_pending;
    end else if (rd_req) begin
      rd_req <= !rd_peer_ack;
      rd_drop <= rd_peer_ack;
      rd_pending <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_peer_req_d <= 1'b0;
    end else begin
      rd_peer_req_d <= rd_peer_req;
    end
  end

  logic rd_clearing;
  logic rd_zero;

  assign rd_clearing = rd_rst || rd_req || rd_drop || rd_peer_req || rd_peer_req_d;
  assign rd_zero = (rd_req && !rd_drop && rd_peer_ack && !rd_rst) || rd_peer_req || rd_peer_req_d;
  assign rd_clear = rd_clearing;

  // Read pointer and output register
  logic [PW-1:0]    rd_index;
  logic [AW-1:0]    rd_addr;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic             rd_pop;
  logic             rd_load;
  logic [PW-1:0]    rd_index_next;

  assign rd_valid = out_valid && !rd_clearing;
  // Entries behind the output register, as the read side sees them
  assign rd_more = rd_gray != wr_gray_at_rd;
  assign rd_data = out_data;
  assign rd_pop = rd_en && rd_valid;
  assign rd_load = !rd_clearing && (rd_gray != wr_gray_at_rd) && (!out_valid || rd_pop);
  assign rd_index_next = next_index(rd_index);

  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      rd_index <= '0;
      rd_addr <= '0;
      rd_gray <= gray('0);
    end else if (rd_load) begin
      rd_index <= rd_index_next;
      rd_addr <= next_addr(rd_addr);
      rd_gray <= gray(rd_index_next);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clearing) begin
      out_valid <= 1'b0;
    end else if (rd_load) begin
      out_valid <= 1'b1;
    end else if (rd_pop) begin
      out_valid <= 1'b0;
    end
  end

  // Output register, opened by each load
  logic              out_data_enable;
  logic [COPIES-1:0] out_data_clock;

  assign out_data_enable = rd_load;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (COPIES)
  ) u_out_data_gate (
    .clk     (rd_clk),
    .en      (out_data_enable),
    .test_en (test_en),
    .gclk    (out_data_clock)
  );

  for (genvar g = 0; g < COPIES; g++) begin : g_out_slice
    localparam int LOW = g * GATE_SINKS;
    localparam int SIZE = (WIDTH - LOW < GATE_SINKS) ? WIDTH - LOW : GATE_SINKS;

    always_ff @(posedge out_data_clock[g]) begin
      out_data[LOW +: SIZE] <= mem[rd_addr][LOW +: SIZE];
    end
  end

endmodule
