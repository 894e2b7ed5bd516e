=======================
Zokor-OMX specification
=======================

Zokor-OMX receives the client mapper's four-lane 64b/66b chip-to-chip link,
recovers the stream of 192-byte OSU frames and multiplexes up to 128 clients
into 192-byte payload blocks for the ODU4 framer. It is built on ASAP7 as two
levels. The lane partition ``omx_lane`` is hardened once and placed four times
(``u_lane0`` to ``u_lane3``). The top level ``omx`` holds the core logic, nine
SRAM macros and the four lanes.

Conventions
===========

Bit 0 of ``rx_data`` is the first bit received. A 66-bit block is held with
the first received bit in bit 0. Bits 1:0 are the sync header and bits 65:2
the payload, so payload bit 0 is received first. Byte k of a payload is bits
8k+7:8k. On every 128-bit word inside the core and at ``odu_data``, byte k of
the stream is bits 8k+7:8k, so byte 0 is in the lowest bits.

All registers use synchronous reset. Only the reset synchronizers have
asynchronous set or clear.

Lane link
=========

Blocks
------

Each lane carries 64b/66b blocks at 26.5625 Gb/s, 32 bits per ``rx_clk``
cycle, so one block arrives every 2.0625 cycles (2.485 ns).

=============  ================  ==========================================
sync header    bits 1:0          meaning
=============  ================  ==========================================
data           ``2'b10``         eight bytes of the frame stream
control        ``2'b01``         alignment marker (no other control block is sent)
invalid        ``2'b00``, ``2'b11``  counted by block lock only
=============  ================  ==========================================

The transmitter stripes the stream over four logical lanes: block 4n+j of the
stream is sent on logical lane j. Logical lane j may arrive on any physical
lane, and the lane ID in the markers gives the order back.

Scrambling
----------

The payload of every data block is scrambled by the self-synchronizing
scrambler x^58 + x^39 + 1, bit-serially in payload order:
``s[i] = p[i] ^ s[i-39] ^ s[i-58]``. The descrambler computes
``p[i] = s[i] ^ s[i-39] ^ s[i-58]`` from the last 58 received scrambled
payload bits. Sync headers are never scrambled. Each lane has its own
scrambler.

Alignment markers
-----------------

A marker is inserted on every lane after the scrambler, once every 1024 blocks
per lane (one marker and 1023 data blocks), at the same position on all four
lanes. It is a control block with these payload bytes:

=======  ======  ======  ======  =====  =======  =======  =======  ======
byte     0       1       2       3      4        5        6        7
=======  ======  ======  ======  =====  =======  =======  =======  ======
content  M0      M1      M2      BIP    ~M0      ~M1      ~M2      ~BIP
=======  ======  ======  ======  =====  =======  =======  =======  ======

=============  ======  ======  ======
logical lane   M0      M1      M2
=============  ======  ======  ======
0              0xC1    0x68    0x21
1              0x9D    0x71    0x8E
2              0x59    0x4B    0xE8
3              0x4D    0x95    0x7B
=============  ======  ======  ======

A block is a marker when its header is control, bytes 0 to 2 match one row of
the table and bytes 4 to 6 are their complements. Bytes 3 and 7 are not used
to recognize it. A marker is not scrambled, and neither the transmitter's
scrambler nor the receiver's descrambler advances over it, so the
descrambler's 58-bit history is held for that block.

BIP-8 bit b (0 to 7) is the even parity of every bit j with j mod 8 = b of
all 66-bit blocks sent on the lane after the previous marker, that marker
included and the current one excluded. Headers count, and data blocks count
as sent, that is scrambled. The first marker after a lock is not checked.

Block lock
----------

Block lock follows the usual 64b/66b rule. While unlocked, one invalid header
slips the block boundary by one bit. Lock is declared after 64 consecutive
valid headers. While locked, 16 invalid headers within a window of 64 blocks
drop the lock.

Marker lock
-----------

