package lumbyn_pkg;

  // Sizes
  localparam int CLIENTS = 4;
  localparam int FIFO_DEPTH = 6;
  localparam int STORE_WORDS = 256;
  localparam int DESC_DEPTH = 32;
  localparam int MAX_PAYLOAD_BYTES = 2008;
  localparam int OS_SPACING = 8;
  localparam int START_WORDS = 16;
  localparam int ACCEPT_WORDS = 32;
  localparam int SNAPSHOT_TIMEOUT = 64;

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
