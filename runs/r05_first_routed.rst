First routed design and the first whole sign-off run
=====================================================

r05 takes the r04 netlist (68,859 cells, commit e6aa501 for the RTL) through
clock trees, repair, routing, fill and the GDS at commit e850540, with six
threads. Trees are built from each OCC output with SLVT buffers, a skew bound
of 60 ps and clock wires estimated on M5; the eight SRAM clock pins are hung
on the register tree afterwards. The SDC is read again once the trees exist,
setup and hold are repaired in func, and hold again in shift and capture,
which the flow's own SDC would not have shown.

The flow's final report, with parasitics extracted from the routed design
(setup at the slow corner, hold at the fast corner, ps):

=========  ==========  ==========  ===============
Clock      Setup       Hold        Failing
=========  ==========  ==========  ===============
clk_core   +27.3       +13.5       0
clk_cli    +322.3      +16.0       0
clk_ring   +1,282.3    +16.4       0
clk_shift  +9,247.8    +90.7       0
=========  ==========  ==========  ===============

Shift and capture meet too (worst hold +13.5 ps in each). Global routing
overflowed by 35 tracks at first and ended with none; the router reported no
DRC marker and no antenna violation. 3,311 hold buffers were inserted over
the stages. The GDS was written; the stores have no layout in the kit, so the
GDS keeps each as an empty cell of its own name, placed as in the DEF.

Our own reports on the routed database (``make clock-report``,
``make design-figures``; delays from placement estimates, not extraction):

=============================  ==================  ==================
Figure                         SS                  FF
=============================  ==================  ==================
clk_core insertion, skew       294.3 ps, 17.7 ps   187.2 ps, 17.2 ps
clk_cli insertion, skew        207.8 ps, 3.0 ps    125.6 ps, 4.2 ps
=============================  ==================  ==================

Utilization is 56.8% of the core with 76,536 cells, SLVT 3.0% of them, and
no signal net is routed above M7.

The workload run of the testbench on the routed netlist (cells without
delays, ``make netlist-latency``) passes and prints a latency of 11,315 ps
over 17 frames with a free slot.

The first whole sign-off run on this layout stopped in every check that reads
the final netlist: the buffer that hangs each store on the clock tree had the
same name as its net (``store_clock_51603``), and the netlist reader refused
it. Placement, grid and LVS passed. The buffer and net now have names of their
own (commit after e850540), and r06 redoes the trees, routing and GDS.
