=======================
Zokor-OMX specification
=======================

Zokor-OMX receives the client mapper's four-lane 64b/66b chip-to-chip link,
recovers the stream of 192-byte OSU frames and multiplexes up to 128 clients
into 192-byte payload blocks for the ODU4 framer. It is built on ASAP7 as two
levels. The lane partition ``omx_lane`` is hardened once and placed four times
(``u_lane0`` to ``u_lane3``). The top level ``omx`` holds the core logic, nine
SRAM macros and the four lanes. The ports, the formats on them, the registers
and the outcome of colliding requests are specified in the document
*Interface of omx*.

Each lane takes the 32-bit receive word on its own recovered clock, finds the
block boundary and the alignment markers, descrambles the data and carries
the blocks through an elastic buffer into the core clock, where they wait in
a deskew FIFO. The deskew control releases the four lanes together and merges
them into one 128-bit word per core cycle. The delineator finds the 192-byte
frames, the queue manager stores client frames in a shared buffer of 128
slots and keeps one queue per client, and the interleaver picks one client
for each block position. The block builder reads the chosen frame, rewrites
its header and sends it to the framer. Configuration frames are executed by
the configuration unit, which answers reads through the builder.

The input capacity is two 66-bit blocks per core cycle, one 128-bit word, and
nothing between the lanes and the frame buffer can stall the stream. The
output carries one 128-bit word per core cycle while ``odu_ready`` is high,
which is one payload block every 12 cycles.

Control registers use synchronous reset. Storage flops (buffer and FIFO
entries, data registers) and synchronizer flops have no reset, since their
contents are qualified by control flops. A reset handshake resets only its
acknowledge, and its other flops settle from that (section Elastic buffer).
Only the reset synchronizers have asynchronous set or clear, because no
ASAP7 scan flop has an asynchronous reset.

Lane receive path
=================

The lane link format is given in *Interface of omx*, section Lane link. The
receive path of ``omx_lane_rx`` runs on ``rx_clk`` and has five stages: input
register, gearbox, block lock, marker lock with marker recognition on the raw
block, and descrambler.

Gearbox
-------

The gearbox keeps the last three received words and takes a 66-bit block only
while the block starts in the oldest word, so its shifter has 32 positions.
The start moves on by 66 bits for each block taken and back by 32 bits for
each word. A slip request from block lock moves the boundary by one bit.
After reset the first block is taken once four new words have arrived.

Block lock
----------

While unlocked, each invalid header slips the boundary by one bit, and lock
is declared after 64 consecutive valid headers. While locked, 16 invalid
headers within any 64 consecutive blocks drop the lock, and that header also
slips the boundary. The slip is not registered. The gearbox never takes a
block in the cycle after a block, so the slip moves the boundary before the
next one. From a random bit offset, block lock takes between 135 and 434
``rx_clk`` cycles of valid blocks (simulation of the receive path alone).

Marker lock
-----------

A block is recognized as a marker on the raw block, ahead of the descrambler,
by the rule in the interface document. With block lock, the first marker
starts a search. Marker lock is declared when the next marker comes exactly
1024 blocks later with the same lane ID. In the search, an earlier marker, or
a marker with another lane ID at the expected position, restarts the search
from that marker, and a block that is not a marker at the expected position
ends the search.

While locked, the block at each marker position is checked. A marker with the
locked lane ID clears the miss count. Any other block there counts as a miss,
and the fourth consecutive miss drops the lock. When the block at the fourth
miss is a marker with another lane ID, a new search starts from it. Loss of
block lock drops marker lock. Markers at other positions do not affect the
lock.

The BIP-8 sum restarts at each marker position, whether or not a marker was
found there, because the transmitter counts its marker in the next sum. The
marker that starts the search is not checked. Every later marker at its
expected position with the locked lane ID is checked, including the one that
declares lock. A mismatch pulses ``bip_error`` and does not affect the lock.

Blocks are passed on only in marker lock. The marker that declares lock is the
first block passed, and the block at the fourth miss is not passed. A passed
marker is always flagged, whatever its lane ID or position, so a stray marker
pattern at an unexpected position reaches the deskew FIFO as a marker. The
deskew control then reports a deskew error.

Descrambler
-----------

Every block that is not a recognized marker is descrambled and advances the
58-bit history, including blocks with an invalid header and control blocks
that are not markers. A marker passes unchanged and leaves the history as it
was. Sync headers pass unchanged.

Elastic buffer and deskew
=========================

Elastic buffer
--------------

``omx_elastic_buffer`` holds 8 entries of 67 bits (sync header, payload,
marker flag) in clock-gated flops, written on ``rx_clk`` and read on
``core_clk``. The write and read pointers are 4-bit Gray counters, and each
crosses through a two-flop ``omx_sync``. The write side sees the buffer full
when eight entries are unread by its synchronized read pointer. A block that
arrives while the buffer is full is lost and toggles the lane's overflow
flag. The read side moves one entry per core cycle into the deskew FIFO while
the FIFO is not full, so the buffer fills only while the FIFO is full.

The buffer is the only structure shared by two reset domains. Each side has
its own ``omx_reset_handshake``, and only their requests and acknowledges
cross. A side whose local reset is asserted raises its request, but only once
it has seen the acknowledge of any earlier handshake low. The other side
clears its own pointer in the cycle it first sees the request and, unless it
is in reset itself, acknowledges on the same edge. The requesting side clears
its pointer only once it sees that acknowledge, because until then the other
side still samples the pointer, and a cleared Gray pointer changes several
bits at once. Each side blocks its part of the buffer (pointer and, on the
core side, the deskew FIFO) while its local reset, its wait for an earlier
acknowledge to fall, its own request or the other side's request is up, and
for one cycle after, which covers a pointer
bit that resolves one cycle later than the request in its synchronizer. The
requesting side drops its request once its local reset has ended and the
acknowledge has arrived, and the other side leaves its hold when the request
has dropped. While either side blocks, the write side drops arriving blocks
and the read side moves no entry.

A side holds its acknowledge low while its local reset is asserted, so a
request is acknowledged only once the other side's reset has ended. This
adds at most one synchronizer round trip to the hold of the requesting side,
because the request that the other side raises in its reset holds it for as
long. The rx side's acknowledge crosses gated by the lane reset, which the
pin synchronizer asserts at once, so it is low from the reset's assertion
on, before any rx edge. A lane whose clock has not run since power-up
therefore shows an acknowledge of 0 while its ``rx_rst_n`` is low. The gate
can end a level of the acknowledge early, with the outcome of a reset one rx
edge sooner. The core side's acknowledge crosses from its flop, because the
core clock runs whenever the core reset is asserted. No request waits for the other side to leave reset before it rises, so
the two handshakes cannot hold each other, and any start state of their flops
resolves. The acknowledge is the only flop of the handshake with a reset. When
both sides are in reset, as at power-up, the request and waiting flops of each
side take known values from the other side's acknowledge, and the
synchronizers and remaining flops from those, so every flop of both handshakes
is known a few cycles into the resets, also in a four-state simulation that
starts from unknown values. A later reset of one side alone starts from known
values. The acknowledge that a reset pulls low sets a minimum length of local
reset (section Reset lengths). The link model checks these rules (*Protocol
models* below).

Depth against the pointer round trip
------------------------------------

A written entry is seen and moved by the read side within three core cycles
(phase, two synchronizer stages), and a read entry is seen free by the write
side within three rx cycles. The round trip is therefore at most
3 x 0.941 + 3 x 1.204 = 6.44 ns, or 8.58 ns when a synchronizer bit resolves
one cycle late on each side. That is less than 3.45 block times of 2.485 ns,
so at most four entries are in use in normal flow. At the 918-ps clocks of
the line-rate test the round trip is at most 7.44 ns, less than 3.93 blocks
of 1.893 ns, which again needs four. The other four entries are spare, and
they add to the skew that a lane can hold while the deskew FIFO is full.

The write pointer moves at most every second rx cycle (1.84 ns at 918 ps)
and the read pointer at most once per core cycle, so the delay of every Gray
bus to its first synchronizer stage must stay below 941 ps. The crossing
constraints bound it to 470 ps.

Deskew FIFO
-----------

``omx_deskew_fifo`` holds ``DESKEW_DEPTH`` entries of 67 bits in flops. A
head register drives the lane's ``dsk_*`` outputs, and ``DESKEW_DEPTH - 1``
entries are stored behind it. After a flush it
drops entries until a marker, so its head is a marker as soon as it holds
anything. Its full flag is registered and stalls the elastic buffer's read
side, so the FIFO itself never overflows. Level flags (two or more, at least
half full, full) are registered and sent with the head.

Deskew control
--------------

``omx_deskew`` registers the heads and flags of the lanes beside itself and runs
three states.

=======  =====================================================================
state    action
=======  =====================================================================
FLUSH    flushes all four FIFOs until every lane has been in marker lock with
         its core side out of reset for 128 consecutive cycles after the
         initialization sweep
HUNT     the FIFOs drop blocks until their head is a marker. When all four
         heads are markers with four different lane IDs, the markers are
         removed together and the state is ALIGNED
ALIGNED  pops all four lanes in the same cycle, at most every second cycle,
         while each lane has a block
=======  =====================================================================

A pop reaches the lane flags four cycles later, so while a pop is in flight
the next one needs two blocks in each lane. The four blocks of a pop are
ordered by lane ID and leave as two 128-bit words in consecutive cycles:
logical lanes 0 and 1 first (lane 0 in bits 63:0), then lanes 2 and 3.
Markers are not forwarded. The release loop is registered at both ends and
is decided from the level flags, so no path crosses the lane row with logic
in one cycle.

The 128 cycles (120 ns) are longer than the largest skew that the lanes can
hold, so a hunt that follows a lane's relock never starts between the markers
of one period. After a core reset the lanes are still locked, and a hunt can
start between the markers of one period. The first overflow in HUNT
therefore restarts the hunt through FLUSH without reporting an error. This
allowance is used once. It is given back in ALIGNED, during a core reset and
the sweep, and while a lane is out of marker lock or held in reset, so hunts
that follow one another without these report their overflows.

A deskew error is reported, and the state returns to FLUSH, when in HUNT or
ALIGNED a lane loses marker lock, overflows (other than the allowed first
overflow in HUNT), or has its core side held in reset, when in HUNT the four
heads are markers with repeated lane IDs, or when in ALIGNED the popped heads
are markers on some lanes and not on others.

Deskew coverage
---------------

A block lasts 2.485 ns on a lane, and the release pops four blocks at most
every 1.882 ns, so once aligned the lanes drain towards the latest one.
After a flush the earliest lane must hold its marker and the blocks after it
until the latest lane's marker has reached its head and the first pop has
made room. With the FIFO alone, the marker and the release loop take two
entries, so the FIFO covers (DESKEW_DEPTH - 2) x 2.485 ns. The elastic
buffer's four spare entries add four blocks, and the covered skew is

  (DESKEW_DEPTH + 2) x 2.485 ns, 74.6 ns at 28.

In detail, the earliest lane holds its marker and DESKEW_DEPTH + 7 more
blocks, DESKEW_DEPTH in the FIFO and 8 in the elastic buffer. Its next block
is lost, and an overflow reported, unless room has been made by then. Room is
made by a chain that starts when the latest lane's marker is written into its
elastic buffer:

==================================================================  =========================
step                                                                at most
==================================================================  =========================
core synchronizer of the latest lane's write pointer                2 core cycles, 3 when a
                                                                    bit resolves late
latest head, deskew input register, pop register, lane pop          6 core cycles
register, earliest head and full flag, earliest buffer read
rx synchronizer of the earliest read pointer, and the write edge    3 rx cycles, 4 when a bit
                                                                    resolves late
==================================================================  =========================

The chain takes at most 8 x 0.941 + 3 x 1.204 = 11.14 ns (13.29 ns with a
late bit) and at least 7 x 0.941 + 2 x 1.204 = 9.0 ns. The gearbox releases
blocks on rx edges, which moves each block by up to 1.204 ns. With D for
``DESKEW_DEPTH``, the skew is therefore covered when it is at most

  (D + 8) x 2.485 ns - 12.34 ns, that is D + 3.03 blocks,

and with a late bit at most

  (D + 8) x 2.485 ns - 14.5 ns, that is D + 2.2 blocks,

which gives the figure above. A skew above (D + 8) x 2.485 ns - 7.8 ns, or
D + 4.86 blocks, always ends in a deskew error, so D + 5 blocks or more always
do. Between D + 3 and D + 4 blocks the outcome depends on the clock phases.

=============  ================  ================  =====================
DESKEW_DEPTH   FIFO alone (ns)   covered (ns)      always an error (ns)
=============  ================  ================  =====================
16             14 blocks, 34.8   18 blocks, 44.7   21 blocks, 52.2
24             22 blocks, 54.7   26 blocks, 64.6   29 blocks, 72.1
28             26 blocks, 64.6   30 blocks, 74.6   33 blocks, 82.0
=============  ================  ================  =====================

