==================
Integration of omx
==================

``omx`` is delivered as one hardened block of 303.696 x 160.920 um on ASAP7.
Four instances of the hardened lane ``omx_lane`` stand in a row along its
south edge, the nine SRAM macros along its north edge, and the core logic
fills the space between them. Every port is on the south edge. The block
has one supply domain (VDD and VSS), five functional clocks and one scan
clock.

Both levels are signed off in the modes ``func``, ``scan_shift`` and
``scan_capture``. The current release is 1.5, commit ``b8eb15d`` (run
record ``release_1_5``): both levels laid out again with a reset fix in the
lane and changes to the top's clock tree (section Release 1.5). Its closing
build was made by ``make signoff`` from a fresh clone with an empty build
folder, and its sign-off runs were repeated on the same layouts after a fix
of the top's crossing entries. In that build the lane and the top each give
SIGNOFF PASS, and the project's own checks pass on the same layouts, the
scan capture simulation only after its mapping of flop names was mended
(section Sign-off coverage). Figures in this document come from that build
unless another release is named. Release 1.4 (commit ``c13e8f0``, run
``release_1_4``) laid both levels out again from the RTL with IDLE_FILL of
release 1.3 and two mends (section Release 1.4). Release 1.3 (commit
``310e377``, run ``release_1_3``) added IDLE_FILL as an ECO on the routed
top of release 1.2.1 (commit ``1a380bf``, run ``release_1_2_1``), which
rebuilt the top's core tree and scan order after the clock gates of release
1.2. Release 1.1.3 (commit ``dcf7d16``) widened the top's M9 straps,
release 1.1 (commit ``d53b7c5``) added the capture mode, and release 1.0
(commit ``79682ae``) signed off ``func`` and ``scan_shift`` only. Figures
that rest on the SRAM views, which are typical only, are estimates. The
ports, their formats and the registers are specified in *Interface of omx*.

Release 1.5
===========

Release 1.5 changes no port, pin, register, format or reset length. A lane
whose ``rx_clkN`` is stopped at power-up with its ``rx_rst_nN`` low now
keeps its core side held until the clock runs, from every power-up state,
and when the clock starts under the held reset the lane comes up as a lane
whose clock ran from power-up would, with no deskew error and no BIP
mismatch counted (*Interface of omx*, section Resets). Before, DESKEW_ERR
could count 2 at some power-up states and BIP_ERR of that lane could count
1. Both levels were laid out again, so every hand-off file is new.

Release 1.4
===========

Release 1.4 changes the link format that the block receives. The client
mapper must scramble bytes 4 to 191 of every frame with the
self-synchronizing scrambler x^43 + 1 and must put the coset 0x5555 on
each frame's header CRC (*Interface of omx*, sections OSU frames and
Payload scrambling). A mapper of release 1.3's format is not understood: its
headers fail the check, so the block never reaches frame sync. The output
format is unchanged, and so are the ports, the pins and their order, the
outline, the registers and the reset lengths.

After a loss of alignment the delineator finds the real frame boundary
whatever the payloads hold, except a payload computed against the
scrambler's state.

Every hand-off file of both levels is new, since both levels were laid out
again. The lanes' capture clock ranges moved by 16, 14.5 and 12 ps at SS,
TT and FF (section Scan), because each lane's ``core_clk`` pin now has a
buffer of its own at the top. The power at TT on the workload is 43.417 mW
(release 1.3: 42.864 mW).

Hand-off set
============

``make handoff`` builds the hand-off set into ``build/handoff/`` from the
routed databases of both levels. The set holds these views of ``omx_lane``
and of ``omx``:

=============  ===================================================================
view           contents
=============  ===================================================================
routed GDS     the level merged with the layouts of its cells. The top includes
               the lane's layout, and each SRAM macro is an empty cell under
               its master's name, to be filled with the chip's SRAM layout
final netlist  Verilog of the routed level, with clock trees, hold buffers and
               scan chains
SPEF           extracted parasitics of the routed level, one file for each of
               SS, TT and FF
LEF abstract   outline, pins, supply pins and obstructions
Liberty        timing views at SS, TT and FF
SDC            one file for each mode (``func``, ``scan_shift`` and
               ``scan_capture``). The lane has one ``scan_capture`` file for
               each of SS, TT and FF, since its capture clocks carry the top's
               arrival range of that corner as source latency
pin order      the pin order table of the level, west to east on each edge
=============  ===================================================================

The set also holds the Gray-bus spread report of the four lanes, the list
of the top's scan flops whose capture depends on an SRAM output
(``omx_capture_macro_dependent.txt``, see Scan) and a manifest of its
files.

The constraints in ``constraints/`` read other files of the folder and a
script of the sign-off command that finds the mean clock arrival at a
block's registers. The hand-off SDC files are written with all of this
resolved, so each one reads alone. The kit has one set of RC rules, so the
three SPEF files of a level carry the same parasitics, and the sign-off
command reports the same wire capacitance at every corner.

Pin order
=========

