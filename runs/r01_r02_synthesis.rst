Trial synthesis and the choice of FIFO_DEPTH
============================================

Both runs synthesize the full RTL flat at the slow corner (LVT, RVT and SLVT
cells, the func constraints) with registers kept as written. r01 ran on the RTL
as it stood at d0b5a53 with FIFO_DEPTH 8; r02 ran on e9396a7 with FIFO_DEPTH 6.

============================  =========  =========  ===========
Unit                          r01 (8)    r02 (6)    Plan
============================  =========  =========  ===========
cdc_fifo, 8 instances         19,171     15,328     10,400
dmp_deframer                  12,632     12,776     5,800
map_builder, 4 instances      11,663     12,032     4,800
map_packer                    8,170      8,058      6,500
dmp_hunt                      4,650      4,685      3,500
gfp_store, 8 instances        4,493      4,447      1,600
gfp_counters, 2 instances     4,457      4,472      2,500
dmp_reader                    2,031      2,050      2,000
dmp_encoder                   1,372      1,375      4,000
map_parser                    1,373      1,325      1,500
Rest                          952        961
Total                         70,964     67,509     46,000
============================  =========  =========  ===========

The design is about 40% over the plan before scan and repair. The excess sits
in storage built from flip-flops: each crossing FIFO entry is 72 bits with a
mux per bit (ASAP7 has no enable flip-flop), and each client keeps 32
descriptors in both directions, because the store can hold 28 shortest frames.
FIFO_DEPTH at its smallest accepted value, 6, comes nearest the planned 50,000
cells, and we took it. We did not cut function or pad to reach a size, so the
figure stands at 67,509 cells. The ceiling in the limits is 100,000 and the
synthesized netlist may hold 1.5 times that.

SLVT is 2,344 cells (3.5%) in r02, against the 28% limit. The worst path at
synthesis is a 32-bit counter increment in the clk_core counters; the tool's
own layout estimate meets 941 ps with 3 ps to spare, while ideal clocks with
wires from fan-out and no repair give -277 ps.
