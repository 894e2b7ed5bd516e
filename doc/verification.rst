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
                     at the full input rate, with reader yields and an exact DROP_FULL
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
``lane_loss``        a lane lost and relocked, a lane clock stopped while queued frames
                     keep leaving
``delineation``      single and double header CRC errors in sync, unknown types, three
                     in a row back to hunt, frames at all 16 byte offsets
``buffer_full``      a 100-frame queue, the buffer past full with ``odu_ready`` toggling
                     inside blocks, SLOT_CAP 4, refill to 126 frames
``config``           all 128 clients, every register kind in mid-traffic with clamps,
                     unknown addresses and opcodes, closed and preferred calendar
                     positions, weight 0 (queued frames removed, new ones dropped), the
                     response queue of four
``test_mode``        ``test_mode`` 1 with ``scan_en`` 0 on ``scan_clk``, the reset
                     synchronizers bypassed, each lane reset alone and a core reset
``vectors``          the three cases that the Python reference model generated in
                     ``tests/cases``, every non-idle block compared per tributary
===================  ==================================================================

The 12 runs take about 15 s together. The sign-off
command runs them on the RTL, on the synthesized netlists and on the final
netlists.

Coverage and mutants
====================

The runs reach 99.1% of the RTL's lines and 98.6% of its branches (CI run at commit 8264cd0, before the test-mode run was added). The
sign-off command's mutant check passes its bars at both levels (runs on the
testbench of commit b87d275, repeated with the same counts after the
handshake's acknowledge reset): at the top 28 of 30 mutants over all modules
and 18 of 20 in control logic are caught, in the lane 26 of 30 and 18 of 20.
The same mutants survive in both runs, and every survivor was examined. None
can be caught at the ports, for the reasons below. The three survivors in
the handshake were examined before its acknowledge reset and have not been
examined again since.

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
                       resets, together and alone, and the sweep, on the RTL   ``xcheck-netlist``
                       and the final netlists
``tests/latency``      selection to first word at most 8 cycles, also after    ``latency``
                       stalls of 1 to 12 cycles, and the two-cycle loop
``tests/scan``         a shift through every chain of the final netlists       ``scan-shift``
=====================  ======================================================  =================

The four-state check starts every flop unknown, on the RTL and on the final
netlists of both levels, and draws no start values. Its eight runs begin
with both resets together at their minimum length. Four carry random lane
data and four a valid link, one of these with macro read data unknown while
a port is idle and two with a reset of one lane and then a core reset alone
in mid-traffic. It checks ``odu_valid``, ``odu_start`` and ``odu_data`` and
the control outputs of the four lanes (``dsk_valid``, ``dsk_marker``,
``dsk_status``, ``dsk_lane_id``). The latency harness also starts every flop
unknown.

Known weaknesses
================

- Weight shares are checked for 12 clients. A fault in the bitmap bit of a
  client that is never backlogged with a weight can survive.
- Scan capture is not simulated, only shift.
- DESKEW_ERR is not checked while a lane clock is stopped, DROP_CUT is not
  checked, and DROP_OFF only as a lower bound.
- A calendar write meeting the interleaver's read-ahead is not reached.
- Frames in flight at a lane fault may leave with a damaged payload, which
  the bench tolerates only for frames marked as in flight at the event.
- Between 31 and 32 blocks of skew the outcome depends on clock phase, so
  the bench tests 30 and 33 blocks, not the covered value plus one block.