Every pin is on M5, 0.2 um long from the die edge, and each group stands in
the order below from west to east. ``make pin-order`` writes the full table
of each level from its final layout and fails on a pin out of order, on
another edge or missing. The centres below are from the run
``release_1_2_1``, in um along the edge, the same as in release 1.0.

===========  =====================================  ==================
group        pins, west to east                     centres (um)
===========  =====================================  ==================
``u_lane0``  ``rx_clk0``, ``rx_rst_n0``,            29.388 to 35.724
             ``rx_data0[0]`` to ``rx_data0[31]``
``u_lane1``  the same for lane 1                    90.204 to 96.540
``u_lane2``  the same for lane 2                    151.020 to 157.356
``u_lane3``  the same for lane 3                    211.788 to 218.124
output       ``odu_data[0]`` to ``odu_data[127]``,  261.180 to 286.140
             ``odu_valid``, ``odu_start``,
             ``odu_ready``
core         ``core_clk``, ``core_rst_n``           286.332, 286.524
test         ``scan_clk``, ``test_mode``,           286.716 to 291.708
             ``scan_en``, ``scan_in[0]`` to
             ``scan_in[11]``, ``scan_out[0]`` to
             ``scan_out[11]``
===========  =====================================  ==================

The lane's pins, in its own coordinates (its origin is given below):

==========  ======  ====================================================  ================
group       edge    pins, west to east                                    centres (um)
==========  ======  ====================================================  ================
line        south   ``rx_clk``, ``rx_rst_n``, ``rx_data[0]`` to            15.132 to 21.468
                    ``rx_data[31]``
test        south   ``scan_clk``, ``test_mode``, ``scan_en``,             42.156 to 43.308
                    ``scan_in[0:1]``, ``scan_out[0:1]``
core        north   ``dsk_data[0]`` to ``dsk_data[32]``, ``core_reset``,  4.956 to 43.836
                    ``dsk_pop``, ``dsk_flush``, ``core_clk``,
                    ``dsk_valid``, ``dsk_marker``, ``dsk_lane_id[0:1]``,
                    ``dsk_status[0:7]``, ``dsk_data[33]`` to
                    ``dsk_data[65]``, every 0.48 um
==========  ======  ====================================================  ================

Floorplan
=========

==============  =================  =================  ======  ============  ============================
level           die (um)           core (um)          margin  signals       power
==============  =================  =================  ======  ============  ============================
``omx_lane``    48.816 x 56.160    46.656 x 54.000    1.08    M1 to M6      rails on M1 and M2, straps
                                                                            on M5 and M6
``omx``         303.696 x 160.920  299.376 x 156.600  2.16    M1 to M7      rails on M1 and M2, straps
                                                                            on M5 and M7, grid on M8
                                                                            and M9
==============  =================  =================  ======  ============  ============================

M1 holds only cell pins and rails, and M8 and M9 carry only power. The lane
abstract obstructs M1 to M6 over its whole area, so top-level wires cross a
lane only on M7. The SRAM macros obstruct M1 to M4, so M5 to M7 cross them.
Every signal pin of both levels is on M5. The lane has its line and test
pins on its south edge and its core interface on its north edge, and its
supply pins are its M6 straps. The lane's 82 core pins are spread at a
0.48 um pitch, and all other signal pins of both levels are at 0.192 um.

The macros are placed as follows in the routed layout of the run
``release_1_2_1``, the same as in release 1.0. Origins are lower-left corners
in die coordinates, and FN is mirrored about the vertical axis.

============================================  ======================  =================  ===========
instance                                      master                  origin (um)        orientation
============================================  ======================  =================  ===========
``u_lane0``                                   ``omx_lane``            8.160, 6.480       N
``u_lane1``                                   ``omx_lane``            68.976, 6.480      N
``u_lane2``                                   ``omx_lane``            129.792, 6.480     N
``u_lane3``                                   ``omx_lane``            190.608, 6.480     N
``u_frame_buffer.u_bank0.u_macro``            ``fakeram_256x128``     38.124, 74.544     FN
``u_frame_buffer.u_bank1.u_macro``            ``fakeram_256x128``     70.848, 74.544     N
``u_frame_buffer.u_bank2.u_macro``            ``fakeram_256x128``     91.838, 74.544     FN
``u_frame_buffer.u_bank3.u_macro``            ``fakeram_256x128``     124.632, 74.544    N
``u_frame_buffer.u_bank4.u_macro``            ``fakeram_256x128``     145.406, 74.544    FN
``u_frame_buffer.u_bank5.u_macro``            ``fakeram_256x128``     178.200, 74.544    N
``u_queue.u_interleaver.u_credit.u_macro``    ``fakeregfile_128x64``  198.990, 125.040   FN
``u_queue.u_queue_state.u_macro``             ``fakeregfile_128x64``  223.506, 125.040   FN
``u_queue.u_interleaver.u_calendar.u_macro``  ``fakeram7_256x32``     247.914, 116.640   FN
============================================  ======================  =================  ===========

