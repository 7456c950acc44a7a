First placement at 1.0625 GHz
=============================

r03 takes the r02 netlist (e9396a7) through the floorplan, scan swap, power
grid, global placement with the chains stitched by location, and detailed
placement with repair, at four threads. The floorplan script sized the core
from 54% starting utilization as a 1.5:1 rectangle, counting each flip-flop at
its scan-cell area; the outline of this run was not kept (r04 records the
current one). After repair the placed utilization is 55.7%.

Timing was read on the placed database at the slow corner for each mode with
``make placed-timing`` (ideal clocks, 5% OCV, the specification's
uncertainties, wires estimated from placement):

=========  ==========  ==========  ==========  ==========
Mode       clk_core    clk_cli     clk_ring    clk_shift
=========  ==========  ==========  ==========  ==========
func       -32.0       +265.1      +1,359.4    +9,508.7
shift      +501.8      +1,098.4    n/a         +3,633.8
capture    -32.0       +265.1      n/a         +3,727.5
=========  ==========  ==========  ==========  ==========

These are worst setup slacks in ps. The worst hold is +10.2 ps (capture,
clk_core). clk_core misses by 32 ps, 3.4% of its period, within the 47 ps
allowed at this stage; clk_cli meets with margin. clk_ring has no sinks in
shift and capture, where the ring domain runs on clk_shift. The flow's own
report gives clk_core a minimum period of 973 ps. The individual worst paths
of this run were not kept; r04 records them.

Not run at this stage: clock trees, routing, extraction, and any check at the
fast or typical corner beyond the flow's own hold repair.
