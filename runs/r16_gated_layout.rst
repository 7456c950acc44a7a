First layout of the gated design
================================

r16 took the gated RTL of commit baa3811 through synthesis and the whole
flow to the final database with the routed-design ECO (``make synth`` and
``make eco``, 4 threads, about 12 minutes), ran our own checks and the
whole sign-off run on it. Synthesis gave 58,976 cells, 17,058 of them
registers, against 68,859 and 17,052 for release 1.2: the gated banks lost
their hold multiplexers. The floorplan step sized the die from that
netlist at 54% to 216.810 x 144.450 um (31,318 um2, against 32,575 um2 for
release 1.2), with 294 spare cells in 42 groups counted in.

The enable duty of every gate in the specification (*Clock gating*) comes
from the workload run of the gate bench on this RTL (``make gate-bench
GATE_DUTY=1``, summed by ``flow/report/gate_duty.py``): 335 gate instances
in 65 bank classes.

The flow's last report read +27.2 ps of setup at SS and +15.2 ps of hold at
FF. Sign-off read the same to within a few ps:

::

    PASS  slack        69 of 69 items passed, 734 s
    PASS  power        5 of 5 items passed, 943 s
    ERROR rtl          0 of 1 items passed, 987 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       11 of 18 items passed, 0 s
    SIGNOFF FAIL lumbyn_gfp (not signed off): 27 passed; failed: rtl, record; ...

The power fell from 71.38 to 37.32 mW (stores 19.09, flip-flops 6.83, clock
trees 6.74, logic 4.66), under the specification's 50 mW, against an
estimate of about 41 mW in the specification (*Clock gating*). The record
check failed because runs/signoff.csv still held release 1.2's figures.

The RTL check failed on its own reading of the RTL. The gated units hold 46
arrays of entries or per-client state whose elements are written under
different gated clocks. The reading that the check uses keeps such an
unpacked array as one memory, and its memory mapping refuses a memory whose
write ports have different clocks, so 46 memory cells were left with no
cells to map to. Synthesis had no trouble with them. We declared those
arrays as packed vectors, which that reading takes as plain registers, and
the gate bench passed again on all twelve runs (commit c16bdcb). A reading
of the packed RTL with the check's own script left no memory.

The coverage fell a little (lines 99.52%, branches 98.26%, against 99.62%
and 98.49% for release 1.2), mainly because the carry into the high half of the
split counters is never reached in a bench run. That branch is now excluded
with its reason, and ``make counter-check`` covers it through eight wraps.
Mutants: 27 of 30 and 19 of 20 were caught (both bars passed). The four
survivors are an encoder lane flag, a bit of the builder's descriptor entry,
a bound in the hunt's area mask, and a bit of a counter's high half, which
no short run reaches.

Our own checks on r16, before the fix:

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Scan flush, 16 chains                       pass
Four-state reset, synthesized and routed    pass
OCC pulses, synthesized and routed          pass
Clock report, extracted, SS and FF          clk_core 301.9 / 189.6 ps, skew 25.5 / 21.9 ps;
                                            clk_cli 230.2 / 141.0 ps, skew 8.1 / 10.0 ps
Hold list, each mode alone at FF            no endpoint under 10 ps
Workload on the routed netlist              pass, latency 11,315 ps
Utilization, SLVT, layers                   58.1% routed, 4.1% SLVT, nothing above M7
Equivalence of the placed netlist           not run: the disk filled during the run
==========================================  ==========================================

The first sign-off run on this layout stopped when the disk filled with
build folders of earlier sessions, and was run again after they were
removed. The equivalence run of our own checks stopped with it and was
not repeated on r16, because the packed RTL gave a new netlist.
