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

Every run checks each output block: the header CRC and tributary, payload
bytes 4 to 191 against the frames sent, with no loss, duplicate or reordering
within a client, the justification count, idle and response blocks, a word
held unchanged while ``odu_ready`` is low, and ``odu_valid`` high from the end
of the sweep on.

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
``reset_core``       core resets at the minimum length with swept phase, one while a
                     word is held, a marker arriving during the sweep, from a random
                     start state
``reset_lane``       each lane reset alone (one while a word is held), core and lane
                     together, 12 resets in a row swept across the handshake, from a
                     random start state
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
                     in a row back to hunt, frames at all 16 byte offsets
``buffer_full``      a 100-frame queue, the buffer past full with ``odu_ready`` toggling
                     inside blocks, SLOT_CAP 4, refill to 126 frames
``config``           all 128 clients, every register kind in mid-traffic with clamps,
                     unknown addresses and opcodes, closed and preferred calendar
                     positions, weight 0 (queued frames removed, new ones dropped), the
                     response queue of four, then 32 calendar writes against the
                     read-ahead (see Calendar writes)
``test_mode``        ``test_mode`` 1 with ``scan_en`` 0 on ``scan_clk``, the reset
                     synchronizers bypassed, each lane reset alone and a core reset
``vectors``          the three cases that the Python reference model generated in
                     ``tests/cases``, every non-idle block compared per tributary
===================  ==================================================================

The 12 runs take about 19 s together (18.9 s in the top's sign-off run,
against 14.9 s before the weight bound, the calendar writes and the stopped
lane clocks were added). The sign-off
command runs them on the RTL, on the synthesized netlists and on the final
netlists.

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
without assertions, as the mutant check runs.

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
================================================  =================  ================================================

Coverage and mutants
====================

The runs reach 99.5% of the top's lines and 99.2% of its branches, and every
line and branch of the lane (sign-off runs on the testbench of commit
f8ff998, whose later changes touch comments only). The two branches of the interleaver that replace a calendar entry
already read ahead are now reached. The sign-off command's mutant check
passes its bars at both levels on the same testbench: at the top 28 of 30
mutants over all modules and 18 of 20 in control logic are caught, in the
lane 26 of 30 and 18 of 20, the same figures and survivors as before the
weight bound, the calendar writes and the stopped lane clocks were added.
Every survivor was examined. None can be caught at the ports, for the
reasons below.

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
rx request and waiting terms           In a unit harness of the elastic buffer the only effect was a
(``omx_reset_handshake``, three        write pointer left uncleared while the rx path is in reset, so
mutants)                               the lane is out of marker lock and flushing, and the stale
                                       entries are dropped before it relocks. No deadlock was seen.
overflow toggle ignoring the block     A full buffer while the rx side is blocked but not in reset
(``omx_elastic_buffer``)               occurs only in the first cycles of a core-reset handshake,
                                       whose hold clears the flag as the toggle arrives.
cut meeting a stored word 11           A slot is freed only after its word 11 is stored, so a cut can
(``omx_frame_buffer``)                 never meet that word of the same slot.
output FIFO push while bypassed        Client words never take the bypass, since a choice is made
(``omx_builder``)                      with at least 7 words ahead.
=====================================  ==============================================================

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
``tests/xcheck``       four-state reset: no control output unknown after the   ``xcheck``,
                       resets and the sweep, on the RTL and the netlists       ``xcheck-netlist``
``tests/latency``      selection to first word at most 8 cycles, also after    ``latency``
                       stalls of 1 to 12 cycles, and the two-cycle loop
``tests/scan``         a shift through every chain of the final netlists       ``scan-shift``
=====================  ======================================================  =================

The reset handshake of the elastic buffer has no reset of its own and
resolves from any start state in silicon. In four states its unknown start
never resolves, so the four-state and latency harnesses start that module
from drawn values. The netlist form of the four-state check runs flat
netlists, where this is not possible, and was last run on the design before
the handshake change.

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
- Scan capture is not simulated, only shift.
- DROP_CUT is not checked, and DROP_OFF only as a lower bound.
- Frames in flight at a lane fault may leave with a damaged payload, which
  the bench tolerates only for frames marked as in flight at the event.
- Between 31 and 32 blocks of skew the outcome depends on clock phase, so
  the bench tests 30 and 33 blocks, not the covered value plus one block.