The lanes are not mirrored, so each lane's pins keep the same order under
their group of top pins. They stand 12 um apart, 6 um from the west edge
of the core, above a 4.32 um strip of port buffers. East of lane 3 a column
of about 50 um holds the ODU, core and test pins. The two banks of a pair
stand 16 um apart, as do the regfiles and the calendar, and the pairs about
4 um. Each macro is moved east by whole sites until its pins meet the
routing tracks, which widens some of these gaps by up to 0.16 um. The
reasons for this arrangement are given in *Zokor-OMX specification*,
section Placement.

In global placement, cells may fill at most 30% of the 12 um strip between
the lane row and the banks. That limit is removed before detailed
placement. Above each lane's north pins a placement blockage 1.89 um high,
reaching 1.89 um past the outer pins on either side, stays in the routed
layout, so no cell stands there. The layout has no routing blockage. Each
SRAM macro has a keep-out of 2.0 um on every side, which is kept free of
cells.

Clocks
======

============  ============  =================================  =========  ============  ==============
clock         port          source                             period     uncertainty,  mode
                                                                          setup / hold
============  ============  =================================  =========  ============  ==============
``core_clk``  ``core_clk``  chip PLL, 1.0625 GHz               941 ps     30 / 8 ps     ``func``
``rx_clkN``   ``rx_clkN``   SerDes recovered clock of lane N,  1204 ps    35 / 8 ps     ``func``
                            830.08 MHz
``scan_clk``  ``scan_clk``  test controller, 100 MHz           10,000 ps  30 / 8 ps     ``scan_shift``,
                                                                                        ``scan_capture``
============  ============  =================================  =========  ============  ==============

Each clock is created at its port in the SDC of its mode
(``constraints/omx_func.sdc``, ``omx_scan_shift.sdc`` and
``omx_scan_capture.sdc``), and
the locked limits give the same periods and uncertainties to the sign-off
command. The four rx clocks are asynchronous to ``core_clk`` and to each
other. The lane's constraints create ``rx_clk`` and ``core_clk`` at its
pins, and in ``scan_shift`` they create ``scan_clk`` on both its
``scan_clk`` and ``core_clk`` pins, because the top's root mux sends
``scan_clk`` down the core tree. In ``scan_capture`` they create
``scan_clk`` at its ``scan_clk`` pin and ``scan_clk_core`` at its
``core_clk`` pin, each with the top's derated arrival range of the corner
as early and late source latency (see Scan). The trees are described in
*Zokor-OMX specification*, section Clocks and clock trees.

The lane's timing views carry the arcs of its ``scan_clk`` pin for
``scan_shift`` and ``scan_capture``. In ``func`` the top's constraints hold ``scan_clk`` at 0 by
case analysis, so that no clock reaches the lanes' ``scan_clk`` pins there.
The chip must hold ``scan_clk`` low whenever ``test_mode`` is 0, because
``func`` was signed off on that condition.

Every port budget counts from the mean arrival of its clock at the
registers behind the port. The framer must therefore launch ``odu_ready``
and capture the ODU outputs on a clock balanced to the mean ``core_clk``
arrival below, and the SerDes of lane N must launch ``rx_dataN`` on a clock
balanced to the mean ``rx_clkN`` arrival at the lane's registers. Arrivals
are counted from the top's clock pin, or from the lane's ``rx_clk`` pin for
the rx clocks.

============================================  ===============  ======  ===============  ==================
figure (run ``release_1_5``)                  SS               TT      FF               report
============================================  ===============  ======  ===============  ==================
``core_clk`` mean arrival at the top's        424.7 ps         317.6   257.1 ps         sign-off of ``omx``
port registers
``core_clk`` latest arrival at a register or  488.5 ps         359.0   286.3 ps         clock report
SRAM pin, top and lanes
``core_clk`` skew, top and lanes              57.7 ps          38.6    28.3 ps          clock report
``scan_clk`` mean arrival at the top's port   435.8 ps         325.2   263.1 ps         sign-off of ``omx``
registers
``rx_clkN`` mean arrival at the lane's        198.5 ps         145.1   114.4 ps         sign-off of
registers, from the lane pin                                                            ``omx_lane``
``rx_clkN`` latest arrival from the lane pin  220.2 to 221.3   160.5   126.2 to 126.6   clock report
                                              ps               to      ps
                                                               161.1
============================================  ===============  ======  ===============  ==================

In release 1.4 the first four figures were 422.7, 485.2, 66.8 and 433.3 ps
at SS, in release 1.2.1 424.5, 468.4, 43.0 and 436.0 ps, in release 1.2
463.7, 551.3, 83.3 and 475.4 ps, and in release 1.1.3 414.6, 460.4, 38.6
and 425.5 ps. Release 1.2 gated clocks at the top, and release 1.2.1 copies
each register gate at its flops and uses the copies as leaves of the tree,
balances every leaf and each SRAM clock pin to the mean arrival of the
top's registers, and builds the top's tree with no skew on purpose
(*Zokor-OMX specification*, sections Core tree and Gate copies). Release
1.4 drives each lane's ``core_clk`` pin from a buffer of its own and keeps
distant SRAM gates off a shared feed, which brought the SRAM pins and the
lanes later than before and the skew to 66.8 ps (run record
``release_1_4``). Release 1.5 lets the SRAM gates choose their feeds in
order of how few feeds can bring the macro within 15 ps of the registers'
mean, sizes each lane's pin buffer with its leaf, and sizes each lane's
``scan_clk`` branch driver in the ECO round (run record ``release_1_5``).
The buffer at each lane's ``core_clk`` pin and the leaf behind it are set
so that the lane's registers take the clock with the top's. Every pin of
the top's tree keeps the flow's clock-path slew limit of 58.5 ps (54.5 ps
at SS). The lanes' clock pins drive their port buffers with no root buffer
between. The ``scan_clk`` arrival at the top's registers lies close to
``core_clk``'s, because the lanes' ``scan_clk`` pins hang on a branch of
their own.

