module lumbyn_gfp (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_cli,
  input  logic        clk_ring,
  input  logic        clk_shift,
  input  logic        rst_core_n,
  input  logic        rst_cli_n,
  input  logic        rst_ring_n,

  // Client RX, west
  input  logic [65:0] cli_rx_block,
  input  logic        cli_rx_valid,
  input  logic [1:0]  cli_rx_tag,

  // Client TX, west
  output logic [65:0] cli_tx_block,
  output logic        cli_tx_valid,
  output logic [1:0]  cli_tx_tag,

  // Line TX, east
  output logic [63:0] line_tx_data,
  output logic        line_tx_valid,
  output logic [1:0]  line_tx_tag,
  input  logic [3:0]  line_tx_req,

  // Line RX, east
  input  logic [63:0] line_rx_data,
  input  logic        line_rx_valid,
  input  logic [1:0]  line_rx_tag,

  // Register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  input  logic [3:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Scan
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

endmodule
