Run r11: ring pins aligned across the column, test-mode power and drop studies
==============================================================================

In release 1.0 the ring left the south edge at other offsets than it entered
on the north edge (``ring_in_data[i]`` at 7.644 + 1.632 i um, ``ring_out_data[i]``
at 8.748 + 2.736 i um), so in a column of slices each of the 17 ring bits
needed a jog of up to 18 um in the channel between two slices. The pin script
now places each ``ring_out`` pin at the offset, layer and size of its
``ring_in`` partner. Nothing else changed in the design or the flow settings:
the RTL is still the freeze of e6aa501 and the netlist is the same.

r11 is the flow from the floorplan to the ECO's GDS with the new pin script
(13 min at four threads in the work area), and ``make signoff`` on a clean
checkout of commit 496db12 with ``SIGNOFF_ARGS="--record -j 8"``. The clean
checkout's final DEF is byte for byte the DEF of the work area's run.

Ring pins
---------

The floorplan check now compares every ``ring_out`` pin with its partner and
fails on any difference. ``make floorplan-check-fault`` moves
``ring_out_data[3]`` by one M5 track on the placed database and expects the
failure, and CI runs it::

    FAIL port ring_out_data[3] at x 12.540 um on M5, 0.024 x 0.192 um, not as ring_in_data[3]
    Floorplan check: 1 failures

``make pin-table`` likewise refuses a pair that differs (on the DEF of
release 1.0 it stopped at ``ring_out_data[0]``) and now writes a table of the
pairs. ``make ring-ports`` times every ring port path in each mode, one mode
and corner per session, with sign-off's parasitics of r11:

::

    func     ss  ring_in   setup   22 paths  worst   3886.1 ps  ring_node_id[2] -> u_ring.node_id[2]$_DFF_P_/D (clk_ring)
    func     ss  ring_out  setup   17 paths  worst   3917.3 ps  u_ring.ring_out_data[5]$_DFF_P_/QN -> ring_out_data[5] (clk_ring)
    func     ff  ring_in   hold    22 paths  worst     50.0 ps  ring_in_data[6] -> u_ring.in_data[6]$_DFF_P_/D (clk_ring)
    func     ff  ring_out  hold    17 paths  worst     71.6 ps  u_ring.ring_out_data[1]$_DFF_P_/QN -> ring_out_data[1] (clk_ring)
    shift    ss  ring_in   setup   22 paths  worst   4406.4 ps  ring_node_id[2] -> u_ring.node_id[2]$_DFF_P_/D (clk_shift)
    shift    ss  ring_out  setup   17 paths  worst   4426.4 ps  u_ring.ring_out_data[5]$_DFF_P_/QN -> ring_out_data[5] (clk_shift)
    shift    ff  ring_in   hold    22 paths  worst     40.0 ps  ring_in_data[6] -> u_ring.in_data[6]$_DFF_P_/D (clk_shift)
    shift    ff  ring_out  hold    17 paths  worst     47.0 ps  u_ring.ring_out_data[1]$_DFF_P_/QN -> ring_out_data[1] (clk_shift)
    capture  ss  ring_in   setup   22 paths  worst   4408.0 ps  ring_node_id[2] -> u_ring.node_id[2]$_DFF_P_/D (clk_shift)
    capture  ss  ring_out  setup   17 paths  worst   4457.3 ps  u_ring.ring_out_data[5]$_DFF_P_/QN -> ring_out_data[5] (clk_shift)
    capture  ff  ring_in   hold    22 paths  worst     37.3 ps  ring_in_data[6] -> u_ring.in_data[6]$_DFF_P_/D (clk_shift)
    capture  ff  ring_out  hold    17 paths  worst     71.6 ps  u_ring.ring_out_data[1]$_DFF_P_/QN -> ring_out_data[1] (clk_shift)

Every ring path meets its budget (3.6 ns on clk_ring in mission mode, 5 ns on
clk_shift in the test modes) with the slack above. The target failed, as it
should, when given a parasitics file that does not exist.

The layout
----------

Moving 17 pins moved the ring node's flip-flops and, through global
placement, much of the rest. The worst setup path is now a 32-bit counter
increment in ``u_core_counters``, at +18.4 ps in the flow's report and
+23.4 ps at sign-off, against +59.9 ps in r10. It remains met at every corner
and mode, and we did not try to recover it.

