Unit interfaces
===============

This chapter fixes the signals between the units of Lumbyn-GFP, so that each
unit can be written and tested on its own. The top level ``lumbyn_gfp`` only
wires these units together. Every unit sits in ``rtl/<module>.sv``, one module
per file, and imports ``lumbyn_pkg``.

Conventions
-----------

* Byte order. Inside the block a 64-bit word carries byte 0, the first byte on
  the line, in bits 63:56, and byte 7 in bits 7:0. Bits of a byte go MSB first,
  as on the OTN line. The parser converts from the client's lane order and the
  encoder converts back.
* Resets. Each domain has one active-high reset (``rst``), asserted
  asynchronously by ``rst_sync`` and released on a clock edge. Flip-flops use it
  as a synchronous reset. Only the OCC and ``rst_sync`` hold flip-flops with an
  asynchronous clear.
* Handshakes. ``valid`` and ``ready`` transfer in a cycle in which both are
  high. A ``pop`` or ``en`` strobe transfers in the cycle it is high.
* Clients. Vectors indexed by client are ``[3:0]`` and arrays are ``[4]``.
* Clock gates. Every unit with gated registers has a ``test_en`` input, wired
  to the top's ``scan_en``, which is the test enable of every ``clk_gate`` in
  the unit. A bank's enable is high in every cycle in which release 1.2 wrote
  any register of the bank, reset and clear included (`Clock gates`_).

Package ``lumbyn_pkg``
----------------------

============================  ============  ============================================
Name                          Value         Meaning
============================  ============  ============================================
``CLIENTS``                   4             Clients per slice
``FIFO_DEPTH``                6             Entries per crossing FIFO, any even 6 to 16
``STORE_WORDS``               256           Words per store
``DESC_DEPTH``                32            Descriptors per client and direction
``MAX_PAYLOAD_BYTES``         2008          Largest client payload (2,000 + 8 preamble)
``OS_SPACING``                8             Client blocks between forwarded ordered sets
``UPI_DATA``                  8'h13         Frame-mapped Ethernet with preamble
``UPI_OS``                    8'h14         Ordered set frame
``CORE_XOR``                  32'hB6AB31E0  Core header mask (barker-like)
``START_WORDS``               16            Egress cut-through threshold in words
``ACCEPT_WORDS``              32            Free store words an egress frame needs
``SNAPSHOT_TIMEOUT``          64            clk_ring cycles before a counter read gives up
``GATE_SINKS``                36            Most flip-flops behind one gate copy
``BANK_GATE_DRIVE``           4             ``clk_gate`` drive of a register bank
``BANK_GATE_VT``              ``VT_SLVT``   ``clk_gate`` threshold voltage of a bank
``STORE_GATE_DRIVE``          8             ``clk_gate`` drive of a store's clock pin
``VT_RVT``                    0             ``clk_gate`` in RVT
``VT_LVT``                    1             ``clk_gate`` in LVT
``VT_SLVT``                   2             ``clk_gate`` in SLVT
============================  ============  ============================================

``gates_for(bits)`` gives the number of gate copies that a bank of ``bits``
flip-flops needs, ``bits`` divided by ``GATE_SINKS`` and rounded up.

``blk_entry_t`` is the 72-bit entry of both crossing FIFOs::

    typedef struct packed {
      logic        os;      // ordered set frame (4 bytes)
      logic        err;     // frame is errored, drop it (ingress) or end with /E/ (egress)
      logic        eof;     // last entry of the frame
      logic        sof;     // first entry of the frame
      logic [3:0]  nbytes;  // 0 to 8 valid bytes, from byte 0
      logic [63:0] data;    // byte 0 in 63:56
    } blk_entry_t;

A data frame's payload is the client frame with its preamble and SFD in front
(8 bytes). The /S/ character stands in the first preamble byte and is carried
as 8'h55. An ordered set frame has 4 payload bytes: the control character
(8'h9C for a sequence ordered set, 8'h5C for a signal ordered set) and the
three data bytes D1 to D3.

GFP framing
-----------