Between its ``rx_clkN`` pin and the lane's pin the top places a port
buffer and a clock buffer, the same for every lane. That path takes 32.1 to
34.6 ps late and 27.8 to 30.0 ps early at SS, 21.6 to 23.1 ps late and 18.8
to 20.2 ps early at TT, and 15.6 to 16.6 ps late and 13.6 to 14.5 ps early
at FF (clock report). The SerDes reference counted from the top pin is
therefore about 233 ps at SS, 168 ps at TT and 131 ps at FF, the path's
late delay and the lane's mean arrival.

Resets
======

Both resets are active low and asynchronous at the pins. They need no
timing budget outside the block, only the minimum length and the running
clocks given in *Interface of omx*, section Resets. Inside, one cycle of
local reset is enough (*Zokor-OMX specification*, section Reset lengths).

===============  ===========================================  ==================  ==============================================
reset            path inside                                  clocks that must    a reset of this domain alone
                                                              run
===============  ===========================================  ==================  ==============================================
``core_rst_n``   ``omx_reset_sync`` at the top, two flop      ``core_clk``, and   clears the core control flops and holds the
                 stages to every unit and lane, one more      each ``rx_clkN``    core side of every lane and, through the
                 stage in each lane                           for its handshake   handshakes, each elastic buffer's write side.
                                                                                  The receive paths keep their lock. The three
                                                                                  state memories are then swept for 256
                                                                                  ``core_clk`` cycles.
``rx_rst_nN``    ``omx_reset_sync`` in lane N, registered     ``rx_clkN`` and     resets lane N's receive path and, through the
                 once                                         ``core_clk``        handshake, its elastic buffer and deskew FIFO
                                                                                  on both sides. The deskew control reports an
                                                                                  error and flushes all four lanes, and the
                                                                                  output goes on with queued frames and idle
                                                                                  blocks.
===============  ===========================================  ==================  ==============================================

No order is required at power-up. The resets can be asserted and released
in any order. Each must be held for its minimum length with its clocks
running, so a lane reset is released only after that lane's recovered clock
has run for the minimum length. ``test_mode`` and ``scan_en`` must be 0
before any reset is released. A lane whose ``rx_clkN`` does not run yet
keeps its core side held until the clock starts, and after a core reset the
deskew control waits for it without reporting errors.

From the bounds of the specification, the four lanes are aligned again at
most about 8.3 us after a lane reset ends with valid data on the line (434
``rx_clk`` cycles to block lock, 2,048 blocks to marker lock, then 128 core
cycles and 1,024 blocks to alignment). This is a derived bound, not a
measurement.

Port timing
===========

The budgets of the top's ports in each mode, and their reference, are
given in *Interface of omx*, section Timing at the ports. The other port
constraints, and where each one is set, are listed below. The SDC files
named are in ``constraints/``.

=================================  =====================================  ====================================
constraint                         value                                  set in
=================================  =====================================  ====================================
drive of every input               ``BUFx2_ASAP7_75t_R``                  locked limits, ``omx_ports.sdc``
load of every output               4 fF                                   locked limits, ``omx_ports.sdc``
budgets of ``rx_dataN`` and the    as in the interface                    locked limits, ``omx_func.sdc``
ODU ports
budgets of the scan ports in       as in the interface                    top's sign-off configuration,
``func`` and of all ports in the                                          ``omx_func.sdc``,
test modes                                                                ``omx_scan_shift.sdc``,
                                                                          ``omx_scan_capture.sdc``
``core_rst_n`` to its              941 ps in ``func``, 10,000 ps in       ``omx_func.sdc``,
synchronizer                       ``scan_shift``, no hold check;         ``omx_scan_shift.sdc``,
                                   constant 1 in ``scan_capture``         ``omx_scan_capture.sdc``
``rx_rst_nN`` to the lane's        1204 ps in ``func``, 10,000 ps in      ``omx_func.sdc``,
synchronizer                       ``scan_shift``, no hold check;         ``omx_scan_shift.sdc``,
                                   constant 1 in ``scan_capture``         ``omx_scan_capture.sdc``
``test_mode`` and ``scan_en``      constant, 0 in ``func``, 1 in          ``omx_func.sdc``,
                                   ``scan_shift``, ``test_mode`` 1 and    ``omx_scan_shift.sdc``,
                                   ``scan_en`` 0 in ``scan_capture``      ``omx_scan_capture.sdc``
