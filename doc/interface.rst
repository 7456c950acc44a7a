Interface
=========

Lumbyn-GFP meets the client PCS on its west edge and the ODTU multiplexer on
its east edge. The register ring enters on the north edge and leaves on the
south edge, where the tester's scan ports also sit. Every functional input is
registered at the pin and every functional output leaves a register. The
formats of blocks, words, entries and ring packets are fixed in *Unit
interfaces*, and this document says what is seen at the ports.

Ports
-----

Budgets are the input and output delays at the pins, relative to the port's
clock. In shift mode every port is held to the scan budget of 5 ns.

================  =====  =======  ==============  ==================  ========
Port              Dir    Width    Clock           Edge                Budget
================  =====  =======  ==============  ==================  ========
cli_rx_block      in     66       clk_cli         west, north half    620 ps
cli_rx_valid      in     1        clk_cli         west, north half    620 ps
cli_rx_tag        in     2        clk_cli         west, north half    620 ps
cli_tx_block      out    66       clk_cli         west, south half    620 ps
cli_tx_valid      out    1        clk_cli         west, south half    620 ps
cli_tx_tag        out    2        clk_cli         west, south half    620 ps
line_tx_data      out    64       clk_core        east, north half    425 ps
line_tx_valid     out    1        clk_core        east, north half    425 ps
line_tx_tag       out    2        clk_core        east, north half    425 ps
line_tx_req       in     4        clk_core        east, north half    425 ps
line_rx_data      in     64       clk_core        east, south half    425 ps
line_rx_valid     in     1        clk_core        east, south half    425 ps
line_rx_tag       in     2        clk_core        east, south half    425 ps
ring_in_valid     in     1        clk_ring        north               3.6 ns
ring_in_data      in     16       clk_ring        north               3.6 ns
ring_node_id      in     4        clk_ring        north               3.6 ns
ring_out_valid    out    1        clk_ring        south               3.6 ns
ring_out_data     out    16       clk_ring        south               3.6 ns
scan_in           in     16       clk_shift       south               5 ns
scan_out          out    16       clk_shift       south               5 ns
scan_en           in     1        clk_shift       south               5 ns
test_mode         in     1        static          south               5 ns
clk_core          in     1                        east, middle
clk_cli           in     1                        west, middle
clk_ring          in     1                        north
clk_shift         in     1                        south
rst_core_n        in     1        asynchronous    east
rst_cli_n         in     1        asynchronous    west
rst_ring_n        in     1        asynchronous    north
================  =====  =======  ==============  ==================  ========

Pins on each edge follow the bit order of each bus. The clock periods and
modes are in the specification, *Clocks, resets and modes*.

Client RX
---------

The client PCS sends one 66b block per clk_cli cycle at most, with
``cli_rx_valid`` high and the client in ``cli_rx_tag``. A cycle with
``cli_rx_valid`` low carries nothing. The tags may come in any order, but a
client may run at most two blocks ahead of rotation, that is, in any 4n
consecutive cycles it has at most n + 2 blocks. A PCS at the lane rate fills
the slots that its lane leaves over (one in 33) with idle blocks or leaves them
empty.

Frames and idles
~~~~~~~~~~~~~~~~

The block types accepted and their layout are listed in *Unit interfaces*,
*Client ports and 66b blocks*. A frame starts with a start block in lane 0 or
lane 4 and ends with a terminate block with 0 to 7 data bytes. Its payload is
everything from the /S/ character, which is carried as 8'h55, to the last byte
before /T/. A frame of 8 to 2,008 payload bytes (a client frame of up to 2,000
bytes) is carried. A longer one is dropped and counted in ``map_drops``. Frames
shorter than 8 payload bytes are carried, and the far demapper drops them.

Idle blocks are deleted and write nothing, and so are the idle characters
around /S/ and after /T/. Nothing of the client's gaps reaches the line.