Each GFP frame is a core header (PLI and cHEC), a type header (type and tHEC)
and the payload. PLI counts the type header and payload, so PLI = 4 + payload
bytes. cHEC and tHEC are the CRC-16 with generator x^16 + x^12 + x^5 + 1, start
value 0, over the two bytes before them, MSB first. The 4-byte core header is
XORed with ``CORE_XOR``. The type field is ``{3'b000, 1'b0, 4'b0000, UPI}``,
that is client data, no payload FCS and a null extension header. An idle frame
is a core header with PLI 0 (32'h0000_0000 before the mask, 32'hB6AB_31E0 after).
The payload area (type header and payload) is scrambled by x^43 + 1, a
self-synchronous scrambler whose state continues across frames and skips the
core headers. A byte ``b`` is scrambled with state ``s[42:0]`` as
``out = b ^ s[42:35]`` and then ``s = {s[34:0], out}``; descrambling uses the
received byte in place of ``out``. Scrambler state is per client and starts
at zero after reset.

Client ports and 66b blocks
---------------------------

``cli_rx_block[1:0]`` and ``cli_tx_block[1:0]`` carry the sync header, bit 0
first on the wire: 2'b10 is a data block and 2'b01 a control block. Octet k of
the payload is ``block[9+8k:2+8k]`` with its LSB first on the wire. In a data
block octet k is Dk. In a control block octet 0 is the block type field and the
rest follow IEEE 802.3 clause 49 (7-bit control codes, 4-bit O codes). Block
types handled:

=========  ======================================  =============================
Type       Lanes                                   Parser action
=========  ======================================  =============================
8'h1E      C0..C7                                  Idle (all 7'h00) deleted; any
                                                   other code is an error
8'h78      S0 D1..D7                               Start in lane 0, 8 bytes
8'h33      C0..C3 S4 D5..D7                        Start in lane 4, 4 bytes
8'h4B      O0 D1..D3 C4..C7                        Ordered set in lane 0
8'h2D      C0..C3 O4 D5..D7                        Ordered set in lane 4
8'h87 ..   T in lane k, D0..Dk-1 before it         Terminate, k bytes (k = 0..7:
8'hFF                                              87 99 AA B4 CC D2 E1 FF)
others     (8'h66, 8'h55 and unknown)              Block error
=========  ======================================  =============================

The encoder emits 8'h1E, 8'h78, 8'h33, 8'h4B and the terminate types, and
sends an error block (8'h1E with every code 7'h1E) to end a cut frame.

The client bus carries one block per clk_cli cycle. The RX side may carry any
tag order. The TX side sends a block in every cycle with ``cli_tx_valid`` high
and the tags in the order 0, 1, 2, 3.

Line ports
----------

``line_tx_data`` and ``line_rx_data`` carry 8 bytes of one client's GFP
stream, byte 0 in 63:56, with ``*_valid`` and ``*_tag``. A one-cycle pulse on
``line_tx_req[c]`` gives client c one credit. Each credit is answered by
exactly one word of that client. Up to 15 credits per client may be
outstanding. Each cycle the packer sends at most one word: a word that holds
core-header bytes of a frame first, then the other clients in rotation.
*Interface*, *Line TX*, gives the rotation's start and the latency bounds.

Units
-----

``gfp_sram`` (wrapper)
  ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``.
  Instantiates ``fakeram_256x64`` as ``u_ram``. ``rdata`` holds the word read at
  edge n during the cycle after edge n. Our model of the macro drives X on an
  edge with ``ce`` low, which ``gfp_store`` never gives it.

``gfp_store``
  ``clk``, ``test_en``, ``rst``; write ``wr_valid``, ``wr_addr[7:0]``,
  ``wr_data[63:0]``, ``wr_ready``; read ``rd_valid``, ``rd_addr[7:0]``, ``rd_ready``;
  ``rd_data[63:0]``, ``rd_data_valid``. The store holds a one-word write buffer
  and registers the chosen access into the macro's inputs. ``rd_data_valid``
  is high in the cycle, two cycles after the read was accepted, in which
  ``rd_data`` (the macro output, not registered) holds the word; the user
  captures it at the end of that cycle. A read wins the port unless the
  buffered write has already waited one cycle. The macro's clock comes
  through its own gate (``u_ram_gate``, ``STORE_GATE_DRIVE`` in SLVT), opened
  by the registered access request ``ram_ce``, so the macro sees an edge only
  in a cycle in which it samples ``ce`` high. ``rd_data`` therefore holds
  between accesses instead of turning X, and it is still taken only with
  ``rd_data_valid``. A write also moves it, to the old word at the write's
  address.

