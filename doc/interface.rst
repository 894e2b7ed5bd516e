================
Interface of omx
================

``omx`` receives four 64b/66b lanes, each on its own recovered clock, and
sends 192-byte payload blocks to the ODU4 framer on the core clock. Its
registers are reached by configuration frames in the received stream, and
read responses leave as payload blocks on a reserved tributary. Every port
sits on the south edge in the order of ``flow/omx.pins``, west to east:
lane 0 to lane 3, the ODU output, the core clock and reset, and the test
ports.

Ports
=====

================  ====  =====  ==========  ===============================================================
port              dir   width  clock       function
================  ====  =====  ==========  ===============================================================
``rx_clkN``       in    1      own         recovered clock of lane N (830.08 MHz), N = 0 to 3
``rx_rst_nN``     in    1      async       reset of lane N, active low
``rx_dataN``      in    32     rx_clkN     received word of lane N, bit 0 first on the line
``core_clk``      in    1      own         core clock, 1.0625 GHz
``core_rst_n``    in    1      async       core reset, active low
``odu_data``      out   128    core_clk    payload-block word, byte 0 in bits 7:0
``odu_valid``     out   1      core_clk    ``odu_data`` holds a word
``odu_start``     out   1      core_clk    first word of a payload block
``odu_ready``     in    1      core_clk    the framer takes the word in this cycle
``scan_clk``      in    1      own         scan shift clock, 100 MHz
``test_mode``     in    1      static      1 in both test modes: every flop on ``scan_clk``, reset synchronizers bypassed
``scan_en``       in    1      scan_clk    1 to shift the chains, 0 for the capture pulse
``scan_in``       in    12     scan_clk    chain inputs: 2N and 2N+1 in lane N (rx and core domain), 8 to 11 in the top
``scan_out``      out   12     scan_clk    chain outputs, numbered as ``scan_in``
================  ====  =====  ==========  ===============================================================

``test_mode`` and ``scan_en`` are 0 in functional operation. Bit 0 of
``rx_dataN`` is the first bit received. On ``odu_data``, byte k of the block
word is bits 8k+7:8k.

Timing at the ports
===================

