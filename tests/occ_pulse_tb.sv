// Capture pulses of both OCCs in the netlist, for each value of their count registers
`timescale 1ns/1ps

module occ_pulse_tb;

  localparam real CAPTURE_NS = 60.0;

  logic        clk_core = 1'b0;
  logic        clk_cli = 1'b0;
  logic        clk_shift = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic        rst_core_n = 1'b1;
  logic        rst_cli_n = 1'b1;
  int          miscount = 0;
  int          failures = 0;

  lumbyn_gfp dut (
    .clk_core       (clk_core),
    .clk_cli        (clk_cli),
    .clk_ring       (1'b0),
    .clk_shift      (clk_shift),
    .rst_core_n     (rst_core_n),
    .rst_cli_n      (rst_cli_n),
    .rst_ring_n     (1'b1),
    .cli_rx_block   ('0),
    .cli_rx_valid   (1'b0),
    .cli_rx_tag     ('0),
    .cli_tx_block   (),
    .cli_tx_valid   (),
    .cli_tx_tag     (),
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
    .scan_in        (scan_in),
    .scan_out       (),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  always #0.4706 clk_core = !clk_core;
  always #0.77575 clk_cli = !clk_cli;

  // OCC outputs, the roots of the two fast trees
  wire core_clock = dut.\u_occ_core.u_mux .Y;
  wire cli_clock = dut.\u_occ_cli.u_mux .Y;

  // A gated sink of each domain: the gate of a counter, which its reset opens.
  // In test mode the reset pins reach the domains directly.
  wire core_gated = dut.\u_core_counters.g_count[0].u_count_gate.g_copy[0].g_cell.u_icg .GCLK;
  wire cli_gated = dut.\u_cli_counters.g_count[0].u_count_gate.g_copy[0].g_cell.u_icg .GCLK;

  int core_edges = 0;
  int cli_edges = 0;
  int core_gated_edges = 0;
  int cli_gated_edges = 0;
  int shift_edges = 0;
  int unknown_edges = 0;

  always @(posedge core_clock) core_edges++;
  always @(posedge cli_clock) cli_edges++;
  always @(posedge core_gated) core_gated_edges++;
  always @(posedge cli_gated) cli_gated_edges++;
  always @(posedge clk_shift) shift_edges++;
  always @(core_clock or cli_clock) begin
    if (test_mode && $isunknown({core_clock, cli_clock})) unknown_edges++;
  end

  task automatic expect_edges(string phase, string name, int counted, int expected);
    $display("%s %s: %0d pulses, expected %0d", phase, name, counted, expected);
    if (counted != expected) begin
      $error("%s OCC gave %0d pulses in %s, not %0d", name, counted, phase, expected);
      failures++;
    end
  endtask

  // Shift the client bit and then the core bit into the head of chain 15, then capture
  task automatic load_and_capture(bit core_two, bit cli_two);
    int core_start;
    int cli_start;
    int shift_start;
    int core_gated_start;
    int cli_gated_start;
    bit [1:0] count_bits = {cli_two, core_two};

    $display("load: core %0d pulses, client %0d pulses", core_two + 1, cli_two + 1);
    core_start = core_edges;
    cli_start = cli_edges;
    shift_start = shift_edges;
    scan_en = 1'b1;
    #20;
    for (int bit_index = 1; bit_index >= 0; bit_index--) begin
      scan_in[15] = count_bits[bit_index];
      #5 clk_shift = 1'b1;
      #5 clk_shift = 1'b0;
    end
    #10;

    // In shift each OCC passes clk_shift alone, so its pulses are the shift pulses
    expect_edges("shift", "clk_core", core_edges - core_start, shift_edges - shift_start);
    expect_edges("shift", "clk_cli", cli_edges - cli_start, shift_edges - shift_start);

    core_start = core_edges;
    cli_start = cli_edges;
    core_gated_start = core_gated_edges;
    cli_gated_start = cli_gated_edges;
    scan_en = 1'b0;
    #(CAPTURE_NS);
    expect_edges("capture", "clk_core", core_edges - core_start, core_two + 1 + miscount);
    expect_edges("capture", "clk_cli", cli_edges - cli_start, cli_two + 1);

    // With the resets held, the counters' gates are open and pass every pulse
    if (!rst_core_n) begin
      expect_edges("capture", "clk_core gated sink", core_gated_edges - core_gated_start, core_two + 1 + miscount);
    end
    if (!rst_cli_n) begin
      expect_edges("capture", "clk_cli gated sink", cli_gated_edges - cli_gated_start, cli_two + 1);
    end
  endtask

  initial begin
    void'($value$plusargs("miscount=%d", miscount));

    #20 test_mode = 1'b1;
    #20;

    load_and_capture(1'b0, 1'b1);
    load_and_capture(1'b1, 1'b0);
    load_and_capture(1'b0, 1'b0);
    load_and_capture(1'b1, 1'b1);

    // The same with both fast domains held in reset, counted at gated sinks too
    rst_core_n = 1'b0;
    rst_cli_n = 1'b0;
    load_and_capture(1'b0, 1'b1);
    load_and_capture(1'b1, 1'b0);

    if (unknown_edges > 0) begin
      $error("an OCC output was unknown %0d times in test mode", unknown_edges);
      failures++;
    end
    if (failures > 0) begin
      $fatal(1, "OCC PULSE FAIL");
    end
    $display("OCC PULSE PASS");
    $finish;
  end

endmodule