=======================================  ==========================  ==========================
Figure                                   r10 (release 1.0)           r11
=======================================  ==========================  ==========================
Worst setup (func and capture, SS)       +59.9 ps                    +23.4 ps
Worst hold (every mode, FF)              +16.2 ps                    +16.0 ps
Worst removal                            +25.7 ps                    +29.3 ps (shift, FF)
Slew over 320 ps                         0 pins                      0 pins
Static drop, VDD and VSS                 1.67% and 1.77%             1.91% and 1.74%
Power (workload, TT)                     72.0 mW                     71.4 mW
Clock latency and skew (sign-off)        333 ps and 28 ps            322 ps and 24 ps
clk_core insertion SS/FF, skew SS/FF     285.1/180.2, 19.8/18.2 ps   279.2/176.8, 16.7/19.5 ps
clk_cli insertion SS/FF, skew SS/FF      228.3/140.6, 8.5/9.5 ps     241.4/146.6, 6.6/6.8 ps
Cells, utilization, SLVT                 77,725, 56.9%, 3.3%         77,317, 56.8%, 2.3%
Longest scan chain                       1,265                       1,259
Latency on the routed netlist            11,315 ps                   11,315 ps
Mutants, coverage                        30/30, 20/20, 99.6%/98.5%   the same
=======================================  ==========================  ==========================

Global routing ended with one track of overflow on one M4 edge, against none
in r10, and detailed routing ended with no violation. The ECO inserted 763
hold buffers, and ``make hold-list`` lists no endpoint
under 10 ps in any mode. The scan flush, four-state reset, OCC pulses and
netlist latency pass on the routed netlist.

The sign-off run (``runs/signoff_clean_496db12.txt``) ended in
``SIGNOFF PASS lumbyn_gfp: 27 passed``, with lock, frozen, antenna, rebuilt,
levels, faults and record not applicable, and wrote its figures to
``runs/signoff.csv``. The make target took 1 h 54 min because the drc
windows of four further draws and the test-mode power runs shared the
machine with it.

Drop with the stores at 1.5 mW
------------------------------

Sign-off's power table gives each store its Liberty power, 3.01 mW at TT,
which is the clock-pin energy at the store clock, and sign-off adds the
specification's 1.5 mW (``power.macro_mw``) to it. The eight stores therefore
count 36.1 mW. ``make ir-stores`` sets every store to exactly 1.5 mW instead:

::

    ir_map: 8 stores, 12.00 mW together
    ir_map: power of 77325 of 77325 listed instances set, 47.29 mW
    Net              : VDD
    Percentage drop  : 1.44 %
    Net              : VSS
    Percentage drop  : 1.55 %

``make ir-map`` on the same layout and power table read 1.91% and 1.74%,
sign-off's own figures, so the two differ only in the store power.

Test-mode power
---------------

``make test-power`` ran the routed netlist in the simulator for shift and for
one capture, and took each activity dump to sign-off's layout and TT
parasitics (22 min for both, side by side). Every one of the 330,215 pins was
annotated from the dump in both modes. The script fails when fewer than 95%
are annotated, and was seen to fail on a dump that annotates none.

=================  =========  ===========
Figure             Shift      Capture
=================  =========  ===========
Window             4,000 ns   4.128 ns
Total              21.9 mW    44.0 mW
Stores             15.2       23.8
Flip-flops         3.7        11.8
Clock trees        1.0        4.3
Logic              1.9        4.2
Leakage (inside)   1.1        1.1
Drop, VDD          0.58%      1.19%
Drop, VSS          0.53%      0.99%
=================  =========  ===========

The stores' share includes the fixed 12 mW, as in sign-off's figure. Both
drops are far from 3%, so no split of the capture pulses is needed.

Bumps at other offsets
----------------------

``make ir-offsets`` shifted the bump lattice by dx and dy and ran the drop map
for each case on sign-off's layout and power table of r11:

