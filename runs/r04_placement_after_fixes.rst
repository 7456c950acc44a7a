Placement after the packer and scan fixes
=========================================

r04 rebuilds synthesis and placement at commit 8249ac7, after three changes
that earlier runs had exposed:

* The packer's scrambler-state gather wrote a byte at a place chosen by its
  rank. The RTL reader of the mutation check turned that into zeros, so every
  bench run failed on the Yosys-read RTL while Verilator passed. A
  differential run of the packer against its Yosys-read twin found the first
  mismatch at cycle 14 (``by_rank`` 001452b500000000 against zero). The bytes
  are now gathered at constant places, and the whole Yosys-read design passes
  all eleven runs.
* The scan swap had taken the OCC's scan_en synchronizer into chains 7 and
  14. The OCC netlist check saw 39 to 65 capture pulses where one or two were
  loaded. The OCC's registers now stay off the chains.
* The deframer counts and the parser's frame end changed (the errors run).

Figures (synthesis, then ``make placed-timing``, ``make netlist-checks``):

=====================================  ============  ============
Figure                                 r03           r04
=====================================  ============  ============
Synthesized cells                      67,509        68,859
Placed cells                           about 76,000  72,485
Utilization after placement            55.7%         55.5%
SLVT share, placed                     not measured  2.2%
clk_core setup, func and capture       -32.0 ps      +36.5 ps
clk_cli worst setup, func              +265.1 ps     +327.6 ps
Worst hold, any mode                   +10.2 ps      +8.4 ps
=====================================  ============  ============

The worst clk_core path now runs from an ingress FIFO's output register into
the builder's core-header register (the cHEC of the frame length). Every mode
meets setup at the slow corner with ideal clocks.

The netlist checks pass on the placed netlist: all 16 chains flush, with
lengths 1,143 to 1,169 (core), 1,012 to 1,035 (client) and 188 (ring, with
the two OCC count registers), 17,034 flip-flops in all; no control output is
unknown after reset in four-state simulation of the synthesized and placed
netlists; each OCC gives exactly its loaded one or two capture pulses and
none leak during shift. Each of these checks was also run on a bad input
(``make scan-check-fault``, ``reset-check-fault``, ``occ-check-fault``) and
reported the failure.