A simulation of the lanes and the deskew control at 1204 ps with skews swept
in fractions of a block aligned at all skews up to DESKEW_DEPTH + 3 blocks,
gave the first errors at DESKEW_DEPTH + 3.33 blocks and errors at all phases
from DESKEW_DEPTH + 4.33 blocks, at depths 16, 24 and 28.

``DESKEW_DEPTH`` is 28, the top of the accepted range. Each entry costs
about 87 cells of the lane (run ``trial_placement``), so the deepest FIFO
adds about 350 cells to the planned depth of 24, and its 74.6 ns cover the
60 ns of lane skew with 14.6 ns of margin.

Frames
======

Delineation
-----------

``omx_delineator`` keeps the previous deskew word and checks the header CRC
at all 16 byte offsets of the older word. While hunting it takes the lowest
matching offset of the earliest word, and moves to presync at that offset. A
header is checked only once the following word has arrived. In presync the
header 192 bytes (12 words) later is checked, and two more good headers in a
row declare sync, while one bad header returns to hunt. In sync a frame with
a bad header is dropped and counted (``crc_error``), and three bad headers in
a row return to hunt. The third one is counted too. When presync fails or
sync is lost, the hunt restarts on the word that failed, so its other offsets
can still match.

The output word is descrambled on its way to the output register
(*Interface of omx*, section Payload scrambling). ``scramble_history`` holds
bits 127:85 of the aligned word before, the last 43 payload bits received,
and loads with every accepted word in every state. Each payload bit of the
word is XORed with the payload bit 43 before it, taken from the same word or
from the history. In a header word the four header bytes pass unchanged and
the history follows them, since the header does not advance the scrambler.
The first frame passed after a hunt is the third at its offset, so its
history comes from its predecessor at the same offset.

Headers are sent unscrambled and payloads scrambled, so the hunt finds the
real boundary. A payload byte pattern that forms a good header at one offset
in every frame, or a fill of one of the two byte pairs that the header check
takes as their own CRC (0x6F 0xEC and 0x9F 0xF3), no longer survives onto
the link.

A frame is passed on when its own header is good and the delineator is in
sync after checking it. Client and configuration frames are passed, and idle
frames and frames of an unknown type are dropped after the check. The output
is registered, one cycle after the deskew word that holds the frame word's
last byte, with frames aligned to words, 12 words a frame.

The header check adds the coset 0x5555 to the computed CRC (*Interface of
omx*, section OSU frames). Without it the four bytes 0xFF 0xFF 0x00 0x00
form a good header, and a scrambler at all ones with zero payloads puts 0xFF
0xFF ahead of every header of client 0 (0x00 0x00 0x1D 0x0F), which would
capture the hunt two bytes early.

A loss of deskew alignment, or the core reset, returns the delineator to hunt.
A passed frame in progress is then cut. ``frame_cut`` pulses, without
``frame_valid``, one cycle after ``desk_aligned`` falls, and the queue manager
discards the frame. A header in the last word before alignment is lost is
not checked.

Configuration unit
------------------

``omx_config`` captures the command of a configuration frame at its first word
(bytes 4 to 11 of word 0) and executes it in the cycle of the frame's last
word, so a cut frame is not executed. Counters and lane status are local.
WEIGHT, CAL, SLOT_CAP and CAL_LENGTH are held by the queue manager and the
interleaver, and are reached by one table access at a time. An access takes
effect at the edge that raises ``table_done``. Counting from the first cycle t
with ``table_request`` high, ``table_done`` is high in cycle t+1 for SLOT_CAP,
CAL_LENGTH and other addresses, t+1 or t+2 for a CAL write (t+2 when the
calendar read-ahead holds the port), t+2 or t+3 for a CAL read, and t+2 or t+3
for a WEIGHT access (t+3 when a dequeue holds the credit port). Nothing is
accepted before the sweep has ended. The unit clamps SLOT_CAP and CAL_LENGTH
before the access. Read results go into the response queue of four entries,
whose head is offered to the builder. The formats and register behaviour are
given in *Interface of omx*, sections Configuration and Registers.

BIP toggles of the lanes are counted only while ``run`` is high, because the
first samples after a core reset are not toggles. A lane reset can still add
one false count to BIP_ERR when its toggle bit returns to zero after the core
has seen it set. The LANE and ALIGN values are taken from the lane flags into
the response queue in one cycle, so that path runs from the lane row to the
configuration unit within one period.

From release 1.3 the unit also holds IDLE_FILL in ``idle_fill`` (8 bits),
the only writable register that it keeps itself. The register loads at the
end of the cycle in which an executed write command addresses it while no
table access is open, and a read of it is a local read of a known address
with data ``{24'd0, idle_fill}``. ``idle_fill`` is clocked by
the free core clock, with the core reset and the write enable in its D
logic. None of the unit's gates opens on a core reset, since
``u_table_access_gate`` opens only on an executed command, so on a gated
clock the register would keep its value through a core reset (*Design
review*, row E1). The byte runs to the builder on a port of its own, about
60 um of wire.

Queueing and interleaving
=========================

Frame buffer
------------

The buffer holds 128 frames (slots) in six single-port banks of 256 x 128.
Slot s holds word w (0 to 11) in bank w mod 6 at row 2s + w div 6. The queue
manager holds one free slot ready. It gives it to a client frame at the
frame's first word, and takes the next free slot from the free list in the
following cycle. A slot returns to the free list when its frame is dropped or
cut, or after the builder has read its word 11, so a slot being read counts
as used. A slot freed in one cycle can be taken again from the next.

A client frame is dropped at its first word when its client's weight is 0
or, failing that, when no slot is ready. It joins its client's queue only once
word 11 is in its bank, and is dropped there when its client already has
SLOT_CAP frames queued. ``fb_stored_valid`` pulses in the cycle after word 11
is written, when all 12 words are in their banks. The queue manager holds one
frame waiting for that pulse, and the frame buffer gives it by the cycle of
the next frame's last word.

A ``frame_cut`` frees the slot of the frame in progress and is passed to the
buffer as ``fb_write_cut`` in the next cycle. A word in the same cycle as the
cut is discarded, and a cut outside a frame that holds a slot is ignored. The
slot's words still in the write skid are written anyway. The skid is in
order, so the words of a new frame in the same slot land after them, and a
word 11 of the cut frame raises no ``fb_stored_valid``.

Bank schedule
-------------

In each cycle at most one word is written and one is read, each in its own
bank. The builder's reads have priority. A write that meets the read bank
waits in a write skid of four words, and writes leave the skid in order. When
the skid is full and the new write meets the read bank, ``fb_read_ready``
falls, and the builder yields that cycle.

Reads and writes both step through the banks in order, one bank per cycle,
because a slot's words are sequential and word 11 (bank 5) is followed by word
0 (bank 0) of the next slot. After one meeting the write therefore trails the
read by one bank and does not meet it again until either stream pauses. At
the nominal line rate the lanes deliver 0.76 words per cycle, so about one
cycle in four has no write and the skid drains. It fills only after several
read pauses without a write gap. A read and a write of the same slot cannot
coincide, because a slot is read only after its word 11 is stored and written
only after its word 11 is read.

A read taken in cycle n (``fb_read_valid`` and ``fb_read_ready`` high) is on
``fb_read_data`` in cycle n+2, through the 6:1 mux and its output register.
``fb_read_ready`` is combinational and falls only when the skid is full, a
word is arriving, and the skid head needs the requested bank.

Queue state
-----------

Head, tail and count of each client's queue sit in ``u_queue_state`` (128 x
64, one read and one write port). The next-slot pointers (128 x 7 bits), the
free map and two flag bitmaps (non-empty, one-frame-left) are in flops. The
read port serves, in order of priority, the dequeue of a choice, the link of
a stored frame, and the background removal of frames of clients with weight
0. A request that loses waits. Each operation reads its client's word in one
cycle and writes the new word at the end of the next. When an operation reads
the word that is written in the same cycle, it takes the written value from a
forwarding register.

When a frame is linked in the cycle after its client was chosen, the chosen
frame no longer counts against SLOT_CAP, while a choice at the same edge as
the link still counts. The removal of a disabled client's frames takes one
frame per access and frees its slot. A removal whose client gets a weight
back between its read and its write-back is dropped, because the client can
be chosen on the old flags in that cycle.

The counter events follow the data. ``frame_accepted`` and a drop at
SLOT_CAP come three or four cycles after ``fb_stored_valid``, a drop at the
first word one cycle after it, or two when a drop at SLOT_CAP lands in the
same cycle, and ``drop_cut`` in the cycle after ``frame_cut``.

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
queued and a weight above 0, a new round starts in the same cycle. Every
client's credit is set to its weight, and the choice is made with the new
credits. A chosen client's credit falls by one. A new round starts only at
an OPEN position, so a calendar without OPEN entries carries only idle blocks
once the preferred clients have used their credit. After the initialization
sweep, all weights and credits are 1, and rule 2 searches from client 0.

The interleaver holds the current and the next calendar entry in flops, read
ahead from ``u_calendar``. After reset both held entries are OPEN and valid,
as the sweep leaves all entries. A configuration write to CAL replaces a copy
held ahead. A write to CAL_LENGTH leaves the two held positions as they are
and applies from the step after them, so the current entry is not read
again.

The credit word of each client in ``u_credit`` holds weight, credit and the
position of the client's last block, from a 16-bit position counter that
starts at 1. Flop bitmaps hold weight above zero, weight of one, credit above
zero, credit of one and a stale flag per client. A new round takes one cycle:
it sets the credit bitmaps from the weight bitmaps and all stale flags, and a
stale credit word reads as its weight. The stale flag of a client is cleared
when its credit word is written. A per-client flag is used because one
global round bit would alias after two rounds. An age check visits one
client's credit word at each block position and moves a last position 256 or
more behind up to exactly 256 behind, so that the justification count
saturates and the 16-bit distance does not wrap.

The credit port serves the dequeue first, then a WEIGHT access, then the age
check. A new round at the edge of a credit read treats the word read as
stale, and a new round at the edge of a weight write gives the new weight as
credit. Remaining credit of a round is kept when the weight is written, and
the new weight applies from the next round.

The rotating find-first over 128 bits is built in two levels, 16 group flags
of 8 bits and the first bit of each group, because a flat one misses the
period in RVT at the slow corner.

Eligibility loop
----------------

A choice is registered at the edge that ends every cycle in which
``block_ready`` is high, except in the cycle right after a choice, so choices
are at most one every second cycle. Counting from the cycle in which a choice
is made (cycle 0):

=====  ======================================================================
cycle  action
=====  ======================================================================
0      find-first over non-empty, weight and credit bitmaps, new round if
       needed, choice registered at the end of the cycle
1      the dequeue reads ``u_queue_state`` and ``u_credit`` for the chosen
       client. At the end of the cycle non-empty is cleared when the
       one-frame-left flag was set, and credit-above-zero when the
       credit-of-one flag was set
2      new count and credit written back, and the flags set from them at the
       end of the cycle. A new choice can be registered at the end of this
       cycle with exact flags
3      the dequeue of a cycle-2 choice uses the one-left flags written in
       cycle 2
=====  ======================================================================

The occupancy update and the next-eligible choice therefore take two core
cycles. The latency harness measured 2 cycles from a dequeue, from an enqueue
and from a new round to the next choice that depends on it. When a write-back
and the cycle-1 update of a new choice meet on the same client, the write-back
wins. Only a link can meet it, and a link then leaves at least two frames, so
the dequeue of the new choice rewrites the one-left flag before it is used.

Block builder
-------------

``omx_builder`` counts the words that are committed but not yet taken at
``odu_data``. It decides a block when at most 8 words are ahead, counted
after the take of that cycle, and adds 12. A decision is one of three kinds:
a ``block_ready`` pulse, on which the interleaver registers exactly one
choice (client or idle), a response block when a response is waiting, or an
idle block of the builder's own when its reader has fallen behind. The last
two take no calendar position and are made at the output stage, without a
read cycle. With ``odu_ready`` high exactly 7 words are ahead at the edge
that registers the choice, and 8 when it is low.

The reader issues one frame-buffer read per cycle while fewer than five read
words are in flight. Words that arrive before the output register is free
wait in an output FIFO of five words, bypassed when empty. In steady flow
four words are in flight, two in the bank and mux stages and two in the FIFO,
which leaves two words of slack. Each reader yield costs one word of that
slack, which comes back only with a stall of ``odu_ready`` or a block made at
the output stage. So when a decision finds the reader with words
still to read and fewer than four in flight, the builder sends an idle block
and holds ``block_ready`` low. Such idle blocks appear only after reader
yields. In the builder's unit bench (six seeds of 400,000 cycles with random
stalls and yields) they were 0.2 to 0.5% of the blocks, and with neither
there were none.

Word 0 gets the new header on its way in: tributary identifier,
justification count and their CRC-16. ``slot_free_valid`` pulses in the
cycle after word 11 has been read from its bank. ``response_taken`` pulses
when the response block's first word is loaded into ``odu_data``, and
``omx_config`` holds the response unchanged until then. ``odu_valid`` stays
high after the sweep, and a word held with ``odu_ready`` low does not change.

