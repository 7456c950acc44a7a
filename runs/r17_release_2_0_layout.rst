Release 2.0 layout: packed arrays, sign-off run with its figures recorded
=========================================================================

r17 took commit c16bdcb (the gated RTL with its per-entry arrays declared
packed) through synthesis and the flow to the final database (``make
synth``, ``make eco``, 4 threads), ran our own checks and the whole
sign-off run with ``--record``. Synthesis gave 59,025 cells, 17,058 of them
registers. The die stayed at 216.810 x 144.450 um, and the spare cells came
out in the same places as in r16.

The packed declarations moved the netlist: the flow's last report read
+47.0 ps of setup at SS, against +27.2 ps in r16, and sign-off read +52.3
ps, on a path from a builder's descriptor to the packer's word count. The
32-bit counter increment of release 1.2 no longer shows among the worst
paths.

::

    PASS  slack        69 of 69 items passed, 628 s
    PASS  power        5 of 5 items passed, 1119 s
    PASS  ir           2 of 2 items passed, 1263 s
    PASS  drc          3 of 3 items passed, 1484 s
    PASS  gatesim      24 of 24 items passed, 1523 s
    PASS  mutants      2 of 2 items passed, 1576 s
    FAIL  rtl          5 of 6 items passed, 1625 s
            fail registers: 72 of 17091 registers' next states differ from the RTL: u_deframer.gp_full[0], ...
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lumbyn_gfp (not signed off): 27 passed; failed: rtl; ...

================================  ==============  ==============
Figure                            Release 1.2     r17
================================  ==============  ==============
power_mw                          71.38           37.31
macro_power_mw                    36.10           19.09
sequential_power_mw               21.14           6.81
clock_power_mw                    8.44            6.69
combinational_power_mw            5.70            4.72
setup_slack_ns (SS)               +0.0234         +0.0523
hold_slack_ns (FF)                +0.0160         +0.0141
ir_drop_pct                       1.91            0.79
synth_cells                       68,263          59,025
die_area_um2                      32,575          31,318
lines_percent, branches_percent   99.62, 98.49    99.52, 98.26
mutants, control mutants          30/30, 20/20    30/30, 20/20
================================  ==============  ==============

The RTL check now failed on 72 registers of the deframer's packing stages
(``gp_full``, ``pk_data[63:16]``, ``pk_last``, ``pk_thend``), with six bits
of ``gp_shift`` undecided. These are the registers that read the unpacked
lane arrays ``gp_full`` and ``gp_shift`` and the registers fed from them,
now written under a gated clock, while the lanes that no move reaches
(``pk_data[15:0]``) passed. The gate bench, the sign-off bench and every
gate-level run pass, and our equivalence run proves the final netlist equal
to the RTL at its outputs. The unpacked lane arrays were the cause. With
``gp_lane``, ``gp_shift`` and ``gp_full`` and the packing network's arrays
declared packed, the RTL check passed on a placed layout of the changed RTL
(6 of 6 items, every point proved, ``--only rtl`` with its own ``--out``).
A trial that kept the arrays and listed the 72 registers as retimed passed
too, with six points resting on random cycles, so we took the packed
declarations, which need no exception. Run r18 is the layout of that RTL.

Our own checks on r17:

==========================================  ==============================================
Check                                       Result
==========================================  ==============================================
Equivalence of the final netlist            EQUIVALENT (exit 0), scan_en held at 0
Scan flush, 16 chains                       pass
Four-state reset, synthesized and routed    pass
OCC pulses, synthesized and routed          pass
Clock report, extracted, SS and FF          clk_core 312.1 / 194.7 ps, skew 29.1 / 24.6 ps;
                                            clk_cli 228.6 / 140.4 ps, skew 10.2 / 11.3 ps
Hold list, each mode alone at FF            no endpoint under 10 ps in func, shift or capture
Workload on the routed netlist              pass, latency 11,315 ps
Capture-mode exceptions                     every exception classed, no same-clock path untimed
Ring ports, SS and FF, every mode           setup +3,892.5 ps, hold +32.0 ps at worst
Utilization, SLVT, layers                   58.2% routed, 3.8% SLVT, nothing above M7
Outline against release 1.2                 pin order, ring pairs, store rows and bump
                                            lattice kept; die, core and coordinates moved
==========================================  ==============================================

Power and drop in the test modes, and the store and bump studies, on the
layout and power table of this run (estimates from our own scripts):

==========================  ==========  =====================  ===========================
Case                        Power (mW)  Static drop            Run
==========================  ==========  =====================  ===========================
Shift, gates open           22.4        VDD 0.56%, VSS 0.61%   ``make test-power``
One capture                 29.6        VDD 0.87%, VSS 0.92%   ``make test-power``
Stores at exactly 1.5 mW                VDD 0.65%, VSS 0.65%   ``make ir-stores``
Bump lattice shifted        37.3        worst VDD 1.11%,       ``make ir-offsets``, dx and
                                        VSS 0.93%              dy of 0 to 30 um
==========================  ==========  =====================  ===========================
