Power analysis of release 1.2
=============================

r15 rebuilt release 1.2 from a checkout of its commit 2eea1f9 (``make synth``
and ``make eco-accept``, 4 threads) and ran sign-off's power check alone on it
(``signoff run signoff/lumbyn_gfp_eco_accept.toml --only power -j 4``, own
``--out``). The final DEF was the same as in r13 and r14 (md5 f22a6e2a), and
the power was the same too.

::

    figures: power_mw=71.38
    SIGNOFF PARTIAL lumbyn_gfp_eco_accept (not signed off): 1 passed; not run: ...

``make power-units`` then summed the instance table of that run by unit and
by class. Flat synthesis leaves logic cells and repair buffers without a unit
in their names, so each of them is given the unit of the nearest register or
store that it feeds in the final netlist. 1,860 cells with power feed only
ports or ties and stay unattributed (0.37 mW). The sums meet sign-off's
figures within 0.5%, which the script checks. On a copy of the run with one
store's row doubled (``make power-units-fault``) it fails:

::

    power_units: FAIL power_mw: sum 74.386 mW, sign-off 71.380 mW; macro_power_mw: sum 39.110 mW, ...

======================  ======  ==========  =====  =====  ======
Class, mW               Stores  Flip-flops  Clock  Logic  Total
======================  ======  ==========  =====  =====  ======
Sign-off figure         36.10   21.14       8.44   5.70   71.38
Sum by ``power-units``  36.10   21.14       8.43   5.71   71.38
======================  ======  ==========  =====  =====  ======

The table by unit is in the specification (*Power by unit*). The stores are
half of the power, and 22.9 of their 36.1 mW is the clock-pin energy of the
Liberty view at every edge, which a gate on the clock pin removes in every
cycle without an access. The rest of the plan's gating comes from the
flip-flops, 21.1 mW, of which about 9,000 sit in banks that are written
rarely: the crossing FIFO entries, the descriptor queues of the builders and
the deframer, and the counters.

Not run here: the other sign-off checks, which r14 ran on the same layout.