From release 1.3 idle blocks carry the fill byte. The builder keeps a copy
of it in ``fill_copy`` (8 bits, free core clock, no reset), which loads with
the first word of every local block: ``idle_fill`` for an idle block and
zero for a response. The first word of an idle block takes bytes 4 to 15
from ``idle_fill`` itself, at the edge that loads the copy, and every later
word of a local block carries ``fill_copy`` in all 16 bytes. A response's
later words therefore stay zero without a select of their own, and a write
to IDLE_FILL in mid-block reaches only the next idle block. The copy needs
no reset, because every word that uses it follows the word that loads it.

Latency
-------

Latency is counted in core cycles from the edge that registers a choice
(edge 0) to the edge at which the block's first word is taken at
``odu_data``, leaving out cycles in which ``odu_ready`` is low. With
``odu_ready`` high:

=====  ======================================================================
edge   action
=====  ======================================================================
-1     ``block_ready`` rises
0      choice registered in the interleaver
1      dequeue has read the head slot from ``u_queue_state``
2      ``choice_valid``, ``choice_slot`` and the justification count
       registered. ``choice_slot`` drives bank 0's address in the next cycle
       through the builder and the frame-buffer arbiter
3      word 0 read from bank 0
4      6:1 mux registered in ``fb_read_data``
5      header rewritten, word enters the output FIFO (or ``odu_data`` when
       the previous block has left)
7      word 0 loaded into ``odu_data`` as the last of the 7 words ahead
       leaves
8      word 0 taken
=====  ======================================================================

The first word is presented at ``odu_data`` after 7 cycles and taken at the
8th, which meets the limit of 8 exactly. The pipeline itself needs 5 cycles
to the output FIFO, so the first block after the sweep, with no words ahead,
is taken sooner. Because a decision waits until at most 8 words are ahead,
words that pile up in a stall of ``odu_ready`` do not delay a later block, and
the latency after a stall of any length is the same. The builder checks the
bound with an assertion in simulation. The project's latency harness
(``tests/latency``, 30,000 cycles) measured 8 cycles for each block after
the first, also after stalls of 1 to 12 cycles. Words 1 to 11 are read at
edges 4 to 14 when no read yields.

Resets
======

Domains
-------

``core_rst_n`` is synchronized at the top by ``omx_reset_sync`` and then sent
through two flop stages, the second with one flop for each unit and each
lane, so every destination is two stages after the synchronizer. Each lane
registers its ``core_reset`` pin once more. ``rx_rst_nN`` is synchronized in
its lane and registered once, and the synchronizer output and its register
both reset the receive path (section Reset lengths). In both test modes the synchronizers are
bypassed by ``test_mode``, so each pin feeds one scan flop of its domain
(``core_reset_trunk`` at the top, ``rx_reset`` in each lane). In each lane
the bypassed pin also resets the receive path directly and gates the rx
acknowledge and the BIP toggle ahead of their core-side synchronizers. In
``scan_capture`` the tester holds every reset pin inactive, so those flops
capture the inactive level and the gates follow the scan-loaded
``rx_reset``.

A lane reset alone resets that lane's receive path, and through the
handshake its elastic buffer and deskew FIFO on both sides. The deskew
control sees the lane's core side held, reports a deskew error and flushes
all four lanes, and the delineator hunts again. A partial frame is cut and
discarded by the queue manager, and no slot is lost. The lane reset never
touches the output. The builder keeps sending queued frames and idle blocks,
and holds a presented word until ``odu_ready`` takes it.

A core reset alone resets the core-domain control flops, holds the core side
of each lane and, through the handshakes, each elastic buffer's write side, and
then runs the initialization sweep. The receive paths keep their lock. The
sweep writes all words of ``u_queue_state`` and ``u_credit`` (twice) and of
``u_calendar`` in 256 cycles, because SRAMs have no reset and gate
simulation fills them at random. Until it ends, the deskew control keeps the
lanes flushed, and the delineator, the configuration unit and the queue
manager are idle, so no frame can enter a queue that the sweep then erases.
``odu_valid`` is low during the reset and the sweep.

While a domain is in reset, no port accepts a transfer behind it. Lane data
is dropped while either side of its elastic buffer is held, and
``odu_ready`` is ignored while ``odu_valid`` is low.

Reset lengths
-------------

A local reset at a handshake must last longer than three cycles of each
clock of the lane, 3 x 1.204 + 3 x 0.941 = 6.44 ns. The acknowledge is held
low in reset, and the other side may drop its request during the reset on
an acknowledge that it sampled before. That drop must reach this side's
synchronizer output before the reset ends, or the acknowledge rises again
for the dropped request and the other side takes it as the answer to its
next one. The other side drops the request at most two of its cycles after
the acknowledge falls (synchronizer output, then its request flop), and this
side sees the drop at most two of its own cycles later (two stages). A
synchronizer bit that resolves one cycle late adds a cycle on each side,
which gives the three cycles of each clock. Every other flop that a reset
clears is reset synchronously in one cycle. The pin synchronizer asserts at
once and releases on the second rising edge, so a local reset lasts at least
as long as the pulse at the pin. The handshake itself then needs both clocks
of the lane to run for about four cycles of each (request, acknowledge and
release through two-flop synchronizers).

In each lane the receive path is reset by the synchronizer output or by
``rx_reset``, its register. The synchronizer output is already asserted at
the first rx edge, also when ``rx_clk`` starts under a held reset, so every
receive flop takes its reset value on that edge, and ``rx_reset`` keeps the
reset one cycle after the synchronizer releases. The status toggles of a
lane whose clock starts late therefore change at most once, from their
power-up value to zero. The BIP toggle crosses gated by the same reset, so
it reads 0 from the reset's assertion on and that change is never seen, and
BIP_ERR counts nothing, as with a running clock.

Up to the first rx edge the rx side's other flops keep their power-up values,
and the core side must not take any of them for a reset state. The rx
side's acknowledge crosses gated by the lane reset (section Elastic
buffer), so the core side's request, raised in the core reset or left at 1
from power-up, stays up after the core reset and holds the lane's core side
until the rx side answers, which needs the rx clock. An rx request left at
1 from power-up is taken as a request, so the core side clears its read
pointer and acknowledges it. This changes nothing while the core side's own
request holds it, and the rx side drops the request once its reset has run.
Everything else that the core side samples from the rx side is used only
while the hold is released: the write pointer is ignored while the core
side blocks, the deskew control treats a held lane as out of lock, and the
overflow flag is cleared while the lane is held. Lock state and lane ID do
read at their power-up values in LANE while the clock is stopped, but no
command can be delineated then, since the held lane keeps the lanes from
aligning.

At the top the core flops follow the core reset two stages after the
synchronizer, so a core clock that starts under a held reset moves them from
their power-up values until the reset reaches them, as at any power-up. No
port shows this, since the output and every lane's core side stay in reset
for the whole pulse.

The specification sets the minimum length of each reset at its pin to 16
cycles of the slowest clock, 16 x 1.204 ns = 19.3 ns, with both clocks of
each lane running. This is three times the 6.44 ns that the handshake needs
and leaves room for the reset's own distribution at the chip level. The
testbench applies the resets at this minimum. *Interface of omx*, section
Resets, states the minimum at the ports.

A lane whose ``rx_clk`` stops is not held by its handshake, since only a
local reset raises a request. Its blocks stop, and the other lanes overflow
and report deskew errors. After a core reset the handshake cannot finish
without the lane clock, so the lane's core side stays held (status bit 4)
until the clock runs again, and the deskew control waits in FLUSH without
errors. This holds from every power-up state of the lane, as long as its
``rx_rst_n`` is low while the clock is stopped.

Clocks and clock trees
======================

=============  ===============  ================================  ==========================
clock          period in SDC    source                            tree
=============  ===============  ================================  ==========================
``core_clk``   941 ps           chip PLL                          one tree over the top and
                                                                  the four lanes
``rx_clkN``    1204 ps          recovered clock of lane N         one tree in lane N
``scan_clk``   10000 ps         test controller                   core tree, the top's branch to
                                                                  the lanes and every rx tree
=============  ===============  ================================  ==========================