With block lock, a marker starts the search. Marker lock is declared when the
next marker comes exactly 1024 blocks later with the same lane ID. While
locked, a block at a marker position that is not a marker, or a marker with
another lane ID, counts as a miss. Four consecutive misses drop the lock. A
good marker clears the miss count. A BIP mismatch is counted and does not
affect the lock. Loss of block lock drops marker lock. Blocks are passed to
the elastic buffer only while in marker lock.

Elastic buffer and deskew
=========================

*The sizing and the release loop are derived in the section on deskew
coverage.*

Each lane writes its blocks, as 67-bit entries (sync header, payload with the
data descrambled, marker flag), into an 8-entry elastic buffer in the
``rx_clk`` domain. Its core side moves entries into the deskew FIFO of
``DESKEW_DEPTH`` entries (default 24, range 16 to 28) and stalls while that
FIFO is full, so the buffer's spare entries add to the covered skew.

The deskew control in the top waits until the heads of all four deskew FIFOs
are markers, discarding blocks of lanes whose head is not yet a marker. It
then removes the four markers together and from then on pops all four lanes in
the same cycle, at most every second cycle, while every lane has data. The
four blocks of a pop are ordered by lane ID and leave as two 128-bit words:
logical lanes 0 and 1 first (lane 0 in bits 63:0), then lanes 2 and 3.
Markers are never forwarded. When the heads are markers on some lanes and not
on others, or a FIFO overflows, the control reports a deskew error, flushes
all four lanes and starts again.

Frames
======

OSU frame
---------

An OSU frame has 192 bytes. Its header is bytes 0 to 3:

=====  =================================================================
byte   content
=====  =================================================================
0      bits 6:0 client ID (0 to 127); bit 7 is zero and is ignored
1      type: 0x00 client data, 0x01 configuration, 0x02 idle; others are dropped
2      header CRC bits 15:8
3      header CRC bits 7:0
=====  =================================================================

The header CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1 (0x1021),
initial value 0xFFFF, no reflection and no final inversion, over byte 0 and
then byte 1, most significant bit first. Bytes 4 to 191 are the payload.

Delineation
-----------

The delineator checks the header CRC at all 16 byte offsets of each word while
hunting. A match moves it to presync at that offset. In presync it checks the
header 192 bytes (12 words) later. Two more good headers in a row declare
sync, and one bad header returns it to hunt. In sync, a frame with a bad
header CRC is dropped and counted. Three bad headers in a row return to hunt.
A frame is passed on when its own header is good and the delineator is in sync
after checking it. Frames leave the delineator aligned to words, 12 words a
frame. Loss of deskew alignment returns it to hunt and cuts the frame in
progress, which the queue manager discards.

Idle frames and frames of an unknown type are dropped after the CRC check and
count for sync like any other frame.

Payload block
-------------

Each output payload block is 192 bytes, sent as 12 words with ``odu_start``
on the first. Its header is bytes 0 to 3:

=====  =================================================================
byte   content
=====  =================================================================
0      tributary identifier: client ID 0x00 to 0x7F, 0xFE configuration response, 0xFF idle
1      justification count
2, 3   CRC-16 over bytes 0 and 1, as for the OSU header
=====  =================================================================

Bytes 4 to 191 of a client block are bytes 4 to 191 of the client's frame,
unchanged. An idle block has all payload bytes zero. The justification count
of a client block is the number of block positions since the same client's
previous block, or since the end of the initialization sweep for its first
block, saturated at 255. It is zero in idle and response blocks.

Configuration
=============

Packets
-------

A configuration frame (type 0x01) carries one command in bytes 4 to 11:

=======  ==============================================================
byte     content
=======  ==============================================================
4        opcode: 0x01 write, 0x02 read; others are ignored and counted
5        tag, returned in the response
6, 7     register address, byte 6 low
8 to 11  write data, byte 8 lowest
=======  ==============================================================