``map_parser`` (clk_cli)
  ``clk``, ``test_en``, ``rst``, ``rx_block[65:0]``, ``rx_valid``,
  ``rx_tag[1:0]`` (the pins, registered inside), ``map_enable[3:0]`` (synchronized),
  ``fifo_wr_en[3:0]`` (one-hot), ``fifo_wr_data`` (``blk_entry_t``),
  ``fifo_wr_ready[3:0]``, ``ev_blk_err[3:0]`` (one-cycle events). A frame that
  meets a full or clearing FIFO, a block error or a missing terminate is ended
  with an entry that has ``err`` set (or ``err`` is set on its next entry).
  After a refused entry, a client block that is a start able to begin a frame,
  or that forwards an ordered set (the set's own block, or an idle block that
  forwards the pending set), writes its own entry in that place, and the
  builder ends the old frame when that entry reaches it.
  Ordered sets: forwarded only when at least ``OS_SPACING`` blocks of that
  client have passed since the last one forwarded; a set that comes sooner and
  differs from the last one forwarded is held as pending (newest wins) and
  forwarded at the client's first idle or ordered-set block after the spacing
  ends; a repeat of the last one forwarded that comes sooner is deleted.

``cdc_fifo`` (parameters ``WIDTH``, ``DEPTH``, ``EARLY_GATE``)
  ``test_en`` for the gates of both sides; write side ``wr_clk``,
  ``wr_rst``, ``wr_en``, ``wr_data``, ``wr_ready``; read side ``rd_clk``, ``rd_rst``, ``rd_en``, ``rd_data``, ``rd_valid``
  (show-ahead), ``rd_clear``. Gray pointers over ``2*DEPTH`` codes, each
  synchronized by ``sync_cell``. Either side's reset clears both sides:
  ``wr_ready`` stays low and ``rd_valid`` low while a side is clearing, and
  ``rd_clear`` is high in the read domain during its clear so that the
  consumer can abort a frame. Pointers restart together. A side raises its
  clear request when its own reset ends, and its ``wr_ready`` or ``rd_valid``
  stays low until the request has been answered and the answer has fallen
  again, that is two round trips through the synchronizers. Each entry has
  its own gate. With ``EARLY_GATE`` at 0 it opens on a push to that entry.
  With ``EARLY_GATE`` at 1 the gate of the entry at the write pointer opens
  whenever ``wr_ready`` is high, and ``wr_en`` stays a condition inside. The
  ingress FIFOs set it, because the parser's ``wr_en`` settles late in the
  clk_cli cycle and a gate's enable is due a leaf level before its
  registers' clock edge. The egress FIFOs keep the default 0. The output
  register has its own gate on the read side, opened by each load.
  Since release 2.2 ``rd_more`` is high while the read pointer differs from
  the synchronized write pointer, that is while an entry waits behind the
  output register. The top level gates each egress FIFO's ``rd_valid`` into
  the encoder with it: an entry with ``sof`` and without ``eof`` is seen only
  while ``rd_more`` is high (``START_ENTRIES`` = 2).

``map_builder`` (clk_core, one per client)
  ``clk``, ``test_en``, ``rst``; FIFO read side ``fifo_valid``,
  ``fifo_data``, ``fifo_pop``, ``fifo_clear``; store write port (``st_wr_*``); descriptor to
  the packer ``desc_valid``, ``desc_core_hdr[31:0]`` (masked), ``desc_os``,
  ``desc_nbytes[10:0]``, ``desc_pop``; ``word_release`` (one pulse for each
  word the packer has read); events ``ev_frame``, ``ev_drop``. Frames start
  at a word boundary in the store and lie back to back. A frame over
  ``MAX_PAYLOAD_BYTES``, with ``err``, cut by ``fifo_clear``, or that finds the
  store or the descriptor queue full is dropped: the write pointer rewinds to
  the frame's start and ``ev_drop`` pulses.

``map_packer`` (clk_core)
  ``clk``, ``test_en``, ``rst``, ``line_tx_req[3:0]`` (pins, registered
  inside), ``line_tx_data[63:0]``, ``line_tx_valid``, ``line_tx_tag[1:0]`` (from
  registers); per client the builder's descriptor signals, the store's read
  port and ``word_release``. Request credits, a two-word read-ahead per client,
  the bank mux over the four stores, byte repacking, idle fill, x^43
  scrambling and one ready next word per client.