Both periods are rounded down from 1/1.0625 GHz and 1/830.08 MHz. Setup
uncertainty is 30 ps on ``core_clk`` and 35 ps on ``rx_clk``, and hold
uncertainty 8 ps. The rx clocks are asynchronous to ``core_clk`` and to each
other and are not grouped with it. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` of 470 ps with ``set_false_path
-hold``, in ``scan_shift`` as well, where the same paths join two trees of
``scan_clk`` and capture nothing. In ``scan_capture`` the same paths are
timed for setup and hold like any other path of ``scan_clk`` (section Test
modes).

Clock muxes are built from AND-OR cells inside ``omx_clock_mux``, because
ASAP7 has no mux cell, and are kept by dont_touch. The core tree has one mux
at its root, ahead of the trunk, and that mux drives the top's registers and
the four lanes' ``core_clk`` pins, so both modes use the same balanced core
tree. Each lane has one mux of its own, on ``rx_clk``.

Core tree
---------

``core_clk`` enters at the east end of the south edge and passes the root mux
there. A trunk runs to the centre of the die and feeds the top's registers,
the SRAM clock pins, hung on the register tree after clock tree synthesis,
and the four lanes' ``core_clk`` pins. Each lane pin is balanced against the
lane's own insertion delay, taken from the lane's timing views. The far
corner is about 490 um from the pin. With RVT clock buffers the insertion
there comes to about 605 ps (estimate from the design review), so the trunk
uses LVT clock buffers and clock wires on M5 and above.

Each SRAM clock pin is driven by a buffer of its own beside the macro, and
that buffer by the macro's clock gate (section Clock gates). A macro's clock
pin loads its buffer many times more than a register, so a copy of the
nearest leaf's buffer clocked the macros 25 to 35 ps after the registers
around them, and the banks set the tree's latest arrival (release 1.1: bank
1 at 493.5 ps against a register mean of about 458 ps at SS). The gate adds
a stage in front of the buffer. The clock tree stage therefore takes the
gates and the macro pins off before the tree is built, and afterwards
joins each gate's clock pin to one of the nets on the way from the nearest
register leaf up to the root, and gives the buffer one of the tree's clock
buffers. It takes the net and the buffer that bring the macro's arrival
nearest the mean arrival of all the top's registers at SS, among the nets
whose other SRAM gates lie within 30 um of this one, so that a bank pair or
the regfiles and calendar can share a feed but the banks along the north
edge cannot load one net over 110 um. The buffer stays
the pin's only driver and is a ``BUFx8`` or larger, so the pin keeps an
edge of 40 ps or less at SS, as in release 1.1.3. Up to release 1.2 the
target was the mean of the registers on the nearest leaf, and near the
regfiles those leaves came late, so the queue state's pins set the top's
insertion (551.3 ps at SS in release 1.2). A gate joined high on the tree
adds its clock pin and a long wire to its feed. In a trial of release
1.2.1 six of them shared one ``BUFx8`` net, and the 955 registers behind
that net came 31.5 ps after the others once routed. The driver of each
feed that took a gate therefore steps up through the tree's buffer cells,
and at the strongest its own driver where that drives nothing else, while
the registers behind it come more than 5 ps after the mean of all the
top's registers. A step moves the macros on that feed, so the feeds are
chosen again until no driver steps. The gates choose in order of how many
of their nets can bring the macro within 15 ps of the mean, fewest first,
so that a gate with several good nets does not take the only one that
another gate within 30 um has.

Each lane's ``core_clk`` pin also has a leaf buffer of its own. The builder
balances the pin against the lane's insertion from the view, but in one
trial build it left the lanes' registers about 30 ps after the top's at SS,
and the flat skew came to 58.8 ps. The tree stage therefore drives each
lane pin from a ``BUFx8`` of its own beside the pin, behind the leaf, and
gives the leaf the feed, its own or the one a buffer further up, and the
cell (``BUFx8``, ``BUFx12f`` or ``BUFx16f``) that bring the lane's mean
register arrival nearest the mean arrival of the top's registers. The
lane's insertion, from its capture timing view, is a mean midway between
early and late arrival, so it takes the 5% late derate there. The view
counts the insertion from a sharp edge, and a slow edge at the pin
lengthens it: leaves that stood 57 and 59 um from their pins gave those
pins 25 ps edges against 14 ps at the others, and those lanes' core
registers came 8 ps later than the view gave, which put lane 2's rx
registers 19.2 ps ahead of its core registers in capture at SS. With the
buffer beside the pin, every lane pin has an edge of about 11 ps.

The leaves aim at a slew of 45 ps at the registers, under a clock-path
slew limit of 58.5 ps. Without that limit the builder aims at 37.5 ps where
the rows have room and eases to 45 ps where they lack it, so the tree's size
followed the placement: 370 buffers drawing 3.12 mW in release 1.1.1, 533
drawing 3.54 mW in a build of the release 1.1.2 candidate (sign-off power of
``omx``).

Gated registers are clocked by copies of their group's gate, each driving
one cluster of the group's flops as a leaf of the tree (section Gate
copies), so a gated flop has as many stages from the port as a free one.
After the builder, every leaf of the register tree, gate copy or buffer,
is balanced once more on the estimated wires. A leaf may move to another
net of the builder's buffers within 30 um that drives no register, at most
two more leaves to a net, where that brings its flops' mean arrival nearer
the mean arrival of all the top's registers; a move that does not is taken
back. A leaf still more than 4 ps from that mean then takes a step in
drive within its kind, among cells of the same input load (``ICGx2`` to
``ICGx5``, ``BUFx4`` and ``BUFx8``), so that the other leaves on its net
keep their arrival, and keeps it where its flops come nearer and its edge
stays at 50 ps or less. A stronger gate is slower into a light load, so a
step that fails is tried the other way in the next round.

Placed wires read the tree faster than routed ones, so the ECO round
checks every pin of the top's tree (tree buffers, gates, register and
SRAM clock pins) against the clock-path slew limit of 58.5 ps on the
extracted wires. The driver of a net with a pin over the limit steps up
through the tree's cells, timed again after each step, and where it is the
strongest and a pin is still over, the far pins get a ``BUFx8`` of their
own beside them. In the first closing build
of release 1.2.1 the gates of banks 0 and 1, on a long feed, read 70.0 ps
at their clock pins, and three gate copies of one leaf net up to 61.1 ps.
The clock report fails any pin over the limit at its corner.

The top's tree is built with a skew bound of 40 ps, the tree's own skew and
its reserve for routing together. With 60 ps the tree had room for skew on
purpose, and the flat skew over the top, the SRAMs and the lanes moved from
41.3 ps (release 1.0) to 51.8 ps (release 1.1) between two builds of the
same design. Without that skew the top's setup rests on the repairs, which
keep 30 ps of setup slack before routing and 45 ps in the ECO round.

Clock gates
-----------

The top gates the clocks of the SRAM macros and of the register groups that
the workload leaves idle in most cycles. Every gate is an ``omx_clock_gate``
wrapper around ``ICGx1_ASAP7_75t_R``, a latch-based gate that passes the
clock in a cycle whose enable is high at the rising edge. Every gate's SE
input is ``scan_en``, so every gate is open in ``scan_shift``, and in
``scan_capture`` each gate follows its functional enable. Synthesis infers
no gates, so the RTL, the netlist and the equivalence check show the same
ones. The function, the latency and the throughput are those of release
1.1.3.

The SRAM wrappers gate each macro clock pin with the access enable of that
pin. The macro's own enable pins (``ce_in``, ``ren_in``, ``wen_in``) are
driven as before, so a macro whose clock is stopped in a cycle holds
``rd_out`` exactly as it did with its enable low. A gate's enable may be an
earlier superset of the access enable, while the macro's enable pin stays
exact. The credit regfile's write port is such a case: whether an ageing
step writes is known only late in the cycle, from the word just read,
through the age subtraction and compare, so its write clock opens on every
ageing step.

=====================================  ===============================================  ===========
macro clock pin                        gate enable                                      access rate
=====================================  ===============================================  ===========
``u_frame_buffer.u_bankN`` ``clk``     ``bank_enable[N]``: a write, or a read of the    10.9%
(six banks)                            bank
``u_calendar`` ``clk``                 ``cal_enable``: sweep, fetch or table access     6.1%
``u_credit`` ``rclk``                  ``credit_read``                                  7.6%
``u_credit`` ``wclk``                  ``credit_write_issue``: sweep, dequeue, table    7.3%
                                       write or ageing step                             (write)
``u_queue_state`` ``rclk``             ``state_read``                                   5.5%
``u_queue_state`` ``wclk``             ``state_write``                                  6.8%
=====================================  ===============================================  ===========

The access rate is the share of core cycles with the macro's enable pin
high on the workload run of release 1.1.3 (run record
``runs/power_breakdown_1_1_3.rst``). The credit write gate opens in
somewhat more cycles than the regfile writes, since it also opens on
ageing steps that find the credit not aged.

The gate does not drive the macro pin. An ``ICGx1`` into the pin's 25 fF
would give an edge of about 357 ps at SS, far over the clock slew limits,
and the flow does not size clock gates. The gate stands one stage above the
macro's own clock buffer (section Core tree), so its enable is checked at
its clock pin, earlier than the macro pin by the gate's and the buffer's
delays, and against the gate's setup time instead of the macro's. The
repairs before routing and the ECO round time the gates' enables in all
three modes like any other endpoint.

The macros' views charge the same clock energy at every edge whatever the
enables, 2.86 mW per clock pin at 1.0625 GHz, so the power figure counts
each gated pin only in the cycles that it is clocked. A compiled SRAM draws
less when it is deselected than when it is accessed, so the saving that the
views show for the macro gates is an estimate and an upper bound.

Register groups of the top are gated the same way, in the RTL: every group
of at least eight bits that shares a load enable active in at most half of
the workload's cycles, except where that enable rests on a near-critical
path (``odu_ready`` into the builder's FIFO count and ``block_open``, the
deskew release loop, the two-cycle eligibility loop and the credit write
enable). Each gated group has its own ``omx_clock_gate`` instance
``u_NAME_gate`` and its gated clock ``NAME_clk``.

A gate's enable is either exactly the load condition of its group, in which
case the register loads on every gated edge and has no feedback
multiplexer, or an earlier superset of it. In the second case the exact
condition stays in the register's own logic. A superset is used wherever the
load condition settles late in the cycle, because the gate checks its
enable ahead of its leaves by the delay of the gated subtree.

The shares below are fractions of the 18857 core cycles of the workload
run (locked testbench, ``+test=workload``, seed 1, ``core_clk`` at
0.941 ns). The group column comes from the register-group table of the power
breakdown of release 1.1.3. The gate column is the share of the gate's own
enable, counted in the same run on the gated RTL. Where the group column
reads "per bit", the bits of a bitmap have separate load conditions and the
table lists the group as loaded every cycle.

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 10 8 20

   * - unit
     - registers
     - bits
     - gate enable
     - group
     - gate
     - instance
   * - ``u_deskew``
     - ``desk_data``
     - 128
     - ``first_word || second_word``
     - 0.4917
     - 0.4917
     - ``u_desk_data_gate``
   * - ``u_deskew``
     - ``physical``
     - 8
     - ``state == HUNT`` (superset)
     - 0.0001
     - 0.1367
     - ``u_physical_gate``
   * - ``u_delineator``
     - ``last_word``
     - 128
     - ``accept``
     - 0.4916
     - 0.4916
     - ``u_last_word_gate``
   * - ``u_delineator``
     - ``frame_client``, ``frame_config``
     - 8
     - ``core_reset || header_due`` (superset)
     - 0.0308
     - 0.0423
     - ``u_header_gate``
   * - ``u_config``
     - ``held_command``
     - 64
     - ``frame_first && frame_config``
     - 0.0023
     - 0.0023
     - ``u_command_gate``
   * - ``u_config``
     - ``table_address``, ``table_write_data``, ``read_tag``, ``read_address``
     - 66
     - ``execute`` (superset)
     - 0.0022
     - 0.0023
     - ``u_table_access_gate``
   * - ``u_config``
     - ``counter[0]`` (frames accepted)
     - 32
     - ``core_reset || events[0]``
     - 0.0285
     - 0.0285
     - ``g_counter[0].u_counter_gate``
   * - ``u_config``
     - ``counter[1]`` to ``counter[10]``, one gate each
     - 10 x 32
     - ``core_reset || events[index]``
     - 0.0012 each
     - 0.0012 each
     - ``g_counter[index].u_counter_gate``
   * - ``u_config``
     - ``entry[0]`` to ``entry[3]``
     - 4 x 57
     - ``execute || push_table || pop`` (superset)
     - 0 to 0.0025
     - 0.0054
     - ``u_response_gate``
   * - ``u_queue``
     - ``sweep_index``, ``sweep_done``
     - 9
     - ``core_reset | ~sweep_done``
     - 0.0149
     - 0.0149
     - ``u_sweep_gate``
   * - ``u_queue``
     - ``writing_slot``, ``writing_client``
     - 14
     - ``core_reset | frame_start`` (superset)
     - 0.0285
     - 0.0285
     - ``u_writing_gate``
   * - ``u_queue``
     - ``waiting_slot``, ``waiting_client``
     - 14
     - ``core_reset | frame_end``
     - 0.0285
     - 0.0285
     - ``u_waiting_gate``
   * - ``u_queue``
     - ``link_slot``, ``link_client``
     - 14
     - ``core_reset | fb_stored_valid``
     - 0.0285
     - 0.0285
     - ``u_link_gate``
   * - ``u_queue``
     - ``fb_write_data``
     - 128
     - ``frame_valid``
     - 0.3551
     - 0.3551
     - ``u_write_data_gate``
   * - ``u_queue``
     - ``free_map``
     - 128
     - ``free_map_enable`` (superset, below)
     - per bit
     - 0.0815
     - ``u_free_map_gate``
   * - ``u_queue``
     - ``nonempty``, ``one_left``
     - 256
     - ``core_reset | dequeue_read | op_dequeue | op_link | op_purge``
     - per bit, 0.0557
     - 0.0821
     - ``u_occupancy_gate``
   * - ``u_queue``
     - ``next_slot[0]`` to ``next_slot[127]``
     - 128 x 7
     - ``op_link`` (superset)
     - 0.0002 each
     - 0.0273
     - ``u_next_slot_gate``
   * - ``u_interleaver``
     - ``chosen_idle``, ``chosen_client``, ``chosen_position``, ``block_position``, ``position``, ``next_position``, ``last_open``
     - 63
     - ``core_reset | choose``
     - 0.0487
     - 0.0487
     - ``u_chosen_gate``
   * - ``u_interleaver``
     - ``now_entry``, ``next_entry``, ``next_valid``
     - 19
     - ``core_reset | choose | fetch_valid | table_request`` (superset)
     - 0.0487
     - 0.1022
     - ``u_calendar_gate``
   * - ``u_interleaver``
     - ``table_read_data``, ``slot_cap``, ``cal_length``
     - 49
     - ``core_reset | table_request | table_busy`` (superset)
     - 0.0012 to 0.0034
     - 0.0073
     - ``u_table_gate``
   * - ``u_interleaver``
     - ``weight_nonzero``, ``weight_one``
     - 256
     - ``core_reset | (op_table & table_write)``
     - per bit
     - 0.0019
     - ``u_weight_gate``
   * - ``u_interleaver``
     - ``credit_positive``, ``credit_one``, ``credit_stale``
     - 384
     - ``credit_flags_enable`` (superset, below)
     - per bit, 0.0296 to 0.0302
     - 0.1039
     - ``u_credit_flags_gate``
   * - ``u_interleaver``
     - ``choice_client``, ``choice_justify``
     - 15
     - ``core_reset | decided_valid``
     - 0.0487
     - 0.0487
     - ``u_choice_gate``
   * - ``u_builder``
     - ``fifo_data[0]`` to ``fifo_data[4]``, one gate each
     - 5 x 128
     - ``valid_q2 && fifo_tail[entry]``
     - 0.0654 each
     - 0.0654 each
     - ``g_fifo_entry[entry].u_fifo_entry_gate``
   * - ``u_builder``
     - ``read_slot``, ``read_client``, ``read_justify``
     - 22
     - ``!read_active && (pending_valid || client_choice)`` (superset)
     - 0.0273
     - 0.0438
     - ``u_read_gate``
   * - ``u_builder``
     - ``pending_slot``, ``pending_client``, ``pending_justify``
     - 22
     - ``client_choice``
     - 0.0273
     - 0.0273
     - ``u_pending_gate``
   * - ``u_frame_buffer``
     - ``skid_data``, ``skid_row``, ``skid_bank``, ``skid_last`` of each entry, one gate each
     - 4 x 143
     - ``fb_write_valid && skid_tail[entry]``
     - 0.0620 to 0.1108
     - 0.0620 to 0.1108
     - ``g_skid_entry[entry].u_skid_entry_gate``

The 43 gates hold 4483 register bits. The interleaver is ``u_queue.u_interleaver``.
Two enables are named signals of the queue manager and the interleaver:

* ``free_map_enable = core_reset | (sweep_done & ~spare_valid) | slot_free_valid | frame_drop | op_link | op_purge``.
  The drop at the cap and the purge depend on the state word just read, so
  the gate takes ``op_link`` and ``op_purge`` alone.
* ``credit_flags_enable = core_reset | choose | dequeue_read | op_dequeue | (op_table & table_write)``.
  A new round (``renew``) is always a choice, and ``choose`` stands in for it
  because ``renew`` waits for ``found_eligible`` on the eligibility loop.

After the bring-up, from 6.4 us to the end of the run, the enables of
``desk_data`` and ``last_word`` are high in 0.757 of the cycles and that of
``fb_write_data`` in 0.546. Over the whole run they stay under one half.

Large groups left ungated
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 10 8 40

   * - unit
     - registers
     - bits
     - load enable
     - share
     - reason
   * - ``u_builder``
     - ``odu_data``
     - 128
     - ``load``
     - 0.5900
     - Active in more than half the cycles, and ``load`` rests on ``odu_ready`` through ``take``. It stays on its multiplexer.
   * - ``u_deskew``
     - ``payload[0]`` to ``payload[3]``
     - 256
     - none
     - 1.0
     - Loads every cycle from the lane ports.
   * - ``u_deskew``
     - ``lane_id``, ``valid``, ``marker`` and the lane status flags
     - 36
     - none
     - 1.0
     - Loads every cycle from the lane ports.
   * - ``u_delineator``
     - ``frame_data``
     - 128
     - none
     - 1.0
     - Loads every cycle.
   * - ``u_frame_buffer``
     - ``fb_read_data``
     - 128
     - none
     - 1.0
     - Loads every cycle from the bank read multiplexer.
   * - ``u_interleaver``
     - ``forward_weight``, ``forward_credit``, ``forward_last``
     - 32
     - none
     - 1.0
     - Loads every cycle.

The smaller groups near the output handshake (``block_open``, ``out_word``,
``odu_start``, ``fifo_head``, ``fifo_tail``, ``fifo_count``) and the
release state of the deskew stay on their multiplexers as well. Each is
under eight bits or shares an enable with ``odu_ready`` or the release loop.

Resets of gated groups
~~~~~~~~~~~~~~~~~~~~~~

A group with a synchronous reset takes its unit's ``core_reset`` into the
gate enable (``core_reset | enable``), so the gate is open for the whole
reset and the group is cleared to the same values as before. Inside the
gated block the reset keeps its priority over the load. Groups without a
reset (``desk_data``, ``physical``, ``last_word``, ``held_command``, the
table access registers, the response entries, ``fb_write_data``,
``next_slot``, the builder's FIFO, read and pending registers and the skid
entries) have no reset term in their enable and stay without a reset. The
four-state reset check watches the enable of every gate of the design,
at the top and in the lanes.

The lanes keep the gates of release 1.1.3 on their deskew FIFO and elastic
buffer entries. Their other groups that load at most every other cycle
(``u_block_lock``, 69 bits, 49.4% of the rx cycles; the descrambler's
``stream``, 58 bits, and ``u_marker_lock``, 18 bits, both 48.4%; the
elastic buffer's two 8-bit pointers, 30 to 39%) load at the block rate of
the gearbox, 32 of every 66 rx cycles, at any traffic. Together they draw
0.12 mW per lane, so gates would save a few hundredths of a milliwatt per
lane, less the gates' own power, and would move the rx tree on which the
lane's capture balance and Gray-bus spread rest. They are left ungated.

Gate copies
~~~~~~~~~~~

The RTL has one gate for each register group, up to 896 flops (the
queue's ``next_slot``) over much of the core. An ``ICGx1`` reaches the
58.5 ps clock-path slew limit at about 3.8 fF, so up to release 1.2 the
builder hung a subtree of one to three buffer levels behind each gate and
reached the gate about 110 ps ahead of its flops, earlier than the free
leaves. Each register-group gate is therefore copied at the top after
global placement. The group's flops are cut in two, across the middle of
the longer side while a part spans more than 40 um and at the median while
it holds more than 16 flops, and every part gets a copy of the gate with
the group's enable and ``scan_en``, placed at the centre of its flops.
``ICGx8DC``, the strongest gate cell, gives a 45 ps edge at SS at about
27 fF, and 16 flops on the wire of a 40 um cluster load it with about
24 fF. The builder then sizes every copy within the kit's gate cells
(``ICGx2`` to ``ICGx8DC``, RVT or LVT) and uses it as a leaf, and the
leaves are balanced as in section Core tree. The SRAM gates keep their
``ICGx1`` and their buffer.

A copy is the same cell on the same enable, ``scan_en`` and clock as the
RTL's gate, so the function, the enable timing of each group and the
gates' behaviour in the test modes are unchanged. The sign-off
equivalence and RTL checks prove the final netlist with the copies, and
the four-state and scan checks find the gates by cell, copies included.
An enable now reaches every copy of its group, so its net is longer, and
the enable slacks are read again on each release build.

Scan order
~~~~~~~~~~

The top's four chains are stitched after global placement and the gate
copies. Each chain enters and leaves each gated group once: the chain's
snake runs over its free flops and the centres of its gated groups, and a
group's flops follow one another copy by copy, each copy's flops in snake
order. To keep a group whole, a gated flop sorts at its group's centre
when the domain is split into four strips of equal count from west to
east, so a group is split between two chains only where it lies on a
strip's edge. The chain count, ports and lengths (1,360, 1,360, 1,360 and
1,358 flops) are those of release 1.2, and no chain ends on a
synchronizer's first stage. In release 1.2 the chains were stitched by
location alone, so a chain passed between gated and free flops at nearly
every flop, and 2,650 of the top's 4,966 hold buffers sat on such hops.

Rx trees
--------

Each ``rx_clkN`` goes straight up into its lane, under its own pins. Inside
the lane the elastic buffer's pointer registers and the first synchronizer
stages that they feed are placed together, so that the bits of each Gray bus
arrive within 250 ps of one another. The rx tree and the lane's share of the
core tree sit side by side in the lane, and the Gray buses cross between
them.

The tree builder puts a root buffer at each clock pin of the lane, a
``BUFx12f_ASAP7_75t_L`` whose only load is the pin's port buffer, so the
clock tree stage takes it out at ``rx_clk``, ``core_clk`` and ``scan_clk``
and each pin drives its port buffer. Up to release 1.1.1 the one at
``rx_clk`` added about 10 ps to every rx arrival and carried the lane's
largest supply drop (1.3 mV on VSS in release 1.1.1), and the one at
``core_clk`` drew power at the core clock rate. The ``rx_clk`` port
buffer, which drives the rx mux, is a ``BUFx4_ASAP7_75t_L`` clock buffer.
The lane's trees are built from ``BUFx4_ASAP7_75t_L`` and
``BUFx8_ASAP7_75t_L``: their leaves drive 10 to 16 registers, and the
``BUFx12f`` that the builder took for most of them drew power for no gain
in skew. At the top, the builder's root buffer at each ``rx_clkN`` port
likewise drives only the port's buffer, and the ECO round takes it out and
routes the port's net again. Taken out at the tree stage, it moved the
layout after it, and in that trial lane 0 missed its capture window by
0.3 ps.

==========================  ==========  ============================================
target                      limit       measured at
==========================  ==========  ============================================
core skew                   100 ps      every core register and SRAM pin of the top
                                        and the lanes
core insertion              595 ps      from the ``core_clk`` pin
rx skew                     80 ps       every register of one lane's rx tree
rx insertion                350 ps      from the lane's ``rx_clk`` pin
Gray-bus spread             250 ps      first synchronizer stage, for each bus
==========================  ==========  ============================================

Test modes
==========

=================  ===============  ============  ===========================================
mode               ``test_mode``    ``scan_en``   behaviour
=================  ===============  ============  ===========================================
``func``           0                0             line clocks and ``core_clk``
``scan_shift``     1                1             every flop on ``scan_clk``, through the
                                                  core root mux and each lane's rx mux, takes
                                                  its scan input, and every clock gate is
                                                  open
``scan_capture``   1                0             one ``scan_clk`` pulse between shifts.
                                                  Every flop takes its functional input, and
                                                  the clock gates follow their functional
                                                  enables
=================  ===============  ============  ===========================================

In both test modes ``rx_clk0`` to ``rx_clk3`` and ``core_clk`` are held low
and the reset synchronizers are bypassed. In ``scan_capture`` the tester
holds ``core_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` inactive, which the
constraints state by case analysis. The clock gates keep SE on ``scan_en``,
so their gating checks are timed under ``scan_clk`` in capture. The SRAMs are
clocked by the core tree, so they read and write under ``scan_clk`` in
capture, and their pin paths are timed at 10 ns. The port budgets of both
test modes are 4000 ps each way against ``scan_clk``. ``scan_en`` changes
after the last shift edge and after the capture edge under the same budget.
The constraints of each mode hold it constant, so the top's ECO round and
the flat report time its change to every SE pin under that budget
(``constraints/omx_scan_enable_budget.tcl``).

