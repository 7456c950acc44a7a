// Release 2.1: client TX blocks after reset from an unknown start, in four states
`timescale 1ns/1ps

module lf_reset_x_tb;

  localparam real RESET_NS = 60.0;
  localparam real SETTLE_NS = 40.0;
  localparam real CHECK_NS = 400.0;
  localparam logic [65:0] LF_BLOCK = {8'h01, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h55, 2'b01};

  logic        clk_core = 1'b0;
  logic        clk_cli = 1'b0;
  logic        rst_core_n;
  logic        rst_cli_n;
  logic [65:0] cli_tx_block;
  logic        cli_tx_valid;
  logic [1:0]  cli_tx_tag;
  logic        checking = 1'b0;
  bit          core_stopped;
  int          blocks = 0;
  int          failures = 0;

  lumbyn_gfp dut (
    .clk_core       (clk_core),
    .clk_cli        (clk_cli),
    .clk_ring       (1'b0),
    .clk_shift      (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_cli_n      (rst_cli_n),
    .rst_ring_n     (1'b0),
    .cli_rx_block   ('0),
    .cli_rx_valid   (1'b0),
    .cli_rx_tag     ('0),
    .cli_tx_block   (cli_tx_block),
    .cli_tx_valid   (cli_tx_valid),
    .cli_tx_tag     (cli_tx_tag),
    .line_tx_data   (),
    .line_tx_valid  (),
    .line_tx_tag    (),
    .line_tx_req    ('0),
    .line_rx_data   ('0),
    .line_rx_valid  (1'b0),
    .line_rx_tag    ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_node_id   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_in        ('0),
    .scan_out       (),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // With +core_stopped, clk_core never runs and rst_core_n stays low, as while
  // the line PLL is unlocked
  always #0.4706 if (!core_stopped) clk_core = !clk_core;
  always #0.77575 clk_cli = !clk_cli;

  // Every block leaves known, and as Local Fault: no client has a line in SYNC,
  // and with +core_stopped the core stays in reset
  always @(negedge clk_cli) begin
    if (checking) begin
      blocks++;
      if ($isunknown({cli_tx_block, cli_tx_valid, cli_tx_tag})) begin
        if (failures < 5) begin
          $error("cli_tx_block %b tag %b valid %b is unknown at %0.3f ns", cli_tx_block, cli_tx_tag,
            cli_tx_valid, $realtime);
        end
        failures++;
      end else if (cli_tx_block !== LF_BLOCK) begin
        if (failures < 5) begin
          $error("cli_tx_block %h for client %0d is not Local Fault at %0.3f ns", cli_tx_block,
            cli_tx_tag, $realtime);
        end
        failures++;
      end
    end
  end

  initial begin
    core_stopped = $test$plusargs("core_stopped");

    // Resets go from unknown straight to low
    rst_core_n = 1'b0;
    rst_cli_n = 1'b0;
    #(RESET_NS);
    rst_cli_n = 1'b1;
    if (!core_stopped) begin
      rst_core_n = 1'b1;
    end

    #(SETTLE_NS) checking = 1'b1;
    #(CHECK_NS) checking = 1'b0;

    $display("resets held %0.0f ns%s, %0d client blocks checked from %0.0f ns after release",
      RESET_NS, core_stopped ? ", clk_core stopped and rst_core_n held low" : "", blocks, SETTLE_NS);
    if (failures > 0) begin
      $fatal(1, "LF RESET X FAIL (%0d blocks)", failures);
    end
    $display("LF RESET X PASS");
    $finish;
  end

endmodule
