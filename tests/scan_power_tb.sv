// Activity of scan shift or of one at-speed capture in the netlist, dumped for power analysis
`timescale 1ns/1ps

module scan_power_tb;

  localparam int CHAINS = 16;
  localparam int OCC_CHAIN = CHAINS - 1;
  localparam int MARK_BITS = 64;
  localparam real EDGE_CLEARANCE_NS = 0.1;
  localparam real EARLY_START_NS = 0.001;
  localparam real TIME_TOLERANCE_NS = 0.0005;

  logic         clk_core = 1'b0;
  logic         clk_cli = 1'b0;
  logic         clk_shift = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [65:0]  cli_rx_block = '0;
  logic         cli_rx_valid = 1'b0;
  logic [1:0]   cli_rx_tag = '0;
  logic [3:0]   line_tx_req = '0;
  logic [63:0]  line_rx_data = '0;
  logic         line_rx_valid = 1'b0;
  logic [1:0]   line_rx_tag = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic [3:0]   ring_node_id = '0;
  logic         window_end = 1'b0;

  lumbyn_gfp dut (
    .clk_core       (clk_core),
    .clk_cli        (clk_cli),
    .clk_ring       (1'b0),
    .clk_shift      (clk_shift),
    .rst_core_n     (1'b1),
    .rst_cli_n      (1'b1),
    .rst_ring_n     (1'b1),
    .cli_rx_block   (cli_rx_block),
    .cli_rx_valid   (cli_rx_valid),
    .cli_rx_tag     (cli_rx_tag),
    .cli_tx_block   (),
    .cli_tx_valid   (),
    .cli_tx_tag     (),
    .line_tx_data   (),
    .line_tx_valid  (),
    .line_tx_tag    (),
    .line_tx_req    (line_tx_req),
    .line_rx_data   (line_rx_data),
    .line_rx_valid  (line_rx_valid),
    .line_rx_tag    (line_rx_tag),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_node_id   (ring_node_id),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Both fast clocks run free, as from the tester's references, and the OCCs decide what passes.
  always #0.4706 clk_core = !clk_core;
  always #0.77575 clk_cli = !clk_cli;

  // Fast clock edges at the pins and at the OCC outputs
  wire core_clock = dut.\u_occ_core.u_mux .Y;
  wire cli_clock = dut.\u_occ_cli.u_mux .Y;

  realtime core_rise [$];
  realtime cli_rise [$];
  realtime core_pulses [$];
  realtime cli_pulses [$];
  int      shift_edges = 0;

  always @(posedge clk_core) core_rise.push_back($realtime);
  always @(posedge clk_cli) cli_rise.push_back($realtime);
  always @(posedge core_clock) core_pulses.push_back($realtime);
  always @(posedge cli_clock) cli_pulses.push_back($realtime);
  always @(posedge clk_shift) shift_edges++;

  // Ports other than the scan ports hold one random value each, as a pattern sets them
  task automatic drive_inputs();
    cli_rx_block = {$urandom, $urandom, $urandom};
    cli_rx_valid = 1'($urandom);
    cli_rx_tag = 2'($urandom);
    line_tx_req = 4'($urandom);
    line_rx_data = {$urandom, $urandom};
    line_rx_valid = 1'($urandom);
    line_rx_tag = 2'($urandom);
    ring_in_valid = 1'($urandom);
    ring_in_data = 16'($urandom);
    ring_node_id = 4'($urandom);
  endtask

  // The stores hold random words, as after power-up
  task automatic fill_stores();
    for (int address = 0; address < 256; address++) begin
      dut.\u_ing[0].u_store.u_sram.u_ram .storage[address] = {$urandom, $urandom};
      dut.\u_ing[1].u_store.u_sram.u_ram .storage[address] = {$urandom, $urandom};
      dut.\u_ing[2].u_store.u_sram.u_ram .storage[address] = {$urandom, $urandom};
      dut.\u_ing[3].u_store.u_sram.u_ram .storage[address] = {$urandom, $urandom};
      dut.\u_egr[0].u_store.u_sram.u_ram .storage[address] = {$urandom, $urandom};
      dut.\u_egr[1].u_store.u_sram.u_ram .storage[address] = {$urandom, $urandom};
      dut.\u_egr[2].u_store.u_sram.u_ram .storage[address] = {$urandom, $urandom};
      dut.\u_egr[3].u_store.u_sram.u_ram .storage[address] = {$urandom, $urandom};
    end
  endtask

  task automatic shift_once(logic [15:0] bits);
    scan_in = bits;
    #5 clk_shift = 1'b1;
    #5 clk_shift = 1'b0;
  endtask

  // The next rising edge of a free clock after now, from its last two edges
  function automatic realtime next_rise(realtime rises [$]);
    realtime period = rises[rises.size() - 1] - rises[rises.size() - 2];
    return rises[rises.size() - 1] + period;
  endfunction

  function automatic realtime clock_period(realtime rises [$]);
    return rises[rises.size() - 1] - rises[rises.size() - 2];
  endfunction

  bit   sent [CHAINS][$];
  logic received [CHAINS][$];

  // Length of a chain, from the delay at which its last MARK_BITS outputs repeat its input, or 0
  function automatic int chain_length(int chain);
    int shifts = received[chain].size();
    for (int delay = 0; delay <= shifts - MARK_BITS; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit found = 1'b1;
        for (int shift = shifts - MARK_BITS; shift < shifts; shift++) begin
          if (received[chain][shift] !== (sent[chain][shift - delay] ^ 1'(invert))) begin
            found = 1'b0;
            break;
          end
        end
        if (found) begin
          return delay + 1;
        end
      end
    end
    return 0;
  endfunction

  initial begin
    string   mode;
    string   activity_file;
    int      fill_shifts;
    int      measure_shifts;
    int      longest;
    int      failures;
    realtime window_start;
    realtime window_stop;

    mode = "shift";
    activity_file = "scan_power.vcd";
    fill_shifts = 1600;
    measure_shifts = 400;
    longest = 0;
    failures = 0;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("activity=%s", activity_file));
    void'($value$plusargs("fill_shifts=%d", fill_shifts));
    void'($value$plusargs("measure_shifts=%d", measure_shifts));
    if (mode != "shift" && mode != "capture") begin
      $fatal(1, "+mode=%s: give shift or capture", mode);
    end
    fill_stores();
    drive_inputs();

    // Test mode, then shift mode
    #20 test_mode = 1'b1;
    #20 scan_en = 1'b1;
    #20;

    // Fill every chain with random bits, and see that each is full
    for (int shift = 0; shift < fill_shifts; shift++) begin
      logic [15:0] bits;
      bits = 16'($urandom);
      if (mode == "capture" && shift >= fill_shifts - 2) begin
        bits[OCC_CHAIN] = 1'b1;
      end
      shift_once(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(bits[chain]);
        received[chain].push_back(scan_out[chain]);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = chain_length(chain);
      if (length == 0) begin
        $error("chain %0d is longer than %0d shifts", chain, fill_shifts - MARK_BITS);
        failures++;
      end
      longest = length > longest ? length : longest;
    end
    $display("longest chain %0d flip-flops, filled with %0d shifts", longest, fill_shifts);

    if (mode == "shift") begin
      // Whole shift cycles, each from a quiet point 2.5 ns after scan_in changes
      scan_in = 16'($urandom);
      #2.5;
      window_start = $realtime;
      $dumpfile(activity_file);
      $dumpvars(0, dut, window_end);
      core_pulses.delete();
      cli_pulses.delete();
      shift_edges = 0;
      #2.5 clk_shift = 1'b1;
      #5 clk_shift = 1'b0;
      for (int shift = 1; shift < measure_shifts; shift++) begin
        shift_once(16'($urandom));
      end
      scan_in = 16'($urandom);
      #2.5;
      window_stop = $realtime;
      if (core_pulses.size() != shift_edges || cli_pulses.size() != shift_edges) begin
        $error("%0d shift edges, but %0d core and %0d client edges at the OCC outputs",
          shift_edges, core_pulses.size(), cli_pulses.size());
        failures++;
      end
    end else begin
      realtime core_first;
      realtime cli_first;
      realtime core_period;
      realtime cli_period;
      realtime last_pulse;

      // Lower scan_en at least EDGE_CLEARANCE_NS from any rising edge of either fast clock
      #10;
      forever begin
        @(posedge clk_core);
        #0.2;
        if (next_rise(cli_rise) - $realtime > EDGE_CLEARANCE_NS
            && $realtime - cli_rise[cli_rise.size() - 1] > EDGE_CLEARANCE_NS) begin
          break;
        end
      end
      core_pulses.delete();
      cli_pulses.delete();
      scan_en = 1'b0;

      // Each OCC passes its two pulses on the 4th and 5th rising edges of its clock after the fall
      core_period = clock_period(core_rise);
      cli_period = clock_period(cli_rise);
      core_first = next_rise(core_rise) + 3 * core_period;
      cli_first = next_rise(cli_rise) + 3 * cli_period;
      last_pulse = core_first + core_period > cli_first + cli_period ? core_first + core_period : cli_first + cli_period;
      window_start = (core_first < cli_first ? core_first : cli_first) - EARLY_START_NS;
      window_stop = last_pulse + core_period;

      #(window_start - $realtime);
      $dumpfile(activity_file);
      $dumpvars(0, dut, window_end);
      #(window_stop - $realtime);

      if (core_pulses.size() != 2 || cli_pulses.size() != 2) begin
        $error("capture gave %0d core and %0d client pulses, not 2 and 2", core_pulses.size(), cli_pulses.size());
        failures++;
      end else if (core_pulses[0] - core_first > TIME_TOLERANCE_NS || core_first - core_pulses[0] > TIME_TOLERANCE_NS
          || cli_pulses[0] - cli_first > TIME_TOLERANCE_NS || cli_first - cli_pulses[0] > TIME_TOLERANCE_NS) begin
        $error("first pulses at %.3f ns (core) and %.3f ns (client), expected at %.3f and %.3f",
          core_pulses[0], cli_pulses[0], core_first, cli_first);
        failures++;
      end
      $display("core pulses at %.3f and %.3f ns, client pulses at %.3f and %.3f ns",
        core_pulses[0], core_pulses[1], cli_pulses[0], cli_pulses[1]);
    end

    // A last change marks the end of the window in the dump
    window_end = 1'b1;
    $display("WINDOW %s from %.3f ns to %.3f ns, %.3f ns", mode, window_start, window_stop, window_stop - window_start);
    if (failures > 0) begin
      $fatal(1, "SCAN POWER FAIL");
    end
    $display("SCAN POWER PASS");
    $finish;
  end

endmodule
