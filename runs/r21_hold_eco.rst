Release 2.0 layout with release 1.2's hold: the routed-design ECO at a wider margin
===================================================================================

Release 1.2 held +16.0 ps of hold at FF, and the specification's release 2.0
holds every target of release 1.2 at its level or better. The layout of r18
(commit bc8c31b) signed off with +12.8 ps of hold at FF in shift, from
``scan_in[14]`` to ``u_ring.core_snap_sel[0]``, and +14.2 ps in func and
capture, on scan paths between gated FIFO entries. r21 raises that hold in
the routed-design ECO alone (``make eco``). The RTL, the constraints and every
stage before the ECO are unchanged, and the ECO's input database was r18's
byte for byte (md5 of ``5_4_eco_in.odb`` equal).

Cause
-----

The ECO repaired hold in shift to 13 ps, with both corners loaded in one
session and the flow's own extraction. Against sign-off at FF (run r20, on
r18's layout):

* register paths read within -9.3 and +5.2 ps of sign-off, 288 of 14,343
  endpoints more than 2 ps better than sign-off;
* port paths in shift read 2.0 to 12.9 ps better, 7.3 ps on average, because
  with both corners loaded the reference pin of a port's input delay carries
  a latency that mixes the corners;
* our own timer with sign-off's parasitics and one corner read no endpoint
  more than 0.7 ps better than sign-off, so the rest is the extraction.

Change
------

* ``flow/eco.mk`` (new, so that the ECO's settings redo the ECO and not the
  flow): ``ECO_HOLD_MARGIN`` from 13 to 19 ps (16 ps and 3 ps for the
  extraction), and ``ECO_PORT_HOLD_GUARD`` of 10 ps.
* ``flow/eco.tcl``: in the repair session only, the minimum input delay of
  the data and scan inputs (177 ports) stands 10 ps earlier than the
  constraint. The written constraints are unchanged.

A first form of the guard took every input, the resets, ``test_mode`` and
``scan_en`` included. Sign-off's hold was then +17.7 ps as below, but the
repair had made a buffer on ``rst_core_n`` into a 100 ps delay cell, and the
worst setup in func became +31.5 ps, from ``rst_core_n`` to
``u_ing[0].u_builder.committed[8]``, against +41.3 ps in r18. That run was
stopped after its timing checks. With the resets and test controls left out
of the guard, the setup came back to r18's.

ECO
---

=============================  ==============  ==============
                               r18             r21
=============================  ==============  ==============
Endpoints under the margin     23              2,703
Hold buffers inserted          1,768           4,401
Cells resized                  385             905
Nets routed again              4,182           10,444
Detailed route violations      0               0
Utilization after the ECO      58.5%           59.0%
ECO's own worst hold, FF       +15.7 ps        +19.0 ps
=============================  ==============  ==============

The whole ECO stage with its finishing steps and GDS took 1 min 16 s.

Sign-off
--------

``signoff run signoff/lumbyn_gfp.toml -j 8 --record`` on the new layout ended
in SIGNOFF PASS, 28 passed, in 27 min 47 s (excerpt in
``runs/signoff_r21.txt``):

==============================  =============  =============
Figure                          r18            r21
==============================  =============  =============
hold_slack_ns (FF)              +0.0128        +0.0177
setup_slack_ns (SS)             +0.0413        +0.0413
power_mw                        37.22          37.29
macro_power_mw                  19.09          19.09
sequential_power_mw             6.82           6.81
clock_power_mw                  6.56           6.56
combinational_power_mw          4.75           4.83
ir_drop_pct                     1.125          1.126
placed cells                    71,680         74,313
cell_area_um2                   11,567.8       11,721.4
wire_length_um                  414,883        416,511
==============================  =============  =============

Hold at FF is +17.7 ps in func, shift and capture, on the scan path from
``u_egr[3].u_fifo.mem[275]`` to ``u_egr[2].u_fifo.mem[194]``; one endpoint
in each mode is under 18 ps and none under 16 ps. The worst setup is r18's
path into ``u_reader.start_words[15]``. Final DEF md5 ab998dfa, GDS SHA-256
d56f6cc9c28f4a2b6f53592f1a71128d3a699e0440f8b25a2a4411a5568add43.

Our own checks
--------------

==========================================  ==============================================
Check                                       Result
==========================================  ==============================================
Equivalence of the final netlist            EQUIVALENT (exit 0), scan_en held at 0
Feed points from the final DEF              equal to ``signoff/power_sources.toml``
Scan flush, 16 chains                       pass
Four-state reset, synthesized and routed    pass
OCC pulses, synthesized and routed          pass, gated sinks included
Workload on the routed netlist              pass, latency 11,315 ps
Clock report, extracted, SS and FF          clk_core 312.6 / 193.3 ps, skew 31.7 / 22.6 ps;
                                            clk_cli 230.9 / 138.7 ps, skew 19.8 / 17.4 ps
Hold list, each mode and corner alone       no endpoint under 10 ps; worst +19.0 ps by our
                                            own timing in every mode
Capture-mode exceptions                     every exception classed, no same-clock path untimed
Ring ports, SS and FF, every mode           setup +3,867.0 ps, hold +33.1 ps at worst
Utilization, SLVT, layers                   58.8%, 2.9% SLVT (2,126 of 74,313), nothing
                                            above M7
==========================================  ==============================================

Studies on r21's layout
-----------------------

Estimates from our own scripts, on the layout, parasitics and power table
of r21's sign-off run, as r20 ran them on r18's:

====================================  ==========  ==============================
Case                                  Power (mW)  Static drop
====================================  ==========  ==============================
Shift, ``make test-power``            22.374      VDD 0.56%, VSS 0.61%
One capture, ``make test-power``      30.714      VDD 0.80%, VSS 0.93%
Stores at 1.5 mW, ``make ir-stores``  30.20       VDD 0.77%, VSS 1.11%
Bump lattice shifted, dx 0 to 30 um,  37.29       worst VDD 1.06% (dx 30, dy 10
dy 0 to 30 um, ``make ir-offsets``                um), VSS 1.23% (dx 10, dy 30
                                                  um); 0.77% and 1.13% at dx 0,
                                                  dy 0, as sign-off
====================================  ==========  ==============================

Shift splits into stores 15.235, flip-flops 3.593, clock trees 1.809 and
logic 1.737 mW, and the capture into 19.123, 4.538, 3.650 and 3.403 mW.

drc draws beyond the sign-off run's default draw ran on this layout in r22
(the draws of r19 and r20 belong to r18's layout).
