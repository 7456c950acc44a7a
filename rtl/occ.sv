// On-chip clock controller for one fast clock. The fast leg runs freely in
// functional mode and, in capture, opens for the one or two pulses set by a
// scan-loaded count register when scan_en falls. The shift leg passes
// clk_shift while scan_en is high, and a mux behind the two clock gates picks
// the leg for the mode.
module occ
  import lumbyn_pkg::*;
(
  input  logic clk_fast,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  output logic clk_out
);

  logic two_pulses;
  logic scan_en_fast;
  logic scan_en_last;
  logic scan_en_fell;
  logic [1:0] pulses_left;
  logic [1:0] pulses_next;
  logic gate_open;
  logic fast_enable;
  logic shift_select;
  logic fast_select;
  logic fast_gclk;
  logic shift_gclk;

  // Count register on the scan chain
  always_ff @(posedge clk_shift) begin
    if (scan_en) begin
      two_pulses <= scan_in;
    end
  end

  assign scan_out = two_pulses;

  // scan_en into the fast domain
  sync_cell u_scan_en_sync (
    .clk (clk_fast),
    .d   (scan_en),
    .q   (scan_en_fast)
  );

  assign scan_en_fell = scan_en_last && !scan_en_fast;

  // Pulse counter
  // two_pulses is read here without a synchronizer. It last changed at the
  // final shift edge, and clk_shift stays low until scan_en rises again.
  always_comb begin
    pulses_next = pulses_left;
    if (scan_en_fell) begin
      pulses_next = two_pulses ? 2'd2 : 2'd1;
    end else if (pulses_left != 2'd0) begin
      pulses_next = pulses_left - 2'd1;
    end
  end

  always_ff @(posedge clk_fast or negedge test_mode) begin
    if (!test_mode) begin
      scan_en_last <= 1'b0;
      pulses_left <= 2'd0;
      gate_open <= 1'b1;
    end else begin
      scan_en_last <= scan_en_fast;
      pulses_left <= pulses_next;
      gate_open <= pulses_next != 2'd0;
    end
  end

  // The enable comes straight from a flop, preset while test_mode is low, and
  // settles while the gate latch is closed. A gate held open by logic that is
  // constant under case analysis passes no edge in the timer.
  assign fast_enable = gate_open;

  // Clock legs
  clk_gate u_fast_gate (
    .clk     (clk_fast),
    .en      (fast_enable),
    .test_en (1'b0),
    .gclk    (fast_gclk)
  );

  assign shift_select = test_mode && scan_en;
  assign fast_select = !shift_select;

  clk_gate u_shift_gate (
    .clk     (clk_shift),
    .en      (shift_select),
    .test_en (1'b0),
    .gclk    (shift_gclk)
  );

  // Output mux
  // test_mode must change only while scan_en is low. With scan_en high the
  // select would switch legs at an arbitrary point of a running clock.
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (shift_gclk),
    .A2 (shift_select),
    .B1 (fast_gclk),
    .B2 (fast_select),
    .Y  (clk_out)
  );

endmodule
