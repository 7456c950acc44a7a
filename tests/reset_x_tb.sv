// Control outputs after reset from an unknown start, netlist in four states
`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_NS = 60.0;
  localparam real SETTLE_NS = 40.0;
  localparam real CHECK_NS = 400.0;

  logic        clk_core = 1'b0;
  logic        clk_cli = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n;
  logic        rst_cli_n;
  logic        rst_ring_n;
  logic        cli_tx_valid;
  logic [1:0]  cli_tx_tag;
  logic        line_tx_valid;
  logic [1:0]  line_tx_tag;
  logic        ring_out_valid;
  logic [15:0] scan_out;
  logic        checking = 1'b0;
  string       never_reset = "";
  int          failures = 0;

  lumbyn_gfp dut (
    .clk_core       (clk_core),
    .clk_cli        (clk_cli),
    .clk_ring       (clk_ring),
    .clk_shift      (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_cli_n      (rst_cli_n),
    .rst_ring_n     (rst_ring_n),
    .cli_rx_block   ('0),
    .cli_rx_valid   (1'b0),
    .cli_rx_tag     ('0),
    .cli_tx_block   (),
    .cli_tx_valid   (cli_tx_valid),
    .cli_tx_tag     (cli_tx_tag),
    .line_tx_data   (),
    .line_tx_valid  (line_tx_valid),
    .line_tx_tag    (line_tx_tag),
    .line_tx_req    ('0),
    .line_rx_data   ('0),
    .line_rx_valid  (1'b0),
    .line_rx_tag    ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_node_id   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  always #0.4706 clk_core = !clk_core;
  always #0.77575 clk_cli = !clk_cli;
  always #4.0 clk_ring = !clk_ring;

  // Unknown outputs, each reported once
  bit reported [string];

  function automatic void check(string name, logic [15:0] value);
    if (checking && $isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("%s is unknown (%0b) at %0.3f ns", name, value, $realtime);
      failures++;
    end
  endfunction

  always @(negedge clk_cli) begin
    check("cli_tx_valid", 16'(cli_tx_valid));
    check("cli_tx_tag", 16'(cli_tx_tag));
  end

  always @(negedge clk_core) begin
    check("line_tx_valid", 16'(line_tx_valid));
    check("line_tx_tag", 16'(line_tx_tag));
    check("scan_out", scan_out);
  end

  always @(negedge clk_ring) begin
    check("ring_out_valid", 16'(ring_out_valid));
  end

  initial begin
    void'($value$plusargs("never_reset=%s", never_reset));

    // A reset left out of the run goes from unknown straight to high. An initial low, even for
    // no time, would already preset the reset synchronizers.
    rst_core_n = never_reset == "rst_core_n";
    rst_cli_n = never_reset == "rst_cli_n";
    rst_ring_n = never_reset == "rst_ring_n";

    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cli_n = 1'b1;
    rst_ring_n = 1'b1;

    #(SETTLE_NS) checking = 1'b1;
    #(CHECK_NS) checking = 1'b0;

    $display("resets held %0.0f ns%s, outputs checked for %0.0f ns from %0.0f ns after release",
      RESET_NS, never_reset == "" ? "" : {", ", never_reset, " never asserted"}, CHECK_NS, SETTLE_NS);
    if (failures > 0) begin
      $fatal(1, "RESET X FAIL");
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
