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

Capture mode
============

The plan for the capture mode was read against the release 1.0 layouts
before it was built, and four faults were found.

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
C1     high      The loader of the flat, clock and Gray reports read the lane's    The loader reads the crossing constraints only in ``func`` and    Flat report in ``scan_capture`` at SS and FF (passes, run
                 crossing constraints in every mode, so in ``scan_capture`` the    ``scan_shift``. In ``scan_capture`` the flat report fails if      ``release_1_1``, 7,768 ends checked). On the release 1.0 layout
                 first synchronizer stages and the deskew FIFO's D and ENA pins    any first-stage D pin or deskew-FIFO D or ENA pin of any lane     with the crossing file read, the report fails (7,696 of 7,768
                 kept ``set_false_path -hold``, and the flat report passed         has no hold check.                                                ends with a check, hold +10.1 ps shown for -31.5 ps).
                 whatever the skew between a lane's trees.
C2     high      Clocking a lane's two trees together is not enough at FF. The     The budget between the levels is the derated earliest and         Lane sign-off in ``scan_capture`` under the budget, the clock
                 5% derates on two unshared branches of about 290 ps cost about    latest arrival at each lane pin and corner. The lane closes its   report of the real arrivals against it, the Gray-bus report and
                 29 ps, plus 8 ps of uncertainty and the hold time, against about  crossings under it with equal pads on every bit of each           the flat ``func`` report (run ``release_1_1``).
                 47 ps of data delay on a Gray pointer into its first stage. A     crossing bus, and the ``func`` Gray spread and flat ``func``
                 budget from late arrivals alone would leave the lane's own        timing are run again.
                 timing too kind, and padding only the failing bits of a bus
                 would change its ``func`` spread.
C3     high      The tree stage builds in ``func``, where ``scan_clk`` is held,    The top builds the branch to the four ``scan_clk`` pins as a      The capture clock report per lane at SS, TT and FF, the top's
                 so the top's net to the lanes' ``scan_clk`` pins was a buffered   tree of its own, with a delay chain for each lane grown to a      sign-off and the flat report in ``scan_capture`` (run
                 signal net. On the release 1.0 layout the lanes' rx registers     target from the lane's ``core_clk`` arrival and its two           ``release_1_1``).
                 took ``scan_clk`` 32 to 38 ps before their core registers at      insertions.
                 SS, and a uniform delay on that net would not suit every lane.
C4     high      No limit bound the new mode. The locked ``scan_clk`` entries and  The locked limits of both levels name ``scan_capture`` in those   ``signoff run`` checks ``lock`` and ``sdc`` at both levels with
                 the top's port entry named only ``scan_shift`` (or ``func``),     entries, and the project's own port entries name it too. The      the mode present (run ``release_1_1``).
                 so their uncertainty, drivers, loads and port budgets would       lane's second capture clock, ``scan_clk_core`` at its
                 have bound nothing in capture.                                    ``core_clk`` pin, has an entry of its own with the ``scan_clk``
                                                                                   limits.
=====  ========  ================================================================  ================================================================  ================================================================

Release 1.1 record
==================

The release 1.1 record was read against the targets of release 1.0, and
four causes of figures that release 1.1 did not keep were found. Their
fixes are in release 1.1.1.

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
C5     medium    Equal capture pads on a Gray bus keep its nominal spread in       The pointers' pads sit on a test-mode path: each bit's first      The Gray-bus report in func at SS and FF, the lane's sign-off in
                 func, but the 5% early and late derates act on every pad: with    stage takes D from an AOI22 fed by the register's QN, straight    all three modes with its equivalence and crossing checks, and
                 about 130 ps of pads at SS on each pointer bit, the worst bus     while test_mode is 0 and through the pads while it is 1. The      the capture simulation (run ``release_1_1_1``).
                 grew from 101.1 ps (release 1.0) to 118.6 ps (release 1.1), and   bus's registers take one strong cell, the functional cells and
                 a later hold repair padded two bits of one bus alone.             nets are held from later repairs, and the pads keep 20 ps of
                                                                                   capture hold.