``dmp_hunt`` (clk_core)
  ``clk``, ``test_en``, ``rst``, ``line_rx_data[63:0]``, ``line_rx_valid``,
  ``line_rx_tag[1:0]`` (pins, registered inside), ``in_sync[3:0]``, the
  delineated word stream to the deframer (its own choice), ``ev_hec_err[3:0]``.
  Each client word goes to the deframer five clk_core edges after the edge
  that samples it (``dl_valid``), with lane masks of its payload area, its
  type header end and a frame's last byte. The cHEC is checked on the last
  three bytes of the client's previous word and all of its current one, so a
  header is decided with the word in which it ends, and no word waits for the
  client's next one.

``dmp_deframer`` (clk_core)
  ``clk``, ``test_en``, ``rst``. Descrambling, tHEC and UPI checks, byte
  extraction, writes to the four egress stores (``st_wr_*``), per client a descriptor queue to the reader
  (``desc_valid``, ``desc_os``, ``desc_nbytes[10:0]``, ``desc_pop``), the
  committed write pointer ``wr_ptr[8:0]`` (words written, with a wrap bit),
  the reader's ``rd_ptr[8:0]`` back for space, events ``ev_frame``,
  ``ev_drop``, ``ev_hec_err`` per client. A frame is accepted only if the store
  has room for ``min(ACCEPT_WORDS, frame words)`` when its type header arrives,
  counted after exactly the claims of the client's words still behind it, or
  for all of its words while a cut of the client is open; otherwise, or on a
  tHEC error, an unknown UPI, a PLI over ``4 + MAX_PAYLOAD_BYTES`` or a data
  frame under 8 payload bytes, it is dropped whole and ``ev_drop`` pulses. A
  word of an accepted frame that finds the store full cuts the frame:
  ``cut_pending`` rises with ``cut_ptr[8:0]`` at the cut, the rest of the frame
  is discarded, ``ev_drop`` pulses, and ``cut_pending`` falls after the
  reader's ``cut_ack``. ``ev_frame`` pulses when the last word of a frame that
  was not cut is queued. ``wr_backlog`` is high while two or more words wait
  for the store's write port.

``dmp_reader`` (clk_core)
  ``clk``, ``test_en``, ``rst``. Per client the descriptor queue and
  ``wr_ptr`` from the deframer, the store's read port, ``rd_ptr[8:0]`` back, and the egress FIFO write side
  (``fifo_wr_en``, ``fifo_wr_data``, ``fifo_wr_ready``), and per client
  ``wr_backlog``, ``cut_pending``, ``cut_ptr`` and ``cut_ack``. A frame starts
  once ``min(START_WORDS, frame words)`` of it are in the store; its entries
  leave in order with ``sof``, ``eof``, ``nbytes`` and ``os``. No read is made
  while ``wr_backlog`` is high. A frame that reaches ``cut_ptr`` while
  ``cut_pending`` is high is ended with an entry that has ``err`` and ``eof``
  set and no bytes, and ``cut_ack`` pulses.

``dmp_encoder`` (clk_cli)
  ``clk``, ``test_en``, ``rst``, the four egress FIFO read sides,
  ``dmp_enable[3:0]``, ``tx_block[65:0]``, ``tx_valid``, ``tx_tag[1:0]`` (from registers). One block
  per cycle, tags in rotation. Starts in lane 0 or 4 with at least 5 idle
  characters after each /T/. For every 32 blocks sent to a client it owes one
  idle block, sent at the next gap between frames, so that each client leaves
  at its lane rate (156.25 M blocks per second). A FIFO that runs empty or
  clears inside a frame ends that frame with an error block.

``gfp_counters`` (parameter ``COUNT``, one instance per source domain)
  ``clk``, ``test_en``, ``rst``, ``inc[COUNT-1:0]``; snapshot
  ``snap_req[1:0]`` (Gray sequence from clk_ring), ``snap_sel`` (held stable by the ring node while a
  request is open), ``snap_data[31:0]``, ``snap_ack[1:0]``. 32-bit counters
  that wrap. When the synchronized request differs from the acknowledgement,
  the selected counter is copied into ``snap_data`` and ``snap_ack`` takes the
  request's value one cycle later. Each counter is split into two 16-bit
  halves. A registered flag ``low_full`` is set exactly while the low half is
  all ones, and the high half counts on an increment with the flag set. The
  count equals that of a plain 32-bit counter in every cycle, and the
  longest path is a 16-bit increment.

