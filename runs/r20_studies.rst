Release 2.0 layout: one-corner hold list, test-mode and bump studies, drc draws
===============================================================================

r20 is a set of runs on the final database and sign-off run of r18, the
layout of release 2.0 (final DEF md5 ce4e8fdb, GDS SHA-256
461a3b6da61ca7fe95470ceb262c39d25b32afe9c8126b840b8e597fd9d0c2a8), made
after the release commit bc8c31b. No design file and no layout changed. The
scripts are those of commits 4e7e97d (hold list) and 3f2be82 (test-power's
report loop).

Hold list, one corner a session
-------------------------------

The hold list had loaded the slow and the fast corner into one session. With
both loaded, the latency of the reference clock of a port's input delay mixes
the corners: at the fast corner the path from ``cli_rx_block[32]`` to
``u_parser.blk[32]`` in shift read a clock network delay of 189.50 ps at the
launch, against 183.53 ps with the fast corner alone, and a hold slack of
+21.57 ps against +15.59 ps. Listing every endpoint under 30 ps both ways on
r18's database:

=======  =====================  ==========================  ===========================
Mode     Endpoints, one corner  Endpoints, both corners     Largest difference at FF
=======  =====================  ==========================  ===========================
func     14,287                 14,257                      1.59 ps, both read better
shift    14,493                 14,431                      5.98 ps, both read better
capture  14,202                 14,202                      none
=======  =====================  ==========================  ===========================

``make hold-list`` now times each mode in two sessions: the fast corner alone
writes the list, and the slow corner alone adds each endpoint's setup slack.
Its list under 30 ps equals the list of a session with only the fast corner
loaded, endpoint for endpoint and slack for slack, in all three modes. With
the 10 ps margin it lists no endpoint in func, shift or capture, as before.
The worst hold at FF by our own timing is +14.86 ps in func and capture and
+15.59 ps in shift; sign-off's figures on the same layout are +14.2 ps (func
and capture) and +12.8 ps (shift, from ``scan_in[14]``), with sign-off's own
port model.

The flow's repair steps still load both corners, so the flow's hold repair
at FF saw port paths up to 6 ps better than they are. The flow repairs to a
10 ps margin (13 ps in the routed-design ECO), and sign-off, which times one
corner at a time, passed hold with +12.8 ps on r18; this was not changed.

Registers behind a gate with its test enable held
-------------------------------------------------

In shift, ``scan_en`` is held at 1 by case analysis, and with it the test
enable of every clock gate. In a session of our own timer on r18's database
with the shift constraints at SS, all 491 gate outputs carry a clock, the
timer finds no unconstrained endpoint (``check_setup``), and the gated
registers are timed (the worst hold path in clk_shift ends at
``u_egr[1].u_fifo.mem[66]``, behind its FIFO's entry gate). In func the two
shift gates of the OCCs carry no clock, which is their function there.

Timing views
------------

``make handoff`` already writes the Liberty view of each corner in a session
of its own, with that corner's libraries and parasitics, from the func
constraints without ``set_driving_cell``. Nothing changed.

Test-mode power and drop
------------------------

``make test-power`` on the routed netlist of r18, with the layout, TT
parasitics, port loads and store view of r18's sign-off run (estimates from
our own scripts, 287,987 of 287,987 pins annotated in each mode):

=======  ==========  =========================================  ====================
Mode     Power (mW)  Split (mW)                                 Static drop
=======  ==========  =========================================  ====================
shift    22.342      stores 15.235, flip-flops 3.600,           VDD 0.56%, VSS 0.61%
                     clock trees 1.808, logic 1.698
capture  30.682      stores 19.123, flip-flops 4.545,           VDD 0.80%, VSS 0.93%
                     clock trees 3.649, logic 3.365
=======  ==========  =========================================  ====================

r17 gave 22.4 and 29.6 mW. The first run, with a relative output folder,
reported shift's figures twice and passed: its report loop changed folder in
the make shell, and the capture folder was then not found. The loop now runs
each mode in a subshell that fails on a missing folder, and the second run,
again with a relative folder, reported both modes with the same figures.

Stores at 1.5 mW and the bump lattice shifted
---------------------------------------------

``make ir-stores``: with every store at exactly 1.5 mW the block draws
30.13 mW and our drop map gives VDD 0.77% and VSS 1.11%. The worst points
of both rails lie in the logic, not at the stores, so the stores' figure
barely moves the drop.

``make ir-offsets`` with dx of 0, 10, 20 and 30 um and dy of 0, 10, 16, 20, 24
and 30 um at 37.22 mW (on release 2.0's die a bump row meets the die edge at
dy of about 16 and 24 um). The case dx 0, dy 0 gives sign-off's drop exactly
(0.77% and 1.13%). The worst VDD is 1.06% (dx 30, dy 10 um) and the worst VSS
1.23% (dx 10, dy 30 um, at a clock leaf buffer at (166.1, 109.1) um). Every
case is far under 3%.

Ring ports
----------

``make ring-ports`` on r18's database gave the README's figures again:
worst setup +3,908.3 ps (func, clk_ring) and worst hold +15.3 ps (shift,
``ring_in_data[5]``).

drc draws
---------

Further draws of sign-off's drc on the layout of release 2.0, each
``signoff run signoff/lumbyn_gfp.toml --only drc --seed N -j 4`` with its own
``--out``. Seeds 5 and 6 were the next in turn. To pick the rest we started
draws of seeds 7 to 46 one at a time, stopped each once its 66 window files
were written, and took the seeds that added the most windows not yet drawn
(``flow/report/drc_windows.py``): 35, 39, 34, 30, 38 and 10. Every draw
passed with no error in a judged rule (each 545 to 598 s).

====================  =========================================
Draws                 Windows of 10 um checked (of 330)
====================  =========================================
default, seeds 1-4    194 (r18 and r19)
seeds 5, 6            +11, +8
seeds 35, 39, 34      +13, +11, +9
seeds 30, 38, 10      +6, +5, +4
together              261; 69 windows never drawn
====================  =========================================
