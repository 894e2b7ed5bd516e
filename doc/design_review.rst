=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each fault below was
shown with a failing case, and the plan was changed. The last column names the
test or run that covers the fix, with its state in this repository.

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
R1     high      Elastic-buffer reset in which each side waited for the other to   Four-phase request and acknowledge in each direction. Only the    Bench runs ``reset_core`` and ``reset_lane``
                 leave reset, so a reset of one domain held both sides in reset    requests cross, and no side waits for the other to leave reset.   (minimum length, mid-traffic, random phase, both together, random
                 for ever, also from a random start with both flags set.                                                                             start), the link model ``model/lane_link.m``, gate simulation
                                                                                                                                                     from random starts (passes, run 3).
R2     high      A slot returned to the free list at the choice. With the buffer   A slot is freed only after the builder has read its word 11.      Bench run ``buffer_full`` (``odu_ready`` toggling inside blocks),
                 full and ``odu_ready`` low inside a block, the next frame                                                                           queue-state model ``model/queue_state.m`` (slot ownership).
                 overwrote words 6 to 11 of the block being read.
R3     high      Deskew coverage counted without the marker and the release loop,  Coverage derived from ``DESKEW_DEPTH`` and the elastic buffer's   Bench run ``skew`` at the covered skew (must align) and at
                 so the planned skew overflowed the FIFO on every hunt.            spare entries in the specification.                               ``DESKEW_DEPTH`` + 5 blocks (deskew error, then realignment).
R4     high      A lane reset forced ``odu_valid`` low and withdrew a word held    ``odu_valid`` follows only the core reset and the sweep. A lane   Bench runs ``reset_lane`` (word held with ``odu_ready`` low) and
                 with ``odu_ready`` low, and a stopped lane clock stopped the      reset drops alignment only.                                       ``lane_loss`` (lane clock stopped).
                 output.
R5     high      In ``scan_shift`` the lanes' core flops took ``scan_clk`` at a    One clock mux at the root of the core tree, ahead of the trunk.   Sign-off timing in ``scan_shift`` at the fast corner, flat timing
                 mux inside each lane, skipping the core trunk, so about 300                                                                         over the hierarchy (run 3: sign-off passes, flat hold in shift open).
                 lane-to-top bits failed hold at FF.
R6     high      The descrambler came before marker detection, so markers never    Markers recognized on the raw block ahead of the descrambler,     Bench runs with scrambled traffic and markers in every run,
                 locked and polluted the descrambler history.                      passed unchanged, descrambler history held, BIP-8 over raw        BIP error injection in ``lane_errors``.
                                                                                   blocks.
R7     high      The eligibility bitmaps could not tell a count of 2 from 5, so a  Count and credit reads set one-left flags, the dequeue owns the   Queue-state model ``model/queue_state.m``, bench runs ``workload``
                 client with two frames stayed eligible at count 0.                state read port in the cycle after the choice, weight bitmaps     and ``buffer_full`` (three or more frames per client, order and no
                                                                                                                                                     duplicates).
                                                                                   and a round bit in flops.
R8     high      The input-rate figure counted an internal bus and its run         The figure counts blocks sent on the lanes and is printed only    Bench run ``line_rate_max``.
                 offered 1.9999 of 2.0 blocks per cycle, so clock rounding         when every frame came out. Rx clocks at 918 ps (1.988 offered).
                 overran a correct design.
R9     medium    IR with point feeds at a 50 um bump pitch dropped about 2.9% at   Shares of 0.5% in the lane and 2.5% at the top, bumps modelled    Sign-off IR, run 3: 0.17% lane, 1.87% top.
                 the top against a 2% share.                                       as source points across their pads, bumps over the bank row.
R10    medium    The deskew release loop was about 890 of 911 ps at SS across up   Release loop registered at both ends and decided from FIFO        Placed timing of those paths (run record of the first
                 to 180 um.                                                        level flags.                                                      placement).
R11    medium    A flat 128-bit rotating find-first is about 1,150 ps in RVT at    Two-level find-first with group flags.                            Placed timing of the interleaver (run record of the first
                 SS.                                                                                                                                 placement).
R12    medium    Core insertion to the far corner is about 605 ps with RVT clock   LVT clock buffers and clock wires on M5 and above on the trunk.   The project's clock report, run 3: 478.6 ps.
                 buffers, over 595 ps.
=====  ========  ================================================================  ================================================================  ================================================================

Second review
=============

A second reading of the plan against the requirements gave four more cases.

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
S1     high      A client with weight 0 whose frames keep arriving fills the       Frames of a client with weight 0 are dropped at their first       Bench run ``config`` (weight set to 0 in mid-traffic and a client
                 shared buffer for good, because its frames are never chosen and   word. Setting a weight to 0 removes the client's queued frames    never configured), queue-state model (background removal).
                 their slots are never freed, so every other client is starved.    and frees their slots. SLOT_CAP bounds any one client's share.
S2     high      Traffic entering the queues during the initialization sweep is    Deskew control, delineator, configuration and queue manager       Bench run ``reset_core`` (core reset with a marker in each part of
                 erased by it (head and count cleared under a non-empty flag).     stay idle until the sweep ends.                                   the sweep).
S3     medium    The ODU port budgets had no agreed clock reference, and the core  Port delays count from the mean arrival of ``core_clk`` at the    Sign-off port-skew and slack checks (pass, run 3), interface
                 tree's insertion used up the output budget under one reading.     block's registers. The framer's clock must be balanced to that    document.
                                                                                   insertion, which the interface document gives per corner.
S4     medium    A 3-cycle ``odu_ready`` stall let the output FIFO gain three      The builder holds back each choice until the words ahead of it    Latency assertion in the builder, bench run ``workload`` with
                 words that never drained, so every later block missed the         let its first word out within 8 cycles.                           every stall length from 1 to 12 cycles.
                 8-cycle latency.
=====  ========  ================================================================  ================================================================  ================================================================

Found later
===========

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
L1     high      The requesting side of the elastic buffer cleared its Gray        The requesting side clears only once it sees the acknowledge,     Link model ``model/lane_link.m`` with its broken variants
                 pointer as soon as its request rose, while the other side still   the held side clears when it first sees the request, a request    ``CLEAR_ON_ACK``, ``HOLD_CYCLE`` and ``WAIT_ACK_LOW``, the bench
                 sampled it, so several bits changed at once under a live          waits for the old acknowledge to fall, and each side blocks one   runs ``reset_lane`` and ``reset_core``.
                 synchronizer and a stray entry could be read.                     cycle after the request drops.
L2     medium    The four-state reset check on the final netlists found no client  Each side holds its acknowledge low in local reset, and the       Four-state check on RTL and final netlists, with the lanes'
                 block in its link run, and ``odu_valid`` was unknown from cycle   other flops of both handshakes settle from it. A local reset      control outputs and a lane reset and a core reset alone (passes,
                 3526 on. The elastic buffer's reset handshake had no reset, so    must then last longer than three cycles of each clock of the      run record Handshake reset), link model with its broken variant
                 its flops kept their unknown start in four states. The RTL form   lane (6.44 ns, within the specified 19.3 ns). The checks draw no  ``RESET_SPANS_PEER``, bench runs ``reset_core`` and
                 passed only from drawn start values.                              start values.                                                     ``reset_lane``.
=====  ========  ================================================================  ================================================================  ================================================================
