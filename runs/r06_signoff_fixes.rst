Second routed design and the whole sign-off run on it
=====================================================

r06 redoes the trees, routing and GDS of r05 at commit af83ddf, after the
store clock buffers were renamed apart from their nets and after two fixes
that the first whole sign-off run asked for: a buffer behind each scan_out
gate, and a repair of the test_mode and scan_en nets with their case analysis
lifted. The flow's final report (extracted, setup at SS, hold at FF, ps):

=========  ==========  ==========
Clock      Setup       Hold
=========  ==========  ==========
clk_core   +76.9       +15.4
clk_cli    +294.9      +15.9
clk_ring   +1,270.3    +16.6
clk_shift  +9,220.4    +86.3
=========  ==========  ==========

Shift and capture meet too. ``make clock-report`` gives an insertion of
294.3 ps for clk_core and 208.0 ps for clk_cli at SS (187.2 and 125.7 ps at
FF), with skews of 17.6 and 3.0 ps. ``make design-figures`` gives 56.9%
utilization, SLVT at 3.5% of 76,504 cells and no signal net above M7. The
netlist checks pass: 16 chains flushed (17,034 flip-flops), no unknown control
output after reset, one and two capture pulses on both OCCs and none in
shift, and the workload on the routed netlist with a latency of 11,315 ps.

The whole sign-off run on r06 (``signoff run ... --record``) passed lock,
design, bench, coverage, mutants, size, equiv, placement, grid, macros, LVS,
parasitics, corners, slack (69 of 69 items: setup, hold, recovery, removal,
gating and pulse width in func, shift and capture at SS, TT and FF), rtl,
gatesim, routing, DRC, power, clocks, sdc, constrained and exceptions. It
failed four checks:

* structure: two drivers on scan_out[15]. The RTL's own gate on that port kept
  driving a net of the port's name beside the new gate.
* electrical: the scan_out buffers had been removed again by global placement,
  whose own port buffering passes over outputs held at 0; and 14 pins on the
  test_mode and scan_en nets were still over the 320 ps slew limit at SS
  (worst 374 ps), because the ports themselves had no buffer.
* crossings: no crossing was listed yet. The drafts of the first run gave the
  schemes, now written into the configuration with their reasons.
* ir: 6.5% on VDD and 6.7% on VSS against 3%, worst beside the middle stores,
  with one feed point a bump. The next run feeds each bump over its pad.
