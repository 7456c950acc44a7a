Design review
=============

The plan was given, with the requirements alone, to reviewers who had no part
in it. They worked concrete cases through it, recomputed its budgets and
reported only faults they could show, each with its failing case. Findings 1
to 9 came from that review, and cases A to D are later review cases that the
project adopted. Findings 10 to 13 came from the same kind of review of the
release 2.0 plan, which cuts power by clock gating in the RTL. Findings 14 to
17 came from the same kind of review of the release 2.1 plan, which sends
Local Fault in place of idles as a metal-only change. Every fix is in the
specification, in *Interface* or in the integration notes, and each row names
the testbench run or netlist run that covers it. Findings 14, 17 and 19 concern
the spare-cell forms of releases 2.1 and 2.2. From release 3.0 the same logic
is RTL and laid out with the rest, and the scripts named in those rows run at
commit 2314336.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 38 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Item 7 latency went over 16 ns. With a fixed-latency request, a header
       formed one cycle after client 2's request passed waited for the next
       one (16.87 ns), and the budget left out both pin segments and the
       common builder's turn.
     - high
     - The budget is counted pin to pin, 11.37 ns with one lost cycle and
       13.25 ns at worst. The parser writes the FIFO directly, each client has
       its own builder, the packer keeps every client's next word ready, a
       header word wins the grant, and requests became credits.
     - workload (latency figure), term_lanes, the latency measured on the
       netlist under full load
   * - 2
     - ``line_tx_req`` = 4'b0101 owed two words in one later cycle on one bus,
       and ``req[0]`` on four cycles in a row pushed a store access off its
       slot.
     - high
     - Credits per client, one word per cycle with its tag, header words first
       and then rotation, a two-word read-ahead per client and a one-word
       write buffer. *Interface* states the order and the bound under
       collisions.
     - collisions
   * - 3
     - The kit's SRAM model ORs each write into the old word and starts at X,
       so the preamble word reads back with X in its zero bits and a reused
       address returns the OR of two frames.
     - high
     - Our own model with the LEF's ports, a plain write and X after an idle
       cycle, used in every simulation and at sign-off. Read data is captured
       in the cycle after the read.
     - store_wrap, and every netlist run through the same model
   * - 4
     - The OCC pulse counter ran on clk_shift, so a count of one passed 10 or
       11 clk_core pulses, and with clk_shift stopped the gate never closed.
     - high
     - A 2-bit counter on the ungated fast clock, loaded from the count
       register when the synchronized scan_en falls. Only the count register
       is on a chain.
     - the OCC netlist simulation, occ
   * - 5
     - The clock multiplexer's handover register on clk_shift had no reset.
       Powered up at 1 with clk_shift held low, it kept the fast leg closed,
       so no clk_core edge reached the tree and the reset never acted. In
       capture the ring domain took every clk_shift pulse.
     - high
     - Each leg has a library clock gate, the fast leg is enabled by the
       inverse of test_mode, the OCC's state is cleared asynchronously while
       test_mode is low, and the tester follows a stated clk_shift protocol.
     - occ (functional start with clk_shift low), the four-state reset
       simulation
   * - 6
     - A 1,522-byte 802.1Q frame is 192 words with its preamble, over the
       191-word limit, and was dropped.
     - medium
     - Frames of up to 2,000 bytes (251 words) are carried, and longer ones
       are dropped and counted. Back-to-back frames of that size peak at 251
       words, planned as 254.
     - big_frames
   * - 7
     - ``rst_cli_n`` alone left the builder holding frame F's length, so frame
       G was appended to F with a valid cHEC. ``rst_core_n`` alone left the
       encoder in a frame with no terminate, and a counter read of a domain in
       reset waited forever.
     - medium
     - A FIFO clear aborts the frame at the consumer (pointer rewound, drop
       counted, entries discarded until the next start). The encoder ends a
       cut frame with an error block. The ring node answers a counter read of
       a domain in reset at once with the status bit.
     - resets
   * - 8
     - A client in remote fault sends an ordered set in every block, and each
       became a 12-byte frame, 1.5 to 3 times the client's rate.
     - medium
     - A client's sets are forwarded at most once per 8 of its blocks. Case D
       closed the remaining gap.
     - os_flood
   * - 9
     - Client TX with a block in every cycle gives each client 161.13 M
       blocks/s against the lane's 156.25 M.
     - high
     - First left unchanged, because the requirements, item 3, set one block
       per client-clock cycle and the client PCS was to absorb the surplus
       idles. Now fixed by case B.
     - egress_burst, workload
   * - A
     - One 2,000-byte frame, then 64-byte frames at minimum gap. The far
       mapper sends the queued short frames at the line rate for about 31 us,
       one per 64.0 ns against one per 67.2 ns at the client. With frames
       leaving only when complete, the egress store needs about 423 words.
     - high
     - Cut-through. A frame starts to the client once min(16, its words) are
       in the store (``START_WORDS``), and a starved frame ends with an error
       block. A frame is accepted with 32 free words, so back-to-back
       2,000-byte frames pass while the last one drains, and a frame that
       later finds the store full is cut with an error block. The peak is
       now 222 words of 256.
     - egress_burst
   * - B
     - A queue of 64-byte frames at minimum gap fills every slot at 161.13 M
       blocks/s against the lane's 156.25 M, and leaves the client PCS no
       surplus idles to delete.
     - high
     - For every 32 blocks sent to a client the encoder owes one idle block
       and sends owed idles at the next gap, so each client leaves at its lane
       rate, as the requirements, item 2, ask. The client PCS needs a buffer
       of 9 blocks.
     - egress_burst, workload
   * - C
     - clk_cli stops while ``rst_cli_n`` stays high, and a read of a clk_cli
       counter waits forever for its snapshot, which hangs the ring.
     - high
     - The wait is limited to ``SNAPSHOT_TIMEOUT`` clk_ring cycles and then
       answered with the status bit. The request is a 2-bit Gray sequence, and
       no new request is made until the last one is acknowledged, so a late
       acknowledgement never completes a later read.
     - ring_regs
   * - D
     - Local and Remote Fault in turn, each differing from the last, passed
       the rate limit at 150% of the client's rate, and the store filled in
       about 5 us.
     - medium
     - The 8-block spacing applies to changed sets too. The newest changed
       set is held as pending and forwarded when the spacing ends.
     - os_flood
   * - 10
     - Gate enables left out the synchronous reset and other writes. With the
       write strobe or the client's turn as the enable, a gated bank is never
       reset (the ring's control register stays X instead of 8'hFF), the hunt
       state and the counters survive ``rst_core_n`` alone, and a drop counted
       on a FIFO clear or a HEC error registered after its word is missed.
     - high
     - A bank's enable is the OR of every branch that writes it in release
       1.2, the synchronous reset, FIFO clear, abort and error paths included.
     - The four-state reset check on the RTL and both netlists, the bench's
       resets run, and the enable checks of ``tests/gating/`` (``make
       gate-bench``), each seen to fail with a term dropped
   * - 11
     - ICGx1 cannot stand in for a leaf buffer. At SS it takes about 167 ps
       with 329 ps of slew into 23 fF, so a gated store pin or a 72-bit FIFO
       entry would land 150 to 200 ps after the ungated sinks, failing
       insertion, skew, the stores' input hold and shift hold at FF.
     - high
     - The wrapper takes the gate's drive and threshold. Banks use ICGx4DC
       SLVT copies of at most 36 flip-flops each behind one enable, and each
       store's gate is an ICGx8DC SLVT placed beside its clock pin on the
       register tree.
     - ``make clock-report`` with gated and ungated sinks apart at SS and FF,
       sign-off slew, and ``make hold-list`` at FF
   * - 12
     - Gating pin registers broke the east port budget. The line_tx_data
       register holds don't-care data while line_tx_valid is low, but an
       ICG in its clock costs more than the 56 ps of margin that the 425 ps
       budget leaves, and gating input registers would delay the capture
       clock against a 0 ps minimum input delay.
     - medium
     - Pin registers on every edge stay ungated, and the first internal
       stage is gated instead.
     - Sign-off port budgets in func and capture at SS, and hold at FF on
       every input port
   * - 13
     - The outline rule failed on both sides of its 1% window. Release 1.2's
       die is 32,575 um2 against the limit of 32,600, so a netlist 1% larger
       breaks the limit, and one 0.95% smaller keeps the old die at 53.49%,
       under the floorplan check's 53.5%.
     - medium
     - The outline is sized from release 2.0's own synthesis at 54% on the
       1.5:1 rectangle by the floorplan step, within 32,600 um2. Pin order,
       ring pin pairs, store rows and bump pitch are kept, and the new
       outline's coordinates are compared with release 1.2's final DEF.
     - The floorplan check and ``make outline-compare``
   * - 14
     - Scan muxes on both synchronizer stages broke the synchronizer's
       structure. With one DFFHQNx1 per group and an AO22 on each stage, the
       first stage's QN fed the next stage's mux and another flip-flop's scan
       leg, a gate between the stages that the crossings check rejects. Stitched
       the other way, the second mux had the same signal on both legs.
     - high
     - An AO22 on the first stage only, the second stage's D straight on the
       first stage's QN, both stages on one ungated clk_cli leaf, and scan_en
       static.
     - Sign-off crossings on the ECO netlist, the hold list at FF on the link
       between the stages, and ``make lf-scan-check`` with the pairs'
       polarity, seen to fail with a pair stitched wrongly
   * - 15
     - A client out of SYNC got no idles for its PCS to delete. Over 1 ms it
       gets 161,133 blocks, all Local Fault, against 156,250 on its lane, so a
       PCS that deletes only idles overflows within microseconds.
     - medium
     - *Interface* says that surplus Local Fault blocks are deleted as idles
       are, and the bench's rate check counts idle and Local Fault blocks
       together.
     - The bench run that holds a client out of SYNC through a long run with
       the others at full rate (``egress_burst``, which ends with the case; also
       alone as ``+test=lf_hold``)
   * - 16
     - ``in_sync`` needs clk_core edges to fall, and the first blocks were X.
       With clk_core stopped under ``rst_core_n`` (line PLL unlocked),
       ``in_sync`` keeps its power-up value, and in four-state simulation an
       XOR select of X made six TX bits X.
     - medium
     - The select is ORed with a clk_cli flag of the core reset, which asserts
       without clk_core edges, and the six bits are forced. The integration
       notes require ``rst_core_n`` low while the PLL is unlocked.
     - The bench case with clk_core stopped under ``rst_core_n`` (``resets``,
       which ends with the Local Fault reset cases), and ``make
       lf-reset-check``: four states on the RTL with clk_core running and
       stopped and on both netlists with it running, and both netlists with
       clk_core stopped from power-up register values (three seeds). In four
       states with clk_core stopped, both netlists show X on every TX bit, as
       release 2.0's do, because the egress FIFOs' read side waits on
       core-side registers that stay X without clk_core edges, and the gates
       read the OR of the two waiting states as X. That run is kept as a
       listed miss (``make lf-reset-check-stopped-x``).
   * - 17
     - The XOR mapping needed more AO22 cells than the clk_cli area holds (17
       AO22 from 17 groups).
     - medium
     - Forcing gates in place of XORs, and scan muxes on the first stages
       only.
     - The count by cell type and group before routing (the map_count report
       of ``make lf-eco``), and the sign-off check of the frozen layout (no
       cell added, removed, resized or moved)
   * - 18
     - The bound on lost reader slots came from no rule of the interface.
       With one client's line words one a cycle, the write backlog holds
       every reader slot of that client, and no start threshold within the
       FIFO's seven places covers a run of more than about 45 cycles.
     - high
     - The interface bounds one client's words (two in consecutive cycles,
       three in any eight, the line rate over a long window), and the
       specification derives from it one lost slot at most in a run,
       ``START_ENTRIES`` = 2 and the FIFO's cover in mid-frame (*Egress
       start*).
     - ``make port-search`` (the lost slots under the bound and without
       it), the bench case ``start_hold`` (the longest hold that the bound
       allows, after the second entry, at every line phase) and the bench's
       line-bound monitor in every must-carry case
   * - 19
     - A gate on the selected head valid lengthened the encoder's worst
       clk_cli cone.
     - medium
     - Each FIFO's own valid is gated ahead of the slot select, at the select
       gate that takes it, from its head's flags and the two two-bit pointer
       comparisons of release 2.1's netlist (five x1 spare cells per FIFO).
     - ``make start-nets`` (SAT proofs of the comparison nets and of the
       gated valid), ``make start-map-timing`` (the mapped netlist at SS in
       func and capture before routing) and the sign-off setup of the ECO
       netlist
   * - 20
     - One directed case could not both fail on release 2.1 and test release
       2.2's margin.
     - medium
     - Two directed cases, each repeated with the line stimulus shifted one
       clk_core cycle at a time across a whole client slot turn.
     - ``start_loss`` (fails on release 2.1's RTL at some shifts, passes on
       2.2's at every shift) and ``start_hold`` (passes on 2.2's at every
       shift), both in the 2.2 bench