The client ID of a configuration frame is ignored. A read is answered by a
response block on tributary 0xFE. Its bytes 4 to 11 are the command as
received with bytes 8 to 11 replaced by the read data, byte 12 is the status
(0x00 done, 0x01 unknown address) and the other payload bytes are zero. A
write has no response. Responses wait in a queue of four. A read that finds
the queue full is dropped and counted. A response block is sent at the next
block boundary, ahead of the calendar, and takes no calendar position.

Registers
---------

All registers are 32 bits wide. Unused bits read as zero.

===============  ==========  ====  =====================================================  ===========
address          name        type  fields                                                 reset
===============  ==========  ====  =====================================================  ===========
0x0000 + c       WEIGHT[c]   rw    7:0 weight of client c; 0 disables the client          1
0x0100 + p       CAL[p]      rw    0 OPEN; 15 PREF_VALID; 14:8 PREF_CLIENT                OPEN = 1
0x0200           SLOT_CAP    rw    7:0 most frames queued for one client, 1 to 128        32
0x0201           CAL_LENGTH  rw    8:0 calendar positions in use, 1 to 256                256
0x0210           FRAMES_IN   ro    client frames accepted into the buffer
0x0211           DROP_CRC    ro    frames dropped for a bad header CRC in sync
0x0212           DROP_FULL   ro    frames dropped with no free slot or at SLOT_CAP
0x0213           DROP_OFF    ro    frames dropped because their client has weight 0
0x0214           DROP_CUT    ro    frames cut by loss of alignment
0x0215           DESKEW_ERR  ro    deskew errors
0x0216           CMD_ERR     ro    unknown opcodes and dropped reads
0x0218 + n       BIP_ERR[n]  ro    BIP mismatches of physical lane n
0x0220 + n       LANE[n]     ro    7:0 lane status of physical lane n, 9:8 its lane ID
0x0228           ALIGN       ro    0 deskew aligned; 2:1 delineation state (0 hunt, 1 presync, 2 sync)
===============  ==========  ====  =====================================================  ===========

Counters are 32 bits and wrap. A write of 0 to SLOT_CAP or CAL_LENGTH is
taken as 1, and values above the range as its top. A write to a read-only or
unknown address is ignored.

Queueing and interleaving
=========================

Frame buffer
------------

The buffer holds 128 frames (slots). Slot s holds word w (0 to 11) in bank
w mod 6 at row 2s + w div 6. A slot is taken from the free list at a frame's
first word and returned when the frame is dropped, or after the block builder
has read its word 11. A frame joins its client's queue only once its last word
is in its bank.

A client frame is dropped at its first word when no slot is free or the
client's weight is 0, and at its last word when the client already has
SLOT_CAP frames queued. When a client's weight is set to 0, its queued frames
are removed without being sent and their slots are freed.

Calendar and weighted-fair choice
---------------------------------

The output is a sequence of block positions. Each client or idle block takes
the next calendar position p, which counts modulo CAL_LENGTH. A client is
eligible when its queue is not empty, its weight is above 0 and its credit is
above 0. At position p with entry CAL[p]:

1. If PREF_VALID is set and PREF_CLIENT is eligible, that client is chosen.
2. Otherwise, if OPEN is set, the first eligible client after the one last
   chosen under this rule, in rotating order, is chosen.
3. Otherwise, or with no client eligible, the position carries an idle block.

When OPEN is set and no client is eligible although some client has frames
queued and a weight above 0, a new round starts: every client's credit is
set to its weight, and the choice is made again. A chosen client's credit
falls by one. After the initialization sweep, every credit equals its weight.

Latency
-------

A choice is made only when the block builder can send the block's first word
within 8 core cycles with ``odu_ready`` high. The latency from the cycle in
which a choice is registered to the cycle in which the block's first word is
taken at ``odu_data`` is at most 8 cycles while ``odu_ready`` is high.

Resets
======

``core_rst_n`` and each ``rx_rst_nN`` are asynchronous at the pins and
synchronized inside. Each must be held low for at least 16 cycles of the
slowest clock (16 x 1204 ps, 19.3 ns). While a domain is in reset, its ports
accept nothing: ``rx_dataN`` is ignored, and ``odu_ready`` is ignored while
the core is in reset or sweeping.