In ``scan_capture`` every path between registers is a single-clock path of
``scan_clk``, so no crossing constraint applies. The Gray pointers into their
first synchronizer stages, the handshake and status synchronizers and the
elastic-buffer entries into the deskew FIFO are timed for setup and hold.

Capture clock balance
---------------------

A lane's core registers take ``scan_clk`` through the top's root mux, the
core trunk, the lane's ``core_clk`` pin and its core tree. Its rx registers
take it through the lane's ``scan_clk`` pin, the rx mux and the rx tree. The
two paths share only the top's port buffer, so the hold margin of every
crossing in capture rests on how closely the top clocks the two pins.

The clock tree stage builds in ``func``, where ``scan_clk`` is held, so the
top builds the branch to the four ``scan_clk`` pins as a tree of its own
(``flow/scan_clock_branch.tcl``). A head buffer stands beside the port
buffer, a driver stands above each lane pin, and a chain of delay stages
(``BUFx2_ASAP7_75t_L``, about 15 ps at SS and 7 ps at FF each) is grown
ahead of each driver. The target at each
lane pin is the arrival at that lane's ``core_clk`` pin plus the lane's core
insertion, minus its rx insertion from ``scan_clk``, so that the lane's two
trees reach their registers together. The lane gives both insertions for
each corner from its capture timing view
(``omx_lane_capture_CORNER.insertion``). The chains are grown on the placed
wires in the clock tree stage, tuned again on the global routes, and tuned
once more in the ECO round, on the extracted wires, for a lane outside its
window. A stage added or taken off there is timed on estimated wires, and a
stage taken off a lane inside its window once left it 15.3 ps off at SS
once routed. The branch is held in ``func`` by the case analysis on
``scan_clk``, so functional timing does not see it.

The budget between the levels is stated as the derated earliest and latest
arrival at each lane pin and corner, counted from the top's ``scan_clk``
port (``constraints/omx_capture_budget.tcl``). The lane's capture
constraints put these ranges on its ``scan_clk`` and ``core_clk`` clocks as
source latency, so the lane closes every crossing with the launch at the
earliest arrival of one pin and the capture at the latest of the other.
The top's clock report measures the real arrivals at every lane and fails
outside the ranges, and fails a lane whose mean rx-register arrival differs
from its mean core-register arrival by more than the balance window.

==========  ==================  ==================  ================
corner      ``core_clk`` pin    ``scan_clk`` pin    balance window
==========  ==================  ==================  ================
SS          217.5 to 280.5 ps   227.5 to 293.5 ps   15 ps
TT          164.5 to 212.5 ps   169.5 to 219.5 ps   12 ps
FF          135.5 to 173.5 ps   134.5 to 175.5 ps   10 ps
==========  ==================  ==================  ================