change of ``scan_en`` between      4000 ps after the ``scan_clk`` edge    ``omx_scan_enable_budget.tcl``,
shift and capture                  at the latest, not before it; timed    read by the flat report and the
                                   by the project's flat report           top's ECO round
on-chip variation                  5% early and late on cells and nets    ``omx_derate.sdc``
derate of the SRAM macros          10%, since their views are typical     ``omx_macro_derate.sdc``
                                   only
=================================  =====================================  ====================================

In the top's timing the lanes are hard macros, and the reference of
``rx_dataN`` is the lane's ``rx_clk`` pin. The lane's timing views count
``rx_clk`` from the mean arrival at its registers, so the budget still
counts from there. The lane's budgets, derived from those of the top,
are given in *Zokor-OMX specification*, section Lane port budgets.

Power
=====

============  ====================================  =========================================
level         grid                                  supply
============  ====================================  =========================================
``omx_lane``  rails on M1 and M2, straps on M5      ten M6 straps of each net are its supply
              (0.12 um) and M6 (0.288 um) at a      pins, which the top joins through M7 over
              5.4 um pitch                          the whole lane
``omx``       rails on M1 and M2, M5 straps at      flip-chip bumps on M9 (the assumed
              5.4 um and M7 straps at 10.8 um over  package)
              the logic, M5 straps of 0.312 um at
              2.16 um over the SRAMs, M8 straps of
              1.6 um and M9 straps of 2.0 um at
              7.2 um
============  ====================================  =========================================

The bump array alternates VDD and VSS on a 50 um grid, with 16 x 16 um
pads, in three rows at y = 41.84, 91.84 and 141.84 um. The north row lies
over the middle of the two regfiles, which draw the most current per area.
That gives 9 VDD and 9 VSS bumps over the die. Each bump is modelled as
eight feed points along every M9 strap of its net under its pad, 192
points for VDD and 144 for VSS, which the top's sign-off configuration
lists (``scripts/bump_sources.py``). A chip package must feed the grid at
least as well, or the drop below no longer holds.

The limit of 3% static drop per rail is shared between the levels, because
their drops add. The sign-off command solves the drop at the typical corner
at the power of the workload run, and reports it as 0.174% in the lane and
1.323% at the top of its 0.7 V supply.

==============================  =====================  =======================
level                           share of 3% at 0.63 V  static drop, worst rail
                                                       (``release_1_5``)
==============================  =====================  =======================
``omx_lane``                    0.5%, 3.2 mV           1.215 mV
``omx``                         2.5%, 15.8 mV          9.263 mV
both levels, worst cases added  3%, 18.9 mV            10.48 mV
==============================  =====================  =======================

The top's drop was 6.67 mV in release 1.2 and 13.220 mV in release 1.1.3.
The SRAM clock gates of release 1.2 took most of the macros' current
away. In release 1.2.1 the gate copies and the tree buffers above them
toggle in every cycle, and the worst point was a tree buffer beside banks
2 and 3 (8.68 mV on VSS). In release 1.4 the drop was 6.893 mV on VSS. In
release 1.5 the worst point is again a clock leaf buffer in the gap
between banks 2 and 3, at 9.263 mV on VDD. The top's grid is that of
release 1.1.3.

The SRAM read powers used for IR are the estimates of the requirements,
3.0 mW for each 256 x 128 bank, 1.5 mW for each 128 x 64 regfile and
1.0 mW for the 256 x 32 calendar, 22 mW in all. The sign-off command adds
them to each macro's own Liberty power, so the macros carry more than the
stated power in the drop analysis: in releases 1.2 and 1.2.1 3.45 to 3.47 mW a bank,
1.98 and 2.10 mW for the two regfiles and 1.31 mW for the calendar (6.02,
7.35 and 3.99 mW before the clock gates).

The top's power in the workload run (17.7 us of simulated traffic) is
43.52 mW, against 43.42 mW in release 1.4, 42.79 mW in release 1.2.1 and
77.52 mW in release 1.1.3, made up as follows:

==========================================  ===========  ===========  ===========  ===========  ===========
part (sign-off of ``omx``)                  1.1.3        1.2          1.2.1        1.4          1.5
==========================================  ===========  ===========  ===========  ===========  ===========
top cells                                   13.08 mW     6.46 mW      7.04 mW      7.55 mW      7.63 mW
nine SRAM macros, Liberty power             32.82 mW     4.12 mW      4.13 mW      4.12 mW      4.12 mW
SRAM estimates added                        22.00 mW     22.00 mW     22.00 mW     22.00 mW     22.00 mW
four lanes (sign-off of ``omx_lane``)       9.62 mW      9.62 mW      9.62 mW      9.74 mW      9.78 mW
total                                       77.52 mW     42.21 mW     42.79 mW     43.42 mW     43.52 mW
==========================================  ===========  ===========  ===========  ===========  ===========

The clock gates of release 1.2 clock each SRAM pin only in the cycles in
which its macro is accessed, and each gated register group only when it
loads. The macros' views charge their clock energy at every clocked edge
whatever the enables, and a compiled SRAM draws less when deselected, so
the saving on the macros is an estimate and an upper bound, and every
macro figure rests on typical-only views. Without the added estimates the
figure is 21.52 mW. The block's own sign-off configuration sets a goal of
at most 60.0 mW on this figure.