After the core reset, an initialization sweep writes every word of
``u_queue_state``, ``u_credit`` and ``u_calendar`` (256 cycles). Until it
ends, the deskew control keeps the lanes flushed, the delineator, the
configuration unit and the queue manager are idle, and ``odu_valid`` is low.

A lane reset drops deskew alignment for all four lanes, and the delineator
hunts again. It never touches the output. ``odu_valid``, once high after the
sweep, stays high until the next core reset, and a word presented with
``odu_ready`` low is held unchanged until taken.

Units
=====

Every module is in ``rtl/``, one module a file named after it. Internal
interfaces are given below. A signal named ``*_valid`` is a one-cycle
qualifier unless stated. All core-domain units take ``core_clk`` and the
active-high synchronous ``core_reset``, and the units of the top also take
``run``, which is high once the initialization sweep has ended.

Wrappers
--------

=========================  ========================================================================
module                     ports
=========================  ========================================================================
``omx_sync``               ``clk``, ``d``, ``q``; parameter ``WIDTH``; two flops a bit
``omx_reset_sync``         ``clk``, ``rst_n_in``, ``test_mode``, ``reset_out`` (active high)
``omx_clock_mux``          ``clk_func``, ``clk_scan``, ``select_scan``, ``clk_out``
``omx_clock_gate``         ``clk``, ``enable``, ``scan_en``, ``clk_gated``
``omx_sram_256x128``       ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[127:0]``, ``read_data[127:0]``
``omx_sram_256x32``        ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[31:0]``, ``read_data[31:0]``
``omx_regfile_128x64``     ``clk``, ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``, ``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``
=========================  ========================================================================

SRAM read data is valid in the cycle after the read. A regfile read and a
write of the same address in one cycle return the old word.

Lane
----

``omx_lane_rx`` holds the rx data path: input register, gearbox, block lock,
descrambler and marker lock. Its output, in the ``rx_clk`` domain:

=====================  ===  ===================================================
port                   dir  meaning
=====================  ===  ===================================================
``rx_clk``, ``rx_reset``  in  clock and synchronous reset (active high)
``rx_data[31:0]``      in   from the lane's input register
``block_valid``        out  one block in this cycle, only in marker lock
``block_data[65:0]``   out  header and payload, data descrambled, markers raw
``block_marker``       out  the block is a marker
``block_lock``         out  level
``marker_lock``        out  level
``lane_id[1:0]``       out  lane ID of the locked markers
``bip_error``          out  one-cycle pulse at a marker whose BIP-8 mismatches
=====================  ===  ===================================================

``omx_lane`` ports are fixed by the architecture. ``dsk_status[7:0]``:

====  ===============================================================
bit   meaning
====  ===============================================================
0     block lock (synchronized)
1     marker lock (synchronized)
2     toggles at each BIP mismatch (synchronized)
3     overflow of the elastic buffer or deskew FIFO since the last flush
4     the lane's core side is held in reset
7:5   deskew FIFO level flags for the release loop
====  ===============================================================

Top
---

``omx_deskew`` to ``omx_delineator``:

=====================  ===============================================================
signal                 meaning
=====================  ===============================================================
``desk_data[127:0]``   merged word, byte 0 in bits 7:0
``desk_valid``         one word this cycle
``desk_aligned``       level; its fall cuts the frame in progress
``deskew_error``       pulse, one per error
=====================  ===============================================================

``omx_delineator`` to ``omx_queue``, ``omx_frame_buffer`` and ``omx_config``:

=====================  ===============================================================
signal                 meaning
=====================  ===============================================================
``frame_data[127:0]``  frame word, header still in word 0
``frame_valid``        one word this cycle
``frame_first``        word 0, with ``frame_valid``
``frame_last``         word 11, with ``frame_valid``
``frame_cut``          pulse: the frame in progress ends here and is discarded
``frame_client[6:0]``  client ID, held from ``frame_first`` to the end of the frame
``frame_config``       configuration frame, held like ``frame_client``
``crc_error``          pulse per frame dropped for its header CRC in sync
``delineation_state[1:0]``  0 hunt, 1 presync, 2 sync
=====================  ===============================================================

