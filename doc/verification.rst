============
Verification
============

The design is verified by one self-checking, black-box testbench of the top
(``tb/omx_tb.sv``), which also tests the lane where it stands, by two
protocol models and a Python reference model (``model/``), and by three
harnesses of the project's own (``tests/``) for what the testbench cannot see
at the ports. The testbench was written from the specification and the
interface document, not from the RTL.

Testbench runs
==============

The bench's transmitter scrambles bytes 4 to 191 of every frame it sends
with x^43 + 1 (*Interface of omx*, section Payload scrambling), from a start
value drawn from the seed, and every check compares the output with the
unscrambled bytes. Every frame header that it sends carries the header CRC
with the coset 0x5555 (*Interface of omx*, section OSU frames), and every
output block's CRC is checked without it. Every run checks each output
block: the header CRC and tributary, payload bytes 4 to 191 against the
frames sent, with no loss, duplicate or reordering within a client, the
justification count, idle and response blocks, a word held unchanged while
``odu_ready`` is low, and ``odu_valid`` high from the end of the sweep on.

===================  ==================================================================
run                  what it adds
===================  ==================================================================
``workload``         12 backlogged clients (121, 110 and so on down to 0) with weights
                     1 to 5, shares checked round by round, ``odu_ready`` stalls of every
                     length from 1 to 12 cycles, register reads in mid-traffic, and the
                     figure ``out_cycles_per_block``
``line_rate_max``    rx clocks at 918 ps, all 128 clients, the figure
                     ``in_blocks_per_cycle``, then ``odu_ready`` toggling inside blocks
                     at the full input rate, with reader yields and an exact DROP_FULL,
                     then the weight bound over all 128 clients (see Weight shares)
``reset_core``       lane 0's clock started after the sweep (see Late lane clock), core
                     resets at the minimum length with swept phase, one while a word is
                     held, a marker arriving during the sweep, header patterns across
                     four core resets (see Header patterns), from a random start state
``reset_lane``       lane 2's clock started after the sweep, each lane reset alone (one
                     while a word is held), core and lane together, 12 resets in a row
                     swept across the handshake, header patterns across two lane
                     resets and zero payloads at scrambler ones across a third (see
                     Header patterns), from a random start state
``lane_errors``      lanes swapped, lane IDs, BIP errors counted exactly, wrong lane IDs,
                     invalid headers below the unlock count, a marker pattern under a
                     data header, loss and regain of marker lock
``skew``             30 blocks of skew (``DESKEW_DEPTH`` + 2) aligns with no deskew error,
                     33 blocks (+ 5) delivers nothing and counts errors, 30 realigns
``lane_loss``        a lane lost and relocked, a lane clock stopped over two markers
                     while queued frames keep leaving, with DESKEW_ERR counted exactly
                     (one at the stop, one for each held marker after the first, one at
                     the restart), and a core reset during a stop with no count
``delineation``      single and double header CRC errors in sync, unknown types, three
                     in a row back to hunt, frames at all 16 byte offsets, header
                     patterns across four spoiled markers, zero payloads at scrambler
                     ones and at scrambler zeros across two more
``buffer_full``      a 100-frame queue, the buffer past full with ``odu_ready`` toggling
                     inside blocks, SLOT_CAP 4, refill to 126 frames
``config``           all 128 clients, every register kind in mid-traffic with clamps,
                     unknown addresses and opcodes, closed and preferred calendar
                     positions, closed position 19 in a calendar of 24, weight 0
                     (queued frames removed, new ones dropped), the response queue of
                     four, then 32 calendar writes against the read-ahead (see
                     Calendar writes)
``test_mode``        ``test_mode`` 1 with ``scan_en`` 0 on ``scan_clk``, the reset
                     synchronizers bypassed, each lane reset alone and a core reset
``vectors``          the three cases that the Python reference model generated in
                     ``tests/cases``, every non-idle block compared per tributary
===================  ==================================================================

