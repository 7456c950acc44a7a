Lumbyn-GFP specification
========================

Lumbyn-GFP maps four 10GBASE-R clients into GFP-F frames for ODU2 and
recovers them in the other direction. Each client's preamble and SFD travel as
payload, and its sequence ordered sets travel in GFP frames of their own, so
the far end gets the client's stream back as it was sent, less the idles. The
block is one of ten slices of a 400G muxponder that carries forty 10GbE
clients. Its outline, pin order and clock insertion therefore have to match
the neighbouring slices.

We build it flat on ASAP7 as one level, ``lumbyn_gfp``, with eight
``fakeram_256x64`` stores, for 1.0625 GHz at the slow corner (SS, 0.63 V,
100 C). The signals between the units are fixed in *Unit interfaces*, and what
is seen at the pins and registers is specified in *Interface*.

Normal operation
----------------

Both directions are time-multiplexed. Apart from the frame builders, of which
there is one per client, each unit has a single datapath that serves the four
clients in turn and keeps every client's state (residual bytes, scrambler
state, frame counts) in per-client registers selected by the tag.

Mapper
~~~~~~

The client PCS delivers 66b blocks on the west edge, one per clk_cli cycle,
each tagged with its client. The parser checks the sync header and block type,
deletes idle blocks and turns the start, data and terminate blocks into
entries of up to 8 bytes. The /S/ character becomes the first preamble byte
(8'h55), so the payload of a data frame is the client frame with its 8 bytes
of preamble and SFD in front. Sequence and signal ordered sets become 4-byte
frames of their own. Entries go into the client's crossing FIFO, which brings
them to clk_core.

The client's builder packs the bytes into 64-bit words in its 256-word
ingress store and counts the length. When the terminate entry arrives it
pushes a descriptor with the masked core header (PLI and cHEC) for the
packer. The packer keeps the next line word of every client ready ahead of
the request. That word holds idle frames while no descriptor waits, and
otherwise the core header, the type header and then the payload from a
two-word read-ahead. The type header and payload are scrambled with x^43 + 1.
Frames are packed bytewise, so one word can hold the tail of one frame, an
idle frame and the head of the next. The ODTU multiplexer asks for words with
a credit pulse per word, and the packer sends one word per cycle at most, a
word with core-header bytes first and the others in rotation.

For example, a 64-byte client frame starting in lane 0 reaches the parser as
a start block, eight data blocks and a terminate block. It becomes 72 payload
bytes in 9 store words, with PLI = 76, and leaves as an 80-byte GFP frame of 10
line words.

Demapper
~~~~~~~~

Line words arrive on the east edge, tagged with their client, at up to one per
clk_core cycle, within the bound of *Interface*, *Line RX*. The hunt unit
delineates each client's stream by checking the cHEC at eight byte alignments
of a window that holds the last three bytes of the client's previous word and
all of its current word, and moves through HUNT, PRESYNC and SYNC as ITU-T
G.7041 describes. Every header is thus decided with the word in which it ends.
Each word goes on to the deframer as soon as it has passed the hunt's five
stages, with the lane masks of its payload area. A header that starts in
lanes 5 to 7 is checked with the client's next word, but in PRESYNC and SYNC
the PLI already gives its place, so the word in which it starts ends the old
frame's area there without waiting, also when that frame's own header ends in
the same word. The deframer
descrambles the payload area, checks the tHEC and UPI, extracts the payload
bytes at any offset and writes each frame to the client's egress store from a
word boundary. An errored frame is dropped whole. A good frame is accepted
when at least ``min(ACCEPT_WORDS, frame words)`` of the store are free
(``ACCEPT_WORDS`` is 32), counted after exactly the words that its client's
words behind the type header will still claim, so a long frame can follow
another that is still draining. If one of its words later finds the store full, the rest of the
frame is not written and the frame is ended with an error block at the client.

The reader starts a frame towards the client once ``min(START_WORDS, frame
words)`` of it are in the store, so long frames cut through and short ones go
out whole. It passes the words to the client's egress crossing FIFO, and the
encoder rebuilds start, data, terminate and ordered-set blocks from them. The
encoder sends one block per clk_cli cycle with the tags in rotation. It sends
idles between frames, and for every 32 blocks it sends to a client it owes
one extra idle block, which goes out at the next gap. Each client therefore
leaves at its lane rate. Since release 2.1 a client whose hunt is out of SYNC,
and every client while the core domain is in reset, gets Local Fault blocks
in place of these idles (see `Local Fault`_).

The register ring node, on clk_ring, holds the configuration and reads the
per-client frame, drop and error counters by snapshot from their own
domains.

Rates
-----

Three rates meet in the block. A 10GBASE-R lane carries 156.25 M blocks/s.
The client bus gives each client a slot in every fourth clk_cli cycle, which
is 161.13 M blocks/s, or 33 slots for every 32 lane blocks. The line gives
each client the OPU2 payload rate of 9.995 Gb/s, one 64-bit word every
6.403 ns (6.8 clk_core cycles).

======================================  =============  ========================
Per client                              Bytes          Time
======================================  =============  ========================
64-byte frame at the lane rate          84             67.2 ns
64-byte frame on the line               80             64.0 ns
2,000-byte frame at the lane rate       2,020          1,616 ns
2,000-byte frame on the line            2,016          1,613.6 ns
======================================  =============  ========================

At the client a frame takes its 8 preamble bytes and an average gap of 12
bytes, 0.8 ns a byte. On the line it takes its preamble and 8 header bytes,
0.8004 ns a byte. The line therefore carries a client at the lane rate with
every frame size, short frames with 5% to spare and 2,000-byte frames with
0.15%.

The client bus is faster than the lane, so the PCS fills the extra slots on
RX with idle blocks or leaves them empty. A client whose frames run faster
than the lane rate for longer than its store can absorb will lose frames,
which are dropped and counted. On TX the encoder's owed idles bring each
client back to the lane rate, as described above.

Units
-----

=========================  ==============  ============  =========
Unit                       Module          Clock         Cells
=========================  ==============  ============  =========
Client parser              map_parser      clk_cli       1,500
Ingress crossing           cdc_fifo x4     both          5,200
Frame builders             map_builder x4  clk_core      4,800
Ingress stores             gfp_store x4    clk_core      800
Line packer                map_packer      clk_core      6,500
cHEC hunt                  dmp_hunt        clk_core      3,500
Descrambler and deframer   dmp_deframer    clk_core      5,800
Egress stores              gfp_store x4    clk_core      800
Egress reader              dmp_reader      clk_core      2,000
Egress crossing            cdc_fifo x4     both          5,200
66b encoder                dmp_encoder     clk_cli       4,100
Ring node                  ring_node       clk_ring      3,100
Counters                   gfp_counters    source        2,500
Clocking and test          occ x2 etc.     all           300
Total before scan                                        46,100
=========================  ==============  ============  =========

Scan, the clock trees and repair bring this to about 50,000 placed cells. The
line packer is the hardest unit and was written first. SRAMs, clock gates and synchronizers
sit behind the leaf wrappers ``gfp_sram``, ``clk_gate`` and ``sync_cell``.

``FIFO_DEPTH`` is the parameter that moves the size most. Each step of two
entries adds or removes 1,152 flip-flops over the eight crossing FIFOs, about
2,300 cells with their multiplexers. Eight was planned, and the trial
synthesis set it to the even value from 6 to 16 that comes nearest 50,000
placed cells. The design came to 70,964 cells at 8 and 68,859 at 6, so it is
6, the smallest accepted value; the rest of the excess over the estimates is
flip-flop storage that the function needs. Throughput does not depend on it
(see `Crossing FIFOs`_).

Pipeline and latency
--------------------

The requirements, item 7, limit the time from a frame's terminate block at the
west pins to its first core-header word at the east pins to 16 ns when the
client's slot is free. We count the slot as free when the client holds a
line credit by the time its header word is ready. The budget is counted pin
to pin. The terminate block is at the west pins 620 ps after its launching
clk_cli edge, and a word is at the east pins 425 ps after its launching
clk_core edge.

=========================================================  ==========  =======
Stage                                                      Cycles      ns
=========================================================  ==========  =======
West pin to input register (1.5515 - 0.620)                            0.93
Parser decode and FIFO write with its Gray pointer         1 clk_cli   1.55
Pointer synchronizer, phase and one late capture           3 clk_core  2.82
FIFO read register                                         1 clk_core  0.94
Builder (length, PLI, cHEC, descriptor push)               1 clk_core  0.94
Packer header merge, then scramble into the next word      2 clk_core  1.88
One cycle lost to another header word, output register     2 clk_core  1.88
Output register to east pin                                            0.43
Total                                                                  11.37
=========================================================  ==========  =======

This leaves 4.63 ns of the 16 ns, and we keep it as margin for placement
rather than spend it on stages. Three rules hold the pipeline to this depth.

* The parser writes the terminate block's entry in the cycle after the input
  register. A start in lane 4 gives a 4-byte first entry, so every later block
  of the frame maps onto exactly one entry and the terminate block is the last.
* Every client has its own builder, so a terminate entry never waits for
  another client's frame. The builder pushes the descriptor once the store has
  accepted the frame's last word, which the store does at once unless its
  write buffer is still full.
* The first line word with core-header bytes holds no payload bytes, because
  the 8 header bytes fill it from wherever the core header starts. It needs
  nothing from the SRAM, and the tHEC is a constant for each UPI.

Terminate entries of different clients are written at least one clk_cli cycle
apart, and the synchronizers spread them by up to two clk_core cycles, so at
most two headers become ready in the same clk_core cycle. A run of such
collisions can still cost one frame a cycle for each of the other three
clients, which gives 13.25 ns in the worst case. The workload run measures the
figure on RTL, and the netlist run measures it again under full load. Where a
unit needs more cycles than this table gives it, the table is updated with the
measured count and the margin shrinks accordingly.

The demapper's latency has no requirement. Its depth is set by the hunt and
deframer pipelines, the cut-through threshold and the crossing FIFO.

Credit latency
~~~~~~~~~~~~~~

The packer registers a credit pulse at the pin, grants from the registered
request and registers the granted word at the output, so a lone request whose
word is ready is answered L = 2 cycles after its pulse, pin to pin. After a
grant the client's next word is rebuilt. The build select can take it in the
grant cycle, and the two build stages have it ready three cycles after the
grant. The select takes one client per cycle and serves words that start a
frame first. With all four clients rebuilding in turn a rebuild takes 4
cycles, and one that waits behind other clients' header builds takes longer.
The longest rebuild measured under full load on all four clients (mixed
frames, and ordered-set floods, with each client holding up to 15 credits) is
10 cycles, and we take R = 10.

We bound a credit's latency from the arbitration alone. Let its pulse be at the
pin in cycle 0, so that it can be granted from cycle 1 on, and let n be the
client's earlier credits whose words are not at the pin by cycle 0. Until the
credit's own grant, every cycle is of one of three kinds.

* One of the client's earlier words is granted, n cycles at most.
* The client's next word is not ready. This lasts up to R - 1 cycles after
  each of its grants, and up to R - 2 cycles from cycle 1, because its
  previous word was granted in cycle -1 at the latest.
* Its word is ready and another client's word is granted. The rotation serves
  each client between the last one served and ours once, which is three words
  at most. A header word of another client goes first and restarts the
  rotation behind its own client, after which two more words can come before
  ours, so each such header word costs three cycles.

The word waits ready in n + 1 stretches. With H header words of other clients
in between, the wait is at most n + n(R - 1) + (R - 2) + 3(n + 1) + 3H cycles,
and the latency at most L + R + 1 + 3H + n(R + 3), which is 13 + 3H + 13n
cycles. For example, a credit with one earlier credit of its client
outstanding and one header word of another client in between is answered
within 29 cycles.

Memories
--------

Stores
~~~~~~

Each store is one ``fakeram_256x64``: 16.72 x 42.0 um, one read or write port,
218 ps from clock to output, and 50 ps of setup and hold on every input. Its
Liberty view is typical only, so sign-off derates it by 10% and every figure
that rests on it is an estimate. The read path from the macro through the 4:1
bank multiplexer to the read-ahead registers is about 400 ps of the 941 ps
period (240 ps access with derating, 40 ps of wire, the multiplexer and
setup). The macro output goes straight into the read-ahead registers at the
end of the cycle after the read. Since release 2.0 the store's clock is gated
by its registered access request, so the macro sees no edge while it is idle
and ``rd_out`` holds its last word. Readers still take it only with its
valid.

The kit's simulation model ORs each write into the old word and starts from X,
so it cannot hold a frame (the design review, finding 3). We use our own model
with the LEF's ports and a plain write, in every simulation and as the
macro's model at sign-off. It still drives X on an edge with ``ce_in`` low,
which the gated clock no longer gives it. The layout views are the
kit's.

Ingress occupancy
~~~~~~~~~~~~~~~~~

Frames of up to 2,000 bytes are carried, which is 2,008 payload bytes or 251
words with the preamble. The hardest case is a run of such frames at minimum
gap. When a terminate arrives its store holds the whole frame, 251 words. The
header leaves about 12 ns later and the read-ahead takes two words with it,
while the next frame's first complete word arrives about 22 ns after the
terminate (a 12-byte gap and one word). From then on words arrive every
6.400 ns and leave every 6.403 ns, and the line finishes each frame 2.4 ns
before the next terminate. The peak is 251 words, and we plan for 254 to allow
for a lane-4 start and the write pipeline. A longer frame, or one that finds
the store full, is dropped and counted.

Egress occupancy
~~~~~~~~~~~~~~~~

The egress store must absorb the case in which the far mapper empties a
backlog at the line rate. Take a client that sends one 2,000-byte frame and
then 64-byte frames at minimum gap without end. While the far mapper sends
the long frame on the line (1.61 us) about 24 short frames queue behind it.
It then sends them at one per 64.0 ns while new ones arrive every 67.2 ns, so
the line carries short frames back to back for about 31 us.

The near encoder drains them at the lane rate, one per 67.2 ns. If a frame
could leave only when complete, the egress store would first hold the whole
long frame and then gain a frame every 21 frames for 31 us, reaching about
423 words, well over 256 (the design review's case A). With cut-through the
long frame leaves after 16 of its words have arrived, so the store only
inherits the far mapper's backlog. A timed model of this case, with the line
at 9.995 Gb/s and the encoder at 84 bytes a frame, gives a peak of 222 words
(about 25 frames) of the 256. The encoder's own gaps after /T/ are 6 to 9
bytes, which drains faster, so the real peak is lower.

``START_WORDS`` is 16. With it the line keeps ahead of the encoder for a whole
2,008-byte frame, even though the encoder sends the frame's blocks at the bus
rate (6.206 ns a block against 6.403 ns a line word). The head start is 96 ns
at first and shrinks by 0.2 ns a word, so 47 ns (7 line words) remain at the
end of the largest frame. A frame whose line words pause for longer is starved, and the
encoder ends it with an error block.

Exact acceptance
~~~~~~~~~~~~~~~~

Claims on the store land one word at a time from the deframer's write-queue
stage, so when a type header is checked, two words of its client may still be
on their way: the word in the write-queue stage claims what it carries, and
the word one stage before it claims the store words that it completes, none
if it finds the store full and is cut. The frame is taken when the free words
left after exactly these claims cover ``min(ACCEPT_WORDS, frame words)``, or
all of its words while a cut of the client is open or opens at one of the two
words. Release 1.1 asked instead for four words more whenever one of the two
words belonged to the same client (the release 1.2 ECO, *Release history* in
the README).

The four words entered neither derivation above. In the timed model of the
burst case the store never holds more than 222 words, so every type header
finds at least 34 words free, more than a 64-byte frame needs with the four
words or without them. No acceptance in that case changes, and the peak stays
at 222 words of 256. We did not run the model again for this. The head start
rests on ``START_WORDS`` and on the two rates alone, so it stays at 96 ns at
first and 47 ns at the end of the largest frame.

What the margin also guaranteed now follows from the exact count:

* A taken frame needs at least one free word after the claims, so the word
  one stage before the write queue always finds room. The frame before can
  therefore never be cut because the new frame was accepted, and since all
  of that frame's words are ahead of the type header, none of them comes
  later either.
* A frame taken while a cut is open, or opens at one of the two words, has
  room for all of its words, so it can never be cut. Only a frame taken with
  no cut open can open one, so at most one cut per client is open.
* Every frame that reaches its type header is counted once: as dropped
  there, as dropped at its cut, or as stored when its last word gets room.
  A word that cuts its frame stores nothing, so the new frame sees exactly
  the room that the cut left.

When the word one stage before the write queue completes two words and finds
only one free, it is cut, and the one free word may still take a frame of one
word. This is the only case in which a frame is taken while the word ahead of
it is cut at the same moment.

Descriptor queues
~~~~~~~~~~~~~~~~~

``DESC_DEPTH`` is 32 in each direction. The shortest legal data frame takes 9
store words (64 bytes and the preamble), so a full store holds 28 of them in
252 words. The 4 words left hold 4 ordered-set frames of one word each, which
gives 32 frames. A run of ordered sets behind a 2,000-byte frame reaches the
same count, since one set per 8 blocks over the frame's 1.61 us on the line
is 31.5 frames. A frame that finds the queue full is dropped and counted as if
its store were full.

Crossing FIFOs
~~~~~~~~~~~~~~

Each client has an ingress and an egress FIFO of ``FIFO_DEPTH`` entries of
72 bits (``blk_entry_t``), with Gray pointers over ``2*FIFO_DEPTH`` codes. In
rotation a client writes or reads at most one entry every 4 clk_cli cycles,
6.2 ns.

A slot that the ingress writer fills is seen as free again after a round trip.

* The write pointer reaches clk_core in up to 3 cycles (2.82 ns).
* The builder takes the entry within 2 cycles (1.88 ns).
* The read pointer returns to clk_cli in up to 3 cycles (4.65 ns).

That is 9.35 ns, or 1.5 entry times, so the writer sees at most 2 entries of a
client in rotation in use at once. The client RX may run up to two blocks
ahead of rotation, which brings this to 4. The egress round trip (read pointer
to clk_core, a store read and FIFO write of about 3 cycles, write pointer back
to clk_cli) is 10.3 ns, so 2 entries in hand keep the encoder supplied.
Depth 6 thus leaves 2 entries spare and depth 8 leaves 4. A FIFO never fills
in normal traffic, and every even depth from 6 to 16 gives the same throughput
and latency, because a show-ahead FIFO's latency does not depend on its
depth.

Egress start
~~~~~~~~~~~~

Each egress store has one port. A read wins it over a buffered write that
has not yet waited a cycle, and the reader holds a client's reads back while
the deframer's write queue for that store holds two words or more, so that
the queue never overruns. A reader slot of the client is then lost. The
queue reaches two words when a read delays a buffered write while the
client's next line word arrives, or when one line word completes two store
words, which happens only at a frame's end. While the client's line words
arrive one a cycle the queue never drains, and every reader slot is lost.
This is why *Line RX* in the interface bounds one client's words to two in
consecutive cycles and three in any eight cycles.

``make port-search`` tries every line pattern within the bound over 22
cycles, with one two-word end among them, at every reader slot phase, in a
cycle model of the write queue, the write buffer and the reader slot:

.. include:: ../runs/r26_port_search.txt
   :literal:

Under the bound at most one slot in any six consecutive slots of the client
is lost (six slots are as many as 22 cycles hold), so the longest run of lost
slots is one. With one word every cycle, which "any tag order" allowed, every
slot after the first is lost. The model is ours
and leaves out the deframer's pipeline ahead of the queue, which delays the
words but does not bunch them. The ``start_hold`` bench case checks the
result on the RTL.

The encoder takes a client's entries one every 6.206 ns (four clk_cli
cycles), and the reader delivers one every 3.765 ns (four clk_core cycles)
when no slot is lost, four cycles after its pick. An entry written to the
egress FIFO is seen by the read side after 2 to 3 clk_cli cycles (3.10 to
4.65 ns) and is at the head one cycle later (6.21 ns at most).

Releases 2.0 and 2.1 start a frame as soon as its first entry is at the head,
at 4.65 ns after that entry's write at the earliest. The second entry is
needed 6.206 ns later, so it must be written within 4.65 ns of the first.
One lost slot puts it 7.53 ns behind, and the frame is starved when the
client's encoder slot falls early enough, in about one line phase in five.

Since release 2.2 a frame starts only with ``START_ENTRIES`` = 2 entries in
the FIFO (the head and one seen behind it), or with its last entry at the
head. The start is then at least 3.10 ns after the second entry's write,
and the third entry is needed 12.41 ns after the start, so it must be
written within 9.31 ns of the second. With one lost slot it is written
7.53 ns after the second, which leaves 1.78 ns. Two lost slots (11.29 ns)
would starve the frame, which the bound excludes. ``START_ENTRIES`` = 2 is
therefore enough, and the gate needs only the FIFO's pointer comparison.

Later in the frame the FIFO level rises, because the reader delivers at
least five entries in any six of the client's slots (22.6 ns) while the
encoder takes 3.6. Entry k is needed 6.206 (k - 1) ns after the start and
written at most 3.765 (k - 2 + ceil((k - 2) / 6)) ns after the second, so
the margin grows from 1.78 ns at the third entry. Once the FIFO is full
its six entries and output register cover 43 ns of held reads. Frames of one
entry, ordered sets and cut frames carry their end in the first entry and
never wait. A waiting slot goes out as an idle block, a Local Fault block in
its place or an owed idle, so the lane rate rule of *Client TX* holds. The
start moves by at most two client slots (12.4 ns), which adds to the
demapper's latency and not to the mapper's, which the latency target
covers.

Releases 1.0 to 1.2 carry the same fault: at commits e20c123, a259772 and
2eea1f9 the encoder's start condition, the reader's hold on the write
backlog, the store's port rule and the FIFO's read side read as in release
2.0. We did not run their benches with the new cases.

Clocks, resets and modes
------------------------

===========  ============  ======================  ==========================
Clock        Edge          Period                  Uncertainty (setup, hold)
===========  ============  ======================  ==========================
clk_core     east, middle  0.9412 ns (1.0625 GHz)  30 ps, 8 ps
clk_cli      west, middle  1.5515 ns (644.53 MHz)  45 ps, 8 ps
clk_ring     north         8.0 ns                  240 ps, 8 ps
clk_shift    south         10.0 ns                 300 ps, 8 ps
===========  ============  ======================  ==========================

The four clocks are asynchronous to each other. Paths between them are
bounded as crossings with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never with clock groups on synchronous paths.
Generated clocks, if any are needed, are named after their master
(``clk_core_*``).

=============  ===========  ====================================================
Reset          Domain       Units
=============  ===========  ====================================================
rst_core_n     clk_core     builders, stores, packer, hunt, deframer, reader,
                            core counters, core sides of the FIFOs
rst_cli_n      clk_cli      parser, encoder, the block error counters,
                            client sides of the FIFOs
rst_ring_n     clk_ring     ring node and the configuration registers
=============  ===========  ====================================================

Each reset is asserted asynchronously and released through ``rst_sync`` after
two edges of its clock. Flip-flops behind it use a synchronous reset, because
ASAP7's scan flip-flops have none. In test mode the synchronizer is bypassed
and the pin drives the domain's reset directly. A reset of one domain alone
clears both sides of every crossing FIFO of that domain, and the consumer on
the other side aborts its frame in progress. *Interface* gives the outcome at
every port.

=========  =========  =======  =========================================================
Mode       test_mode  scan_en  Clocks
=========  =========  =======  =========================================================
func       0          0        clk_core, clk_cli, clk_ring
shift      1          1        clk_shift everywhere, through the OCCs and the ring mux
capture    1          0        clk_core and clk_cli through their OCCs, clk_shift for
                               the ring domain and the OCC count registers
=========  =========  =======  =========================================================

Each mode has its own constraint file. Capture mode has no timing exception
other than those between asynchronous clocks.

Capture-mode exceptions
~~~~~~~~~~~~~~~~~~~~~~~

In capture the fast domains run on clk_core and clk_cli through their OCCs,
while the ring domain and the two OCC count registers run on clk_shift.
clk_ring reaches no register. Every exception that the capture constraints
hold is listed below, with the clocks at its two ends as the timer resolves
them.

=================================  ==================  ==================  ==========  ===============================
Exception                          From                To                  Kind        Reason
=================================  ==================  ==================  ==========  ===============================
case analysis, test_mode = 1       test_mode                               mode        test mode
case analysis, scan_en = 0         scan_en                                 mode        scan disabled
disabled arc A1 to Y, OCC muxes    clk_shift leg       OCC output          mode        shift leg not selected (A2 = 0)
disabled arc B1 to Y, ring mux     clk_ring leg        ring clock          mode        ring domain on clk_shift
                                                                                       (B2 = 0)
max delay 0.9412 ns, no hold       clk_cli             clk_core            crossing    FIFO pointers and words
max delay 0.9412 ns, no hold       clk_core            clk_cli             crossing    FIFO pointers and words
max delay 0.9412 ns, no hold       clk_shift           clk_core            crossing    OCC count into the pulse
                                                                                       counter
max delay 1.5515 ns, no hold       clk_shift           clk_cli             crossing    OCC count into the pulse
                                                                                       counter
max delay 0.9412 ns, no hold       clk_core            clk_shift           crossing    ring domain in test mode
max delay 1.5515 ns, no hold       clk_cli             clk_shift           crossing    ring domain in test mode
max delay 10 ns                    inputs (clk_shift)  clk_core, clk_cli   crossing    inputs set one shift cycle
                                                                                       before the capture pulses
max delay 10 ns                    clk_core, clk_cli   outputs             crossing    outputs sampled one shift
                                                       (clk_shift)                     cycle after the pulses
max delay, no hold (four)          clk_ring            clk_core, clk_cli   crossing    ring requests and replies,
                                   clk_core, clk_cli   clk_ring                        no path in capture
=================================  ==================  ==================  ==========  ===============================

Every max delay ignores clock latency. The hold release from clk_shift covers
its registers only, so the ports that the tester drives on clk_shift keep
their hold checks against the fast clocks.

None of these lies inside one clock. The case analysis sets the mode, and the
three disabled arcs add nothing to it. Each arc is the leg of an AO22 clock
mux whose select input for that leg is held at 0 by the case analysis, so the
timer already disables the arc from the constants and the constraint only
repeats that cut. In the hardware the same 0 keeps the shift leg's clock gate
closed. Capture has no multicycle path, clock group or same-clock false path.

``make exceptions`` checks this on the routed layout at the slow corner. It
fails when an exception resolves to the same clock at both ends, when a
disabled arc is not also cut by the case analysis, when a register is reached
by two clocks, or when a register input that its own clock's registers reach
lacks a one-period check from that clock.

On-chip clock controllers
-------------------------

This section is for the integrator of the slice.

Each fast clock, clk_core and clk_cli, enters through an OCC placed next to
its pin. The OCC has one library clock gate on the fast leg and one on the
shift leg, with a multiplexer behind them. In functional mode (test_mode low)
the OCC's own state is cleared asynchronously and the fast leg is open, so the
block needs no edge of clk_shift at all, and clk_shift may be held low. The
ring domain takes clk_shift through a static multiplexer whenever test_mode is
high.

The number of capture pulses is set by a one-bit count register in each OCC.
A 0 gives one pulse and a 1 gives two. Both count registers form scan chain 15
alone, clocked by clk_shift.

::

    scan_in[15] -> core OCC count -> client OCC count -> scan_out[15]

The last bit shifted into chain 15 therefore lands in the core OCC and the bit
before it in the client OCC. The tester drives the following sequence.

=====  ===========  =======  ==================================================
Step   test_mode    scan_en  Tester action
=====  ===========  =======  ==================================================
1      rises        0        Enter test mode with scan_en low. Both fast legs
                             close.
2      1            1        Shift with one clk_shift pulse per flip-flop of
                             the longest chain. No fast pulse reaches the
                             design.
3      1            falls    Hold clk_shift low from the last shift edge, then
                             lower scan_en.
4      1            0        Each OCC passes its pulses on the 4th (and 5th)
                             rising edge of its own clock after scan_en falls,
                             or one edge later if the fall meets an edge.
5      1            0        Optionally pulse clk_shift once to capture the
                             ring domain.
6      1            rises    Raise scan_en no sooner than 20 ns after it fell,
                             and go on from step 2.
7      falls        0        Leave test mode with scan_en low.
=====  ===========  =======  ==================================================

Both fast clocks must run during capture, because each OCC's pulse counter
runs on its ungated fast clock. The count register is read in the fast domain
without a synchronizer, which is safe only because clk_shift stays low from
the last shift edge until scan_en rises again. test_mode must change only
while scan_en is low, since with scan_en high the multiplexer would leave the
fast leg at an arbitrary point of its clock. The two OCCs see scan_en through
their own synchronizers, so their pulses are not aligned with each other.

Floorplan
---------

The die is a 1.5:1 rectangle with its long axis west to east, sized by the
starting utilization of 54% (standard cells after scan plus macros, over the
core area). With an estimate of 8,000 um2 of cells and 5,620 um2 of SRAM
(8 x 16.72 x 42.0 um), the core comes out as follows.

::

    A = (8,000 + 5,620) / 0.54 = 25,220 um2
    H = sqrt(A / 1.5)          = 129.7 um
    W = 1.5 H                  = 194.5 um

The first synthesis will correct the cell area, and the core is then sized
again by the same formula. The die adds the margin that the floorplan script
keeps around the core.

Release 2.0 is sized from its own synthesis. The floorplan step counts
10,421.3 um2 of cells, each flip-flop at its scan twin's area, and 5,617.9
um2 of stores (runs r18 and r21). The 294 spare cells, 0.5% of the cells, are created
before the count, so they are part of the utilization. The script keeps the
die at 1.5:1, so with the margin m = 2.16 um the core height h solves
(1.5 h + m) h = A. The height is rounded to the nearest row (0.27 um), and
the width is then A over the rounded height, rounded to the nearest site
(0.054 um).

::

    A   = (10,421.3 + 5,617.9) / 0.54  = 29,702 um2
    h   = (sqrt(m^2 + 6 A) - m) / 3     = 140.00 um, 519 rows    = 140.130 um
    w   = A / 140.130 um                = 211.96 um, 3,925 sites = 211.950 um
    die = (w + 2 m) x (h + 2 m)         = 216.270 x 144.450 um   = 31,240 um2

This is under the specification's 32,600 um2. Release 1.2 kept its die of
220.968 x 147.420 um (32,575 um2) from release 1.1. The store rows and
channels, the pin order and the bump pitch below are the same in both.

Later layouts keep release 2.0's core of 519 rows of 3,925 sites
(``CORE_ROWS`` and ``CORE_SITES``), so that the outline, the pins and the
bump lattice stay and a new layout takes the old one's place in the slice.
Release 3.0's netlist counts 10,362.6 um2 of cells in it, 53.8% of the core
with the stores, and its 287 spare cells stand in 41 groups of seven.

::

     north  ring_in, ring_node_id, clk_ring, rst_ring_n
       +--------------------------------------------------------------+
       |  parser   | [M0]>ch<[M1] [M2]>ch<[M3] |  packer output stage  |
     W |  cli RX   |   ingress stores, north row |  line TX, requests   | E
       |  FIFOs    |   builders, packer, bank mux (middle band, north)  |
       |  FIFOs    |   reader, deframer (middle band, south)            |
       |  encoder  | [D0]>ch<[D1] [D2]>ch<[D3] |  hunt, descrambler    |
       |  cli TX   |   egress stores, south row  |  line RX              |
       +--------------------------------------------------------------+
     south  ring_out, scan, scan_en, test_mode, clk_shift

The mapper flows west to east through the north half and the demapper east
to west through the south half. The four ingress stores form a row flush with
the north core edge, and the four egress stores a row flush with the south
edge. Stores are placed in facing pairs (MY then R0, pins facing the channel)
around a pin channel of about 14 um, which leaves room for about five hold
buffers on every SRAM input. The egress row uses R180 then MX, the same pairs
turned over, so that in both rows the read-data pins lie nearest the middle
band.

With the first estimate the rows check as follows.

====================================  =========================================
Check                                 Figure
====================================  =========================================
Pair width with 2 um halos            2 x 16.72 + 14 + 4 = 51.4 um
Both pairs, centred                   102.9 um, leaving 45.8 um on each side
Row height with halo                  44 um, so the middle band is 41.7 um
Cell utilization outside the macros   8,000 / 17,930 um2 = 45%
====================================  =========================================

The clk_cli domain holds the west 45 um, which ends at the stores' halos, and
the crossing FIFOs sit on its boundary. clk_core holds the rest. The channel
mouths get soft placement blockages. Pins are placed by script in bus order,
on M4 on the west and east edges and on M5 on the north and south edges, with
the clock pins kept apart from the buses.

======  ===========================================================  ====  =======
Edge    Ports                                                        Pins  Length
======  ===========================================================  ====  =======
West    client RX (north half), client TX (south half), clk_cli,     140   130 um
        rst_cli_n
East    line TX and line_tx_req (north half), line RX (south half),  140   130 um
        clk_core, rst_core_n
North   ring in, ring_node_id, clk_ring, rst_ring_n                  23    195 um
South   ring out, scan_in, scan_out, scan_en, test_mode, clk_shift   52    195 um
======  ===========================================================  ====  =======

The west and east edges carry a pin about every 0.9 um, far coarser than the
M4 track pitch. The slices stand in one column, so each ring output on the
south edge takes the offset, layer and size of its ring input on the north
edge, and the ring crosses from one slice to the next in straight wires.

Power
-----

Signals use M1 to M7, and power uses M8 and M9 for its mesh. VDD and VSS run
as M1 and M2 followpins, narrow straps on M5 to M7 (those on M5 also reach the
SRAMs' M4 supply stripes), and an M8 and M9 mesh of 2 um straps 8 um apart
for each rail, joined by via stacks. Until the workload's
activity is available we estimate the power as follows, at 0.7 V.

=======================================================  ========
Part                                                     mW
=======================================================  ========
clk_core flip-flops and tree, 9,000 x 2 fJ x 1.0625 GHz  19
clk_cli flip-flops and tree, 3,000 x 2 fJ x 0.645 GHz    4
Logic, 34,000 cells, 10% toggling at 2 fJ                7
SRAMs, 8 x 1.5 mW (the requirements, item 8)             12
Total, or 1.66 W/mm2 over the core                       42
=======================================================  ========

The IR analysis feeds each rail at bump-like points on M9 on a square grid.
The drop scales with the current per bump, which is the power density times
the square of the pitch. On this kit a mesh to M9 at 1.6 W/mm2, fed at single
points 50 um apart for each rail, dropped 2.7% (the sign-off command's ASAP7
notes). For our density the pitch for 3% follows.

::

    drop = 2.7% x (1.66 / 1.6) x (p / 50 um)^2
    drop = 3%   at p = 51.8 um
    drop = 1.8% at p = 40 um

We assume that the package brings each rail in through bumps 40 um apart,
each on a 16 um pad. The 1.2% this leaves was meant to cover the error of the
power estimate and the lower layers. Both rails share three bump rows, at the
die's horizontal centre line and 40 um above and below it, so that the north
and south store rows see the same bumps of each rail. Along a row the rails
alternate every 20 um, and each rail's columns are placed symmetrically about
the die's vertical centre, which gives VDD 15 bumps and VSS 18. Each bump
feeds the M9 strap of its rail under the pad at five points 4 um apart. The
bump map is part of the package assumption and is not changed to meet the
drop limit. The M8 and M9 layers need ``set_layer_rc`` and the via cut
pitches that the sign-off notes list.

The workload measured 71.9 mW in run r08, not 42 mW, and half of it is in
the stores. On the first grid, with 1.6 um M8 and M9 straps 21.6 um apart,
the drop reached 3.8% on VDD and 4.7% on VSS at the middle stores. Most of it
built up above M5: the sign-off analysis gives M7 to M9 about 0.4 ohm a
square, so a 1.6 um strap has 0.25 ohm per um. The grid therefore fills M8
and M9, which carry no signals, with 2 um straps at 2 um gaps, and M7 takes
narrower straps at twice the density.

Power by unit
~~~~~~~~~~~~~

Release 1.2 drew 71.38 mW at sign-off's workload (func, TT, every client at
full rate, 24.5 us), against the specification's 50 mW for release 2.0.
``make power-units`` sums sign-off's instance table by unit and by class.
Synthesis flattens the design, so a logic cell or a repair buffer is counted
in the unit of the nearest register or store that it feeds. The table below
is from run r15, a rebuild of release 1.2 from its commit (the same final
DEF as r13 and r14) and its sign-off power check.

==========================  ======  ==========  =====  =====  ======
Unit                        Stores  Flip-flops  Clock  Logic  Total
==========================  ======  ==========  =====  =====  ======
Egress stores (4)           18.05   0.78               0.29   19.12
Ingress stores (4)          18.06   0.79               0.20   19.05
Clock trees                                     8.43          8.43
Deframer                            5.18               1.14   6.32
Packer                              2.40               1.28   3.67
Builders (4)                        3.13               0.23   3.36
Hunt                                2.43               0.69   3.12
Egress crossings (4)                2.56               0.39   2.96
Ingress crossings (4)               1.91               0.55   2.45
Core counters                       0.87               0.01   0.87
Reader, parser, encoder             0.91               0.56   1.47
Ports and the rest                  0.19        0.00   0.37   0.57
Total                       36.10   21.14       8.43   5.71   71.38
==========================  ======  ==========  =====  =====  ======

Each store counts 1.5 mW from the specification and 3.0 mW of its own, and
2.86 mW of that is the clock-pin energy of its Liberty view, which is spent on
every edge whether the store is accessed or not. Leakage is 1.08 mW in all.
Nothing below the two OCCs was gated in release 1.2.

Clock gating
~~~~~~~~~~~~

Release 2.0 gates its register banks and store clock pins in the RTL, through
the ``clk_gate`` wrapper. A bank is a group of registers that share one load
enable. Its enable is the OR of every condition under which release 1.2 wrote
any register of the bank, the synchronous reset, FIFO clear, abort and error
paths included, because a gated bank whose enable misses the reset is never
reset. Where the enable is exactly that OR, the bank's last write condition
is dropped from its code, so synthesis drops the hold multiplexer too. A few
enables open more often than their bank is written (the builder's and the
deframer's descriptor queues, the hunt's gap counts, the reader's frame
state), because the exact write condition sits behind arithmetic that an
enable must not wait for. Those banks keep their write conditions inside.
The gate's test enable is ``scan_en``, so every register is clocked in shift,
and in capture the functional enables act.

Pin registers stay on the ungated clock, because their latency sets the port
budgets and the hold of inputs with no minimum delay. The first internal
stage behind them is gated instead. Synchronizers, Gray pointers and their
handshake, the reset synchronizers and the OCCs are never gated. The
ingress FIFOs open the gate of the next entry whenever there is room and
keep the push as a condition inside, because the parser's write enable
arrives late in the clk_cli cycle and a gate sees its clock a leaf level
before the registers do.

A gate drives at most 36 flip-flops (``GATE_SINKS``). Banks use ICGx4DC
SLVT, which drives 36 flip-flops in about the time of a leaf buffer of the
tree, and a wider bank takes several copies behind one enable, each with its
own latch. A store's gate is an ICGx8DC SLVT beside its clock pin, enabled by
the store's registered access request, so the macro sees an edge only in the
cycle that it samples ``ce_in`` high. Its ``ce_in`` stays connected. A gated
store holds ``rd_out`` between accesses instead of driving X, and every
reader uses it only with its valid.

The duty of each enable below is the share of clock edges in which it is
open during the workload run (``make gate-bench GATE_DUTY=1``, summed by
``flow/report/gate_duty.py``, run r16). The expected saving is an estimate:
each gated flip-flop saves its share of release 1.2's sequential power (1.3
uW per flip-flop on clk_core and 0.85 uW on clk_cli, from the r15 table) in
the cycles where its gate is shut, and each gate copy costs about four
flip-flops' clock power. A store saves 2.86 mW of clock-pin power in each
shut cycle. Power saved in the leaf nets below the gates is not counted.