Client frames (type 0x00) and configuration frames (0x01) are passed.
Configuration frames go to ``omx_config`` only, and the queue manager ignores
frames with ``frame_config`` set.

``omx_queue`` to ``omx_frame_buffer`` (write side):

=======================  ==================================================
signal                   meaning
=======================  ==================================================
``fb_write_valid``       one frame word to store
``fb_write_slot[6:0]``   its slot
``fb_write_word[3:0]``   its word number, 0 to 11
``fb_write_data[127:0]`` the word
``fb_write_cut``         pulse: the slot's frame is abandoned, nothing more comes
``fb_stored_valid``      from the buffer: pulse when word 11 of a slot is in its bank
``fb_stored_slot[6:0]``  that slot
=======================  ==================================================

``omx_queue`` (with the interleaver) to ``omx_builder``:

=======================  ==================================================
signal                   meaning
=======================  ==================================================
``block_ready``          from the builder: a choice may be registered now
``choice_valid``         pulse: a block position is decided
``choice_idle``          with ``choice_valid``: idle block
``choice_slot[6:0]``     slot to send
``choice_client[6:0]``   tributary identifier
``choice_justify[7:0]``  justification count
``slot_free_valid``      from the builder: pulse after word 11 of a slot is read
``slot_free[6:0]``       that slot
=======================  ==================================================

``choice_valid`` may come some cycles after the choice is registered. The
latency limit counts from the cycle in which the choice is registered, which
is at most one cycle after ``block_ready`` is seen high.

``omx_builder`` reads the frame buffer through ``omx_frame_buffer``:

=======================  ==================================================
signal                   meaning
=======================  ==================================================
``fb_read_valid``        read one word
``fb_read_slot[6:0]``    slot
``fb_read_word[3:0]``    word 0 to 11
``fb_read_data[127:0]``  data, a fixed number of cycles after the request
=======================  ==================================================

The builder's reads have priority. A write that meets the read bank waits in a
skid of four words. When the skid is full, ``fb_read_ready`` falls for one
cycle and the builder yields that cycle.

``omx_config`` to ``omx_queue`` (table access, one at a time):

=========================  ==================================================
signal                     meaning
=========================  ==================================================
``table_request``          level until ``table_done``
``table_write``            write (1) or read (0)
``table_address[9:0]``     0x000 to 0x07F WEIGHT, 0x100 to 0x1FF CAL, 0x200 SLOT_CAP, 0x201 CAL_LENGTH
``table_write_data[31:0]`` write data
``table_done``             pulse: the access is complete
``table_read_data[31:0]``  read data, with ``table_done``
=========================  ==================================================

``omx_config`` to ``omx_builder``:

=========================  ==================================================
signal                     meaning
=========================  ==================================================
``response_valid``         a response is waiting
``response_data[71:0]``    bytes 4 to 12 of the response block
``response_taken``         pulse: the builder has started the block
=========================  ==================================================

Event pulses to ``omx_config`` for its counters: ``frame_accepted``,
``drop_full``, ``drop_off``, ``drop_cut`` (from the queue manager),
``crc_error`` (delineator), ``deskew_error`` (deskew), and the lanes' status.

The builder drives ``odu_data``, ``odu_valid`` and ``odu_start`` from flops
and stalls on ``odu_ready``. ``omx_queue`` runs the sweep and raises
``sweep_done``, which is ``run`` for every other unit.

Choice timing
-------------

The queue manager registers a choice at a clock edge only if ``block_ready``
was high in the cycle before that edge. ``choice_valid`` is registered exactly
two edges after the choice. The builder loads the block's first word into the
``odu_data`` register at most six edges after the edge that raised
``choice_valid``, while ``odu_ready`` is high, so the latency is at most 8
cycles.