The ``core_clk`` ranges are the arrivals that the top's first routed
capture layout gave over the four lanes (run ``capture_trial``: 209.1 to
250.4 ps at SS, 158.9 to 190.7 ps at TT and 129.4 to 157.1 ps at FF),
widened by about 9, 7 and 5 ps on each side. In release 1.1 the
``scan_clk`` ranges were the same ranges moved by the lane's core insertion
less its rx insertion (11, 6 and 3 ps) and widened by the balance window on
each side, 90, 70 and 59 ps wide. That counted the balance twice, since the
clock report bounds it on its own, and under those ranges the lane's ECO
round put hold buffers on 388 elastic-buffer-to-deskew-FIFO paths for
capture hold alone: release 1.1's lane holds 947 hold buffers drawing
0.109 mW, against 434 and 0.028 mW in release 1.0 (sign-off power of
``omx_lane``). Under the narrower ranges release 1.1.1 has 3 on those
paths, and 799 in all.
Since release 1.1.1 the ``scan_clk`` ranges are the arrivals that the
release 1.1 layout gave over the four lanes (218.3 to 264.0 ps at SS, 166.3
to 201.9 ps at TT and 135.8 to 165.2 ps at FF), widened by 10, 8 and 7 ps
on each side.
Since release 1.1.2 the lane has no root buffers at its clock pins, and
the ranges were set again in two steps. Their widths and the offset between
the two pins come from a trial top on such a lane (trial H2 in run record
``candidate_1_1_2``). Each corner's pair was then moved by one amount, 7 ps
at SS and TT and 8 ps at FF, to centre the arrivals of the last trial
before the release (trial T7 in run record ``release_1_1_2``) with 8.4,
7.1 and 4.4 ps to spare. A move that keeps the widths and the offset
changes nothing in the lane's timing, and the lane built under the moved
ranges was the same layout to the byte. The widths are kept, since the
width of the ``core_clk`` range is what the lane's capture hold on its
outputs pays: a trial with each range about 10 ps wider took the lane's
capture hold at FF to +1.9 ps and its hold buffers from 1,064 to 1,235,
0.058 mW more (trial T6 in the same record).
Since release 1.2 each corner's pair is moved once more, by 36 ps at SS,
23.5 ps at TT and 16 ps at FF. The clock gates deepen the top's core tree,
whose builder delays the free leaves to match the gated ones, so the top's
core insertion grew from 460.4 ps to 551.3 ps at SS, and the lanes' pins,
balanced against the top's registers, came 25 to 35 ps later than before.
The move centres the arrivals of the last trial of the gated design (run
record ``release_1_2``: 238.8 to 303.0 ps at SS over both pins of the four
lanes) and keeps the widths and the offset between the pins. At FF those
arrivals fill the ranges to within 0.3 ps, since the lanes' ``scan_clk``
pins lie 13 ps apart there. A lane built under a first move (34, 22 and 13 ps)
placed and routed the same cells in the same places as release 1.1.3's,
with views the same to the byte, and only four pairs of its hold buffers
traded names.
Since release 1.2.1 each corner's pair is moved by 31.5 ps at SS, 23.5 ps
at TT and 17.5 ps at FF, with the widths and the offset kept. The gate
copies and the leaf balance (section Core tree) brought the top's core
insertion from 551.3 ps to 468.4 ps at SS, and the lanes' pins came as
much earlier. ``scripts/capture_ranges.py`` centres each pair on the
arrivals of the last trial (trial H in run record ``release_1_2_1``), so
that the pins keep 5.7, 6.9 and 4.6 ps of room at SS, TT and FF.
Since release 1.4 each corner's pair is moved by 16 ps at SS, 14.5 ps at
TT and 12 ps at FF, with the widths and the offset kept. Each lane's
``core_clk`` pin now has a buffer of its own beside it (section Core tree),
and the lanes' core registers are balanced to the top's mean, so the pins
come later. The same script centres each pair on the arrivals of the last
trial before the closing run (run record ``release_1_4``), which leaves
5.8, 7.2 and 5.6 ps of room, and the lane built under the moved ranges
gives the same views.
Because a lane's two ranges move together, the room is also bound across
the lanes (review row T1): the latest ``scan_clk`` pin less the earliest
``core_clk`` pin may span at most 72 ps at SS and 36 ps at FF, and the
reverse at most 49 and 35 ps. The clock report gives both spans and the
smallest room at each corner, fails a pin outside its range or a span
over its bound, and flags a room under 2 ps.
The figures per lane are in *Integration of omx*, section Clock balance in
capture.

Under these ranges the shortest crossings miss hold by up to 55 ps, since
5% derates on two unshared trees of about 290 ps at FF already cost about
29 ps. The lane therefore pads every bit of each crossing bus alike
(``flow/capture_pads.tcl``): stages of ``BUFx2_ASAP7_75t_R`` are added
ahead of each first-stage D pin of the bus until its worst bit keeps 12 ps
of capture hold. The pads stay within the 470 ps crossing bound.

On the two Gray pointers of each lane the pads would cost the ``func``
spread: the 5% early and late derates act on every pad, and in release 1.1,
with about 130 ps of pads at SS on each bit, the worst bus grew from
101.1 ps to 118.6 ps. Their pads therefore sit on a path that only the
test modes select. Each bit's first stage takes D from an
``AOI22x1_ASAP7_75t_R`` fed by the Gray register's QN: one AND takes QN
with the inverted ``test_mode``, the other takes QN through the pads with
``test_mode``. ``test_mode`` is constant in every mode, so the cell passes
one input and cannot glitch, and the crossing keeps a single cell between
the Gray register and its first stage in ``func``. The pads are added until
the worst bit keeps 20 ps of capture hold, so that the hold repairs after
routing find nothing to add to one bit alone. Every register of a Gray bus
takes ``SDFHx4_ASAP7_75t_R``, so that the bits differ little by their
registers' other loads, and the cells and nets of the functional path are
held from later repairs. The equivalence check and the sign-off's
crossing check take the cell as it is: its output equals the register's Q
whatever ``test_mode`` is.

In the capture cycle the tester holds every signal input of the top
(``rx_dataN``, ``odu_ready``, ``scan_in``) from before the pulse until at
least 1,000 ps after the mean arrival of ``scan_clk`` at the registers
(``test_input_hold`` in ``constraints/omx_capture_budget.tcl``), as a
tester does that forces its inputs once per cycle, well away from the
capture edge. In shift it holds ``rx_dataN`` and ``odu_ready`` the same way
through each edge, while ``scan_in`` keeps a hold budget of 0. The outputs
keep the 0 to 4,000 ps window of the test modes.
Up to release 1.1.1 the capture inputs had a hold budget of 0, as in shift.
The lane counted that budget against the whole arrival range of its
``scan_clk`` pin, with the launch at the earliest arrival and the capture
at the latest, so each ``rx_data`` bit took about 95 ps of hold buffers at
SS on a net that toggles at the line rate in ``func``: release 1.1.1's lane
holds 210 hold buffers behind its ``rx_data`` pins, drawing 0.062 mW, against
77 and 0.027 mW in release 1.0 (sign-off power of ``omx_lane``). The lane's
inputs from the top's registers, ``core_reset``, ``dsk_pop`` and
``dsk_flush``, keep the hold budget of 0, and the lane's ``scan_in`` pins
take the tester's hold in capture only. In shift the signal inputs reach
only D pins that ``scan_en`` deselects. With a hold budget of 0 there, the
top took over the hold buffers that the lane no longer had behind its
``rx_data`` pins: 105 to 208 of them in trial builds, on the same nets that
toggle at the line rate.

Floorplan
=========

Sizes
-----

Lane utilization is the lane's cell area over the lane core. Top utilization
is the top's cell area, the SRAMs and the four lane footprints over the top
core, which is what the placer reports at the top. Flops are counted as their
scan twins in both. The starting utilization is 58% for the lane and 52% for
the top.

The first estimate before synthesis is about 2,750 um2 of cells per lane and
2,300 um2 of top cells, with 9,340 um2 of SRAMs (six banks of 16.72 x 84.0 um,
two regfiles of 8.36 x 33.6 um and the calendar of 8.36 x 42.0 um). The lane
core is then 2,750 / 0.58 = 4,740 um2, about 64 x 74 um at the aspect of
1.156 (height over width) set for the lane's floorplan. With a margin of
1.08 um on each side the lane block is about 66 x 76 um, 5,040 um2. The top
core holds 4 x 5,040 + 9,340 + 2,300 = 31,800 um2 at 52%, 61,200 um2, about
350 x 175 um at 2:1.

Synthesis has since given a much smaller lane and a larger top than
estimated (see Planned size below). The floorplan script derived every size
from the synthesized netlist until the RTL freeze, which fixed the outlines
at 48.816 x 56.160 um for the lane and 303.696 x 160.920 um for the die. The
floorplan now keeps these outlines, and later cell counts move only the
utilization. At the end of the run
``first_route`` (run table in ``runs/``) the lane held 1,607 um2 of cells at
64% utilization, and the top 25,172 um2 of cells, SRAMs and lane blocks at
54%. The height of the top is set by
the port strip, the lane row and its channel under the upright banks (84 um),
and the width by the utilization, never less than the lane row.

Planned size
------------

The cell counts of the requirements were estimates: about 21,000 cells for
each lane, about 18,000 for the top's own logic and about 102,000 placed
cells for the four lanes and the top together. The planned size is now the
size measured in the run ``third_route`` with ``DESKEW_DEPTH`` at 28. Cell
counts leave out taps, fill, the nine SRAM macros and, at the top, the lane
blocks. The routed counts include the clock trees and the hold buffers.

==========================  =============  =========  =========  ======
level                       estimate       synthesis  placement  routed
==========================  =============  =========  =========  ======
``omx_lane``, each          about 21,000   6,090      6,469      7,261
``omx``, own logic          about 18,000   25,891     29,049     30,275
four lanes and the top      about 102,000  50,251     54,925     59,319
==========================  =============  =========  =========  ======

The requirements give no split by unit and do not say what the estimates
assumed. Where the specification fixes the storage of a unit, the tables
below give it, as the least that any estimate of the unit had to hold.
Synthesis keeps the RTL path only in the names of registers, clock gates
and macros, so every other cell is counted with the unit whose cells take
most of its output. The columns from registers to routed are generated by
``scripts/unit_cells.py`` from the synthesized netlist of each level and
the netlists written at the end of placement and of routing
(``6_place.v``, ``11_final.v``). The lane's units are:

===================================  ==============================  =========  =========  =========  ======
unit                                 storage set by the              registers  synthesis  placement  routed
                                     specification (bits)
===================================  ==============================  =========  =========  =========  ======
input register                       32                              32         32         32         32
gearbox                              three words, 96                 183        776        798        798
block lock                           64-block header window, 64      76         251        258        258
marker lock                          BIP-8, position in the          107        380        387        387
                                     period, lane ID, misses, 22
descrambler                          history, 58                     124        438        449        449
elastic buffer                       8 x 67 = 536                    585        758        783        783
deskew FIFO                          28 x 67 = 1,876                 1,896      3,408      3,594      3,594
status synchronizers                                                 12         23         23         23
clock mux and reset synchronizer                                     2          8          6          6
lane flags, pop, flush and reset                                     7          16         16         16
port buffers                                                                               123        123
clock tree                                                                                            421
hold buffers                                                                                          371
total                                2,684                           3,024      6,090      6,469      7,261
===================================  ==============================  =========  =========  =========  ======

The lane is about a third of its estimate. Half of its cells are
registers, and the storage that the specification fixes makes up 2,684 of
its 3,024 registers, 1,876 of them in the deskew FIFO. The FIFO and the
elastic buffer keep their entries in clock-gated flops, so an entry needs
one clock gate and no enable mux for each bit, and their read muxes map to
AND-OR cells of up to eight inputs. The FIFO therefore costs 1.8 cells a
register and the elastic buffer 1.3. The receive path from the input
register to the descrambler is 1,877 cells, most of them the gearbox's
32-position shifter and the 66-bit registers between the stages. No setting
of ``DESKEW_DEPTH`` in the accepted range comes near 21,000 cells.

The top's own units are:

===================================  ==================================  =========  =========  =========  ======
unit                                 storage set by the                  registers  synthesis  placement  routed
                                     specification (bits)
===================================  ==================================  =========  =========  =========  ======
deskew control                       four lane heads and the merged      445        1,086      1,278      1,281
                                     word, 4 x 64 + 128 = 384
delineator                           previous and output word, 256       301        2,134      2,295      2,284
configuration unit                   11 counters of 32, command of 64,   704        3,343      3,639      3,636
                                     416
queue manager                        next-slot pointers 128 x 7, free    1,538      7,554      8,095      8,123
                                     map and two flag bitmaps of 128,
                                     1,280
interleaver                          five flag bitmaps of 128, 640       846        6,667      7,144      7,172
frame buffer                         write skid 4 x 128, read data       729        2,479      2,985      2,956
                                     register 128, 640
block builder                        output FIFO 5 x 128, ``odu_data``   864        2,604      3,257      3,302
                                     128, 768
clock mux and reset synchronizer                                         2          5          7          7
reset distribution                                                       11         19         22         22
port buffers                                                                                   296        296
buffers between ports and lane pins                                                            31         31
clock tree                                                                                                397
hold buffers                                                                                              768
total                                4,384                               5,440      25,891     29,049     30,275
===================================  ==================================  =========  =========  =========  ======

The top's own logic is 44% over its estimate at synthesis. The queue
manager and the interleaver hold 14,221 of its 25,891 cells. They keep the
state of all 128 clients in flops, because the eligibility loop reads every
client's flags in one cycle (section Eligibility loop), and most of their
cells are the set and clear logic of each flag bit, the decode and 128:1
read mux of the next-slot pointers, and the two-level find-first units.
The configuration unit's cells are mostly its counters with their
incrementers and the read mux over the registers. The layout adds the port
buffers and about 2,800 cells of repair at placement, and the clock trees
and hold buffers in routing.

Nothing was added to reach an estimate. The whole block is 59,319 routed
cells and nine SRAM macros, 58% of the 102,000 cells estimated. The locked
limits give 14,000 cells for the lane and 36,000 for the top as the planned
cells of the sign-off command's size check.

Placement
---------

- South band: a strip of rows for the port buffers along the edge, then lanes
  0 to 3 from the west, at most 12 um apart, each under its own pins. East of
  lane 3 an output column of about 45 um holds the ODU pins, the output FIFO
  and the output register, so the 128-bit bus never passes through a lane
  channel. 4 x 66 + 3 x 12 + 45 = 345 um of the 350 um.
- North band, west and centre: the deskew control, the delineator, the
  configuration unit and the queue manager. The deskew control is left to
  the placer. Held above the middle of the lane row, it could stand only in
  the 12 um strip under the banks, and the global route then ran over
  capacity at 214 gcell edges (run ``closure_route``).