==========================================  ==========  =====  ==========  ======
Bank class                                  Flip-flops  Gates  Duty        Saving
==========================================  ==========  =====  ==========  ======
Store clock pins (8)                        8 stores    8      25.0%       17.1
Egress FIFO entries                         1,728       48     2.1%        1.95
Ingress FIFO entries                        1,728       48     16.6%       1.06
FIFO output registers                       576         16     13 / 21%    0.46
Store write buffers and macro inputs        1,152       40     13 / 25%    1.09
Builder descriptor queues                   1,536       44     0.0%        1.77
Builder write and head banks                768         28     13 / 31%    0.69
Packer read-ahead and per-client state      1,368       48     6 to 16%    1.32
Packer read address and stages 2 and 3      230         7      50 / 62%    0.08
Parser ordered-set history                  256         8      24.9%       0.14
Deframer descriptor memories                1,536       44     0.0%        1.77
Deframer byte queues                        1,024       32     4.2%        1.11
Deframer descrambler and tail state         268         12     12.8%       0.24
Deframer pipeline stages                    586         20     50.5%       0.27
Hunt per-client words, gaps and carries     404         16     2 to 15%    0.38
Hunt pipeline stages                        752         23     58.2%       0.29
Reader and encoder                          340         14     22 to 50%   0.19
Counters and snapshots                      856         26     0.3%        0.91
Ring configuration and read data            101         5      0 / 0.3%    0.01
Total                                       15,209      487                30.8
==========================================  ==========  =====  ==========  ======