C6     medium    Each SRAM clock pin hung on a copy of its nearest register        The tree stage gives each SRAM clock buffer the clock buffer      The clock report's core skew and insertion over the top, the
                 leaf's buffer, which its large pin load slowed: the macros took   that brings the macro's arrival nearest the mean arrival of the   SRAMs and the lanes (run ``release_1_1_1``).
                 the clock 25 to 35 ps after the registers around them and set     registers on the same leaf.
                 the tree's latest arrival (bank 1 at 493.5 ps at SS in release
                 1.1).
C7     medium    With a 60 ps bound the top's tree had room for skew on purpose,   The top's tree is built under a 40 ps bound, with no skew on      The clock report and the top's sign-off setup slack (run
                 so the flat core skew moved with each rebuild (41.3 ps in         purpose. Setup is kept by the repairs: 30 ps of margin before     ``release_1_1_1``).
                 release 1.0, 51.8 ps in release 1.1 on lane views changed by the  routing and 45 ps in the ECO round.
                 capture pads).
C8     low       The lane's scan_clk pin ranges were the core_clk ranges moved by  The scan_clk pin ranges are the release 1.1 arrivals over the     The capture clock report against the budget at SS, TT and FF,
                 the insertion difference and widened by the balance window on     four lanes widened by 10, 8 and 7 ps at SS, TT and FF (208 to     and the lane's sign-off in scan_capture and its power: 3 hold
                 each side, which the clock report bounds on its own. Under them   274, 158 to 210 and 129 to 172 ps).                               buffers on those paths, 799 in all (run ``release_1_1_1``).
                 the lane's repairs put hold buffers on 388 elastic-buffer paths
                 into the deskew FIFO for capture hold alone: release 1.1's lane
                 holds 947 hold buffers drawing 0.109 mW, against 434 and 0.028
                 mW in release 1.0 (sign-off power of ``omx_lane``).
=====  ========  ================================================================  ================================================================  ================================================================

Release 1.1.1 record
====================

The release 1.1.1 record was read against the targets of release 1.0 for
the four figures that it did not keep. The causes below were found, and
rows C13 to C16 came up while their fixes were tried (run records
``candidate_1_1_2`` and ``release_1_1_2``). Release 1.1.2 carries the fixes
of rows C9 to C15, and release 1.1.3 that of row C16 (run record
``release_1_1_3``).

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
C9     medium    The capture constraints gave the inputs from the top's ports a    The tester holds the signal inputs until 1,000 ps after the mean  Release 1.1.2 run. Lane trial A (run record candidate_1_1_2).
                 hold budget of 0 at the mean arrival of scan_clk, and the lane    arrival of scan_clk, in capture and, for rx_dataN and odu_ready,
                 counted it against its scan_clk pin's whole arrival range. Each   in shift as well (row C13). The lane's inputs from the top's
                 rx_data bit took about 95 ps of hold buffers on a net that        registers keep a budget of 0.
                 toggles at the line rate in func: 210 buffers drawing 0.062 mW
                 per lane in release 1.1.1, against 77 and 0.027 mW in release
                 1.0.
C10    low       The builder puts a BUFx12f root buffer at each lane clock pin     The tree stage takes the root buffer out at the lane's rx_clk,    Release 1.1.2 run. Lane trials D, E and H (run record
                 whose only load is the pin's RVT BUFx2 port buffer. At rx_clk it  core_clk and scan_clk pins, and rx_clk's port buffer in the lane  candidate_1_1_2).
                 carries the lane's largest supply drop (1.125 mV in release 1.0,  is an LVT BUFx4. The lane's trees are built without BUFx12f. The
                 1.300 mV in release 1.1.1) and about 27 ps of every rx arrival    top's rx_clk ports follow in row C15.
                 at SS.