Scan
====

The block has 12 scan chains, shifted in parallel at 100 MHz on
``scan_clk``. Chains 0 to 7 are the two chains of each lane, and chains 8
to 11 are the top's. Each chain runs from ``scan_in[k]`` to
``scan_out[k]``.

=============  ============================  ==========  ========================
chain ``k``    flops                         length      shift at 100 MHz
=============  ============================  ==========  ========================
2N             lane N, ``rx_clk`` domain     1,085       10.85 us
2N + 1         lane N, ``core_clk`` domain   1,937       19.37 us
8              top, ``core_clk`` domain      1,375       13.75 us
9              top, ``core_clk`` domain      1,375       13.75 us
10             top, ``core_clk`` domain      1,375       13.75 us
11             top, ``core_clk`` domain      1,372       13.72 us
=============  ============================  ==========  ========================

A full load or unload therefore takes 1,937 shift cycles, 19.37 us. The
chains hold 17,585 scan flops, which are every register except the two
flops of each reset synchronizer. Each scan flop passes its scan input to
an inverted output, so bits are inverted at every flop along a chain. The
chain order is written by the scan stitch to ``reports/scan_chains.txt`` in
each level's build folder (``make scan-chains`` prints the top's). Each of
the top's chains enters and leaves each gated register group once
(*Zokor-OMX specification*, section Scan order). The chain lengths come
from that report in the run ``release_1_5``, where the project's scan shift
and capture simulations passed on both levels' final netlists.

=================  ===============  ============  ===========================================
state              ``test_mode``    ``scan_en``   behaviour
=================  ===============  ============  ===========================================
functional         0                0             line clocks and ``core_clk``
shift              1                1             every flop on ``scan_clk``, through the
                                                  core root mux and each lane's rx mux, takes
                                                  its scan input, and every clock gate is
                                                  open. The reset synchronizers are bypassed.
capture            1                0             one ``scan_clk`` pulse. Every flop takes its
                                                  functional input, the clock gates follow
                                                  their functional enables, and each SRAM
                                                  reads or writes on ``scan_clk`` where its
                                                  gate's enable is high
=================  ===============  ============  ===========================================

Release 1.0 signed off shift only (mode ``scan_shift``). Release 1.1 added
capture (mode ``scan_capture``), specified in *Zokor-OMX specification*,
section Test modes.

Capture
-------

A pattern is a load, one capture pulse and an unload, which overlaps the
next load. The pins stand as follows through the whole pattern:

==================================  ==========================================================
pin                                 state
==================================  ==========================================================
``test_mode``                       1 from before the first load to after the last unload
``core_clk``, ``rx_clk0`` to        held low
``rx_clk3``
``core_rst_n``, ``rx_rst_n0`` to    held high (inactive)
``rx_rst_n3``
``scan_en``                         1 for the shift pulses of the load and the unload, 0 for
                                    the capture pulse
``scan_clk``                        1,937 shift pulses, one capture pulse, 1,937 shift pulses;
                                    at least 10 ns between rising edges, and the data taken at
                                    the rising edge
``scan_in``, ``odu_ready``,         driven by the tester within the test-mode port budget,
``rx_data0`` to ``rx_data3``        4000 ps after a ``scan_clk`` edge at the latest; held
                                    through each pulse until at least 1000 ps after the mean
                                    arrival of ``scan_clk`` at the registers (``scan_in``
                                    through the capture pulse only)
``scan_out``, ODU outputs           compared by the tester; valid 4000 ps after the edge
==================================  ==========================================================

``scan_en`` falls after the last shift edge of the load and rises after the
capture edge, within the same 4000 ps budget as the other signal ports. The
constraints of every mode hold ``scan_en`` constant, so the sign-off does
not time its change; the flat report times it from the port to every SE
pin of both levels, scan flops and clock gates. In the run
``release_1_5`` it met this budget with 3264.7 ps of setup margin at SS
and 37.0 ps of hold margin at FF, to all 18,130 SE pins.

The reset synchronizers are bypassed by ``test_mode``, so each reset pin
feeds one scan flop of its domain: ``core_reset_trunk`` at the top and
``rx_reset`` in each lane. With the pins held inactive these flops capture
the inactive level, whatever was loaded into them. The two flops of each
synchronizer are not on a chain. The SRAMs are written during shift and
capture whenever the loaded state enables a write, so their contents after
a scan test are unknown. A core reset after the test runs the
initialization sweep, which writes ``u_queue_state``, ``u_credit`` and
``u_calendar`` again (*Zokor-OMX specification*, section Domains); the
frame buffer needs no initial contents. The block has no memory self-test.

Clock balance in capture
~~~~~~~~~~~~~~~~~~~~~~~~