The 12 runs take 29.7 s of processor time together in the top's sign-off
run on an idle machine (29.5 s in the lane's). In the closing run of
release 1.5, with other jobs beside it, they took 41.6 s at the top and
34.5 s in the lane, and the sign-off command noted the top's figure as over
the 40 s at which gate simulation and mutants become slow. The figure recorded before the zero payloads
and the longer stop of the late lane clock was 29.6 s, and 21.6 s before
the late lane clock, the header patterns and the calendar of 24. The last
additions
lengthen ``delineation`` from 51.4 to 66.8 us of simulated time,
``reset_lane`` from 66.6 to 84.4 us and ``reset_core`` from 41.2 to 48.8 us.
The watchdog stops a run after 120 us (600 us in ``test_mode``). The
sign-off command runs the bench on the RTL, on the synthesized netlists and
on the final netlists. The late lane clock, the header patterns, the
calendar of 24 and the zero payloads have so far been run on the RTL only.

Late lane clock
---------------

``reset_core`` and ``reset_lane`` begin with one lane's clock held low from
power-up, while the other lanes run and carry valid blocks and every reset
pin is low. The core reset is released after 19.3 ns and the sweep ends.
Between 8.3 and 14 us later the held clock starts at 830.08 MHz with its
lane reset still low, and the reset is released 19.3 ns after the clock's
first edge. The held lane must then come up as a lane whose clock ran from
power-up (*Interface of omx*, section Resets), so once the first frame has
come out, DESKEW_ERR must read 0 and the held lane's BIP_ERR must read 0.
The other lanes' resets end during the sweep, before BIP_ERR counts
(*Interface of omx*, section Counters), and they carry no errors, so their
BIP_ERR must read 0 as well. Every other check of the run follows.

The other lanes reach marker lock about 3.7 us after their release, and a
hunt then holds a marker every 2.54 us, so the stop of 9,453 ns in both runs
covers the lock and two held markers. A core side that left its hold while
the clock was stopped would take the lane's power-up status, and the deskew
control could hunt against the stopped lane, overflow at each marker held
and count. With the stop of 0.3 to 6 us used before, the
hold could not be seen to fail (section Failing inputs).

100 ns after the sweep, with the clock still stopped, the bench also sends a
read of LANE[n] for the held lane. A lane held in reset keeps the four lanes
from aligning (*Interface of omx*, section Resets), so this configuration
frame is never delineated, and the run fails if the read is answered. LANE
bit 4 therefore cannot be read as 1 at the ports, and the held core side
shows only in DESKEW_ERR, read after the lanes have come up.

The outcome depends on the lane's power-up values, which the simulator draws
from its seed and each flop's name (``+verilator+rand+reset+2``). Both runs
take ``+verilator+seed+11`` in the sign-off runs. At that start
``reset_core`` fails with each of the three late-lane patches in
``tests/bugs/`` and ``reset_lane`` with two of them (section Failing
inputs). The gate-level runs give their own seeds after these.

``make bench-seeds`` runs both at seeds 1 to 32 through the sign-off
command's bench check, and ``make signoff`` includes it. CI runs
``make ci-seeds``, the seven starts at which the RTL without the
acknowledge gate reads DESKEW_ERR 2 (``reset_core`` at seeds 1, 6, 11, 16
and 30, ``reset_lane`` at 11 and 25). On the present RTL all 64 runs pass,
with every BIP_ERR at 0.

Header patterns
---------------

From some frame on, one client sends its client frames back to back, and
every ninth frame is a read of ALIGN. Each client frame carries a good OSU
header at one payload offset (bytes o to o + 3, with the client ID taken
from the sequence number, type 0x00 and the header CRC with the coset), or
bytes 10 to 191 filled with one of the two fixed points of the header check
(0x6F 0xEC at an even sequence number, 0x9F 0xF3 at an odd one), which holds
a good header at every second offset. A fixed point is a byte pair whose CRC
with the coset is the pair itself. The coset moved them, and the CRC's own
fixed pairs (0x5F 0xEA and 0xAF 0xF5) no longer form a header.

The third kind of pattern is zero payloads. The scrambler's start value is
free (*Interface of omx*, section Payload scrambling), and with the
scrambler at all ones and client frames of zero payload, every scrambled
payload byte is 0xFF. Bytes 190 and 191 of each frame and the first two
bytes of a client 0 header then read 0xFF 0xFF 0x00 0x00. Without the coset
this is a good header, since the CRC of 0xFF 0xFF is 0x0000, and a hunt that
meets it first locks two bytes early and drops every frame as one of an
unknown type, while ALIGN still reads 0x5 (*Zokor-OMX specification*,
section Delineation). The bench loads its scrambler with all ones, or all
zeros, ahead of an idle frame with a zero payload. The block drops that
frame, and its descrambler history has caught up by the next one. Client 0
then sends its frames back to back. Each payload is zero except for the
sequence number in bytes 4 to 7, which is sent again from payload bit 43
on, so that the scrambler returns to its state, and bytes 8 to 191 of every
frame go out as 0xFF, or 0x00. No reads are sent, because a configuration
frame would move the scrambler. The all-zeros stream forms no header
without the coset either, and is run as the other extreme of the start
value.

After 600 ns of a pattern the link loses its alignment once:

=====================  ======================  ==============================================
run                    event                   patterns
=====================  ======================  ==============================================
``delineation``        one bit of bytes 0 to   offsets 26, 100 and 178, the fixed points and
                       2 of one marker on one  zero payloads at scrambler ones and zeros,
                       lane flipped            each with DESKEW_ERR and that lane's BIP_ERR
                                               counted exactly once
``reset_lane``         a lane reset            offset 178, the fixed points and zero
                                               payloads at scrambler ones
``reset_core``         a core reset            offsets 26, 100 and 178 and the fixed points
=====================  ======================  ==============================================

The first frame that comes out after the event marks sync, and it must come
out within 9, 7.5 or 3.6 us of the event. Every client frame and every read
sent after it must come out, the frames with their bytes and tributary and
the reads answered with 0x0000_0005. Frames and reads that were in flight at
the event or were sent before sync may be lost. The pattern runs on for
1.5 us after sync. Every client frame sent after the wait for sync has ended
must come out too, unless the buffer model allows it to be dropped, which
holds even when the wait has failed. Once the frames have drained, FRAMES_IN
must equal the client frames that came out since the last core reset.

Idle fill checks of release 1.3
-------------------------------

Release 1.3 adds IDLE_FILL, and the testbench checks it in the runs below.
The runs keep every check that they held before, and the workload run is
unchanged, so its power activity and the figure ``out_cycles_per_block``
(12) stay comparable, as does ``in_blocks_per_cycle`` (1.9868).

In every run an idle block fails unless bytes 4 to 191 all equal the fill
that the bench expects for it. The bench takes the expected fill from the
writes in the order they were sent. A write must be in effect once the
response to any later read has come out, unless its frame was lost to a
disturbance, and a core reset sets the expected fill back to 0x00. A read
of 0x0202 must return the value written with a good status, and bits 31:8
must read zero, since the writes carry random upper bits.

===================  ==================================================================
run                  what the fill checks add
===================  ==================================================================
``config``           reads the reset value, then runs the locked run with a fill of
                     0xA5, so that client, response and closed-calendar idle blocks are
                     checked against a non-zero fill; at the end, with idle frames only,
                     36 free-running writes cycling 0xFF, 0x00 and 0xA5 (half of them
                     with random ``odu_ready``) and 12 writes sent while ``odu_ready``
                     holds word k (0 to 11) of an idle block, each read back. The held
                     block must keep its fill and the next idle block must take the new
                     one. Word 11 is the write held across a block start
``reset_core``       before each of the three mid-traffic core resets a fill of 0xA5,
                     read back; after each reset a read of 0x00 and at least one idle
                     block, checked against zero (65 to 86 a reset)
``line_rate_max``    a closing stretch with a fill of 0x5A in which the builder sends idle
                     blocks of its own while frames are queued (9 in the run), counted
                     and required
===================  ==================================================================

Each fill check was seen to fail on a deliberate bug in ``tests/bugs/``.
``make bench-bugs`` applies each patch there to a copy of ``rtl/`` and
``tb/`` and expects the bench to fail (section Failing inputs lists the
three late-lane patches):

====================  ==========================================  ==========================================
patch                 bug                                         first line printed
====================  ==========================================  ==========================================
``fill_per_word``     every word takes the register's byte, not   ``idle block byte 160 is 0xff, byte 4 is
                      the byte held from the block's first word   0xa5`` (config), ``idle block byte 16 is
                                                                  0x5a, byte 4 is 0x00`` (line_rate_max)
``no_reset``          a core reset leaves IDLE_FILL as it was     ``idle block has fill 0xa5, expected
                                                                  0x00`` (reset_core, from a zero start)
``response_fill``     response blocks carry the fill in bytes 13  ``response byte 13 is 0xa5, not zero``
                      to 191                                      (config)
====================  ==========================================  ==========================================

From the sign-off command's random start the ``no_reset`` bug fails the
reset runs at once, on the register's power-up value. With a zero start
(``+verilator+rand+reset+0``) ``reset_core`` fails after its first
mid-traffic reset, as above. Six more hand-made bugs in the new lines were
caught (the copy's select inverted, word 0 taken from the stale copy, a
read of 0, fill bit 3 stuck, a reset value of 0xFF, bits 31:8 read
non-zero), and kept in no file. On the patched design, coverage reaches
99.48% of lines and 99.23% of branches with every new line and branch
reached, and the mutant draw gives 27 of 30 and 18 of 20 (26 and 15 with
``--seed 2``). Neither draw placed a mutant in the new logic.

Weight shares
-------------

Exact shares over all 128 clients cannot be measured. The buffer holds 128
frames and the builder always holds one or two of them, so some client is
always empty and no round keeps all 128 backlogged, and a client that is
empty when a round ends loses the rest of its credit. ``workload`` therefore
checks exact shares for 12 clients that stay backlogged, and ``line_rate_max``
checks a bound that holds for any backlog. A client gets at most its weight
in each round, and a client that stays backlogged gets exactly its weight in
every round that ends while it waits. Over a window, no client's blocks per
unit of weight can therefore exceed those of a client that was backlogged
throughout by more than 2.

The run sets weights 1 to 3 on all 128 clients and keeps the input at the
full line rate, with ``odu_ready`` high nine cycles in ten so that the buffer
stays full. Each of eight windows of 200 blocks holds 16 clients backlogged
(one in eight across the range, so the rotating choice wraps), while the
other clients get one frame at a time. A client counts as backlogged when two
of its frames are surely in the buffer besides the block that is leaving.
Every client is checked against the bound, every client must stay backlogged
through its own window, and a window covers four to six rounds.

Calendar writes
---------------

With CAL_LENGTH 1 every choice reads position 0 ahead, so each write to
CAL[0] meets that read-ahead in some phase, and the phases drift as the
frames arrive against the choices. Each of 32 closing writes follows a frame
of the preferred client, which leaves before the switch when its choice comes
first and waits for the reopening write when the write comes first, so both
orders show at the ports. The run checks that every closing write gives
exactly one run of closed positions, that the first position after the
read-back of the write is closed, that no position closes before the write's
frame has been received, that the preferred frame leaves either before the
switch or first at the reopening, and that both orders occur. The bench
cannot see the read-ahead itself. A probe of the interleaver, run once
outside the bench on the default seed, sorted the 64 writes (closing and
reopening) as follows: 4 were written one cycle before the read-ahead, 1 was
requested in its cycle and waited one cycle, 4 came one cycle after it, and
55 met a copy that was already held.

Failing inputs
--------------

Each new check was seen to fail on a changed copy of the RTL, built outside
the repository with the same bench. The copies with the credit and stale
flags held first tripped the RTL's own assertions, so they were run again
without assertions, as the mutant check runs. For the header patterns the
copy's bench also sent the payloads unscrambled, which is the link format
that the delineator without its descrambler expects. For the zero payloads
the coset was removed from the copy's delineator (``HEADER_COSET``) and from
its bench's headers. The copy without the descrambler was run with the
headers and fixed points of the coset.

================================================  =================  ================================================
change                                            run                failed on
================================================  =================  ================================================
a CAL write no longer replaces the current entry  ``config``         the first position after a read-back still open,
                                                                     both orders not reached
a CAL write no longer replaces the next entry     ``config``         89 runs of closed positions for 32 writes
a CAL write no longer waits for the read-ahead    ``config``         36 runs of closed positions for 32 writes
credit flag of client 37 held at 1                ``line_rate_max``  client 37 at 72.5 blocks per unit of weight
weight flag of client 45 held at 0                ``line_rate_max``  client 45 backlogged with no block
stale flag of client 37 held at 0                 ``line_rate_max``  client 37 at 2.5 blocks per unit of weight,
                                                                     others at 5
the hunt's first overflow always without a count  ``lane_loss``      DESKEW_ERR rose by 2, expected 3
a lane held in reset no longer a lock fault       ``lane_loss``      DESKEW_ERR read 1 after the core reset,
                                                                     expected 0
calendar ``next_position[4]`` stuck at 0          ``config``         0 idle blocks in 153 with position 19 closed,
                                                                     ``closed position 19 does not give one idle
                                                                     block in 24``
the receive path, handshake and BIP gate reset    ``reset_core``     BIP_ERR[0] read 1 and DESKEW_ERR 2 after lane
by ``rx_reset`` alone                                                0's clock started under its reset
(``tests/bugs/late_rx_reset.patch``)
the same                                          ``reset_lane``     passed at seed 11
the rx acknowledge taken straight from its flop   ``reset_core``,    DESKEW_ERR read 2 after the held lane's clock
(``tests/bugs/leftover_acknowledge.patch``)       ``reset_lane``     started under its reset
the BIP toggle crossing without the reset gate    ``reset_core``,    BIP_ERR[0] read 1 (``reset_core``) and
(``tests/bugs/stale_bip_toggle.patch``)           ``reset_lane``     BIP_ERR[2] read 1 (``reset_lane``) after the
                                                                     held lane's clock started under its reset
the handshake's wait for an earlier acknowledge   ``reset_lane``     DESKEW_ERR read 2 after lane 2's clock started
left out of its block rule (``start`` is the                         under its reset, at simulator seeds 2, 7, 11, 17
local reset alone)                                                   and 25 of 1 to 25 (11 and 25 failed on the RTL
                                                                     too, before its acknowledge was gated). With
                                                                     the stop of 1,453 ns, no start of the two runs
                                                                     failed in 10, although in 2 of them the core
                                                                     side had left its hold
no payload descrambler in the delineator, and     ``delineation``    no frame within 9 us of the spoiled marker at
payloads sent unscrambled                                            offset 26 and with the fixed points, with 0 of
                                                                     643 client frames and 0 of 81 reads out, and 0
                                                                     of 89 frames sent after the wait. Offsets 100
                                                                     and 178 were delivered.
the same                                          ``reset_lane``     no frame within 7.5 us of the lane reset with
                                                                     the fixed points, with 0 of 538 frames and 0 of
                                                                     67 reads out. Offset 178 was delivered.
the same                                          ``reset_core``     passed, every pattern delivered
no coset in the delineator's header check, and    ``delineation``    no frame within 9 us of the spoiled marker with
headers sent without it                                              zero payloads at scrambler ones, with 0 of 724
                                                                     client frames out and 0 of 101 sent after the
                                                                     wait. The same with ``+seed=2`` to ``7``. At
                                                                     scrambler zeros 105 of 277 came out, as with
                                                                     the coset.
the same                                          ``reset_lane``     no frame within 7.5 us of the lane reset with
                                                                     zero payloads at scrambler ones, with 0 of 605
                                                                     frames out and 0 of 101 sent after the wait.
                                                                     The same with ``+seed=4`` and ``5``. With
                                                                     ``+seed=2`` and ``3`` the hunt met the real
                                                                     header first, and 105 of 507 and 508 came out.
================================================  =================  ================================================

With each late-lane patch, ``make bench-bugs`` sees the runs in the table
fail and the other runs pass. The late_rx_reset patch also takes the
synchronizer output out of the handshake's local reset, which then keeps
its power-up value while the clock is stopped, so ``reset_core`` reads
DESKEW_ERR 2 besides the BIP count. With the leftover_acknowledge patch,
each of the seven starts of ``make ci-seeds`` reads DESKEW_ERR 2.

Coverage and mutants
====================

The runs reach 99.5% of the top's lines and 99.2% of its branches, and every
line and branch of the lane (sign-off runs on the testbench of commit
f8ff998, whose later changes touch comments only). The two branches of the
interleaver that replace a calendar entry already read ahead are now
reached.

The sign-off command's mutant check was run again at both levels on commit
49bccb6, with the handshake's acknowledge held low in local reset. At the
top 28 of 30 mutants over all modules and 18 of 20 in control logic are
caught, and in the lane 26 of 30 and 18 of 20. These are the figures and the
survivors of the earlier runs on commit f8ff998, and both levels meet the
bars. On the gated RTL of release 1.2 the top's sample catches 27 of 30
over all modules and 18 of 20 in control logic, and the lane's figures are
unchanged. The one new survivor, calendar ``next_position[4]`` stuck at 0
(``omx_interleaver``, top, mutant 29, drawn on commit ``92d487b``), left the
calendar cycling through positions 0 to 15 unseen, because no run used a
position past 15. The configuration run now closes position 19 in a
calendar of 24, which kills it (section Failing inputs). On the RTL with
the header coset and the present bench, the top's checks reach 99.48% of
lines and 99.23% of branches, and catch 28 of 30 mutants over all modules
and 18 of 20 in control logic (2 more proved equivalent), mutant 29 in
``config``. Its four survivors are of kinds in the table below: the rx
request term of lane 3's handshake, the BIP parity term, a cut meeting a
stored word 11 and the output FIFO push while bypassed. With the
rx acknowledge and the BIP toggle gated by the lane's reset and the
late-lane runs at seed 11 (the closing run of release 1.5), the top reaches
the same 99.48% and 99.22% and catches 28 of 30 and 18 of 20 (2 more proved
equivalent), with the same four survivors, and the lane reaches every line
and branch and catches 26 of 30 and 18 of 20 (1 more proved equivalent),
with survivors 0, 5, 15, 29, 94 and 100. Each survivor is of a kind in the
table below.
Every remaining survivor was examined, and none can be caught at the ports,
for the reasons below. The three survivors in ``omx_reset_handshake`` all
sit in the rx side of an elastic buffer (``u_rx_handshake``). They were
examined again on the current RTL in a unit harness of the elastic buffer
(see Handshake survivors), and no test was added for them. A number in the table is the mutant's number in
that level's ``mutants.csv``.

=====================================  ==============================================================
survivor                               reason
=====================================  ==============================================================
BIP parity term inverted               Every BIP check sums exactly 1024 blocks of 66 bits, so a
(``omx_marker_lock``, both levels)     constant inversion in every block cancels. An induction proof
                                       showed the mutated and the original marker lock equal after
                                       reset for any inversion mask.
``searching`` held at 1 on lock        While locked the flag only reloads the lane ID, which cannot
(``omx_marker_lock``)                  change in lock, and every way out of lock rewrites it. Proved
                                       equal by the same induction.
gearbox ``position[5]`` inverted       The first block after reset is taken one word earlier, and the
(``omx_gearbox``)                      gearbox then behaves as the original. At the ports this equals
                                       data arriving one word later.
drop term of the rx request inverted   The request falls one cycle after it rises while the rx reset
(``omx_reset_handshake``, lane,        lasts, and rises again while no acknowledge is seen. The core
mutant 0)                              side clears its read pointer at each pulse that it sees, but
                                       the rx side, which clears only while it sees its own request
                                       with the acknowledge, mostly keeps its write pointer. Up to 15
                                       entries written before the reset are then read, all within
                                       21.1 ns of the release in the harness (29.2 ns with random read
                                       stalls). The lane writes no entry before marker lock, which
                                       comes at least one marker period (1024 blocks, 2.54 us) after
                                       the release, and until then the deskew control is in FLUSH and
                                       the deskew FIFO takes no entry. The core side's hold flickers
                                       during the reset, while the lost marker lock already holds the
                                       deskew control in FLUSH, so DESKEW_ERR rises once a reset, as
                                       the bench expects.
waiting flag never set                 The flag is set when an rx reset begins while the acknowledge
(``omx_reset_handshake``, lane,        of the previous request is still seen, and it matters only if
mutant 94)                             that reset ends before the acknowledge falls. The acknowledge
                                       falls within 6.44 ns of the request (three cycles of each
                                       clock), and a local reset lasts at least 19.3 ns, so the request
                                       rises during the reset in the same cycle as in the original.
                                       A shorter reset could only keep entries written between the two
                                       resets, and the lane writes none before it has relocked. No
                                       trial of the harness told the mutant from the original.
rx request falls without its           The request falls as soon as the rx reset ends, without
acknowledge (``omx_reset_handshake``,  waiting for the acknowledge. This differs from the original
top, lane 3, mutant 16)                only if the reset ends before the acknowledge is seen. A
                                       request is acknowledged within 6.44 ns unless the core side is
                                       in reset, and then the core side's own request makes the rx
                                       side clear its write pointer, so both pointers are still
                                       cleared. The harness told the two apart only with local resets
                                       of 2 to 5 rx cycles, whose stale entries were read within
                                       18.7 ns of the release (28.4 ns with read stalls), long before
                                       a relock.
overflow toggle ignoring the block     A full buffer while the rx side is blocked but not in reset
(``omx_elastic_buffer``)               occurs only in the first cycles of a core-reset handshake,
                                       whose hold clears the flag as the toggle arrives.
cut meeting a stored word 11           A slot is freed only after its word 11 is stored, so a cut can
(``omx_frame_buffer``)                 never meet that word of the same slot.
output FIFO push while bypassed        Client words never take the bypass, since a choice is made
(``omx_builder``)                      with at least 7 words ahead.
=====================================  ==============================================================

Handshake survivors
-------------------

The unit harness holds ``omx_elastic_buffer`` alone, with the mutant in the
rx side's handshake only, as the mutant check places it. It was built in the
build folder and is not kept in the repository. Its clocks run at 1.204 ns
and 0.941 ns with a random phase, and it drives the local resets directly,
in whole cycles of their clocks: rx resets alone, core resets alone, both
overlapping, and two rx resets 0 to 12 cycles apart. Blocks are written in
16 of 33 rx cycles, either at once after an rx reset or only after 300 rx
cycles, which stand for the relock. Each entry carries its sequence number,
and the harness counts an entry read after a hold of the core side although
it was written before the last reset (a stale entry), a gap in the sequence
with no hold between, and a side that is still blocked 300 ns after the
resets. It runs in two states from random start values, as the mutant check
runs the bench. The original passed every trial below, and the mutants
differed from it only as shown.

======  ================  ==========  =======  ==========================================
mutant  local reset       writes      trials   result
        (cycles)          resume
======  ================  ==========  =======  ==========================================
0       15 to 20,         after 300   100,000  stale entries up to 21.1 ns after the
        rx alone          cycles               release, no side held
0       16 to 48          after 300   24,000   stale entries up to 20.2 ns after the
                          cycles               release (29.2 ns with read stalls), no
                                               side held
0       16 to 48          at once     4,000    2,349 stale entries read after writing
                                               resumed, no side held
0       2 to 8            after 300   24,000   2 trials with both sides held for good,
                          cycles               each after rx resets of 8 and then 2
                                               cycles
94      2 to 8, 16 to 48  both        60,000   no difference from the original
16      6 to 8, 16 to 48  both        32,000   no difference from the original
16      2 to 5, 2 to 8    at once,    28,000   stale entries up to 18.7 ns after the
                          after 300            release (28.4 ns with read stalls)
======  ================  ==========  =======  ==========================================

Each run of 24,000 trials is one half without and one half with random read
stalls. The sides that mutant 0 held are the request of the rx side and the
acknowledge of the core side, both high, which the next rx or core reset
clears. They needed a second rx reset of 2 cycles, far below the specified
minimum, and were not seen with the specified lengths.

The four-state reset check also passes with mutant 0 in every lane (runs
``1:random``, ``5:link`` and ``7:alone`` on a changed copy of ``rtl/``). The
request is unknown while the reset lasts, but both arms of its next value
are 0 once the reset has ended and no acknowledge is seen, so it resolves.

Protocol models
===============

``model/lane_link.m`` checks the elastic buffer's reset handshake and the
deskew messages. ``model/queue_state.m`` checks the queue-state pipeline
cycle by cycle. ``make model`` runs both and their broken variants, each of
which must give a counterexample. ``model/README.rst`` gives their sizes,
what they leave out and what they found.

Project harnesses
=================

=====================  ======================================================  =================
harness                checks                                                  make target
=====================  ======================================================  =================
``tests/xcheck``       four-state reset: no control output and no clock gate   ``xcheck``,
                       enable unknown after the resets, together and alone,    ``xcheck-netlist``
                       and the sweep, on the RTL and the final netlists
``tests/latency``      selection to first word at most 8 cycles, also after    ``latency``
                       stalls of 1 to 12 cycles, and the two-cycle loop
``tests/scan``         a shift through every chain of the final netlists,      ``scan-shift``
                       with the assertion ``no_capture_in_shift``, and every
                       clock gate open at each shift edge
``tests/scan``         one capture edge between a random load and the          ``scan-capture``
                       unload of every chain of the final netlists, against
                       the next state of the RTL
=====================  ======================================================  =================

The four-state check starts every flop unknown, on the RTL and on the final
netlists of both levels, and draws no start values. Its eight runs begin
with both resets together at their minimum length. Four carry random lane
data and four a valid link, one of these with macro read data unknown while
a port is idle and two with a reset of one lane and then a core reset alone
in mid-traffic. It checks ``odu_valid``, ``odu_start`` and ``odu_data`` and
the control outputs of the four lanes (``dsk_valid``, ``dsk_marker``,
``dsk_status``, ``dsk_lane_id``). It also reads the enable of every clock
gate cell, at the top and in the lanes, while the gate's latch is open, and
fails on an unknown enable or when it finds fewer gates than the design
holds (the wrapper instances of the RTL, the gate cells of the netlists).
The latency harness also starts every flop unknown.

Exceptions in scan shift
------------------------

``omx_lane_crossings.sdc`` drops the hold checks into the synchronizers'
first stages and from the elastic buffer's entries to the D and ENA pins of
the deskew FIFO. In ``func`` these paths cross from ``rx_clk`` to
``core_clk``. In ``scan_shift`` both ends run on ``scan_clk``, so they become
false paths between registers of one clock. They are safe there only because
``scan_en`` holds every scan flop on SI and every clock gate open, so that
the named D and ENA pins are never captured.

The scan bench checks this with the concurrent assertion
``no_capture_in_shift``. At every rising edge of its own clock pin during
the shift, each named end must have its SE pin at 1 (SE of the SDFH flop
whose D is named, SE of the ICG whose ENA is named). An end that is never
clocked also fails. The bench generator finds the ends on the final netlist
with the constraint file's own patterns, and it stops the run if a pattern
finds nothing, if an end is not the D pin of a scan flop or the ENA pin of a
clock gate, or if a false or multicycle path in either mode names its ends
in another way. Read by static timing on the lane's final netlist, the same
file names the same 1,942 pins (12 and 6 first stages, 1,924 FIFO ends). The top checks the
ends in each lane copy, because flat timing reads the lane's crossing file
over all four.

==========  ======  ======  ========  ==============  ===========
level       ends    flop D  gate ENA  edges checked   captures
==========  ======  ======  ========  ==============  ===========
omx_lane    1,942   1,914   28        7,538,844       0
omx         7,768   7,656   112       30,155,376      0
==========  ======  ======  ========  ==============  ===========

No other false or multicycle path between registers exists at either
level. The remaining false paths drop the hold checks from the reset ports
(``rx_rst_n``, ``core_rst_n``), which start at ports, not at registers. The
470 ps bounds of the crossings stay in force in ``scan_shift`` and are far
tighter than the scan period, so they remove no setup check.

The assertion was seen to fire on the lane in a scratch copy:

- ``scan_en`` low for the 1000th edge of the shift: ``SCAN no_capture_in_shift
  over 1942 exception ends: 7538844 edges checked, 1942 captures, 0 ends
  never clocked FAIL``, led by ``u_deskew_fifo.count[0]$_DFF_P_/D captures at
  9995.000 ns, its SE is 0``.
- SE of ``u_elastic_buffer.u_write_pointer_sync.stage1[2]$_DFF_P_`` tied to
  0 in the netlist: ``3882 captures``, one at each edge, the first at
  5.000 ns.
- the pattern ``u_status_sync.stage1*/D`` misspelled in the constraints:
  ``scan exceptions: FAIL, omx_lane_crossings.sdc:11: pattern
  u_status_synch.stage1*/D matches nothing in the omx_lane netlist``.

Scan capture
------------

The capture bench loads every chain of a level's final netlist with random
bits, gives one ``scan_clk`` pulse with ``scan_en`` low and unloads the chains
while it loads the next pattern. ``test_mode`` is 1 throughout, ``core_clk``
and the rx clocks are held low and the reset pins high. The other inputs
(``rx_data0`` to ``rx_data3`` and ``odu_ready`` at the top, ``rx_data``,
``dsk_pop`` and ``dsk_flush`` at the lane) hold random values for each
pattern. The lane alone takes ``scan_clk`` on ``core_clk`` and holds
``core_reset`` low, as the top drives them in test mode. The top is
simulated with the lane's netlist in its four copies.

The expected next state comes from a second run on the RTL. That run
deposits each loaded bit into the register bit that synthesis named the
flop after (``u_rx.rx_word[30]$_DFF_P_`` is ``u_rx.rx_word[30]``), applies
the same inputs and one ``scan_clk`` edge, and reads the registers back.
Each flop's place comes from the flow's chain report, and the inversion of
every SDFH from SI to QN is undone on the load and on the unload. The
check fails on a flop name that names no register, on a path that the RTL
does not have, on a bit that does not read back as deposited, and on an
RTL next state that is unknown for any reason other than an unknown macro
output. It also fails when a run is cut short, when a file is missing or
has a line that cannot be read, and when no bit of a chain changes at the
capture. Random loads are not reachable states, so the RTL run drops the
design's own assertions.

The SRAM macros are clocked by ``scan_clk`` and read and write during the
shift. The netlist run fills every macro word with random data after a
first pass that makes every flop known, and it records the macro outputs
at each capture edge. The RTL run forces the read registers of its macros
to the same values, so the registers behind the macros are compared too.
A register whose next state is unknown because a macro output was unknown
is left out. On the tester the macro contents are not known, so the test
program must treat every register in a macro's cone as unknown. The
generator finds these on the top's netlist, through logic and clock-gate
enables and into the lane copies, and lists them in
``build/checks/capture_omx/macro_dependent.txt`` with any that were left
out.

=============================================  =================================
macro                                          flops whose capture depends on it
=============================================  =================================
``u_frame_buffer.u_bank0.u_macro`` to          128 each (``fb_read_data``)
``u_frame_buffer.u_bank5.u_macro``
``u_queue.u_interleaver.u_calendar.u_macro``   27
``u_queue.u_interleaver.u_credit.u_macro``     305
``u_queue.u_queue_state.u_macro``              1,313
all nine                                       1,772
=============================================  =================================

The figures below come from the final netlists of release 1.1. Each level
runs seeds 1, 2 and 3 with four patterns each (``SEEDS`` and
``PATTERNS`` change them). With an empty simulator cache at four threads
the lane takes about 5 s and the top about 30 s.

==========  ======  =============  =========  ===========  ==========
level       flops   bits compared  left out   mismatches   result
==========  ======  =============  =========  ===========  ==========
omx_lane    3,022   36,264         0          0            PASS
omx         17,526  210,312        0          0            PASS
==========  ======  =============  =========  ===========  ==========

The check was seen to fail in a scratch copy:

- one expected bit of the lane inverted (seed 2, pattern 1):
  ``scan capture omx_lane: mismatch seed 2 pattern 1 chain 1 position 415
  u_deskew_fifo.g_entry[6].value[5]: captured 1, RTL 0`` and ``scan capture
  omx_lane: FAIL (36264 bits compared, 0 left out, 1 mismatches, ...)``.
- ``scan_en`` left at 1 through the capture edge: ``FAIL (36264 bits
  compared, 0 left out, 17961 mismatches, ...)`` on the lane and ``FAIL
  (210312 bits compared, 0 left out, 105235 mismatches, ...)`` on the top,
  led by ``u_rx.rx_word[24]: captured 0, RTL 1``.
- the macro outputs inverted in the RTL run: ``FAIL (70104 bits compared,
  0 left out, 374 mismatches, ...)``, led by
  ``u_frame_buffer.fb_read_data[97]: captured 1, RTL 0``.
- the flop ``u_rx.rx_word[30]$_DFF_P_`` renamed in a copy of the lane's
  netlist and chain report: ``no RTL register in the name
  u_rx.rx_word_30_reg`` for ``rx_word_30_reg``, ``rx_wurd is not declared
  in the scope that the path reaches`` from the RTL run for
  ``rx_wurd[30]``, and ``register not written by its RTL path:
  u_rx.rx_word[40] (load 0, read x)`` with one unknown next state for
  ``rx_word[40]``.
- the lane's chain report or netlist removed: ``scan capture omx_lane:
  FAIL, [Errno 2] No such file or directory`` and ``FAIL, netlist missing``.

Without the macro fill and the first pass, the first load writes unknown
data into the macros. That run still passed, with 63 bits left out and
listed (31 bits of ``fb_read_data`` and the 27 interleaver registers that
take the calendar's output), and no unknown bit outside a macro's cone.

Checks seen to fail
===================

Each of the project's own checks was run once on a broken input in a
scratch copy of the repository and of the routed layouts of the third run,
and once with an input removed. Every run failed, with the lines below. The
broken copies were not kept. The four-state check and the latency harness
were broken by a force added at the end of a copy of their harness.

==========================  ==========================================  ==========================================
check (make target)         broken in the copy                          printed
==========================  ==========================================  ==========================================
``check-floorplan``         pin ``rx_data[0]`` moved to the north edge  ``FLOORPLAN FAIL: pin rx_data[0] is not
                            in the lane's ``6_place.def``               on the south edge``
``check-floorplan-top``     ``u_frame_buffer.u_bank1.u_macro`` turned   ``FLOORPLAN FAIL: macro
                            FN in the top's ``6_place.def``             u_frame_buffer.u_bank1.u_macro is turned
                                                                        FN, not N``
``clock-report``            limits in ``flow/report_clocks.tcl`` set    ``clock SS core_clk skew over 13208 sinks
                            to 40 ps core skew, 200 ps rx insertion     49.6 ps (limit 40) FAIL``, four rx
                            and 90 ps Gray spread                       insertion and four read-pointer spread
                                                                        lines FAIL, ``clock report SS: FAIL (9
                                                                        figures)``
``flat-timing``             ``core_clk`` period 900 ps in               ``flat func SS core_clk setup slack -6.5
                            ``constraints/omx_func.sdc``                ps FAIL``, ``flat timing func SS: FAIL
                                                                        (1 checks)``
``slvt-share``              ``LIMIT_PERCENT = 3.0`` in                  ``slvt omx: 1036 of 30275 cells, 3.4%
                            ``scripts/slvt_share.py``                   (limit 3%), LVT 3049, RVT 26190 FAIL``
``scan-shift``              SI of ``u_elastic_buffer.g_entry[5].        ``SCAN chain 0 scan_in[0] to scan_out[0]
                            value[14]$_DFF_P_`` (chain 0, position      length 1085: 1375 output errors, 2416
                            500) tied to 0 in the lane's netlist        flop errors, 0 unknown FAIL``, and
                                                                        chains 0, 2, 4 and 6 of the top
``xcheck``                  ``force dut.u_builder.odu_start = 1'bx``    ``XCHECK 543.983 ns, cycle 556 after
                            for one core cycle, 300 cycles after the    release: odu_valid 1, odu_start x``,
                            sweep                                       ``four-state reset check: FAIL at seed
                                                                        1, random``
``latency``                 ``force dut.u_builder.load = 1'b0`` for     ``latency_choice_to_first_word 9 limit 8
                            one cycle as a client block starts, 5000    2176 events FAIL``, histogram
                            cycles after frame sync                     ``8:2174 9:1``, ``LATENCY FAIL``
==========================  ==========================================  ==========================================

In the xcheck and latency runs the builder's own assertion fired as well.
The flat-timing run on the third run's layouts also showed the
``scan_shift`` hold figures of -4.0 ps and -4.6 ps, which failed without any
change then and pass on the rebuilt layouts (run ``closure_route``).

==========================  ==========================================  ==========================================
check (make target)         removed from the copy                       printed
==========================  ==========================================  ==========================================
``check-floorplan``         the lane's ``6_place.def``                  ``FLOORPLAN FAIL: cannot check: [Errno 2]
                                                                        No such file or directory:
                                                                        'build/omx_lane/6_place.def'``
``check-floorplan-top``     the top's ``1_floorplan.def``, then the     ``FLOORPLAN FAIL: cannot check`` with the
                            lane's ``omx_lane_est.lef``                 missing file
``clock-report``            the lane's ``omx_lane.spef``                the error line of each corner's run, and
                                                                        make stops with an error
``flat-timing``             the top's ``omx.spef``                      the error line of each mode and corner,
                                                                        and make stops with an error
``slvt-share``              the top's ``11_final.def``, or ``END        ``slvt: FAIL, [Errno 2] No such file or
                            DESIGN`` cut from the lane's                directory: 'build/omx/11_final.def'``,
                                                                        ``slvt: FAIL, ... no END DESIGN, the file
                                                                        is cut short``
``scan-shift``              the top's ``11_final.v``, or the lane's     ``scan shift omx: FAIL, netlist missing:
                            chain report                                build/omx/11_final.v``, ``scan chains:
                                                                        FAIL, [Errno 2] No such file or
                                                                        directory``
``xcheck``                  ``rtl/omx_builder.sv``, or the cell         ``four-state reset check: FAIL at seed 1,
                            models (``PLATFORM_DIR`` elsewhere)         random``, ``cell models missing``
``latency``                 ``tests/latency/omx_choice_probe.sv``, or   every figure ``FAIL (not measured)``,
                            the log given to ``judge_latency.py``       ``the harness did not reach its end``,
                                                                        ``cannot read the log``, ``LATENCY
                                                                        FAIL``
==========================  ==========================================  ==========================================

No check passed a broken or missing input. Before these runs the clock
report printed nothing but make's error when its run stopped, and the
floorplan check did not name the missing file. Both now print the reason.

The checks added later were broken in the same way:

==========================  ==========================================  ==========================================
check (make target)         broken in the copy                          printed
==========================  ==========================================  ==========================================
``gray-report``             limit 90 ps in ``flow/report_gray.tcl``;    ``... 100.3  FAIL``, ``gray report SS:
                            a third bus ``marker_pointer_gray``         FAIL (4 buses)``; ``gray SS
                            expected in each lane                       u_lane0/u_elastic_buffer.
                                                                        marker_pointer_gray FAIL, not found``
``pin-order``               ``odu_data[5]`` and ``odu_data[6]``         ``PIN ORDER FAIL: south edge, place 142:
                            swapped in the top's ``11_final.def``;      odu_data[6] stands where the order wants
                            the lane's ``rx_clk`` moved north and       odu_data[5]``; ``PIN ORDER FAIL: rx_clk
                            ``scan_en`` deleted                         is on the north edge, not the south
                                                                        edge``, ``scan_en is not placed``
overflow stop of the        the third run's                             global route ends with 7 gcells over
global-route stage          ``congestion_repaired.rpt``, read by the    capacity
                            stage's test alone
==========================  ==========================================  ==========================================

The capture checks were run on the final layouts of release 1.0, which
have no capture balance, and on a copy of the report's loader:

==========================  ==========================================  ==========================================
check (make target)         input                                       printed
==========================  ==========================================  ==========================================
``flat-timing``             the release 1.0 layouts                     ``flat scan_capture FF scan_clk hold slack
                                                                        -31.5 ps FAIL``, ``flat timing
                                                                        scan_capture FF: FAIL (1 checks)``
``flat-timing``             the release 1.0 layouts, with the lane's    ``flat scan_capture FF crossing ends with
                            crossing file read in ``scan_capture`` in   a hold check: 7696 of 7768 FAIL``, while
                            a copy of ``flow/report_load.tcl``          the hold slack read +10.1 ps
``clock-report``            the release 1.0 layouts, capture part       the ``scan_clk`` pin of each lane below
                                                                        its budget (lane 0: 219.8 to 256.4 ps
                                                                        against 246 to 297 ps) and each lane's
                                                                        rx minus core outside the window (lane
                                                                        0: -35.4 ps against 15 ps), ``capture
                                                                        clock report SS: FAIL (8 figures)``
==========================  ==========================================  ==========================================

The capture clock report ran then with the first budget, whose
``scan_clk`` range at SS began at 246 ps.

Both capture checks were then run with an input removed, on a copy of the
layouts and results of the run ``capture_build``:

==========================  ==========================================  ==========================================
check (make target)         removed from the copy                       printed
==========================  ==========================================  ==========================================
``clock-report``            the lane's ``omx_lane.spef``, given to the  ``[ERROR STA-1640] cannot read
                            capture part                                .../omx_lane/omx_lane.spef: No such file
                                                                        or directory``, exit status 1
``scan-capture``            the unload file ``captured.mem`` of seed    ``scan capture omx_lane: FAIL, [Errno 2]
                            2 of the lane, given to the judging step    No such file or directory:
                                                                        '.../seed2/captured.mem'``
``scan-capture``            line 5 of that file replaced by ``?``       ``scan capture omx_lane: FAIL,
                                                                        .../seed2/captured.mem:5: unreadable line
                                                                        '?'``
==========================  ==========================================  ==========================================

The same judging step on the untouched copy passed with 36,264 bits
compared.

The flat report in ``scan_capture`` also times ``scan_en`` to every SE pin
of both levels, scan flops and clock gates, under the test-mode budget of
the signal ports (4000 ps after the edge at most, 0 at least), since every
mode holds ``scan_en`` constant for the sign-off. On the layouts of the run
``capture_build`` it passed with all 17,670 SE pins timed (setup +3723.9
ps at SS, hold +25.1 ps at FF). With the budget set to 8000 ps in a copy of
the report it failed: ``flat scan_capture SS scan_en setup slack -276.1
ps, 17670 of 17670 SE pins timed FAIL`` and ``flat timing scan_capture SS:
FAIL (1 checks)``.

On the layouts of the first release 1.1 build (run record
``release_1_1``), made before the check existed, it failed without any
change: ``flat scan_capture FF scan_en hold slack -21.4 ps, 17670 of 17670
SE pins timed FAIL`` (-17.2 ps at SS), at ``core_reset_trunk``, whose SE
pin took ``scan_en`` straight from its port buffer. The top's ECO round now
times ``scan_en`` under the same budget (``eco_time_scan_enable``).

The checks of the clock gates of release 1.2 were broken in the same way.
The first two runs were made while only the SRAM macros had gates (155
gates with the lanes'), and the clock report's run read the final layout of
release 1.1.3, which has no gate at the top.

==========================  ==========================================  ==========================================
check (make target)         broken in the copy                          printed
==========================  ==========================================  ==========================================
``xcheck``                  the calendar gate's enable ORed with a      ``XCHECK 155 clock gates watched (155
                            flop without reset that only holds itself   wrappers), 333845 enables read, 1928
                                                                        unknown``, ``XCHECK FAIL: unknown clock
                                                                        gate enables after reset``
``xcheck-netlist``          ``+gates=156`` given for a netlist with     ``fewer clock gates watched than the
                            155 gates                                   design holds``
``scan-shift``              the calendar gate's SE tied to 0 in a copy  every chain passed, then ``3882 with the
                            of the top's netlist                        gate closed FAIL``, ``scan shift omx:
                                                                        FAIL``
``clock-report``            release 1.1.3's final layout, whose SRAM    ``0 of 11 SRAM clock pins are behind a
                            pins have no gate                           clock gate``, exit status 1
``flat-timing``             ``core_clk`` period 820 ps in               ``flat func SS gate enable setup slack
                            ``constraints/omx_func.sdc``, on the        -66.8 ps, 198 of 198 enables timed FAIL``,
                            layouts of release 1.2                      ``flat timing func SS: FAIL (2 checks)``
==========================  ==========================================  ==========================================

The checks added for release 1.2.1 were broken the same way, on the
layouts of its trial H (run record ``release_1_2_1``), or, for the two
diagnosis scripts, on release 1.2's build. The tree's slew check failed
unbroken on the first closing build of release 1.2.1, whose layout is
trial H's; the ECO step that mends it followed.

==========================  ==========================================  ==========================================
check (make target)         broken in the copy                          printed
==========================  ==========================================  ==========================================
``clock-report``            the FF bound on the ``scan_clk`` span set   ``capture FF span scan_clk after core_clk
                            to 30 ps in ``constraints/                  over the lanes 30.8 ps (at most 30)
                            omx_capture_budget.tcl``                    FAIL``, exit status 1
``clock-report``            release 1.2's capture ranges on trial       ``capture SS smallest room at a lane pin
                            H's layout                                  -25.8 ps (aim 2) FAIL``
``clock-report``            none: trial H's layout, before the ECO      ``clock SS core_clk slew at 5998 pins of
                            round mended the tree's slew                the top's tree 70.0 ps (limit 58.5) at
                                                                        u_frame_buffer.u_bank0.u_clock_gate.
                                                                        u_gate/CLK FAIL``, exit status 1
global route stage          every layer's share kept free raised to     ``global route ends with 20000 gcells
                            0.9, on trial H's tree                      over capacity``, exit status 1
``tree-report``             the top's parasitics file removed           ``missing input .../omx/omx.spef``, exit
                                                                        status 1
``tree-report``             the sign-off power table removed            ``missing input .../none.tsv``, exit
                                                                        status 1
==========================  ==========================================  ==========================================

Known weaknesses
================

- Exact weight shares are checked for 12 clients only. Over all 128 the
  bound allows 2 blocks per unit of weight in windows of four to six rounds,
  so a fault that costs a backlogged client less than about two fifths of its
  weight in each round can pass.
- The backlog test of the weight bound takes a frame as linked 200 ns after
  its last block. At 918 ps without skew a frame left the output about 60 ns
  after the source queued it, but the figure is not derived in the
  specification.
- The calendar run sees only the order of each write and a choice. That its
  writes meet the read-ahead one cycle before, in the same cycle and one
  cycle after rests on a probe run once (1 write in the read-ahead's cycle on
  the default seed) and on the coverage of the two branches that replace a
  held copy.
- DESKEW_ERR during a lane clock stop is read only after the restart, since a
  register can be read only with all four lanes up. The exact count assumes
  that the restart costs the lane its lock, which the bench ensures by the
  words lost while the clock is stopped.
- Scan capture is simulated without delays, so it checks the logic of the
  capture edge and not its timing.
- A fault in how the rx side clears the elastic buffer after a lane reset
  cannot show at the ports, since the lane writes nothing before marker
  lock and the deskew FIFO takes no entry until then. Mutant 0 of the
  lane keeps its write pointer in most lane resets and survives for this
  reason. That clearing is checked only by the link model and by the unit
  harness of the elastic buffer, which is not kept in the repository.
- The unit harness samples timing at random and proves nothing. The mutant
  check's prover left the three handshake survivors undecided, and the
  reasons above for mutants 94 and 16 rest on the derived bound of 6.44 ns.
- Resets shorter than the specified minimum are not tested at the ports. At
  2 cycles of local reset the unit harness held both sides of a mutated
  handshake for good, which the original did not.
- DROP_CUT is not checked, and DROP_OFF only as a lower bound.
- Frames in flight at a lane fault may leave with a damaged payload, which
  the bench tolerates only for frames marked as in flight at the event.
- Between 31 and 32 blocks of skew the outcome depends on clock phase, so
  the bench tests 30 and 33 blocks, not the covered value plus one block.
- The idle fill's write that meets a block's first word on the same edge is
  accepted with either fill, since the specification leaves that edge open.
  The free-running fill writes land where the traffic puts them, and the
  exact landing in each word is checked only by the 12 held writes, which
  assume the write in effect 400 ns after its frame has been sent.
- A write to IDLE_FILL dropped because a table access is open cannot be made
  at the ports, since commands are at least 12 cycles apart.
- No idle block carries a non-zero fill in ``reset_core``, where the backlog
  keeps the calendar busy, so 0xA5 is confirmed there by the read back. The
  builder's own idle blocks early in ``line_rate_max`` carry 0x00, since a
  fill write before the weight bound shifted the stimulus and broke a locked
  check, and those of ``test_mode`` carry 0x00. The bench takes an idle
  block as the builder's own when three frames were queued at the start of
  the block before it, which holds only while every calendar position is
  open.
- The bounds in *Interface of omx* from a frame's last block on the lanes to
  its first possible choice (30 core cycles) and to a command's execution
  (21 cycles) rest on a probe run once with the latency harness at random
  lane phases, which found at most 26 and 20 cycles over about 57,000
  frames, and on a count of the waits that the probe cannot reach: a
  synchronizer bit that resolves a cycle late, up to four cycles in the
  frame buffer's write skid and one for the state port. The probe is not
  kept, and no run checks the bounds.
- A payload computed against the state of the link's payload scrambler can
  still form a good header on the link, as on any link scrambled this way.
  The bench sends none, apart from the jump of its scrambler ahead of the
  idle frame that starts the zero payloads, which acts as such a payload in
  a frame that the block drops.
- A header pattern at one offset o catches a delineator that locks on it
  only when the hunt meets the pattern before a real header, which depends
  on where in the frame the lanes realign (about o/192 of the time). The
  fixed points of the header check, with a good header at every second
  offset, are met first unless the hunt starts on the word that holds the
  real header. Without the descrambler, offsets 100 and 178 in
  ``delineation``, offset 178 in ``reset_lane`` and every pattern in
  ``reset_core`` were still delivered, so the missing descrambler is caught
  by two runs of three. Likewise the zero payloads at scrambler ones catch a
  delineator without the coset only when the hunt meets offset 190 before
  the real header, which it did in 10 of 12 events (``+seed=1`` to ``7`` of
  ``delineation``, ``1`` to ``5`` of ``reset_lane``).
- The three late-lane patches fail only at some power-up values, so the
  sign-off runs catch them through seed 11 and the names of the lane's
  flops, from which the simulator draws the start values. If a change moves
  the draw, ``make bench-bugs`` reports a patch as not caught. Both runs
  start the held clock 9,453 ns after the sweep, because 8 us plus their
  first draw from the bench's seed (1,453 ns) gives that delay, and only
  lanes 0 and 2 are started late.
- Seeds 1 to 32 of the two runs are a sample of the lane's power-up states,
  not all of them. That the held lane comes up clean from every power-up
  state rests on that sample, on the link model, which holds the core side
  blocked from every power-up state of the handshake with the lane clock
  stopped (*Zokor-OMX specification*, section Protocol models), and on the
  reasoning of its section Reset lengths. The seed sweep runs on the RTL
  only.
- LANE bit 4 cannot be read as 1 at the ports, because a lane whose core
  side is held keeps the four lanes from aligning and no configuration frame
  is delineated in that time. The read of LANE[n] sent during the late
  clock's stop only shows that no command is executed then. That the core
  side stays held while the clock is stopped shows at the ports only as
  DESKEW_ERR reading 0 once the lanes are up.
- The synchronizer output in the receive path's reset also keeps the lane's
  overflow toggle from changing twice at a late clock start, which no port
  shows, since the deskew control flushes while the late lane's core side is
  held.