C11    low       The setup repairs on the global routes swap cells of the lane's   The lane's setup repairs from the clock tree on use no SLVT       Release 1.1.2 run. Lane trials L1 to L5 (run record
                 crossing-bound path to SLVT with some 80 ps of setup in hand: 24  cell, and aim at 90 ps before routing. On the global routes each  release_1_1_2).
                 SLVT cells after the tree, 32 at the end of release 1.1.1.        level swaps every SLVT cell of its data paths back to LVT where
                                                                                   its paths keep the ECO round's slack.
C12    medium    The top's core_clk tree eases its leaves to 45 ps of slew where   A clock-path slew limit of 58.5 ps aims every leaf at 45 ps.      Release 1.1.2 run. Top trials T5 to T7 (run record
                 the rows lack room and aims at 37.5 ps where they have it.                                                                          release_1_1_2).
                 Builds fall into two groups, 358 to 377 tree buffers and 467 to
                 523, and the top's power moves by some 0.4 mW with no change to
                 its design.
C13    medium    With the capture hold of C9 the lane no longer pads its rx_data   The tester holds rx_dataN and odu_ready through each shift edge   Release 1.1.2 run. Top trial T4 (run record release_1_1_2): 738
                 pins, and in shift, where the signal inputs keep a hold budget    as in capture. scan_in keeps its hold budget of 0 in shift.       hold buffers, none behind the rx_data ports.
                 of 0 and reach only D pins that scan_en deselects, the top took
                 over 105 to 208 hold buffers behind its rx_data ports, on the
                 same nets.
C14    medium    The builder balances each lane's core_clk pin against the lane's  The tree stage gives each lane pin's leaf the feed and the cell,  Release 1.1.2 run. Top trials T4, T5 and T7 (run record
                 insertion from the view, and in one build left the lanes'         from BUFx8 up, that bring the lane's mean register arrival, with  release_1_1_2).
                 registers about 30 ps after the top's at SS (flat skew 58.8 ps).  its insertion under the late derate, nearest the mean of the
                                                                                   top's registers.
C15    low       The builder's root buffer at each of the top's four rx_clk ports  The four come out in the ECO round, and the ports' nets are       Release 1.1.2 run. Trials T7, T9 and E (run record
                 drives only the port's buffer, 6.5 uW apiece. With the C10 to     routed again. Taken out at the tree, they moved the layout after  release_1_1_2): 77.520 mW in E.
                 C14 fixes the design drew 77.546 mW in all (trial T7) against     it, and lane 0 then missed its capture window by 0.3 ps (trial
                 77.535 mW in release 1.0.                                         T9).