::

       dx    dy     mW   VDD %  VDD mV   VSS %  VSS mV  VDD bumps              VSS bumps             
        0     0  71.40    1.91   13.36    1.74   12.21  15 bumps at 75 points  18 bumps at 90 points 
        0    10  71.40    2.45   17.16    1.71   11.99  15 bumps at 75 points  18 bumps at 90 points 
        0    14  71.40    2.43   17.04    2.04   14.25  15 bumps at 75 points  18 bumps at 90 points 
        0    20  71.40    1.78   12.46    1.66   11.60  20 bumps at 100 points 24 bumps at 120 points
        0    26  71.40    2.03   14.20    1.87   13.12  15 bumps at 75 points  18 bumps at 90 points 
        0    30  71.40    1.85   12.93    1.84   12.88  15 bumps at 75 points  18 bumps at 90 points 
       10     0  71.40    1.92   13.45    1.74   12.14  15 bumps at 75 points  15 bumps at 75 points 
       10    10  71.40    2.45   17.16    1.75   12.22  15 bumps at 75 points  15 bumps at 75 points 
       10    14  71.40    2.43   17.04    2.07   14.49  15 bumps at 75 points  15 bumps at 75 points 
       10    20  71.40    1.81   12.67    1.66   11.60  20 bumps at 100 points 20 bumps at 100 points
       10    26  71.40    2.03   14.20    1.86   13.00  15 bumps at 75 points  15 bumps at 75 points 
       10    30  71.40    1.85   12.96    1.82   12.76  15 bumps at 75 points  15 bumps at 75 points 
       20     0  71.40    1.92   13.46    1.70   11.87  18 bumps at 90 points  15 bumps at 75 points 
       20    10  71.40    2.44   17.09    1.74   12.19  18 bumps at 90 points  15 bumps at 75 points 
       20    14  71.40    2.43   16.98    2.06   14.41  18 bumps at 90 points  15 bumps at 75 points 
       20    20  71.40    1.83   12.82    1.63   11.42  24 bumps at 120 points 20 bumps at 100 points
       20    26  71.40    2.02   14.15    1.79   12.56  18 bumps at 90 points  15 bumps at 75 points 
       20    30  71.40    1.85   12.93    1.76   12.34  18 bumps at 90 points  15 bumps at 75 points 
       30     0  71.40    1.92   13.43    1.71   11.99  15 bumps at 75 points  15 bumps at 75 points 
       30    10  71.40    2.46   17.20    1.71   11.96  15 bumps at 75 points  15 bumps at 75 points 
       30    14  71.40    2.44   17.08    2.05   14.36  15 bumps at 75 points  15 bumps at 75 points 
       30    20  71.40    1.80   12.63    1.63   11.43  20 bumps at 100 points 20 bumps at 100 points
       30    26  71.40    2.03   14.23    1.83   12.83  15 bumps at 75 points  15 bumps at 75 points 
       30    30  71.40    1.85   12.95    1.80   12.60  15 bumps at 75 points  15 bumps at 75 points 
    worst: VDD 2.46% (17.20 mV) at dx 30 um, dy 10 um, at (106.2, 6.8) clkbuf_leaf_196__017566_

Each case took about 5 minutes, three at a time. The worst case, 2.46% on
VDD at dx 30 and dy 10 um, has the bottom row just off the die. Every case
stays under 3%.

Further drc draws
-----------------

Sign-off's drc runs its deck on 69 of the die's 345 windows of 10 um. We ran
``signoff run signoff/lumbyn_gfp.toml --only drc --seed N`` for four further
seeds, each with its own ``--out``, on the layout of r11 (the work area's
DEF, byte for byte the clean checkout's):

=======  ===================  ========  ===============  =================
Seed     Windows              New       Result           Stock markers
=======  ===================  ========  ===============  =================
default  69                   69        PASS, 0 errors   43,305
11       69                   49        PASS, 0 errors   42,243
12       69                   34        PASS, 0 errors   42,229
13       69                   33        PASS, 0 errors   42,435
14       69                   18        PASS, 0 errors   41,705
=======  ===================  ========  ===============  =================

Together the five draws checked 203 of the 345 windows (59%).
``flow/report/drc_windows.py`` finds each window from its clipped GDS and
lists the windows of every draw by column and row. It stops on a folder
without window files. Each seed run took about 47 minutes at three cores
beside the other runs. The other 142 windows have not been checked.

Weaknesses found
----------------

* 15 tie-low cells at x = 175.7 to 182.1 um, y = 41.9 to 50.8 um drive nets
  without a load (``net1`` to ``net15``). The unit picture's script found them
  on release 1.0 and they are still there in r11. They cost area and
  leakage only, and we left them.
* 16 cells that the unit picture assigns to the clk_cli OCC by connectivity,
  inverters and gates of its test logic, sit at x = 168 to 176 um, about
  170 um from the OCC at the west edge. The design meets timing with them
  there.
* The test-mode figures rest on one random pattern, one seed and one
  capture, and the capture window holds the gap between the two OCCs' pulses.