A client's frames reach the line without loss as long as, over any stretch
longer than its store can absorb, its payload bytes plus 8 bytes per frame
average at most the line rate of 9.995 Gb/s. A client at the lane rate with
the standard average gap of 12 bytes always meets this. Frames that do not fit
find the store or the descriptor queue full and are dropped and counted in
``map_drops``.

Ordered sets
~~~~~~~~~~~~

An ordered set (block type 8'h4B, or 8'h2D with idles in lanes 0 to 3) between
frames becomes a 4-byte frame with UPI 8'h14. Its payload is the control
character (8'h9C for O code 0, a sequence ordered set, and 8'h5C for O code
4'hF, a signal ordered set) and the three data bytes D1 to D3. The parser
limits the rate per client.

* A set is forwarded when at least ``OS_SPACING`` (8) blocks of that client,
  of any type, have passed since the last set forwarded.
* A set that comes sooner and differs from the last one forwarded is held as
  pending. A newer one replaces it. The pending set is forwarded at the
  client's first idle or ordered-set block after the spacing ends. If that
  block is itself an ordered set, it is then judged against the set just
  forwarded.
* A set that comes sooner and equals the last one forwarded is deleted, and a
  pending set stays.
* A set that comes after the spacing but cannot be forwarded in its own block,
  because the block ends a frame or the client's crossing FIFO refuses
  entries, is held as pending even if it equals the last one forwarded.

A client in continuous fault therefore gives one ordered-set frame per 8
blocks, or 19% of its line rate. The far end then sees a set every 16
columns, well within the four per 128 columns that its reconciliation sublayer
needs to hold a fault. A client that alternates Local and Remote Fault in every
block gets the same rate, and the set forwarded at each spacing end is the
newest pending set.

Errors
~~~~~~

Each of the following counts one in the client's ``blk_errors`` counter.

* A sync header of 2'b00 or 2'b11.
* A block type not in the table, including 8'h66 and 8'h55.
* A control code other than idle (7'h00) where the block type puts one.
* An ordered set whose O code is neither 0 nor 4'hF.
* A start block inside a frame, or a terminate block outside one.
* An idle or ordered-set block inside a frame (the terminate is missing).

An error inside a frame ends that frame as errored, and the builder drops it
and counts it in ``map_drops``. The client is then outside a frame, so an
errored terminate followed by an idle block counts one error, not two. A start
block inside a frame ends the old frame as errored, and whether it begins a new
frame is free. A start block that begins no frame, such as one with a control
code error, leaves the client outside a frame, so the idle blocks after it
count nothing and the terminate of its frame counts as one outside a frame.
An error outside a frame affects nothing else. A block with
one of the first four errors forwards no ordered set, its own or a pending
one. A data block outside a frame is ignored and not counted.

Whether an idle or ordered-set block that ends a frame forwards a set in its
own block is free. A set that it carries and does not forward is held as
pending or deleted as *Ordered sets* describes.

A client whose ``map_enable`` bit is clear has its blocks ignored, and its
errors are not counted. A reset of clk_cli or clk_core alone loses the
client's frame in progress, as *Resets* describes.

Client TX
---------

The encoder sends a block in every clk_cli cycle with ``cli_tx_valid`` high and
the tags in the order 0, 1, 2, 3. After reset the first block carries tag 0.
The blocks are of the types listed in *Unit interfaces*, *Client ports and 66b
blocks*.

* A frame starts in lane 0 (8'h78) or lane 4 (8'h33), with at least 5 idle
  characters after the previous /T/. A frame that waits behind another thus
  follows it after 6 to 9 characters, counting /T/, unless owed idle blocks
  come between them.
* Since release 2.2 a frame starts only when its egress FIFO holds the
  frame's last entry at its head, or ``START_ENTRIES`` (2) entries, the head
  included. Until then the client's slot carries what an empty FIFO gives:
  an idle block, a Local Fault block in its place, or an owed idle. The wait
  always ends, because the reader starts a frame with at least 16 of its
  words stored (all of a shorter one), and a frame cut in the store ends
  with an entry of its own.
* A frame ends with the terminate type for the bytes in its last block.
* An ordered-set frame is sent once, as an 8'h4B block between frames, with
  O code 0 for 8'h9C and 4'hF for 8'h5C.
* Idle blocks (8'h1E, every code 7'h00) fill the rest, or Local Fault blocks
  in their place while the client is out of SYNC (see *Local Fault*).

Lane rate
~~~~~~~~~

The bus gives each client 33 slots for every 32 blocks of its lane. For every
32 blocks it sends to a client, the encoder owes that client one whole idle
block and sends the owed idles at the next gap between frames. The largest
debt is 8 blocks, after up to 31 blocks since the last payment and then a
2,008-byte frame of 252 blocks. In any window of a client's slots at least
1/33 of them, less 9, carry whole idle blocks or the Local Fault blocks sent
in their place.

The client PCS must delete idle blocks to go from 161.13 M blocks/s on the bus
to 156.25 M blocks/s on its lane, which is at least one whole idle block in 33.
It must also buffer the blocks that arrive faster than its lane sends them
while no idle block comes, which is 283/33 = 8.6 blocks in the worst case
above. The PCS therefore needs a buffer of 9 blocks per client.

Since release 2.1 a client out of SYNC gets Local Fault blocks only, so its
PCS must delete the surplus Local Fault blocks as it deletes idles. IEEE 802.3
clause 49 allows a repeated sequence ordered set to be deleted for clock
compensation. The buffer rule above counts idle and Local Fault blocks
together.

Error blocks
~~~~~~~~~~~~

The encoder ends a frame with an error block (8'h1E, every code 7'h1E) in the
following cases, and then discards the client's entries up to and including
the frame's last one.

* The deframer cut the frame because its store was full (see *Line RX*).
* The egress FIFO has no entry when the frame needs its next bytes. This is a
  starved frame. Since release 2.2 it happens only when the client's line
  words pause for longer than the cut-through head start, or come beyond
  the bound of *Line RX*. In releases 2.0 and 2.1 (and 1.0 to 1.2) a frame
  could also be starved under the bound, because it started with one FIFO
  entry in hand and the store's write backlog could hold back the read of
  its second entry.
* The egress FIFO is cleared by a reset while the frame is in progress.
* ``dmp_enable`` of the client falls during the frame.

A frame cut by the deframer counts in ``dmp_drops`` only. A frame ended in one
of the other cases was stored whole and has been counted in ``dmp_frames``,
and no counter records its end.

Local Fault
~~~~~~~~~~~

Since release 2.1 the encoder signals a lost line to the client with Local
Fault. While a client's hunt is not in SYNC (see *Delineation*), or while the
clk_core domain is in reset, every block that would be an idle block goes out
as a Local Fault (LF) block in the same slot. The frames already in the
client's egress FIFO, ordered sets from the line, the error block that ends a
starved frame and the count of owed idles are unchanged. When the hunt is in
SYNC again, idle blocks come back.

The LF block is an 8'h55 block with two sequence ordered sets that carry the
Local Fault code. Bit 0 is the first bit on the wire.

=======  =====================  ========
Bits     Field                  LF block
=======  =====================  ========
1:0      sync header            2'b01
9:2      block type             8'h55
33:10    lanes 1 to 3           00 00 01
37:34    O0                     4'h0
41:38    O4                     4'h0
65:42    lanes 5 to 7           00 00 01
=======  =====================  ========

Lane bytes are listed from the lowest lane up, so lanes 3 and 7 hold 8'h01.
``cli_tx_block`` is therefore 66'h0400_0000_0400_0155 for an LF block, against
66'h079 for an idle block, and the two differ in bits 2, 3, 5, 8, 26 and 58.

A client's hunt enters or leaves SYNC at the clk_core edge that *Delineation*
gives. From that edge, the
client's idle slots carry the new kind of block at the pins from the third
clk_cli edge after it and at the latest by the sixth, or the seventh when the
first synchronizer stage resolves late, so within 7 clk_cli cycles (10.9 ns,
*Specification*, *Local Fault*). An idle slot before then may carry either kind. The
same bound holds from the fall of ``rst_core_n``. The first blocks after a
reset are as follows.

* After ``rst_cli_n`` alone, held low for more than two clk_cli cycles, every
  client out of SYNC gets LF blocks from the first block on, and every client
  in SYNC gets idles.
* After ``rst_core_n`` alone, every client restarts in HUNT and gets LF
  blocks from within the bound until its hunt is in SYNC again.
* After both resets together, the first block of every client is an LF
  block.

The flags that make this choice have no reset, and ``in_sync`` needs clk_core
edges to fall. A clk_core that stops while ``rst_core_n`` stays high therefore
leaves each client with the kind of block it had (*Integration notes*,
*Resets*).

Line TX
-------

Each word on ``line_tx_data`` carries the next 8 bytes of one client's GFP
stream, byte 0 in bits 63:56, with ``line_tx_valid`` high and the client in
``line_tx_tag``. In a cycle with ``line_tx_valid`` low the data and tag mean
nothing. The stream is made as *Unit interfaces*, *GFP framing* says.

====================================  ==========================================
Part                                  Bytes on the line
====================================  ==========================================
Idle frame                            B6 AB 31 E0, never scrambled
Core header of a 64-byte frame        B6 E7 B8 A8 (PLI 004C, cHEC 8948, masked)
Type header of a data frame           00 13 22 52 before scrambling
Type header of an ordered-set frame   00 14 52 B5 before scrambling
====================================  ==========================================

Frames are packed bytewise, and a frame's core header always starts after a
complete idle frame or right after the previous frame. The scrambler state of
a client starts at zero after reset and runs on across frames, skipping core
headers and idle frames.

Credits
~~~~~~~

A one-cycle pulse on ``line_tx_req[c]`` gives client c one credit. Several
bits may pulse in one cycle, and one client may pulse in consecutive cycles.
A client may have up to 15 credits outstanding, and a request beyond that is a
protocol error with an undefined outcome. Each credit is answered by exactly
one word of that client, carrying idle frames if no frame is ready, and a
client's words leave in the order of its stream.

Each cycle at most one word leaves. It goes to a client that holds a credit
and has its next word ready. A word that holds core-header bytes of a frame,
not of an idle frame, is chosen
first, and otherwise the clients are taken in rotation, starting after the
client of the last word sent. Several header words in one cycle are also
taken in that rotation. A word leaves in every cycle in which some client
holds a credit and has its next word ready.

A client's next word is built ahead of its request. After one of its words
leaves, the next one is ready again within R cycles, so credits that come
faster than that wait for it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Case
     - Cycles
     - Note
   * - Lone request L, from the cycle the pulse is at the pin to the cycle
       its word is at the pin, with the next word ready and no other credit
       outstanding
     - 2
     - set by the input and output registers
   * - Rebuild time R, the longest time from a client's word leaving to its
       next word being ready, with all four clients rebuilding
     - 10
     - 3 at least (grant and two build stages), 4 while the four clients
       rebuild in turn, longer while other clients' header words are built
       first. 10 is the longest seen under full load, and the packer sets
       no fixed limit
   * - Bound under collisions, from the cycle the pulse is at the pin to the
       cycle its word is at the pin
     - L + R + 1 + 3H + n(R + 3), or 13 + 3H + 13n
     - n earlier credits of the same client whose words are not at the pin
       by the pulse's cycle, H header words of other clients at the pin in
       between

Each header word of another client can cost three cycles, because after it
the rotation starts again behind that client. The specification derives the
bound (*Specification*, *Credit latency*). The testbench checks every
credit against it in every run, counting as header words those that hold
core-header bytes of a frame other than an idle frame. When all four clients request in
one cycle with their next words ready and no header word pending, the four
words leave in four consecutive cycles starting L cycles later. When a
client's requests come at least R cycles apart, its words never wait for a
rebuild.

Line RX
-------

Words arrive on ``line_rx_data`` with ``line_rx_valid`` high and the client in
``line_rx_tag``, at up to one per cycle and with gaps. Each client's words
form its own GFP byte stream. The ODTU multiplexer interleaves its four
tributaries word by word, so one client's words are spread over the line.
Since release 2.2 the interface bounds them, counted in clk_core cycles:

===============================================  =========
One client's words                               At most
===============================================  =========
In consecutive cycles                            2
In any 8 consecutive cycles                      3
Over a long window                               the client's line rate
===============================================  =========

A run of words beyond this bound is outside the interface. The block then
still delineates and stores every word, but a frame that is being sent to
the client at that time may be starved and ended with an error block (see
*Error blocks*). Releases up to 2.1 allowed the words in any tag order.

Delineation
~~~~~~~~~~~

Each client is delineated on its own. In HUNT the cHEC is checked at all eight
byte alignments of each word, across the boundary with the client's previous
word, after the core header mask is removed. A correct header moves the client
to PRESYNC. In HUNT, a correct header whose PLI is over 4 + 2,008 is passed
over. If the next header, found by the PLI, is also correct the client goes to
SYNC, and frames are delivered from that header on. The descrambler takes in
the payload areas from the header that moved the client to PRESYNC on, although
that frame is not delivered, so a frame checked before six bytes of payload
areas have been taken in from that header on can fail its tHEC (counted in
``hec_errors`` and ``dmp_drops``). This is the first frame checked in SYNC when
the PRESYNC frame is an idle or reserved frame or has a PLI of 4 or 5, and the
second one too when the PRESYNC frame is an idle or reserved frame and the
first has a PLI of 4 or 5. A cHEC error in PRESYNC or SYNC returns the client to HUNT and
counts one in ``hec_errors``. No single-error correction is done. A client in
SYNC shows in ``in_sync`` of the status register.

A header is decided with the client's line word in which it ends: a header
that starts in lanes 0 to 4 ends in the same word, and one that starts in
lanes 5 to 7 ends in the client's next word. A change of the client's
``in_sync`` takes effect at the fourth clk_core edge after the edge that
samples that word. Each word goes on to the deframer as it comes, so a pause
of the client's words after a frame's last word holds back no part of the
frame.

Checks and drops
~~~~~~~~~~~~~~~~

The payload area is descrambled with x^43 + 1, whose state is per client and
skips core headers. A frame is then checked at its type header and is either
accepted or dropped whole. Idle frames (PLI 0) and the reserved control frames
(PLI 1 to 3) are skipped, write nothing and are not counted. The payload bytes
of a reserved control frame are not descrambled and leave the descrambler's
state unchanged.

=========================================================  =====================
Condition at the type header                               Outcome
=========================================================  =====================
tHEC error                                                 drop, ``dmp_drops``
                                                           and ``hec_errors``
UPI other than 8'h13 or 8'h14, or a type field other than  drop, ``dmp_drops``
its constant
PLI over 4 + 2,008                                         drop, ``dmp_drops``
Data frame under 8 payload bytes                           drop, ``dmp_drops``
Ordered-set frame whose payload is not 4 bytes             drop, ``dmp_drops``
Fewer than ``min(ACCEPT_WORDS, its words)`` store words    drop, ``dmp_drops``
free
A cut of the client still open, and fewer store words      drop, ``dmp_drops``
free than the frame has
Descriptor queue full                                      drop, ``dmp_drops``
Otherwise                                                  accept
=========================================================  =====================

``ACCEPT_WORDS`` is 32, and a frame's words are its payload bytes divided by 8
and rounded up. The free words are the store words that no earlier word has
claimed, counted after exactly the words that the client's own words still in
the two stages behind the type header will claim. A word of the previous
frame that is cut there claims none, and its cut counts as open for the new
frame. No margin is added, so a software model of the store that follows this
rule agrees with the block word for word. Release 1.1 asked for four free
words more whenever one of those two words belonged to the same client, so a
frame that closely followed its client's previous word could be dropped with
room to spare. A store word is freed when the reader reads it, and the free
words count it two clk_core cycles later. The reader runs ahead of the client
pins, so at any time a client has up to ``FIFO_DEPTH`` + 1 (7) freed words
whose first block has not yet been on ``cli_tx`` or been discarded by the
encoder: six in the egress FIFO, one of which can still be in the reader's
read, and one in the FIFO's output register. An accepted frame is written to
the store word by word. If a word finds the store full, the frame is cut
there. Its remaining words are
discarded, the encoder ends it with an error block once the words before the
cut have left, and it counts in ``dmp_drops``. The cut stays open until then,
and meanwhile a new frame of the client is accepted only if all of its words
fit, so it can never be cut itself. An accepted frame whose last word is
stored counts in ``dmp_frames``. Every frame that reaches its type header
therefore counts exactly once, in ``dmp_frames`` if it reaches the egress FIFO
whole and in ``dmp_drops`` otherwise.

For example, a client whose far end sends 1,500-byte frames faster than the
lane rate fills its 256 words. The frame being written is cut at the word that
finds no room, and the frames after it are dropped at their type headers until
the store has drained far enough. A 300-byte client frame (39 words with its
preamble) that arrives while the cut is still open needs 39 free words, and
after the cut has ended it needs 32. A 64-byte frame (9 words) whose type
header comes one line word after the last word of its client's previous
frame, when that word completes two store words and 11 are free, finds 9 free
words after the claim and is accepted. If only one word were free, the
previous frame would be cut at that word, and the 64-byte frame, checked under
the all-words rule, would be dropped.

An accepted frame goes to the client once ``min(START_WORDS, its words)`` of
it are in the store, with ``START_WORDS`` at 16. A frame of up to 16 words
therefore leaves whole. A longer frame cuts through, and at 9.995 Gb/s the line
keeps a head start of at least 47 ns (7 line words) over the encoder. A pause
of the client's line words inside the frame that is longer than the head start
starves it (see *Client TX*). The specification derives the head start and the
store's peak occupancy.

Register ring
-------------

The packet format, the header fields and the register map are those of *Unit
interfaces*, *Ring protocol*. A packet is three words in consecutive cycles,
and a gap in ``ring_in_valid`` inside a packet is a protocol error. The ring
master sends one request at a time and waits for its response. Words that
arrive while a counter read is waiting for its snapshot are dropped. The node
reads ``ring_node_id`` as a static strap.

Timing
~~~~~~

============================================  ===================================
Packet                                        Words on ``ring_out``
============================================  ===================================
For another node, or with the response bit    each word exactly 2 cycles after it
set                                           was on ``ring_in``
Write, or read of ID, scratch, control or     same, with the response bit set
status
Read of a counter whose domain is in reset,   same, data 0 and the status bit set
or whose last request is still open
Read of a counter                             three consecutive words, the header
                                              2 to ``SNAPSHOT_TIMEOUT`` + 4 cycles
                                              after the request's header
============================================  ===================================

Registers
~~~~~~~~~

Unused bits of the control and status registers read 0 and ignore writes. A
write to a read-only register or an unmapped address leaves everything
unchanged and returns the status bit. A read of an unmapped address returns
data 0 with the status bit. The six counters of each client count as follows,
all 32 bits wide, wrapping, and cleared by their own domain's reset.

===  ============  =========  ====================================================
k    Name          Domain     Counts
===  ============  =========  ====================================================
0    map_frames    clk_core   frames the builder passes to the packer
1    map_drops     clk_core   frames the builder drops (errored, too long, store
                              or queue full, cut by a FIFO clear)
2    dmp_frames    clk_core   frames the deframer stores whole
3    dmp_drops     clk_core   frames the deframer drops or cuts
4    hec_errors    clk_core   cHEC errors in PRESYNC or SYNC, and tHEC errors
5    blk_errors    clk_cli    block errors at the parser
===  ============  =========  ====================================================

Counters 6 and 7 of each client are unmapped.

Counter snapshots
~~~~~~~~~~~~~~~~~

A counter is read by a snapshot in its own domain. The node moves a 2-bit
request to its next Gray code, and the domain copies the selected counter and
answers with the same code. The wait is limited to ``SNAPSHOT_TIMEOUT`` (64)
clk_ring cycles, 512 ns, after which the read is answered with data 0 and the
status bit.

The request stays open until its acknowledgement comes back, even after the
limit has run out. A counter read of a domain whose request is still open is
answered at once with data 0 and the status bit, and makes no new request. A
late acknowledgement therefore never completes a later read. If a domain's
clock stops without a reset, every read of its counters gets the status bit,
and once the clock runs again the domain acknowledges the open request and the
next read gets a fresh snapshot.

After a reset of the ring domain alone the request starts again from code 0,
and each domain answers it within a few cycles of both clocks. A counter read
in that time is answered at once with the status bit, and a later one returns
a fresh snapshot. No read ever returns a value copied before the ring reset.

Scan and test
-------------

``test_mode`` is high for every test and changes only while ``scan_en`` is low.
``scan_en`` is high while the chains shift. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and chain 15 holds the two OCC count registers alone, clk_core's
first, in the RTL and in every netlist. ``scan_out`` is held low while ``test_mode`` is low. In test mode each
reset pin drives its domain's reset directly, so the tester holds the reset
pins high unless it tests them. The other outputs carry whatever the scan data
makes of them in test mode. The programming of the OCCs and the tester's
sequence are in the specification, *On-chip clock controllers*.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - Line requests of two or more clients in one cycle
     - Each becomes a credit. Their words leave in later cycles, one per cycle,
       in the order of *Credits*, and none is lost.
   * - Requests of one client in consecutive cycles
     - The credits add up, to 15 at most. The words leave in stream order,
       each within the bound of *Credits*.
   * - A store write and read in one cycle
     - The read goes first unless the buffered write has already waited one
       cycle, so a write waits one cycle at most. The store does not forward
       from its write buffer. A writer therefore makes a word visible to its
       reader (by descriptor or write pointer) so that no read of it is
       requested in the cycle right after its write was accepted. From the
       cycle after that the write has either been done or has waited and wins
       the port, so a read always returns the newest word.
   * - A ring access to a domain in reset
     - A counter read is answered at once with data 0 and the status bit. The
       configuration registers live in clk_ring and are served normally. A
       control write takes effect when the domain leaves reset.
   * - A counter read while the counter counts
     - The snapshot is taken at one clock edge of the counter's domain. An
       increment in that cycle is either in the snapshot or not, and the order
       is free. The next read includes it.
   * - A control write while traffic runs
     - It takes effect at once in each domain, a few cycles of its clock after
       the response leaves, whatever the traffic is doing. Clearing a
       ``map_enable`` bit ends the client's frame in progress as errored
       (counted in ``map_drops``), and then nothing of the client is written.
       Setting it starts the client at its next start block, and the rest of a
       frame in progress is discarded without an error.
       Clearing a ``dmp_enable`` bit ends the client's frame in progress with
       an error block and discards its entries, and the client then gets
       idles, or LF blocks while it is out of SYNC. Setting it starts the
       client at its next frame. Which block is
       the first affected is free.
   * - A FIFO entry written in the cycle a reset clears the FIFO
     - The entry is lost and the consumer aborts the frame, as under *Resets*.

Resets
------

Each reset pin is asserted asynchronously. Its domain leaves reset at the
second rising edge of its clock after the pin rises, and a transfer sampled at
that domain's pins from the third edge on is accepted. A pin that rises close
to an edge can add one cycle. While a domain is in reset its inputs are
ignored. Its valid outputs are low from the first edge of its clock after the
pin falls, or the second if the pin falls close to an edge. At power-up, with
the pin low from the start, they are low from the first edge.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - Inside the domain
     - What the other domains see
   * - rst_cli_n
     - The parser and encoder stop, ``cli_tx_valid`` is low and ``cli_rx`` is
       ignored. ``blk_errors`` is cleared. Both crossing FIFOs of every client
       are cleared.
     - Each builder drops its frame in progress (``map_drops``) and discards
       entries until the next start. The reader's frame in progress is lost,
       and the encoder discards its remaining entries. A read of
       ``blk_errors`` is answered at once with the status bit, and status bit
       9 is set.
   * - rst_core_n
     - The builders, stores, packer, hunt, deframer and reader restart empty.
       Credits and stored frames are lost, ``line_tx_valid`` is low and
       ``line_tx_req`` and ``line_rx`` are ignored. Scrambler states return
       to zero and every client returns to HUNT. The five core counters are
       cleared.
     - The parser ends a frame that meets the clearing FIFO as errored. The
       encoder ends its frame in progress with an error block and sends every
       client LF blocks in place of idles until the client's hunt is in SYNC
       again (see *Local Fault*). Reads of the core counters are answered at
       once with the status bit, and status bit 8 is set.
   * - rst_ring_n
     - The node drops any packet in flight. ``ring_out_valid`` is low and
       ``ring_in`` is ignored. Scratch returns to 0 and control to
       32'h0000_00FF, which enables every client.
     - Traffic runs on, except that a client that was disabled is enabled
       again. The counters keep their values.

The first access after each reset behaves as follows.

* After ``rst_cli_n``, a block sampled at the third clk_cli edge is accepted
  and checked, but the crossing FIFOs are still clearing. Their clear
  handshake with clk_core starts when the reset ends, and they open between
  the 8th and the 11th clk_cli edge after the pin rises, depending on where
  the clk_core edges fall in the two synchronizer round trips. A start block
  sampled at the 11th edge or later begins a frame that is carried. A frame
  whose start block is sampled before the FIFO of its client opens is
  discarded whole and is not counted, and the rest of its blocks are ignored
  without errors. The encoder's first block has tag 0 and is an idle, or an
  LF block while client 0 is out of SYNC or the core domain is in reset. It
  leaves at the third clk_cli edge after the pin rises, one edge later if the
  pin rises close to an edge. Its debt of idles starts at zero.
* After ``rst_core_n``, the crossing FIFOs refuse client entries until their
  clear is over, which is within 20 ns of the pin rising (21 clk_core
  cycles). Start blocks in that time are discarded as above, and a start block
  sampled later begins a frame that is carried.
* After both resets, a start block is carried if it is sampled after both of
  the bounds above.
* An ordered set sampled while its client's FIFO refuses entries after a reset
  is held as pending or deleted as *Ordered sets* describes, so it can be
  forwarded after frames that the client sent later. A set that the FIFO takes
  during a clk_core reset, before the clear begins, is lost in the clear.
* After ``rst_core_n``, a request sampled at the third clk_core edge is a
  credit and is answered with idle frames, and a word sampled there enters the
  hunt in HUNT.
* After ``rst_ring_n``, a packet whose header is sampled at the third clk_ring
  edge is served. A counter read in it returns a fresh snapshot or, while
  the handshake settles, the status bit.