Savings are in mW. The estimate puts release 2.0 near 41 mW, against the
specification's 50 mW. Banks that were left ungated are pin registers,
synchronizers and pointers, valid and control registers that change on most
cycles, and banks of fewer than about eight flip-flops, whose gate would cost
as much as it saves. The deframer's ac and wq stage fields and its
descriptor counters also stay ungated, because an enable there would load
the acceptance path, which had 27 ps of slack in release 1.2.

Clock trees
-----------

Insertion delay from each fast clock pin to its sinks, through the OCC, must
stay within 350 ps to match the neighbouring slices, and skew within 80 ps per
fast domain for at-speed capture.

===================================  =========  ========
Part of clk_core insertion           ps         Share
===================================  =========  ========
Pin to OCC                           10         3%
OCC gate and multiplexer             60         17%
Tree, four levels of strong buffers  250        71%
Margin                               30         9%
===================================  =========  ========

The tree is built from the OCC output with strong LVT or SLVT buffers on M5
to M7 under a non-default rule. clk_core has about 9,000 sinks, which four
levels at a fanout near 10 reach. clk_cli has about 3,000 sinks in the west
band, and three levels reach them. The shift clock only has to meet hold.

Since release 2.0 most registers sit behind a clock gate. A bank's gate takes
the place of a leaf buffer level, and the tree builder balances the gated
branches against the rest of the tree. A store's gate is taken off its net
before the tree is built, so that the store does not get a tree of its own
and an early clock. Afterwards the gate is hung on the tree where the
registers that feed its store branch off, at the input of their own gate or,
for ungated registers, of their leaf buffer, and is placed beside the store's
clock pin. It is then sized among the ICGx4DC to ICGx8DC cells in SLVT and
LVT so that the store pin lands at the mean arrival of those registers, late
at SS and early at FF, because a pin that lands after them eats into the
store's 50 ps input hold. The non-default rule now goes only on the trunks
above the gates, the nets that drive nothing but buffers and gates, so that
register and store pins keep their free access.