In capture each lane takes ``scan_clk`` on two pins: its core registers
through the top's root mux and core trunk at the lane's ``core_clk`` pin,
its rx registers through the top's ``scan_clk`` branch at the lane's
``scan_clk`` pin. The top builds that branch as a tree of its own, grown per
lane so that the lane's two trees reach their registers together
(*Zokor-OMX specification*, section Capture clock balance). The lane was
signed off against the arrival range below at each pin, and the top's
clock report checks the real arrivals against it and the difference of the
two mean register arrivals against the balance window. Figures from the
capture clock report of the run ``release_1_5``, derated early to late, counted
from the ``scan_clk`` port:

========  ========  ====================  ====================  ================
corner    lane      ``core_clk`` pin      ``scan_clk`` pin      rx minus core
========  ========  ====================  ====================  ================
SS        budget    214.5 to 277.5 ps     224.5 to 290.5 ps     within 15 ps
          0         229.2 to 267.9 ps     230.1 to 266.9 ps     -5.7 ps
          1         229.3 to 268.0 ps     237.5 to 274.3 ps     +0.4 ps
          2         227.8 to 265.1 ps     226.6 to 262.0 ps     -10.1 ps
          3         226.1 to 263.6 ps     233.7 to 271.5 ps     +1.7 ps
TT        budget    162 to 210 ps         167 to 217 ps         within 12 ps
          0         173.4 to 201.9 ps     176.6 to 203.3 ps     +3.8 ps
          1         173.4 to 202.0 ps     180.5 to 207.0 ps     +6.6 ps
          2         169.7 to 196.7 ps     170.6 to 196.0 ps     -0.1 ps
          3         169.2 to 196.7 ps     172.4 to 199.0 ps     +3.9 ps
FF        budget    132.5 to 170.5 ps     131.5 to 172.5 ps     within 10 ps
          0         142.4 to 165.0 ps     145.4 to 166.3 ps     +7.0 ps
          1         142.4 to 164.9 ps     147.3 to 168.0 ps     +8.1 ps
          2         137.6 to 158.6 ps     138.0 to 157.6 ps     +3.4 ps
          3         137.8 to 159.4 ps     136.8 to 156.8 ps     +2.9 ps
========  ========  ====================  ====================  ================

Every lane pin keeps at least 2.1 ps of room at both ends of its range at
SS, 3.6 ps at TT and 4.5 ps at FF, and the largest balance is lane 2's
-10.1 ps at SS, inside the window of 15 ps. The lane closes its crossings in
capture with the launch at the earliest arrival of one pin and the
capture at the latest of the other, so a chip that clocks these pins
anywhere within the budget keeps the lane's capture timing. Since a lane's
two ranges hold a fixed offset, a chip must also keep the spans across
the lanes that the clock report checks: the latest ``scan_clk`` pin less
the earliest ``core_clk`` pin at most 72 ps at SS and 36 ps at FF, the
reverse at most 49 and 35 ps. The ranges were moved with release 1.4 by 16,
14.5 and 12 ps at SS, TT and FF, with their widths and the offset between
the pins kept, because each lane's ``core_clk`` pin then got a buffer of
its own. The lane's views are the same under the moved ranges. Release 1.5
moved them again by -3, -2.5 and -3 ps at SS, TT and FF to centre them on
the lanes' pins, with the widths and the offset kept.
The lane's Gray pointers take their capture pads on a path that only
``test_mode`` selects (*Zokor-OMX specification*, section Capture clock
balance), so the pads do not lie on their functional path.

Registers fed by an SRAM
~~~~~~~~~~~~~~~~~~~~~~~~

A register whose captured value depends on an SRAM output, through logic
or through a clock gate's enable, captures a value that the tester cannot
predict, since the memory contents are unknown (see above). The test
program must mask these bits at unload. The hand-off set lists each of them
with its macro (``omx_capture_macro_dependent.txt``), and the chain report
of each level gives the bit's chain and position. The lanes have no such
register.

==============================================  =============================================
macro                                           flops whose capture depends on its output
==============================================  =============================================
``u_frame_buffer.u_bank0.u_macro`` to           128 each, the read data register
``u_frame_buffer.u_bank5.u_macro``              ``u_frame_buffer.fb_read_data``
``u_queue.u_interleaver.u_calendar.u_macro``    27
``u_queue.u_interleaver.u_credit.u_macro``      305
``u_queue.u_queue_state.u_macro``               1,313
all nine, each flop counted once                1,772
==============================================  =============================================

A flop can depend on several macros, so the rows add up to more than the
last. The largest groups are ``u_queue.next_slot`` (896 bits),
``u_frame_buffer.fb_read_data`` (768) and the queue manager's and the
interleaver's per-client bitmaps (128 bits each).

Every other scan flop of both levels captures a value that follows from the
loaded state and the input pins alone. The project's capture simulation
compares all of them, and these as well where the macro outputs were known
to the simulation, with the RTL's next state (*Verification*,
section Scan capture).

Sign-off coverage
=================

The sign-off command judges each level by its configuration
(``signoff/omx_lane.toml``, ``signoff/omx.toml``) over the locked limits.
The lane is signed off first, and the top's run reads the lane's report,
its power and its routed views. Release 1.3's top was signed off by the
ECO's configuration, ``signoff/omx_eco.toml``, which adds a frozen check;
from release 1.4 ``signoff/omx.toml`` signs off the top again.

