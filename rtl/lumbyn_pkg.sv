package lumbyn_pkg;

  // Sizes
  localparam int CLIENTS = 4;
  localparam int FIFO_DEPTH = 6;
  localparam int STORE_WORDS = 256;
  localparam int DESC_DEPTH = 32;
  localparam int MAX_PAYLOAD_BYTES = 2008;
  localparam int OS_SPACING = 8;
  localparam int START_WORDS = 16;
  // Entries in an egress FIFO, the head included, before the encoder starts a
  // frame that does not end in its first entry. The gate in lumbyn_gfp
  // compares the FIFO's pointers, so it serves the value 2 alone.
  localparam int START_ENTRIES = 2;
  localparam int ACCEPT_WORDS = 32;
  localparam int SNAPSHOT_TIMEOUT = 64;

  // Clock gates
  // A bank gate drives at most GATE_SINKS flip-flops, so a wide bank takes
  // gates_for(bits) copies of its gate. Drive 4 (ICGx4DC) in SLVT lands a
  // bank about where a leaf buffer of the tree would. A store's gate drives
  // its clock pin alone and is the x8 cell.
  localparam int VT_RVT = 0;
  localparam int VT_LVT = 1;
  localparam int VT_SLVT = 2;
  localparam int GATE_SINKS = 36;
  localparam int BANK_GATE_DRIVE = 4;
  localparam int BANK_GATE_VT = VT_SLVT;
  localparam int STORE_GATE_DRIVE = 8;

  function automatic int gates_for(input int bits);
    return (bits + GATE_SINKS - 1) / GATE_SINKS;
  endfunction

  // GFP constants
  localparam logic [7:0] UPI_DATA = 8'h13;
  localparam logic [7:0] UPI_OS = 8'h14;
  localparam logic [31:0] CORE_XOR = 32'hB6AB_31E0;

  // Crossing FIFO entry
  typedef struct packed {
    logic        os;
    logic        err;
    logic        eof;
    logic        sof;
    logic [3:0]  nbytes;
    logic [63:0] data;
  } blk_entry_t;

  localparam int ENTRY_BITS = $bits(blk_entry_t);

endpackage