The routed layout of release 2.0 gives the figures below (run r21,
``make clock-report``), extracted and without derates. They are taken over
every sink of the domain, that is the ungated and gated flip-flops and the
store clock pins, and capture gives the same figures as mission mode.

========  ======  ==========================  ==============  =========
Clock     Corner  Sinks (ungated, gated,      Insertion (ps)  Skew (ps)
                  store)
========  ======  ==========================  ==============  =========
clk_core  SS      1,342, 12,436, 8            312.6           31.7
clk_core  FF      1,342, 12,436, 8            193.3           22.6
clk_cli   SS      446, 2,632, 0               230.9           19.8
clk_cli   FF      446, 2,632, 0               138.7           17.4
========  ======  ==========================  ==============  =========

Insertion is the latest sink, a gated flip-flop in every case but clk_core
at SS, where a store pin arrives last (312.6 ps, 1.7 ps after the latest
flip-flop). This leaves clk_core 37.4 ps of the 350 ps at SS. The gated
flip-flops alone spread over 30.0 ps of clk_core at SS and the ungated ones
over 22.5 ps. At FF the store pins lie inside the arrivals of the
flip-flops.

Scan
----

There are 16 chains, each inside one clock domain so that no chain crosses
trees, and none ends on a synchronizer's first stage. They are stitched by
location after the first global placement, with SDFH flip-flops swapped in
after the floorplan.