``ring_node`` (clk_ring)
  ``clk``, ``test_en``, ``rst``, ``ring_in_valid``, ``ring_in_data[15:0]``,
  ``ring_node_id[3:0]`` (pins, registered inside), ``ring_out_valid``,
  ``ring_out_data[15:0]`` (from registers), configuration outputs, status
  inputs, the snapshot ports of each counter instance, and each domain's reset
  (synchronized into clk_ring).

``occ`` (one per fast clock)
  ``clk_fast``, ``clk_shift``, ``test_mode``, ``scan_en``, ``scan_in``,
  ``scan_out``, ``clk_out``. Two ``clk_gate`` legs and a mux. The count
  register (one bit: one or two pulses) is clocked by clk_shift, loaded from
  ``scan_in`` while ``scan_en`` is high, and passed on at ``scan_out``; the
  two OCCs form the head of one scan chain.

``clk_mux_test``
  ``clk_func``, ``clk_test``, ``test_mode``, ``clk_out``: a static mux for the
  ring domain.

``rst_sync``
  ``clk``, ``rst_n`` (pin), ``test_mode``, ``rst``: asserted asynchronously,
  released after two edges; in test mode the pin drives ``rst`` directly.

``clk_gate`` (wrapper, parameters ``DRIVE``, ``VT``, ``COPIES``)
  ``clk``, ``en``, ``test_en``, ``gclk[COPIES-1:0]``. ``DRIVE`` 1, 2, 4 or 8
  selects ``ICGx1``, ``ICGx2``, ``ICGx4DC`` or ``ICGx8DC``, and ``VT``
  (``VT_RVT``, ``VT_LVT`` or ``VT_SLVT``) the cell's library. Each of the
  ``COPIES`` copies is a gate of its own, with its own latch, behind the one
  ``en``, and drives one ``gclk`` bit as ``g_copy[i].g_cell.u_icg``. A bank
  takes ``gates_for(bits)`` copies, so that none drives more than
  ``GATE_SINKS`` flip-flops. The defaults (1, ``VT_RVT``, 1) give the OCC's
  ``ICGx1_ASAP7_75t_R``.

``sync_cell`` (wrapper)
  ``clk``, ``d``, ``q``: two flip-flops.

Clock gates
-----------

Every gate below is a ``clk_gate`` of ``BANK_GATE_DRIVE`` in ``BANK_GATE_VT``
with as many copies as its bank needs, except the store's macro gate. Pin
registers, synchronizers, Gray pointers and their handshake, ``rst_sync`` and
the OCCs stay on the ungated clock. Where a bank's exact write condition is
too deep for an enable, the enable opens more often and the condition stays
in the bank's code. The specification (*Clock gating*) gives the classes,
their sizes and duty.

================  ==========================================================
Unit              Gated banks and their enables
================  ==========================================================
``map_parser``    Per client, the last and pending ordered sets
                  (``u_history_gate``): a block of that client.
``cdc_fifo``      Per entry (``u_entry_gate``): a push to it, or with
                  ``EARLY_GATE`` room at the write pointer. Output register
                  (``u_out_data_gate``): each load.
``map_builder``   Store word and running fields (``u_write_gate``): every
                  entry taken, and an accepted write with a tail pending.
                  Descriptor queue, three entries a gate (``u_queue_gate``):
                  an early push into the group. Queue head and core header
                  (``u_head_gate``): a pop, or an empty head.
``gfp_store``     Write buffer (``u_buffer_gate``): an accepted write. Macro
                  address (``u_ram_addr_gate``): every access. Macro write
                  data (``u_ram_wdata_gate``): every write to the macro.
                  Macro clock (``u_ram_gate``): ``ram_ce``.