- North band, east: the six banks along the north edge as three mirrored
  pairs with their pin edges facing across a logic channel, then the two
  regfiles and the calendar next to the interleaver, and the builder at the
  east end above the output column. 76 um of lanes, 84 um of banks and the
  port strip give the height of 175 um.

SRAM pins are on M4 at the west edge (east when mirrored), and their
obstructions cover M1 to M4, so M5 to M7 can cross them. The lane uses M1 to
M6 and the top M1 to M7. M8 and M9 carry power.

The channels between the banks of a pair are 16 um wide, so that the logic
that drives 2 x 267 pins leaves M4 free in front of them. Over the banks M6
is the only horizontal layer. The four lanes' buses run along the strip
between the lane row and the banks to the deskew control. Cells may fill at
most 30% of that strip in global placement, and none stand within 1.89 um of
a lane's north pins. The lane's core pins are spread along its north edge at
a 0.48 um pitch.

Global routing keeps free a share of each layer's tracks for the detailed
router: 30% on M2 and 20% on M3, which carry the cells' pin access beside the
rails, 15% on M4, M5 and M7, and 10% on M6, whose capacity under the M8
straps already has the supply stacks' pads taken out. The flow stops before
detailed routing if the global route ends with any gcell edge over capacity.

Lane port budgets
-----------------

Every signal port of the lane is registered inside it, so the lane has no
path from port to port and each budget is one register and a wire.

==================================  ========================  ===================
ports                               budget                    reference
==================================  ========================  ===================
``rx_data``                         input 540 ps              ``rx_clk``
``core_reset``, ``dsk_pop``,        input 376 ps              ``core_clk``
``dsk_flush``
``dsk_data``, ``dsk_marker``,       output 376 ps             ``core_clk``
``dsk_valid``, ``dsk_lane_id``,
``dsk_status``
``scan_in[0]``, ``scan_out[0]``     480 ps                    ``rx_clk``
``scan_in[1]``, ``scan_out[1]``     376 ps                    ``core_clk``
==================================  ========================  ===================

The top's port buffer and wire take about 60 ps of the 480 ps that the line
allows at the top port, which leaves 540 ps outside the lane pin. The core
interface is registered at both ends, and each side gets 40% of the period.
All budgets count from the mean clock arrival at the block's registers, as at
the top.

Power grid and IR drop
======================

The IR limit of 3% per rail (18.9 mV at 0.63 V) is shared as 0.5% (3.2 mV)
inside the lane and 2.5% (15.8 mV) at the top, because the drops of the two
levels add.

The lane has rails on M1 and M2 and straps on M5 and M6 at a 5.4 um pitch,
with its supply pins on the M6 straps. It is fed over its whole area at those
pins, so its own drop is small, about 0.2% (estimate from the design review).

The top has straps on M5 and M7 over the logic, on M5 over the SRAMs, and M8
and M9 as the main grid, joined to the lanes' M6 pins through M7. It is fed
at a flip-chip bump array on M9, which is the assumed package. VDD and VSS
bumps alternate on a 50 um grid, each with a 16 x 16 um pad. The array is
placed so that a row of bumps lies over the middle of the two regfiles, which
stand at the north edge beside the banks, because they draw the most current
per area. Each bump is modelled as eight source points along every M9 strap
of its net under its pad, and the top's sign-off configuration lists these
points for VDD and VSS. The grid is never fed at every strap. The drop is
judged at the power of the workload run.

M9 is thin (0.4 ohm per square), so the main grid is dense: the M8 straps
are 1.6 um wide and the M9 straps 2.0 um, the widest that M9 allows, both at
a 7.2 um pitch, which gives each net about 1.8 ohm per square on M8 and 1.4
on M9. At a 10.8 um pitch the drop was still over the top's share. The M9
straps of a pair stand 1.6 um apart, above the 1.0 um that wide M9 needs.
They were 1.6 um wide until release 1.1.3, where the drop at the credit
regfile's VSS pin, the worst point of every release, stood 0.024 mV above
release 1.0's, mostly from more clock buffers in the channel beside it.
Only M9 and its V8 cuts changed, so no routing layer did. The M5 straps
over the SRAMs are 0.312 um wide at a 2.16 um pitch, so a regfile is joined by
four straps of each net. Every stack from M5 to M8 carries two rows of V5,
V6 and V7 cuts, 78 nm apart. Six rows gave an M6 pad of 0.44 um under each
M8 strap at every M5 strap, and so cut the horizontal M6 tracks along every
strap row, which is where the global route ran over capacity above the lanes
and beside the banks' pins. Two rows keep the pad to about 0.16 um.

The six banks draw 3.0 mW of read power each, 18 mW over the bank row of about
144 x 84 um as placed with its channels, or 1.5 W/mm2, and 2.1 W/mm2 over the
macros alone. The design review used 1.7 W/mm2. The read power used for IR is
3.0 mW per 256 x 128, 1.5 mW per 128 x 64 and 1.0 mW per 256 x 32 macro, 22 mW
in all (estimates from the requirements). With point feeds the top would drop
about 2.9% (estimate from the design review), which is why the bumps are
modelled over their pads and placed over the banks. The sign-off IR run gives
the figures.

Timing targets
==============

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF,
in all three modes, with extracted parasitics. The SRAMs have typical timing only,
so their own delays carry a 10% derate and any figure that rests on them is
an estimate.

==============================================  ===============================
target                                          limit
==============================================  ===============================
setup and hold, every mode                      closed at every corner
SLVT cells                                      at most 32% of cells
core and rx clock trees                         see Clocks and clock trees
latency, choice to first word out               at most 8 core cycles
occupancy update and next-eligible choice       2 core cycles
static IR drop                                  3% per rail, shared as above
core cycles per payload block                   at most 12.0 (workload run)
data blocks in per core cycle                   at least 1.98 (line-rate run)
==============================================  ===============================

The lane's setup repairs from the clock tree on use no SLVT cell, though
they may still swap a cell to LVT. In release 1.1.1 the repairs on the
global routes took the lane's SLVT cells from 24 to 32. The lane's repairs
before routing aim at the ECO round's 90 ps, since its crossing-bound paths
are the only ones under it (release 1.1.1: the worst ``core_clk`` path at
+149 ps). After the setup repair on the global routes, each level swaps
every SLVT cell of its data paths back to its LVT twin where the worst path
through the cell keeps the ECO round's setup slack, 90 ps in the lane and
45 ps at the top. The clock muxes keep their cells, since a slower mux
would move a whole tree after it was built.

Protocol models
===============

Two Murphi models in ``model/`` check the protocols that the RTL must get
right, and a Python model gives the formats and the block's behaviour at
frame level. ``model/README.rst`` lists their sizes, run times and what they
leave out.

The queue-state model runs the queue manager cycle by cycle at 2 clients, 3
slots and SLOT_CAP 2, with the state memory's read latency, the free list,
the next pointers and the flags. It checks that every slot has exactly one
owner, that frames of a client leave in order from the head that was linked,
that no client is chosen with no frame left, that the flags agree with the
queue within two cycles, and that waiting frames are linked and disabled
clients emptied. It confirms the rules of the section Queue state: the
forwarding of a word written in the cycle of its read, no choice in the cycle
after a choice, the clearing of non-empty in the cycle after a choice of a
client with one frame left, the removal of a disabled client's frames through
the same pipeline, and a slot that stays with the builder until its word 11
has been read. Without the forwarding two links of one client lose a slot,
and with choices in consecutive cycles a client whose only frame was just
chosen is chosen again.

The lane-link model covers one lane's elastic buffer with its handshake from
every start state of the handshake flops, and the release over two lanes. It
confirms that an acknowledge held low in reset is the only reset that the
handshake needs, that a reset at the handshake must then last over a cycle
of the other clock, and that the marker period must exceed the blocks that
one lane can hold beyond its marker, which 1024 blocks do by far. It also
powers up with the lane clock stopped under a held lane reset and ends the
core reset before that clock runs. The core side then stays held only
because the rx side's crossing acknowledge is low from the lane reset's
assertion on.
With the registered acknowledge alone it leaves its hold on a power-up
value of 1.

RTL freeze
==========

The RTL is frozen at commit ``f15a80a``, the last change to ``rtl/`` and
``macros/``. From then on an RTL change needs a reason from a report, a
review or a failing test, and is recorded with that reason. The outline
frozen with it, from the floorplan of the sign-off run of commit
``eab62f7``, is:

=============  =================  =================  =============================
level          die (um)           core (um)          utilization at the floorplan
=============  =================  =================  =============================
``omx_lane``   48.816 x 56.160    46.656 x 54.000    0.575 (lane cells over core)
``omx``        303.696 x 160.920  299.376 x 156.600  0.520 (top cells, SRAMs and
                                                     lane footprints over core)
=============  =================  =================  =============================

After the clock trees, repair and the ECO the lane reaches 63% and the top
53% in the same run.

The first change after the freeze was for a check. ``omx_reset_handshake`` holds its
acknowledge low in local reset. The four-state reset check on the final
netlists found no client block in its link run, because the handshake had no
reset and its unknown start never resolved in four states. The RTL form of
the check had passed only because it started that module from drawn values.
The change adds no flop and no port, and it sets the minimum length of local
reset in section Reset lengths. The run record *Handshake reset* gives the
checks before and after.

The clock gates of release 1.2 changed the RTL again, for power, with the
function unchanged. Release 1.4 takes IDLE_FILL of release 1.3 into the RTL
and mends two faults: the lane's receive path is reset from the first rx
edge (section Reset lengths), and frame payloads are scrambled on the link,
with a coset on the header CRC (section Delineation).

Functional ECO of release 1.3
=============================

Release 1.3 added IDLE_FILL (*Interface of omx*, section IDLE_FILL) as an
ECO on the routed top of release 1.2.1. From release 1.4 the register is
part of the RTL and both levels are laid out from it, so make no longer runs
this ECO. Its stage (``flow/idle_fill_eco.tcl`` with its settings), its
patches in ``eco/`` and its sign-off configuration ``signoff/omx_eco.toml``
stay in the tree and run at commit ``8574759``. The rest of this section
describes release 1.3. The RTL, testbench, constraints and
stage scripts stay as release 1.2.1 has them, so that make rebuilds its
databases from them. The changes to the RTL and the testbench are patches
in ``eco/`` (``eco/rtl.patch`` for the RTL), which make applies to a copy.
Synthesis of the patched RTL with the frozen settings gives the reference
netlist for the equivalence check. The ECO stage then edits the top's
routed database of release 1.2.1 as make rebuilds it. The lane is not
rebuilt.

Edit
----

The edit adds only the cells whose function is new and joins them to nets
that the start already has. Copying the fan-in cones of the changed
registers instead would bring about 1,200 cells and rebuild the top's worst
path, ``odu_ready`` to the builder's word count, from unplaced cells
(*Design review*, row E2). Every start cell keeps its name, master and
place, and none is removed. New cells are named after their function.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - cells
     - count
     - function
   * - IDLE_FILL, ``u_config.idle_fill``
     - 8
     - scan flops (``SDFHx1``), cleared by the configuration unit's reset
   * - builder's copy, ``u_builder.fill_copy``
     - 8
     - scan flops (``SDFHx1``)
   * - output word gates
     - 128
     - one ``AO21`` per bit of ``odu_data``, between its D logic and its D pin
   * - fill terms for bytes 4 to 15
     - 8
     - the register's bit in the first word of an idle block, the copy's bit
       in the later words of a local block
   * - fill terms for bytes 0 to 3
     - 8
     - the copy's bit in the later words of a local block
   * - other logic
     - 88
     - the copy's load and data, the write decode and the register's D
       logic, the read mux entry, the buffer of the load enable
   * - total
     - 248
     -

Each output word gate ORs into the bit's existing D logic the output
word's load enable ANDed with the bit's fill term. In the start logic every
byte that the fill replaces is zero in an idle block, so an OR is enough,
and while the load enable is low the bit keeps its value through its
existing hold term. The load enable reaches the new gates through a buffer
of its own, so its start net gains one pin.

The write decode takes an executed write command to IDLE_FILL while no
table access is open. The read mux entry ORs the fill bits into the 8 data
bits of the pushed response entry for a local read of IDLE_FILL, and
clears the entry's unknown-address flag for it. Each of these new gates
takes over the loads of the pushed bit's net, whose driver stays as it was.
Synthesis keeps some of the pushed bits inverted (in release 1.2.1 data
bits 2 to 6 and the flag), so the edit reads each net's sense at the
entry's D pin through the unate cells between them, and an inverted bit
gets the dual gate (``OA21`` with the register's inverted output).

Queries
-------

The edit finds every existing net by query, and the stage fails when a
query does not give exactly one answer. Synthesis keeps the RTL names of
registers, so the registers that the new logic reads (the held command, the
delineator's frame flags, ``table_request``, the builder's block state and
the output word) are found by name. Two nets have no register name:

* The output word's load enable is the one net that the D logic of all
  128 output word bits pairs with the bit's own output (the hold term),
  traced through buffers and inverters to its root.
* Each bit of the pushed response entry is the net that the D logic of all
  four queue entries takes and that no other bit's logic takes.

Clocks and scan
---------------

The 16 new flops are clocked from the nearest free leaf of the core tree
whose flops' clock pins stay under 50 ps of slew at SS on the start's
extracted wires, against the clock-path slew limit of 58.5 ps. The headroom
takes the new clock pin and its wire, so no tree cell is added, moved or
resized. The IDLE_FILL flops need a free leaf because none of the
configuration unit's gates opens on a core reset (section Configuration
unit). The stage fails when a new flop's clock arrival at SS lies outside
the range of the top's registers.

