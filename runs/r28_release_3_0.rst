Release 3.0: parser starts and the hunt's last word, laid out from synthesis
============================================================================

Release 2.2 (commit 2314336) had three faults that show at the ports. Two
were in the parser. It set a client's in-frame state for every start block,
so a lane 4 start with a control code error, which writes no entry, left the
client inside a frame that nobody saw, and the idle blocks after it counted
a second block error. A start inside a frame loses its slot to the old
frame's abort and is skipped, but it also set the state, so the new frame's
blocks were taken as part of a frame that went nowhere and its terminate
counted nothing. The third was in the hunt. It checked a client's headers
on the window of the previous and current word and passed the previous word
on, so every word left the hunt only when the client's next word came. A
pause of the client's line words right after a frame's last word held that
word back, and the reader, which cuts through at 16 stored words, ran dry.

The parser now sets the in-frame state only for a start that begins a
frame (one that writes its entry, one the FIFO refuses, one that meets an
abort left over between frames, and any start while ``map_enable`` is
clear). The hunt's window is the last three bytes of the previous word and
all of the current one. The eight alignments are the same header positions
shifted by five bytes, so every header is decided with the word in which it
ends, the state logic is unchanged, and the marks of the current word come
from the gap. A header that starts in lanes 5 to 7 ends the old frame's area
in its own word and is checked with the next one.

The repairs are RTL changes, so release 3.0 is a new layout. Release 2.1's
and 2.2's RTL patches are folded into ``rtl/`` first, and the floorplan
keeps release 2.0's core (519 rows of 3,925 sites). A first run sized the
die from the new netlist (215.892 x 144.180 um) and moved the bump lattice
(``make power-sources`` failed); it was stopped, and the core was fixed.

Bench cases
-----------

The cases are in ``bench/parser_hunt.patch``, on release 2.2's bench. Each
was run on release 2.2's RTL (``build/start/src/rtl`` of ``make start-src``
at commit 2314336's files) and on release 3.0's, with the same bench.

=====================================================  ========================  ==============
Case                                                   Release 2.2               Release 3.0
=====================================================  ========================  ==============
Lane 4 start, 7'h1E in C0, C1, C2 or C3 (one client     ``blk_errors`` +2 on      +1, pass
each), end of ``errors``                               each client, fail
Start, 5 data, second start (lane 0 or 4), 0, 1, 7     ``blk_errors`` +1, fail   +2, pass
or 50 data, terminate, end of ``errors``
Line pause of 1 us after the last word, 800 to 807     error blocks after 99 or  whole, 857 to
payload bytes, end of ``big_frames``                   100 words, 8 of 8 fail    868 ns early
The same for 64 to 71 payload bytes                    not out before the line   whole, 914 to
                                                       goes on, 8 of 8 fail      919 ns early
=====================================================  ========================  ==============

The locked case ``pause_full`` in ``accept_edge`` expected a frame whole
whose last word finds the egress store full; it relied on the hunt holding
that word through the pause. With the word passed on, the frame is cut
there, as the interface's *Checks and drops* gives, and the bench patch
expects the cut (``tb/pending``, row ``bench:pause-full``). The bench's Local
Fault prediction now takes the hunt's decision at the word in which the
watched header ends. Without that change ``collisions`` and ``os_flood``
failed on release 3.0's RTL.

The per-credit check of ``bench/credit_bound.patch`` checks every line TX
credit against the bound of *Interface*, *Credits* (L = 2, R = 10). All 12
runs pass it with 5 cycles or more to spare (2,156 to 51,598 credits a run).
With ``+credit_r=1`` the workload run fails it ("client 1: credit answered
after 5 cycles, bound 4 with n = 0 and H = 0").

Mutants and faults
------------------

Sign-off's function checks on release 3.0 (``make function``, out folder
``function``) passed: bench 18 of 18, coverage 100.0% of lines and 99.65% of
branches with the extra bench and 99.6% and 98.4% by the release bench
alone, faults 4 of 4 (each of ``parser_start_follow``,
``hunt_ahead_removed``, ``egress_wait_removed`` and ``local_fault_removed``
fails the bench), and mutants with control 100% and all 96.7%. Mutant 23 of
that draw survived: bit 0 of the far write pointer of client 3's ingress
FIFO stuck at 0 after a push. A unit run of the FIFO with that fault takes 5
or 9 entries with the read clock stopped, where 6 are due. The bench had no
case that fills an ingress FIFO exactly. The capacity case at the end of
``errors`` now does, at every pointer place, with frames of six and seven
entries sent while clk_core stands. The mutant with the same fault in
client 3's FIFO alone fails it ("client 3: 1 frames never left on
line_tx"). The sign-off draw was not run again after the case was added, so
its figure is the one above.

Layout and sign-off checks
--------------------------

``make synth eco`` took about 12 minutes at four threads. Sign-off's layout,
timing and logic checks on the final database (``--only`` with every such
check, out folder ``layout_a``) gave SIGNOFF PARTIAL with 22 passed and none
failed::

  PASS  crossings    20 of 20 items passed
  PASS  slack        69 of 69 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  figures: synth_cells=57921 die_area_um2=31240 power_mw=37.105
    setup_slack_ns=0.039091 hold_slack_ns=0.017399

=========================================  ===================  ===================
Figure                                     Release 3.0 (r28)    Release 2.2 (r26)
=========================================  ===================  ===================
Setup at SS, worst mode                    +39.1 ps             +41.3 ps
Hold at FF, worst mode                     +17.4 ps             +18.0 ps
Power, sign-off workload                   37.11 mW             37.32 mW
Static drop, worst rail                    0.85%                1.13%
Cells synthesized, placed                  57,921, 72,899       58,485, 74,313
SLVT share                                 2.7%                 2.9%
clk_core insertion, skew (SS)              307.2, 28.6 ps       312.6, 31.7 ps
clk_cli insertion, skew (SS)               236.5, 18.8 ps       230.9, 19.7 ps
Ring ports, worst setup and hold           +3,893.4, +31.7 ps   +3,864.8, +32.8 ps
Longest scan chain                         1,268                1,273
=========================================  ===================  ===================

Our own checks on the final database passed: scan flush of 16,919
flip-flops, four-state reset and OCC pulses on both netlists, the design
figures (no net above M7), the clock report, the outline comparison with
release 1.2's DEF (die, core and store rows moved as in release 2.0, pins,
ring pairs and bump lattice the same), the hold list (no endpoint under 10 ps)
and the ring ports. The final DEF has md5 d1c41f20 and the GDS SHA-256
379612106d8158d5f5fd7b2d71b5d162e3c5d0d87b3481ac75271e7205ec8174.

The ``lumbyn_gfp`` rows of ``runs/signoff.csv`` were written from the
figures of the ``function`` and ``layout_a`` runs, because no whole run with
``--record`` was made; setup was 5% under release 2.0's recorded figure.

Not run
-------

* The release runs, at the time of this record.
* The routed-netlist latency (part of ``make signoff``), the test-mode power
  and bump studies, ``make exceptions`` (sign-off's exceptions check passed),
  drc seeds beyond the default draw, and the synthesis team's equivalence
  checker (sign-off's equiv and rtl checks passed).
* The resets run from further random starts on the routed netlist.