========  ==================================  =================================
Chains    Domain in capture                   Contents
========  ==================================  =================================
0 to 10   clk_core                            about 1,250 flip-flops each
11 to 13  clk_cli                             about 1,020 flip-flops each
14        clk_shift                           the 186 ring-domain flip-flops
15        clk_shift                           the two OCC count registers
                                              alone, clk_core's first
========  ==================================  =================================

Chain 15 is the same in the RTL and in every netlist: scan_in[15] feeds the
clk_core count register, which feeds the clk_cli one, which drives
scan_out[15] without inversion. A tester therefore loads the counts with the
last two bits shifted into scan_in[15] (clk_cli's count first) and unloads
them in the same order. The other chains are stitched by location, and their
lengths are handed over with the netlist.

Every flip-flop behind a clock gate is on a chain like any other, because the
gates' test enable is scan_en. In shift every gate is open, and in capture the
functional enables decide which banks take the pulse. The spare flip-flops,
one in each group of spare cells, stay plain DFFHQN cells and are on no
chain, so that a metal-only change can use them as functional registers.

Local Fault
-----------

With idle blocks alone, a client whose cHEC hunt is out of SYNC would see a
link that is up and silent. A 10GBASE-R transport reports such a loss with
Local Fault (link fault signalling, IEEE 802.3 clause 46), and the encoder
sends it in place of the idle blocks.

The rule
~~~~~~~~

While a client's hunt is not in SYNC, or while the clk_core domain is in
reset, every block that would go to that client as an idle block is sent as
a Local Fault (LF) block instead. The frames already in the
egress FIFO, ordered sets from the line, the error block that ends a starved
frame and the owed idles that set the client's rate are unchanged, because an
LF block takes exactly the slot of one idle block. When the hunt is back in
SYNC, idles come back.

Once its FIFO has drained, a client out of SYNC therefore gets LF blocks
only, 33 for every 32 blocks of its lane. Its PCS must delete the surplus LF
blocks as it deletes idles, which IEEE 802.3 clause 49 allows for a repeated
sequence ordered set. The PCS buffer of 9 blocks (*Interface*, *Lane rate*)
counts idle and LF blocks together.

The LF block has the control sync header (01), block type 0x55 and two
sequence ordered sets with the Local Fault code, that is O0 and O4 zero and
data 00 00 01 in lanes 1 to 3 and in lanes 5 to 7. With bit 0 as the first
bit on the wire, ``cli_tx_block[1:0]`` as the sync header and bits 9:2 as the
block type, it reads from bit 65 down as follows.

::

    LF = {8'h01, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h55, 2'b01}

The fourth byte from the left holds O4 and O0. The LF block differs from the
idle block in six of its 66 bits.

========  ==========  ========
Bit       Idle block  LF block
========  ==========  ========
2         0           1
3         1           0
5         1           0
8         0           1
26        0           1
58        0           1
========  ==========  ========

Flags and select
~~~~~~~~~~~~~~~~

Each client's ``in_sync`` (the top bit of its hunt state, on clk_core) goes
into clk_cli through two flip-flops without reset, ``lf_in_sync_meta[c]`` and
then ``lf_out_of_sync[c]``. The core domain's reset ``core_rst``, the output
of the core reset synchronizer, goes through two more, ``lf_core_rst_meta``
and then ``lf_core_up``. rst_core_n sets ``core_rst`` asynchronously, so this
flag needs no clk_core edge to assert. The second flip-flop of each pair
stores the inverse of the first, which the kit's flip-flops give from QN.

::

    lf_out_of_sync[c] = ~lf_in_sync_meta[c]
    lf_core_up        = ~lf_core_rst_meta
    lf_select         = paid & (lf_out_of_sync[slot] | ~lf_core_up)

``paid`` is the encoder's signal that is high exactly when it chooses an idle
block for the slot. The six bits are forced at the input of the TX pin
register. Bits 2, 8, 26 and 58 become the bit OR ``lf_select``, and bits 3
and 5 become the bit AND NOT ``lf_select``. A frame block or an error block in
the slot of a client out of SYNC passes unchanged. We force the bits rather
than XOR them, so that a select of 1 defines them even while the flags are
still unknown.

Response time
~~~~~~~~~~~~~

A change of a client's ``in_sync`` happens at a clk_core edge and reaches the
pins in the client's next idle slot after the following steps.

============================================  ==============
Step                                          clk_cli cycles
============================================  ==============
Synchronizer, two flip-flops                  2
Wait for the client's slot, at most one turn  3
Encoder output register                       1
Late resolution of the first stage            1
Total, or 10.9 ns at 1.5515 ns                7
============================================  ==============

The bound holds in both directions, from SYNC to LF and back. It also holds
from rst_core_n falling, because the core reset synchronizer sets
asynchronously. After rst_core_n rises the core reset ends two clk_core edges
later and the hunt restarts in HUNT, so LF goes on until each client's hunt
is in SYNC again.

Flags after resets
~~~~~~~~~~~~~~~~~~

The five pairs have no reset, so they keep sampling through a reset of
either domain.

* After a clk_cli reset alone (rst_cli_n low for more than two clk_cli
  cycles), the pairs already hold the current flags, so the first blocks are
  LF for every client out of SYNC.
* After a core reset alone, every client is out of SYNC, because the hunt
  restarts. Each gets LF from within the bound above until it regains SYNC.
* After a joint reset the first block of every client is LF.

A client's ``in_sync`` needs clk_core edges to fall. If clk_core stops
without a reset, as when the line PLL is lost with rst_core_n high, the flags
keep their last value and a client that was in SYNC keeps getting idles. The
integrator must therefore hold rst_core_n low while the line PLL is unlocked
(*Integration notes*, *Resets*).

Scan and crossings of the pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ten flip-flops are ordinary clk_cli registers of the RTL, on an ungated
clock leaf, so the flags run every cycle and take the OCC's capture pulses.
They are swapped for scan flip-flops and stitched into the clk_cli chains
like every other register, and the scan mux sits inside each cell. Sign-off
checks two crossings: each client's hunt state into ``lf_in_sync_meta`` as a
synchronizer crossing, and the core reset into ``lf_core_rst_meta`` as a
reset crossing in the functional mode.

Sign-off
--------

The level is ``lumbyn_gfp`` with the modes func, shift and capture and the
kit's SS, TT and FF corners. The workload run prints the mapper and demapper
throughput in blocks per 1,000 clk_cli cycles and the largest item 7 latency
with the slot free. Utilization, the SLVT share (at most 28%), skew, insertion
delay, the scan flush, the OCC pulses and the four-state reset check are
measured by the project's own scripts.