Each new flop joins the top's chains at the nearest hop between two flops
of free leaves, and takes ``scan_en`` from the flop after it. So no chain
enters a gated group twice, and no chain ends on a new flop. The chain
count and ports stay. The chains are cut by location, so the new flops fall
in one or two of them, and the longest chain grows by at most 16 flops
(*Design review*, row E3). *Integration of omx* gives the chain lengths.

Holds, repair and routing
-------------------------

The fill is taken out first. Start cells are LOCKED while the new cells are
legalized into free sites, and every start cell and net is held from repair
by dont_touch (*Design review*, row E5). Repair of slew, setup and hold acts
only on new nets and sizes only new cells, and the flow's slew step on the
clock tree stays off. The one exception is the feed of each scan hop that a
new flop joins, which then reaches only the new flop and may take a hold
buffer. Placement estimates read the ``odu_ready`` paths through the new
word gates about 25 ps slower than the routed wires, so setup is repaired
to zero slack there, and the stage fails if setup or hold misses on the
extracted wires after the route. Repair comes before the changed nets are routed, so
every added cell is routed. The changed nets lose their old wires and are
routed by an incremental global route and then the detailed router. The
final stage places the fill again around the new cells and writes the
parasitics, and the GDS and the hand-off views come from that database.

Goals
-----

The ECO's own goals were set from the planned edit before its first
layout. Cells resized counts start cells only.

===============  ============  ==============================================
figure           goal          made up of
===============  ============  ==============================================
cells added      at most 300   248 cells of the edit, up to 52 repair buffers
cells removed    0
cells moved      0
cells resized    0
nets rerouted    at most 600   about 280 new nets, 193 start nets whose pins
                               change and about 70 neighbours
===============  ============  ==============================================

The neighbours are rerouted nets that the edit does not touch. They are
taken at the rate of release 1.2.1's own ECO round, 63 neighbours for 408
changed nets in its closing run.

Sign-off
--------

The ECO has its own sign-off configuration. It includes the top's locked
limits, and its ``[frozen]`` table starts from release 1.2.1's routed top
database as make rebuilds it from the frozen files. The table keeps the
ports, pins, pin order, outline, placement and clock tree of the start, and
lists the 16 new flops as exceptions to the clock tree, since they are new
sinks. The equivalence check proves the ECO netlist against synthesis of
the patched RTL, and the RTL check compares it with the patched RTL. The
patched bench runs on the patched RTL, with coverage and mutants, and on
the ECO netlist in gate simulation. The project's own reports run on the
ECO's database as on release 1.2.1's, with the new flops in each. The lane
keeps its capture ranges, so each lane pin's arrival must stay within its
range (section Capture clock balance) with at least 2 ps of room at SS, TT
and FF.

Units
=====

Every module is in ``rtl/``, one module a file named after it. A signal named
``*_valid`` is a one-cycle qualifier unless stated. All core-domain units take
the core clock and an active-high synchronous reset from their own stage of
the reset tree, and the units of the top also take ``run``, which is
``sweep_done`` of the queue manager, high once the initialization sweep has
ended. Where a port below differs from the module's file, the file wins.

Wrappers
--------

=========================  ========================================================================
module                     ports
=========================  ========================================================================
``omx_sync``               ``clk``, ``d``, ``q``, parameter ``WIDTH``, two flops a bit, no reset
``omx_reset_sync``         ``clk``, ``rst_n_in``, ``test_mode``, ``reset_out`` (active high)
``omx_clock_mux``          ``clk_func``, ``clk_scan``, ``select_scan``, ``clk_out``
``omx_clock_gate``         ``clk``, ``enable``, ``scan_en``, ``clk_gated``
``omx_sram_256x128``       ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[127:0]``, ``read_data[127:0]``
``omx_sram_256x32``        ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[31:0]``, ``read_data[31:0]``
``omx_regfile_128x64``     ``clk``, ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``, ``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``
``omx_reset_handshake``    ``clk``, ``local_reset``, ``peer_request``, ``peer_acknowledge``, ``request``, ``acknowledge``, ``clear``, ``hold``, ``block``
=========================  ========================================================================

Each macro wrapper instantiates ``u_macro`` with active-high enables. The
regfile wrapper ties both port clocks to ``clk`` and its write mask to all
ones. SRAM read data is valid in the cycle after the read and holds while the
macro is not enabled. A regfile read and a write of the same address in one
cycle return the old word.

Lane
----

``omx_lane_rx`` holds the receive path. Its outputs are in the ``rx_clk``
domain:

=========================  ===  ===================================================
port                       dir  meaning
=========================  ===  ===================================================
``rx_clk``, ``rx_reset``   in   clock and synchronous reset (active high)
``rx_data[31:0]``          in   into the input register
``block_valid``            out  one block in this cycle, only in marker lock
``block_data[65:0]``       out  header and payload, data descrambled, markers raw
``block_marker``           out  the block is a marker
``block_lock``             out  level
``marker_lock``            out  level
``lane_id[1:0]``           out  lane ID of the locked markers
``bip_error``              out  one-cycle pulse at a marker whose BIP-8 mismatches
=========================  ===  ===================================================

``omx_lane`` has the ports ``rx_clk``, ``rx_rst_n``, ``rx_data[31:0]`` on its
south edge, ``core_clk``, ``core_reset``, ``dsk_data[65:0]``, ``dsk_marker``,
``dsk_valid``, ``dsk_lane_id[1:0]``, ``dsk_status[7:0]``, ``dsk_pop`` and
``dsk_flush`` on its north edge, and ``scan_clk``, ``test_mode``,
``scan_en``, ``scan_in[1:0]`` and ``scan_out[1:0]``. Chain 0 is in the rx
domain and chain 1 in the core domain. ``dsk_status`` holds the bits of the
LANE register (*Interface of omx*, section LANE), with bits 2:0 through
synchronizers, bit 3 the overflow flag, cleared by a flush or the core-side
hold, bit 4 the core-side hold, and bits 7:5 the FIFO level flags.

The core-side ports follow the rules below, in core cycles, with each input
sampled at the end of its cycle.

================  ==========================================================================
port              rule
================  ==========================================================================
``dsk_data``      the head block as ``block_data`` holds it: sync header in bits 1:0 as on
                  the line, payload in bits 65:2 with its first received bit in bit 2, data
                  descrambled and markers raw
``dsk_valid``     a block is at the head, and ``dsk_marker`` says whether it is a marker
``core_reset``    active high and synchronous, registered once in the lane. A reset in
                  cycle t raises ``dsk_status[4]`` in cycle t+2, which empties the FIFO, so
                  ``dsk_valid`` is low from cycle t+3
``dsk_pop``       registered once. A pop in cycle t removes the head at the end of cycle
                  t+1, and ``dsk_valid``, ``dsk_data`` and ``dsk_status[7:5]`` show the
                  next block in cycle t+2. Pops may come in consecutive cycles, each
                  removing one block, and a pop with no block at the head is ignored
``dsk_flush``     a level, registered once. While it is high in cycle t, the FIFO is
                  emptied and the overflow flag cleared at the end of cycle t+1, and
                  ``dsk_valid`` and ``dsk_status[7:5]`` are low from cycle t+2. Blocks
                  that arrive meanwhile are dropped, and after the flush falls every block
                  ahead of the first marker is dropped too, so the first head is a marker
================  ==========================================================================

A block that the elastic buffer's read side takes in cycle t is at the head in
cycle t+1 if the FIFO was empty, and is counted in ``dsk_status[7:5]`` from
cycle t+1 otherwise. The read side stalls while the FIFO is full.

Top
---

``omx_deskew`` to ``omx_delineator`` and ``omx_config``:

=====================  ===============================================================
signal                 meaning
=====================  ===============================================================
``desk_data[127:0]``   merged word, byte 0 in bits 7:0
``desk_valid``         one word this cycle
``desk_aligned``       level, its fall cuts the frame in progress
``deskew_error``       pulse, one per error
=====================  ===============================================================

``omx_delineator`` to ``omx_queue`` and ``omx_config``:

============================  ===============================================================
signal                        meaning
============================  ===============================================================
``frame_data[127:0]``         frame word, header still in word 0
``frame_valid``               one word this cycle
``frame_first``               word 0, with ``frame_valid``
``frame_last``                word 11, with ``frame_valid``
``frame_cut``                 pulse without ``frame_valid``: the frame in progress ends here
``frame_client[6:0]``         client ID, held from ``frame_first`` to the end of the frame
``frame_config``              configuration frame, held like ``frame_client``
``crc_error``                 pulse for every bad header checked in sync
``delineation_state[1:0]``    0 hunt, 1 presync, 2 sync
============================  ===============================================================

Configuration frames go to ``omx_config`` only (``command`` is
``frame_data[95:32]``), and the queue manager ignores frames with
``frame_config`` set.

``omx_queue`` to ``omx_frame_buffer`` (write side):

=========================  ==================================================
signal                     meaning
=========================  ==================================================
``fb_write_valid``         one frame word to store
``fb_write_slot[6:0]``     its slot
``fb_write_word[3:0]``     its word number, 0 to 11
``fb_write_data[127:0]``   the word
``fb_write_cut``           pulse: the slot's frame is abandoned, nothing more comes
``fb_stored_valid``        from the buffer: pulse when word 11 of a slot is in its bank
``fb_stored_slot[6:0]``    that slot
=========================  ==================================================

``omx_queue`` contains ``omx_interleaver``, which holds ``u_credit`` and
``u_calendar`` and serves the table accesses. Between the two:
``nonempty[127:0]`` to the interleaver, and ``chosen_valid``,
``chosen_idle``, ``chosen_client[6:0]``, ``weight_nonzero[127:0]`` and
``slot_cap[7:0]`` back.

``omx_queue`` to ``omx_builder``:

=========================  ==================================================
signal                     meaning
=========================  ==================================================
``block_ready``            from the builder: a choice may be registered now
``choice_valid``           pulse: a block position is decided
``choice_idle``            with ``choice_valid``: idle block
``choice_slot[6:0]``       slot to send
``choice_client[6:0]``     tributary identifier
``choice_justify[7:0]``    justification count
``slot_free_valid``        from the builder: pulse after word 11 of a slot is read
``slot_free[6:0]``         that slot
=========================  ==================================================

``omx_builder`` to ``omx_frame_buffer``:

=========================  ==================================================
signal                     meaning
=========================  ==================================================
``fb_read_valid``          read one word
``fb_read_slot[6:0]``      slot
``fb_read_word[3:0]``      word 0 to 11
``fb_read_ready``          from the buffer: the read is taken this cycle
``fb_read_data[127:0]``    data, registered two cycles after the read is taken
=========================  ==================================================

``omx_config`` to ``omx_queue`` (table access, one at a time):

============================  ==================================================
signal                        meaning
============================  ==================================================
``table_request``             level until ``table_done``
``table_write``               write (1) or read (0)
``table_address[9:0]``        0x000 to 0x07F WEIGHT, 0x100 to 0x1FF CAL, 0x200 SLOT_CAP, 0x201 CAL_LENGTH
``table_write_data[31:0]``    write data, SLOT_CAP and CAL_LENGTH already clamped
``table_done``                pulse: the access is complete
``table_read_data[31:0]``     read data, with ``table_done``
============================  ==================================================

``omx_config`` to ``omx_builder``:

=========================  ==================================================
signal                     meaning
=========================  ==================================================
``response_valid``         a response is waiting
``response_data[71:0]``    bytes 4 to 12 of the response block, byte 4 in bits 7:0
``response_taken``         pulse: the builder has started the block
``idle_fill[7:0]``         IDLE_FILL, from release 1.3
=========================  ==================================================

Event pulses to ``omx_config`` for its counters are ``frame_accepted``,
``drop_full``, ``drop_off`` and ``drop_cut`` from the queue manager,
``crc_error`` from the delineator and ``deskew_error`` from the deskew
control. The lanes' ``dsk_status`` and ``dsk_lane_id`` and the delineation
state go to ``omx_config`` as levels.

Choice timing
-------------

The interleaver registers a choice at a clock edge only if ``block_ready``
was high in the cycle before that edge. ``choice_valid`` is registered exactly
two edges after the choice. The builder loads the block's first word into the
``odu_data`` register at most five edges after the edge that raised
``choice_valid``, not counting cycles with ``odu_ready`` low, and the word is
taken at the next edge, so the latency is at most 8 cycles.