The port budgets count from the mean arrival of ``core_clk`` (or of the
lane's ``rx_clkN``) at the block's registers, not from the clock pin. The
framer's clock must therefore be balanced to the core-clock insertion delay
of the block, which the sign-off run reports for each corner. In the run
``release_1_0`` the latest arrival of ``core_clk`` at a register or SRAM pin,
counted from the port, is 492.1 ps at SS and 294.8 ps at FF, and the sign-off
command gives a mean ``core_clk`` arrival of 437.3 ps at SS over the top's
own registers in ``func``. Its clock latency figure (483.9 ps at SS) is the
mean arrival of ``scan_clk`` in ``scan_shift``, not of ``core_clk``.

=================================  ==================  ===================
port                               budget              reference
=================================  ==================  ===================
``rx_dataN``                       input 480 ps        ``rx_clkN``
``odu_ready``                      input 470 ps        ``core_clk``
``odu_data``, ``odu_valid``,       output 425 ps       ``core_clk``
``odu_start``
``scan_in``, ``scan_out``          480 ps each way     ``rx_clkN`` (chain 2N)
``scan_in``, ``scan_out``          376 ps each way     ``core_clk`` (others)
signal ports in the test modes     4000 ps each way    ``scan_clk``
=================================  ==================  ===================

In both test modes the signal inputs also have a hold budget: the tester
holds ``rx_dataN`` and ``odu_ready`` from before each ``scan_clk`` pulse
until at least 1,000 ps after the mean arrival of ``scan_clk`` at the
registers, and ``scan_in`` too in ``scan_capture``. For ``scan_in`` in
``scan_shift`` and for the outputs the window is 0 to 4,000 ps.

The test-mode budget holds for ``scan_en`` as well. The constraints of each
mode hold it constant, so the sign-off does not time it, and the project's
flat report times it to every SE pin in ``scan_capture``.

Every output comes from a register. Every input is registered at the port
except ``odu_ready``, which drives the enable of the output register through
logic within its 470 ps budget, as usual for a valid and ready handshake.
``rx_rst_nN``, ``core_rst_n`` and ``test_mode`` are asynchronous.

Lane link
=========

Blocks
------

Each lane carries 64b/66b blocks at 26.5625 Gb/s, 32 bits per ``rx_clk``
cycle, so one block arrives every 2.0625 cycles (2.485 ns). A block is held
with the first received bit in bit 0. Bits 1:0 are the sync header and bits
65:2 the payload, so payload bit 0 is received first. Byte k of a payload is
payload bits 8k+7:8k.

=============  =====================  ==========================================
sync header    bits 1:0               meaning
=============  =====================  ==========================================
data           ``2'b10``              eight bytes of the frame stream
control        ``2'b01``              alignment marker (no other control block is sent)
invalid        ``2'b00``, ``2'b11``   counted by block lock only
=============  =====================  ==========================================

The transmitter stripes the stream over four logical lanes. Block 4n+j of the
stream is sent on logical lane j. Logical lane j may arrive on any physical
lane, and the lane ID in the markers gives the order back. Bytes 0 to 7 of
the stream are the payload of block 4n, bytes 8 to 15 that of block 4n+1,
and so on.

Scrambling
----------

The payload of every data block is scrambled by the self-synchronizing
scrambler x^58 + x^39 + 1, bit-serially in payload order, so
``s[i] = p[i] ^ s[i-39] ^ s[i-58]``. The receiver computes
``p[i] = s[i] ^ s[i-39] ^ s[i-58]`` from the last 58 scrambled payload bits
that it received. Sync headers are never scrambled. Each lane has its own
scrambler.

Alignment markers
-----------------

A marker is inserted on every lane after the scrambler, once every 1024
blocks per lane (one marker and 1023 data blocks), at the same position on
all four lanes. It is a control block with these payload bytes:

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
scrambler nor the receiver's descrambler advances over it.

BIP-8 bit b (0 to 7) is the even parity of every bit j with j mod 8 = b of
all 66-bit blocks sent on the lane after the previous marker position, that
marker included and the current one excluded. Headers count, and data blocks
count as sent, that is scrambled. Byte 3 of the marker is compared with it.
Byte 7 is not checked.

OSU frames
----------

The stream carries 192-byte OSU frames back to back. The header is bytes 0
to 3 of a frame:

=====  =================================================================
byte   content
=====  =================================================================
0      bits 6:0 client ID (0 to 127), bit 7 is ignored
1      type: 0x00 client data, 0x01 configuration, 0x02 idle
2      header CRC bits 15:8
3      header CRC bits 7:0
=====  =================================================================

The header CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1 (0x1021),
initial value 0xFFFF, no reflection and no final inversion, over byte 0 and
then byte 1, most significant bit first, and then XORed with the coset
0x5555. Client 0's data frames therefore start 0x00 0x00 0x48 0x5A. Bytes 4 to 191 are the payload.
Frames of another type pass the CRC check, count for delineation, and are
dropped. Idle frames are dropped in the same way.

Payload scrambling
------------------

The payload of every frame, of every type, is scrambled by the
self-synchronizing scrambler x^43 + 1 before it is striped onto the lanes,
bit-serially in stream order (byte 4 of a frame first, and bit 0 of each
byte first), so ``s[i] = p[i] ^ s[i-43]``. Here i counts the payload bits
of consecutive frames, and the header bytes are sent unscrambled and do not
advance the scrambler. The receiver computes ``p[i] = s[i] ^ s[i-43]`` from
the last 43 payload bits that it received. The scrambler runs on from frame
to frame and is never reset, so its start value is free. A payload byte
elsewhere in this document, in a command, a client block or a test case, is
the byte before scrambling.

The scrambler keeps a client's payload from repeating a good header every
192 bytes, which would capture the delineation after a loss of alignment.
The block delineates on the unscrambled headers and descrambles each frame
that it passes.

Output
======

Handshake
---------

A word is transferred in each cycle in which ``odu_valid`` and ``odu_ready``
are both high. While ``odu_valid`` is high and ``odu_ready`` is low, the word
and ``odu_start`` are held unchanged. ``odu_valid`` is low during the core
reset and the initialization sweep that follows it, rises when the first
block's first word is ready a few cycles after the sweep, and stays high
until the next core reset. Blocks follow one another without gaps, so with
``odu_ready`` high one payload block leaves every 12 cycles. ``odu_ready`` is
ignored while ``odu_valid`` is low.

Payload block
-------------

Each payload block is 192 bytes, sent as 12 words with ``odu_start`` on the
first. Its header is bytes 0 to 3:

=====  =================================================================
byte   content
=====  =================================================================
0      tributary identifier: client ID 0x00 to 0x7F, 0xFE configuration response, 0xFF idle
1      justification count
2      CRC-16 over bytes 0 and 1, bits 15:8, computed as for the OSU header without the coset
3      the same CRC, bits 7:0
=====  =================================================================

======================  ==================================================================
block                   bytes 4 to 191
======================  ==================================================================
client                  bytes 4 to 191 of the client's frame, unchanged (descrambled)
configuration response  bytes 4 to 12 as in the section on responses, the rest zero
idle                    bits 7:0 of IDLE_FILL in every byte (zero up to release 1.2.1)
======================  ==================================================================

The justification count of a client block is the number of block positions
from the same client's previous block to this one, so a client sent in two
consecutive positions carries 1. For a client's first block after the
initialization sweep it counts from the sweep's end, the first position
being 1. It saturates at 255. It is zero in idle and response blocks.

A block position is a client or idle block that the calendar decides. A
configuration response takes no position and is sent between positions, and
so is an idle block that the builder inserts on its own when its reads from
the frame buffer have fallen behind (*Zokor-OMX specification*, section Block
builder). So the output can carry more idle
blocks than the calendar asks for, never fewer, and each client's blocks
keep the order and the justification counts of the positions.

While the lanes are aligned, a client frame can be chosen for a block
position at most 30 core cycles after its last block has arrived on all four
lanes, that is after the ``rx_clk`` edge that samples the last bit of the
frame's last block on the latest lane. The bound holds when no earlier frame
of the client is queued, and a frame behind others is chosen after them.

Configuration
=============

Commands
--------

A configuration frame (type 0x01) carries one command in bytes 4 to 11. Its
client ID is ignored.

=======  ==============================================================
byte     content
=======  ==============================================================
4        opcode: 0x01 write, 0x02 read, others are counted in CMD_ERR
5        tag, returned in the response
6, 7     register address, byte 6 low
8 to 11  write data, byte 8 lowest
=======  ==============================================================

A command is executed once its frame has been received whole with a good
header while the delineator is in sync. A frame cut by a loss of alignment
is never executed. A write has no response. A write to a read-only or unknown
address is ignored and not counted. Commands are executed in the order of
their frames. While the lanes are aligned, a command is executed at most 21
core cycles after the last block of its frame has arrived on all four lanes,
counted as in section Payload block. A write to WEIGHT, CAL, SLOT_CAP or
CAL_LENGTH then takes effect within four more cycles, at the end of its
table access (*Zokor-OMX specification*, section Configuration unit).

Responses
---------

A read is answered by a response block on tributary 0xFE:

=======  ==============================================================
byte     content
=======  ==============================================================
4        0x02
5        tag of the read
6, 7     register address as received, byte 6 low
8 to 11  read data, byte 8 lowest
12       status: 0x00 done, 0x01 unknown address (read data 0)
=======  ==============================================================

Responses wait in a queue of four and leave in the order of their reads. A
response block is sent at the next block boundary, ahead of any block
position. A read that finds four responses waiting is dropped and counted in
CMD_ERR.

Registers
=========

Every register is 32 bits wide, and unused bits read as zero. The address is
decoded over all 16 bits. The values in the reset column hold from the end of
the initialization sweep.

===============  ==========  ====  ======================================================  =============
address          name        type  fields                                                  reset
===============  ==========  ====  ======================================================  =============
0x0000 + c       WEIGHT[c]   rw    7:0 weight of client c, 0 disables it                   0x0000_0001
0x0100 + p       CAL[p]      rw    0 OPEN, 14:8 PREF_CLIENT, 15 PREF_VALID                 0x0000_0001
0x0200           SLOT_CAP    rw    7:0 most frames queued for one client, 1 to 128         0x0000_0020
0x0201           CAL_LENGTH  rw    8:0 calendar positions in use, 1 to 256                 0x0000_0100
0x0202           IDLE_FILL   rw    7:0 fill byte of idle blocks                            0x0000_0000
0x0210           FRAMES_IN   ro    client frames linked into a queue                       0
0x0211           DROP_CRC    ro    bad header CRCs checked in sync                         0
0x0212           DROP_FULL   ro    frames dropped for want of a slot or at SLOT_CAP        0
0x0213           DROP_OFF    ro    frames dropped because their client has weight 0        0
0x0214           DROP_CUT    ro    frames cut by a loss of alignment while being stored    0
0x0215           DESKEW_ERR  ro    deskew errors                                           0
0x0216           CMD_ERR     ro    unknown opcodes, dropped reads, commands met by an      0
                                   open table access
0x0218 + n       BIP_ERR[n]  ro    BIP mismatches of physical lane n, n = 0 to 3           0
0x0220 + n       LANE[n]     ro    status of physical lane n, see below                    --
0x0228           ALIGN       ro    0 deskew aligned, 2:1 delineation state                 --
===============  ==========  ====  ======================================================  =============

Every other address is unknown. IDLE_FILL is present from release 1.3, and
up to release 1.2.1 its address is unknown.

WEIGHT
------

A client with weight 0 is disabled. Its frames are dropped at their first
word and counted in DROP_OFF, also when no slot is free, and frames already
queued are removed in the background, without being sent or counted, and
their slots freed. A frame whose first word was taken before the weight was
set to 0 is still linked, counted in FRAMES_IN and then removed. Frames not
yet removed when the weight is set above 0 again stay queued and are sent,
so how many are removed by then is free at the ports.

A weight above 0 is the credit that the client receives at each new round of
the weighted-fair choice (*Zokor-OMX specification*, section Calendar and
weighted-fair choice). A write enables or disables the client at once, and the
client's remaining credit is kept until the next round begins, which gives it
the new weight. Seen at the ports, a frame of the client that directly
follows the configuration frame follows either the old or the new weight,
and every later frame follows the new one. A client chosen in the cycle in
which its weight goes to 0 is still sent. A read returns the weight.

CAL
---

``CAL[p]`` controls block position p of the calendar. Bits 31:16 and 7:1
are not stored and read as zero.

A write takes effect at the ``core_clk`` edge that completes its table
access (*Zokor-OMX specification*, section Configuration unit). The choice
registered at that edge and every earlier one use the old entry, and every
later choice uses the new one. This also holds for a position that the
interleaver has already read ahead, because the write replaces the copy that
was read.

Seen at the ports, the block positions that use p therefore follow the old
entry up to some position and the new entry from the next one on, and no
position after that follows the old entry again. Which position is the first
to follow the new entry is not fixed at the ports. It leaves after the last
block of the configuration frame has been received on the lanes, and no later
than the first block position that leaves after the response to a read in a
later configuration frame.

SLOT_CAP and CAL_LENGTH
-----------------------

A write of 0 is taken as 1, and a value above the range as its top (128 for
SLOT_CAP, 256 for CAL_LENGTH). The whole 32-bit value is compared, so 0x100
written to SLOT_CAP is taken as 128. A read returns the value taken.

SLOT_CAP is checked when a frame's last word is stored. The frame is dropped
and counted in DROP_FULL when its client already has SLOT_CAP frames queued.
Frames that are queued count, and frames already chosen for sending do not.
Lowering SLOT_CAP removes no queued frame.

After a write to CAL_LENGTH, the next two positions are those already read
ahead, and the new length applies to the step after them. The position that
follows is 0 when the one before it is CAL_LENGTH - 1 or above.

IDLE_FILL
---------

Bits 7:0 of IDLE_FILL fill bytes 4 to 191 of every idle block, both those
of calendar positions and those that the builder inserts on its own. Bytes 0
to 3 of an idle block keep the header given in section Payload block.
Client and response blocks do not use the register, and bytes 13 to 191 of a
response block stay zero. A read returns the byte last written, with status
done. A core reset clears the register with the others, so idle blocks are
zero again after the sweep. While IDLE_FILL holds its reset value, the
output is that of release 1.2.1, except for the response to a read of
IDLE_FILL itself.

An idle block carries one fill byte in all its 12 words: the value that
IDLE_FILL held in the cycle before the block's first word appeared on
``odu_data``. A write that takes effect while an idle block is being sent
therefore changes only the idle blocks after it, and a word held with
``odu_ready`` low does not change. Seen at the ports, the idle blocks change
from the old value to the new one at a single block. That block starts after
the last block of the configuration frame has been received on the lanes,
and no later than the first idle block that starts after the response to a
read in a later configuration frame.

The register is held in the configuration unit and needs no table access.
A write to it that finds a table access of the previous command still open
is nevertheless dropped and counted in CMD_ERR, as every command is then
(section Collisions).

Counters
--------

Counters are 32 bits and wrap. A read returns the value before any event of
the same cycle. A frame is counted once at most, so a frame dropped at its
first word is not counted again if it is later cut. DESKEW_ERR also counts the
deskew error that a lane reset or a lane's loss of marker lock causes while
the lanes are aligned or hunting, and it counts an overflow in a hunt. The
exception is the first overflow in a hunt since the lanes were last aligned,
since a lane was last out of marker lock or held in reset, or since a core
reset. It restarts the hunt without a count, because a hunt after a core
reset can start between the markers of one period. BIP_ERR[n] counts only
from the end of the initialization sweep. A reset of lane n can add one
count to it, and a mismatch in the lane's last rx cycle before the reset can
go uncounted.

LANE
----

``LANE[n]`` holds the state of physical lane n as the core samples it, after
its synchronizers.

=====  ===================================================================
bits   meaning
=====  ===================================================================
0      block lock
1      marker lock
2      toggles at each BIP mismatch
3      the elastic buffer overflowed since the last flush
4      the lane's core side is held in reset by the lane's reset handshake
5      the deskew FIFO holds two blocks or more
6      the deskew FIFO is at least half full
7      the deskew FIFO is full
9:8    lane ID (logical lane) of the locked markers
=====  ===================================================================

ALIGN
-----

Bit 0 is set while the four lanes are deskewed and released. Bits 2:1 are the
delineation state (0 hunt, 1 presync, 2 sync). A block in normal operation
reads 0x0000_0005.

Resets
======

``core_rst_n`` and each ``rx_rst_nN`` are asserted asynchronously at the pins
and released through synchronizers. Each must be held low for at least
19.3 ns (16 cycles of 1204 ps), with the clocks running, as derived in the
*Zokor-OMX specification*, section Reset lengths. The resets can be asserted
in any order and at any time, alone or together.

================================  ==============================================================
while this reset is asserted      seen at the ports
================================  ==============================================================
``rx_rst_nN`` (lane N)            ``rx_dataN`` is ignored. All four lanes lose deskew alignment,
                                  DESKEW_ERR counts one if they were aligned or hunting, the
                                  frame in progress is cut and the delineator hunts again. The
                                  output goes on with queued frames and idle blocks, and a word
                                  held with ``odu_ready`` low stays unchanged.
``core_rst_n``                    ``odu_valid`` falls within three ``core_clk`` cycles and the
                                  word is withdrawn. Until it falls, a word is still transferred
                                  in a cycle with ``odu_ready`` high. Lane data is ignored at
                                  once, and ``odu_ready`` once ``odu_valid`` is low.
                                  Every queued frame, credit, register and counter is lost.
================================  ==============================================================

After the core reset is released, the block runs an initialization sweep of
256 ``core_clk`` cycles that writes every word of the queue state, credit and
calendar memories. The registers then hold their reset values. Lane data is
discarded until the sweep ends, and the lanes are aligned and delineation
starts only then. The first configuration command can be executed as soon as
a frame is delineated after the sweep.

A lane whose ``rx_clk`` stops is seen at the output like a lane in reset,
except for DESKEW_ERR. The other lanes overflow once the stopped lane has run
out of blocks, which counts one. While they hunt, they overflow again each
time they hold a marker, and these overflows count from the second one on.
The words that arrive while the clock is stopped are lost, so the lane
usually loses its lock when the clock runs again, which counts as a loss of
marker lock if the lanes are hunting. When a core reset comes while a lane
clock is stopped, the lane's core side stays held in reset (LANE bit 4) until
the clock runs again, and no deskew error is counted in that time. The same
holds at a power-up with the lane's clock stopped and its ``rx_rst_nN`` low,
from any power-up state of the lane. When the clock then starts under the
held reset, the lane comes up as a lane whose clock ran from power-up would.
It counts no deskew error and no BIP mismatch.

After a lane reset is released, the lane locks again (block lock within about
450 ``rx_clk`` cycles of valid data, marker lock with the second marker after
it). The four lanes are aligned again at the first marker that follows 128
``core_clk`` cycles with every lane in marker lock.

Collisions
==========

Where two requests can meet on one address or resource, the outcome is as
follows. The order of two events is free only where the table says so.

====================================================  ==================================================================
case                                                  outcome
====================================================  ==================================================================
A client's frame completes while the same client is   The choice is served first. The new frame joins the queue behind
chosen                                                every frame already queued, and the frame being chosen does not
                                                      count against SLOT_CAP. Frames of a client always leave in the
                                                      order of their arrival.
The last queued frame of a client is chosen           The client is not eligible for the next choice. It is eligible again
                                                      once a new frame of it is linked.
A configuration write to CAL[p] meets the             The read-ahead goes first, and a write in the same cycle waits one
interleaver's read-ahead of position p                cycle. A write one cycle before the read-ahead is read by it, and a
                                                      write in the same cycle or later replaces the copy that was read.
                                                      Every order therefore gives the outcome in section CAL: the choice
                                                      at the edge of the write uses the old entry and every later choice
                                                      the new one. At the ports the order of the write and the choices
                                                      made while its frame is received is free, within the bounds given
                                                      there.
A configuration access to WEIGHT[c] meets a choice    The choice's credit update goes first and the access waits one
of client c                                           cycle. The write keeps the credit that the choice left, and a read
                                                      returns the weight. A choice at the edge that completes the write
                                                      uses the new weight, one a cycle earlier the old one.
A weight write meets the start of a new round         The new weight is given as the credit.
A frame-buffer read and write meet on one bank        The read goes first. The write waits in a skid of four words, and
                                                      when the skid is full the reader yields one cycle. No word is lost
                                                      and the output does not stall.
A slot is freed and a slot is taken in one cycle      A freed slot can be taken again from the next cycle. A slot is freed
                                                      only after its last word has been read for the output, or when its
                                                      frame is dropped or cut, so a slot is never written while it is read.
A new round of credits meets a choice                 The choice that finds no eligible client while some client has
                                                      frames and a weight above 0 starts the round and is made with the
                                                      new credits in the same cycle.
A configuration command arrives while a table         The command is dropped and counted in CMD_ERR. A table access ends
access of the previous one is still open              within three cycles and commands are at least 12 cycles apart, so
                                                      this does not happen in operation.
A write to IDLE_FILL meets an idle block being        The block keeps the fill byte of its first word to its end, and the
sent                                                  new byte fills the idle blocks that start later (section
                                                      IDLE_FILL).
A write to SLOT_CAP meets frames being stored         A frame whose last word reaches its bank four or more cycles before
                                                      the write takes effect is checked against the old value, and one
                                                      two or fewer cycles before against the new value. At three cycles
                                                      the order is free. Seen at the ports, the order of the write and
                                                      the frames received around its configuration frame is free.
A read finds the response queue full                  The read is dropped and counted in CMD_ERR. No response is sent.
A counter event meets a read of the counter           The read returns the value before the event.
A weight is set to 0 while frames of the client are   A choice already registered is sent. The rest are removed, with their
queued                                                slots freed.
====================================================  ==================================================================