C16    low       The top's static IR drop is 1.945% (13.616 mV) on VSS at the      The M9 straps are 2.0 um wide, the layer's widest, 1.6 um apart   Release 1.1.3 run: 1.889% (13.220 mV) on VSS at
                 credit regfile against 1.942% (13.592 mV) in release 1.0, within  within a pair, with the VDD centre lines kept and the VSS straps  sram_clock_buffer_8 beside the credit regfile, VDD 1.19% (8.34
                 its 2.5%. The regfile's own current gives 8.28 mV of it.          1.0 um west; only M9 and V8 change, so no routing layer does.     mV). Analysis and grid trials in run record release_1_1_3.
                 Weighted by their transfer resistance to that pin, the clock      The VSS feed points follow the straps.
                 cells give 0.018 mV more than in release 1.0 and the other cells
                 0.009 mV more; the cells with the most weight stand in the 12 um
                 channel between the two regfiles.
=====  ========  ================================================================  ================================================================  ================================================================

Release 1.2 plan
================

The plan of release 1.2, power recovery by clock gating at the top, was
reviewed in the same way before its RTL was changed. Its fault is below. The
reading also found the plan sound in these points: each macro's gate and
its own enable pin share one enable (or a superset of it), so the macro
models behave as before; every use of read data falls in the cycle after
its enabled read; the regfile forwarding covers a read and a write on the
same edge under split ``rclk`` and ``wclk``; resets taken into enables still
clear their registers; and the gated macro clocks can only lower the
static drop.

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
P1     high      A macro's clock gate that drives the macro pin itself: an ICGx1,  The gate stands one stage above the macro's own clock buffer,     Release 1.2 run: the clock report (macro pins' arrival and slew
                 kept by synthesis and not sized by the flow, into the pin's 25    which stays the pin's only driver. The tree stage joins the       at SS, TT and FF, core skew with the gated leaves), sign-off
                 fF gives 179 ps and a 357 ps edge at SS, far over the clock slew  gate's clock pin higher on the tree, as it joined the macro pin   slack and clock-pin slew at both levels, and the gates' enable
                 limits. Fed where the SRAM clock buffer was fed, it clocks the    before. A gate's enable may be an earlier superset of the access  slack per mode and corner in the flat report (run record
                 macro about 140 ps late, past the 100 ps skew target, the tree    enable while the macro's enable pin stays exact, and the credit   release_1_2).
                 stage finds no register leaf behind it, and every macro enable    write enable is on the list of near-critical enables.
                 loses about 188 ps of setup at the gate. The credit regfile's
                 write enable (read data, age subtraction, compare) would keep
                 about 60 ps of its 250 ps.
=====  ========  ================================================================  ================================================================  ================================================================

Release 1.2.1 plan
==================

The plan of release 1.2.1, the core tree and the scan order after the
clock gates, was reviewed against the capture budget and the kit's gate
tables before the flow was changed. Its two faults are below. The reading
also found sound: the sign-off equivalence and RTL checks accept copied
gates; the four-state and shift gate checks, the flat and clock reports
and the chain check find gates by cell, so copies are covered; a group's
reset reaches every copy through the shared enable; the top's chains hold
no synchronizer stage; ``scan_en`` at the gates keeps its hold margin,
since the latch samples it with the clock low; SRAM pin edges stay within
40 ps with ``BUFx8`` and up; and only the lane's three capture SDC files
change with the ranges.

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
T1     medium    Moving each lane's two capture ranges together, widths kept,      The room is stated across the lanes: the latest ``scan_clk`` pin  Release 1.2.1 run: the clock report's smallest room and spans
                 cannot give 2 ps of room at FF on release 1.2's arrivals. The     less the earliest ``core_clk`` pin at most 36 ps at FF and 72 ps  per corner, and the lane's sign-off in ``scan_capture`` under
                 binding pair is lane 0's ``scan_clk`` pin against lane 2's        at SS, the reverse at most 35 and 49 ps. The clock report gives   the moved ranges (run record release_1_2_1).
                 ``core_clk`` pin, 39.3 ps apart against the 36 ps that a 2 ps     both spans and the smallest room at every corner and fails a
                 room at both ends allows, so the best common move leaves 0.35     pin outside its range or a span over its bound.
                 ps.
T2     medium    A gate that drives one level of its own buffers, fed one stage    Each register-group gate is copied by location, one copy per      Release 1.2.1 run: the clock report (core skew with the gated
                 above the free leaves, does not arrive with them. The RTL's       cluster of at most 16 flops within 40 um, placed at the centre    leaves, SRAM pins, slew at SS, TT and FF), the flat report's
                 ``ICGx1``, not sized by the flow, meets the 58.5 ps clock-path    of its flops. The builder sizes the copies within ``ICGx2`` to    gate-enable slack per mode and corner, and the sign-off
                 slew limit only up to about 3.8 fF, so it drives a single         ``ICGx8DC`` and uses each as a leaf; every leaf then takes its    equivalence and RTL checks on the final netlist (run record
                 buffer, and gate plus buffer take about 94 ps at SS against       feed and its drive by delay. The enable slacks are read again on  release_1_2_1).
                 about 29 ps for a free leaf, so every scan hop between gated and  the new clock pins.
                 free flops would still need hold buffers.
=====  ========  ================================================================  ================================================================  ================================================================

Release 1.3 plan
================

The plan of release 1.3, the IDLE_FILL register added as a functional ECO
on the routed top of release 1.2.1, was reviewed against the released
interface, specification, RTL of the builder and the configuration unit,
run record and sign-off configuration before the patches and the ECO were
written. Its five faults are below. The reading also found sound: 0x0202 is
unknown in release 1.2.1, and no locked bench run or model case reads or
writes it; response blocks keep bytes 13 to 191 at zero; a held word cannot
change, since the output word loads only on its load enable; the path from
the register to the builder takes about 450 ps at SS against the 941 ps
period even across 250 um; latency and throughput are unchanged; the new
flops' arrival target lies inside the range of the top's registers; capture
gains no crossing and no dependence on a macro; the frozen check's
exceptions cover the added flops; the lock passes with an ECO configuration
that includes the top's limits file; and the locked bench's run time leaves
room for the new checks within the sign-off command's time limit.

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
E1     high      The plan put IDLE_FILL in the configuration unit on one of the    The register stays in the configuration unit, on the free core    Release 1.3 closing run: the core reset run of the patched bench
                 unit's clock gates. None of them opens on a core reset            clock, with the core reset and the write enable in its D logic.   (``+test=reset_core``: a write of 0xA5, a core reset in
                 (``u_table_access_gate`` opens only on an executed command), so   It takes the free leaf rather than the interleaver's table gate,  mid-traffic, then a read of 0x00 and idle blocks of zeros) and
                 after a write of 0xA5 and a core reset the register still read    so it needs no table access. Its flops take the nearest free      the four-state reset check on the ECO netlist.
                 0xA5.                                                             leaf of the core tree with slew headroom.
                                                                                                                                                     Passes in run ``release_1_3``.
E2     medium    Copying the whole fan-in cones of the changed registers (the 128  The edit adds only cells whose function is new and joins them to  Release 1.3 closing run: the ECO's sign-off, with ``equiv`` and
                 output word bits and the response entries) brings about 1,200     existing nets found by query: one AO21 per output word bit        ``rtl`` and the frozen check's figures against the goals.
                 cells, not the 150 to 250 planned, and rebuilds the top's worst   between its D logic and its D pin, on the output word's load
                 path (``odu_ready`` to the builder's word count, +47.4 ps at SS   enable, and one gate on each pushed bit of the response entry
                 in run record release_1_2_1) from unplaced and unbuffered cells.  that changes. Equivalence proves the ECO netlist against
                                                                                   synthesis of the patched RTL. The ECO's goals were set from the
                                                                                   planned edit before its first layout.
                                                                                                                                                     Passes in run ``release_1_3``: 254 cells added, 0 removed,
                                                                                                                                                     0 moved, 487 nets rerouted.
E3     medium    Chain lengths within two flops of each other cannot hold. The     Each new flop joins its chain at the nearest hop between two      Release 1.3 closing run: the scan shift simulation through every
                 chains are cut by location into four strips, so the 16 new flops  flops of free leaves, so no chain enters a gated group twice and  chain of the ECO netlist, and the floorplan and scan check.
                 fall in one or two chains (1,366 to 1,376 flops against 1,358 to  none ends on a new flop, and it takes ``scan_en`` from the flop
                 1,360).                                                           after it. The chain count and ports stay, and the longest chain
                                                                                   grows by at most the number of new flops. *Integration of omx*
                                                                                   gives the new lengths.
                                                                                                                                                     Passes in run ``release_1_3``: chains of 1,360 to 1,371.
E4     medium    The design file already lists twelve bench runs, the sign-off     The new checks go into existing runs: the configuration run, the  Release 1.3 closing run: the bench of the ECO's sign-off
                 command's limit, so the new checks could not be added as runs     core reset run and a run that makes the builder's own idle        configuration on the patched RTL, gate simulation of the ECO
                 beside the locked ones.                                           blocks. Every check of the locked runs stays, the workload run    netlist, coverage and mutants.
                                                                                   is unchanged, and the bench patch lists the runs that it
                                                                                   changes.
                                                                                                                                                     Passes in run ``release_1_3``.
E5     medium    Repair after the incremental route leaves new buffers unrouted    Start cells are LOCKED while the new cells are legalized and are  Release 1.3 closing run: the frozen check with cells moved 0,
                 at fill. The flow's own repair round resizes and legalizes        held from every repair by dont_touch. Repair of slew, setup and   the clock report (slew at every pin of the tree) and the capture
                 unlocked start cells again and steps up tree drivers over the     hold acts only on new nets and sizes only new cells, with the     rooms at SS, TT and FF.
                 slew limit (worst tree pin 57.1 ps of 58.5 ps at SS in run        tree's slew step off, and it comes before the changed nets are
                 record release_1_2_1), which fails the frozen placement and       routed. New flops take free leaves whose clock pins stay under
                 clock tree and can use up the lanes' 4.6 ps of capture room at    50 ps at SS, so no tree cell changes.
                 FF.
                                                                                                                                                     Passes in run ``release_1_3``: 0 cells moved, tree slew
                                                                                                                                                     57.1 ps at SS, smallest capture room 2.1 ps at FF.
=====  ========  ================================================================  ================================================================  ================================================================

Release 1.4 plan
================

The plan of release 1.4, the two mends of the lane's reset and of the
delineation (payload scrambling), was reviewed against the requirements,
the specification and the interface alone. Its two faults are below. The
reading also found sound: every receive flop takes its reset value on the
first rx edge, so a BIP toggle changes once at most; the release edge of the
receive reset is unchanged, since ``rx_reset`` is still high in the cycle in
which the synchronizer releases; in ``scan_capture`` the bypassed
synchronizer output is held at 0, so the receive reset is the scan-loaded
``rx_reset``; the descrambler's taps in a header word; the first frame passed
after a hunt takes its history from the frame before it at the same offset;
commands are read from the descrambled word 0 and responses leave
unscrambled; the descrambler adds no register stage, so the latency bounds
hold; a header pattern or a fill of the CRC's fixed pairs does not survive
scrambling from an unknown state.

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
V1     high      The scrambler's start value is free, and at all ones with zero    The header CRC of the link's frames carries the coset 0x5555      Bench runs with the scrambler set to all ones and to all zeros,
                 payloads every scrambled byte is 0xFF. Since CRC(0xFF, 0xFF) is   (*Interface of omx*, section OSU frames), as the ATM header       client 0 frames of zero payload and a loss of alignment: every
                 0x0000, bytes 190 and 191 of one frame and bytes 0 and 1 of the   does. No window of an all-zero or all-one fill, alone or across   frame comes out after realignment (section Header patterns of
                 next client 0 header (0x00 0x00) form a good header two bytes     any legal header, is then good. Output blocks keep the CRC        *Verification*), and the same run without the coset, which
                 early. A hunt locks there and drops every frame as an unknown     without the coset.                                                fails; model tests of the same window.
                 type while ALIGN still reads 5.
V2     medium    A lane whose clock is stopped at power-up can hold an             The plan states the wait in the block rule, which the RTL of      Late lane clock checks of ``reset_core`` and ``reset_lane`` with
                 acknowledge of 1 with no request. The plan's block rule for the   release 1.4 already held. A start with the rx acknowledge and     a stop of 9.45 us: DESKEW_ERR 0 and every BIP_ERR 0, at seed 11
                 elastic buffer named the local reset, the own request and the     the core side's request both at 1 was still released when the     in the sign-off runs and at seeds 1 to 32 in ``make
                 other side's request, but not the wait for an earlier             core reset ended, since the stopped rx clock never cleared that   bench-seeds``. Without the gate they fail at seeds 11 and 25 of
                 acknowledge to fall, so by the plan the core side left its hold   acknowledge. Release 1.5 gates the crossing acknowledge with the  ``reset_lane`` and 1, 6, 11, 16 and 30 of ``reset_core``
                 one cycle after the core reset and the deskew control could       local reset, which the pin synchronizer asserts without an rx     (``tests/bugs/leftover_acknowledge.patch``). Link model check of
                 count errors against a stopped lane.                              edge, and the BIP toggle with the same reset (*Zokor-OMX          a power-up with the lane clock stopped.
                                                                                   specification*, section Reset lengths).
=====  ========  ================================================================  ================================================================  ================================================================

Release 1.5 plan
================

The change of release 1.5, the gate of the rx acknowledge and of the BIP
toggle by the lane reset, was reviewed against the requirements, the
specification, the interface, the lane's RTL, its constraints and its
crossing entries, with simulations of the testbench and of an elastic
buffer bench of the review's own from random power-up states. It found the
four faults below, and the RTL, the plan or the reasons were changed for
each. The review read the first form of the change, which gated both sides'
acknowledges, and row H2 moved the gate to the rx side. Found sound in that
form: the late-lane runs pass at seeds 1 to 160 of each run with every
BIP_ERR and DESKEW_ERR at 0, also with the lane reset released while the
clock is still stopped (seeds 1 to 24); the elastic-buffer bench fails at
0 of 2,000 seeds with resets of each side, both together, a second reset
soon after the first, resets in each cycle of a handshake and stopped rx
clocks, where release 1.4's RTL fails at 43; resets down to 2 ns at the pin
still pass, so the minimum of 19.3 ns holds; the stale write pointer, lock
state, lane ID and overflow toggle reach no counter and no decision of the
deskew control while the lane is held; the new crossing paths meet their
470 ps bound with 109.5 ps to spare at SS and hold by 18.8 ps in
``scan_capture`` at FF on the first routed lane.

=====  ========  ================================================================  ================================================================  ================================================================
id     severity  failing case                                                      fix                                                               covered by
=====  ========  ================================================================  ================================================================  ================================================================
H1     medium    With the gate in the lane, synthesis merged the reset             The bypass is built from kit cells in ``omx_reset_sync``          Sign-off crossing check of the lane: 11 of 11 items pass.
                 synchronizer's test bypass (``test_mode ? ~rst_n_in :             (``u_pin_inv``, ``u_select_inv``, ``u_mux``), as the clock mux
                 stage2_qn``) into an OA222 cell with the consensus term           is. The lane reset's path through the two gates into the core
                 ``!rst_n_in | stage2_qn``. Case analysis on ``test_mode`` cannot  side's synchronizers is listed as a reset crossing, and the
                 cut that term, so in func the sign-off crossing check found       gated registers' entries name the gate.
                 ``rx_rst_n`` reaching every receive flop and a core-side first
                 stage, 137 crossings without an entry.
H2     low       Gated in ``omx_reset_handshake``, the core side's acknowledge     The gate stands on the rx side only, in ``omx_elastic_buffer``,   Crossing entries that name only the lane reset in ``gated_by``;
                 was ``acknowledge_q && !core_reset_q``. When the rx request       and ``omx_reset_handshake`` is as in release 1.4. The core        bench runs ``reset_core`` and ``reset_lane`` at seeds 1 to 32
                 reaches the core side's synchronizer output in the cycle before   side's acknowledge crosses from its flop.                         (``make bench-seeds``).
                 the core reset reaches the lane, both inputs change on one edge
                 and the gate can glitch into the rx side's first stage (1 to 8
                 times a run in the testbench). On the core side the gate holds
                 nothing, since ``core_reset_q`` is a register of the running
                 core clock.
H3     low       The gate ends a level of the rx acknowledge or of the BIP toggle  The reasons and the specification say that the gate can end a     Wording only, no test.
                 at the reset's assertion, which can come a fraction of an rx      level early, with the outcome of a reset one rx edge sooner. The
                 cycle after the level rose (0.116 ns seen), while the crossing    interface says that a BIP mismatch in the last rx cycle before a
                 reasons claimed levels of at least two rx cycles.                 lane reset can go uncounted.
H4     low       The changed specification said that the core side uses no other   Specification sections Elastic buffer, Reset lengths and Domains  Wording only; the late-lane runs cover the stale request.
                 rx-side value while held, but an rx request left at 1 from        state both: the stale request makes the core side clear its read
                 power-up is taken as a request, and it did not say that in test   pointer and acknowledge, which changes nothing while its own
                 mode the bypassed ``rx_rst_n`` now reaches two core-side first    request holds it.
                 stages through the gates.
=====  ========  ================================================================  ================================================================  ================================================================