``map_packer``    Stages 2 and 3 (``u_stage2_gate``, ``u_stage3_gate``): the
                  valid of the stage before. Per client, the frame position
                  (``u_position_gate``): reset or the client's stage 1 cycle.
                  Older word and shift (``u_older_gate``): a frame start or
                  payload step of the client. Next word (``u_next_gate``):
                  its write. Scrambler state (``u_state_gate``): reset or the
                  client's stage 3 cycle. Read pointer and words to read
                  (``u_count_gate``): reset, a read launch or a new head.
                  Each read-ahead entry (``u_ahead_gate``): store data for
                  that entry. Read addresses of all clients
                  (``u_address_gate``): any read launch.
``dmp_hunt``      Per client, the previous word's last three bytes (``u_prev_word_gate``): a
                  word of the client. Gap count (``u_gap_gate``): a
                  candidate-stage word of the client. Carried type header
                  end (``u_carry_gate``): a header found and passed in the
                  client's decoded word. Window,
                  check, candidate, decode and output stages: the valid of
                  the stage before (``in_valid``, ``win_valid``,
                  ``chk_valid``, ``cand_valid``, ``dec_valid``).
``dmp_deframer``  Lane packing (``u_gp_lane_gate``, ``u_gp_shift_gate``): a
                  word with payload-area lanes. Data of the pk, ds, ck, ac
                  and wq stages, and the fields of the pk and ds stages: the
                  valid of the stage before. Per client, the descrambler history (``u_scr_hist_gate``):
                  reset or a word of the client, and the plain tail
                  (``u_plain_tail_gate``): a word of the client. Descriptor
                  memory, three entries a gate (``u_desc_mem_gate``): a frame
                  start of the client in that group. Byte queue, one gate per
                  half word (``u_queue_gate``): a word of the client with
                  lanes in that half. Write pointers of all clients
                  (``u_wr_ptr_gate``): reset or any commit.
``dmp_reader``    Per client, the frame fields (``u_frame_gate``): a
                  descriptor pop, or the client's slot while a frame is
                  active. FIFO entry (``u_entry_gate``): a read at the end
                  of its flight (``flight_valid[1]``).
``dmp_encoder``   Per client, the state (``u_state_gate``): reset or the
                  client's slot. Residue (``u_resid_gate``): the client's
                  slot.
``gfp_counters``  Each counter (``u_count_gate``): reset or its increment.
                  ``snap_data`` (``u_snap_data_gate``): reset or a new
                  request.
``ring_node``     High word of a write (``u_write_high_gate``): the second
                  word of every packet taken. Scratch and control
                  (``u_scratch_gate``, ``u_control_gate``): reset or a write
                  to that register. Counter read target
                  (``u_snap_target_gate``): a counter read starting. Read
                  data (``u_read_data_gate``): a header taken, or a counter
                  read ending.
================  ==========================================================

Ring protocol
-------------

A ring packet is three words on consecutive clk_ring cycles with
``ring_in_valid`` high. Word 0 is the header, words 1 and 2 the data
(bits 31:16, then 15:0).

=========  ================================================================
Bits       Header field
=========  ================================================================
15         Read (1) or write (0)
14         Response: set by the addressed node
13         Status: set when the access could not be served
12:9       Node id
8:0        Register address
=========  ================================================================

A node forwards a packet whose node id differs from ``ring_node_id``, or whose
response bit is set, two cycles after it arrives. It answers its own requests
by forwarding them with the response bit set: a write updates the register, a
read replaces the data words. One request is on the ring at a time; the ring
master waits for the response before it sends the next. A read of a counter
whose domain is in reset, or whose snapshot is not acknowledged within
``SNAPSHOT_TIMEOUT`` cycles, returns data 0 with the status bit set. An access
to an unmapped address or a write to a read-only register also sets status.
Response timing and the snapshot handshake's rules are in *Interface*,
*Register ring*.

=======================  ======  ==============================================
Address                  Access  Register
=======================  ======  ==============================================
9'h000                   RO      ID, 32'h4C47_4650
9'h001                   RW      Scratch, reset 0
9'h002                   RW      Control: map_enable [3:0], dmp_enable [7:4];
                                 reset 32'h0000_00FF
9'h003                   RO      Status: in_sync [3:0], clk_core domain in
                                 reset [8], clk_cli domain in reset [9]
9'h100 + 8c + k          RO      Counter k of client c: 0 map_frames,
                                 1 map_drops, 2 dmp_frames, 3 dmp_drops,
                                 4 hec_errors (all clk_core), 5 blk_errors
                                 (clk_cli)
=======================  ======  ==============================================