==============================  ==========================================  ==========================================
check                           ``omx_lane``                                ``omx``
==============================  ==========================================  ==========================================
verdict (``release_1_5``)       SIGNOFF PASS                                SIGNOFF PASS
testbench, coverage, mutants,   on RTL, synthesized and final netlists      on RTL, synthesized and final netlists
gate simulation
equivalence with the RTL        with ``scan_en`` at 0, scan outputs not     with ``scan_en`` at 0, scan outputs not
                                compared                                    compared
clock-domain crossings          structure only, in ``func`` and             crossings inside the lanes not seen, in
                                ``scan_capture``; ``scan_shift`` not        ``func`` and ``scan_capture``;
                                searched                                    ``scan_shift`` not searched
setup and hold                  the three modes at SS, TT and FF,           the lanes timed by their views: the
                                extracted, 5% OCV; in ``scan_capture``      functional arcs, and in the test modes
                                under the top's arrival range on both       the arcs of the lane's ``scan_clk``
                                capture clocks                              pin. Paths inside a lane are not timed.
                                                                            ``scan_en`` is constant in every mode
SRAM timing and power           none in the lane                            typical-only views, derated 10%
DRC                             13,106 markers in 13 rules that stock       75,345 markers in 18 rules that stock
                                blocks break too are not judged             blocks break too are not judged. The deck
                                                                            ran on 106 of 527 windows, and the SRAMs
                                                                            are black boxes
LVS                             metal and vias traced to the cells' pins,   the same, with the lanes traced to their
                                no device extracted (no ASAP7 deck)         pins and the SRAMs taken as their LEF pins
antennas                        not judged (the kit has no rules)           not judged (the kit has no rules)
static IR drop                  the lane's drop                             the top's drop, with each lane's power
                                                                            from the lane's run
placement, grid, routing,       checked (fanout is limited by neither       checked (fanout is limited by neither
slew and capacitance, port      Liberty nor the SDC)                        Liberty nor the SDC)
budgets and port skew
==============================  ==========================================  ==========================================

The project's reports cover the boundary between the levels, which the
top's run sees only through the lane views. They run on the final layouts
of both levels together (``make layout-reports``).

=============================================  ================================  =========  ======
report (``release_1_5``)                       figure                            limit      result
=============================================  ================================  =========  ======
flat timing over top and lanes, ``func``       setup +39.2 ps at SS, hold        0          pass
                                               +10.9 ps at FF
flat timing over top and lanes,                setup +80.7 ps at SS, hold        0          pass
``scan_shift``                                 +33.2 ps at SS, +10.9 ps at FF
flat timing over top and lanes,                setup +5414.9 ps at SS, hold      0          pass
``scan_capture``                               +33.2 ps at SS, +10.9 ps at FF;
                                               7,768 of 7,768 crossing ends
                                               with a hold check
enables of the 545 clock gates, every mode,    setup +71.6 ps (``func``, SS),    0          pass
SS, TT and FF                                  hold +69.6 ps (FF)
``scan_en`` to 18,130 SE pins under its        setup +3264.7 ps at SS, hold      0          pass
budget, ``scan_capture``                       +114.0 ps at SS, +37.0 ps at FF
capture clock balance, rx minus core           -10.1 to +1.7 ps at SS, -0.1 to   15, 12,    pass
registers, worst lane                          +6.6 ps at TT, +2.9 to +8.1 ps    10 ps
                                               at FF
capture clock pins against the budget          all 8 pins at 3 corners within,   budget     pass
                                               2.1 ps of room or more
Gray-bus spread, worst of 8 buses, SS          102.9 ps (release 1.4: 103.5,     250 ps     pass
                                               release 1.2.1: 98.4, release
                                               1.0: 101.1)
scan capture simulation, bits compared         36,264 lane, 211,020 top, no      all        pass
                                               mismatch, none left out
=============================================  ================================  =========  ======

The clock figures of these reports are in the section Clocks. In the same
run the SLVT share was 0.7% of the cells of both levels (limit 32%), and
the four-state check on the final netlists, with every clock gate watched,
the latency harness and the scan shift simulation passed. The scan capture
simulation stopped there on both levels before any pattern ran, because
it could not map 111 flops of the lane and 1,776 of the top to RTL
registers. Synthesis now infers synchronous resets behind the reset
synchronizer's bypass, which is built from cells, and the script did not
take the names of those flops. The script was mended to take them and run
again on the same build, which gave the figures above.

Open items
==========

No sign-off item is pending after the run ``release_1_5`` (the pending
list ``signoff/pending`` is absent). These items remain open outside the
sign-off checks.

====================================  ==================================================================
item                                  state
====================================  ==================================================================
planned size                          61,585 routed cells against the 102,000 of the requirements. The
                                      corrected size is given in *Zokor-OMX specification*, section
                                      Planned size
memory test                           the block has no memory self-test; the SRAM contents are unknown
                                      after a scan test, and a core reset rewrites the state memories
====================================  ==================================================================
