===========
Release 1.2
===========

Release 1.2 is commit ``d4f95a8``. It is release 1.1.3 with the clocks
gated at the top: each of the eleven SRAM clock pins behind a gate on its
access enable, and 43 register groups behind gates of their own, 54 gates
with 4,460 register clock pins behind them in the final netlist. The
function, the latency and the throughput are those of release 1.1.3, and
the lane is release 1.1.3's layout. The top draws 42.206 mW at TT on the
workload against 77.518 mW, and meets the power goal of 60.0 mW of its
sign-off configuration. The reason for the change is the power breakdown
of release 1.1.3 (run record ``power_breakdown_1_1_3``), the plan is in
*Zokor-OMX specification*, section Clock gates, and the review row is P1.

A fresh clone of ``bf4e32d`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record`` whole; the figures that it recorded in
``runs/signoff.csv`` were committed as ``d4f95a8``, the clone was brought to
that commit (only that file changed), ``signoff run signoff/NAME.toml
--release`` judged each level on that build, and ``make handoff`` built
the hand-off set from it. Both levels give SIGNOFF PASS in ``func``,
``scan_shift`` and ``scan_capture`` under the release bars, and every
project report passes.

A first closing run from a fresh clone of ``fcf486e`` gave the same
layouts and SIGNOFF PASS at both levels, but the clock report stopped on
the half-picosecond capture ranges at TT (``expected integer but got
"173.5"``). The report now prints the ranges as given, and the flat report
runs at TT as well (``bf4e32d``). The final DEF files of the two runs are
the same to the byte, and so are their sign-off figures.

Verdicts
========

::

  signoff run signoff/omx_lane.toml --release -D build=build -j 8
  PASS  slack        51 of 51 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS omx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  signoff run signoff/omx.toml --release -D build=build -j 8
  PASS  slack        60 of 60 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS omx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's goals are the three of its limits file and the power goal of
its own configuration, 42.21 mW against at most 60.0 mW.

=====================================  ===============  ===============  =================
figure                                 ``omx_lane``     ``omx``          release 1.1.3
=====================================  ===============  ===============  =================
setup slack, worst of modes, corners   +93.8 ps         +55.5 ps         +93.8 / +44.7 ps
hold slack, worst of modes, corners    +10.1 ps         +14.1 ps         +10.1 / +14.1 ps
static IR drop, worst rail             0.150%           0.953%           0.150 / 1.889%
power, workload at TT                  2.406 mW         42.206 mW        2.406 / 77.518 mW
placed cells                           8,180            32,016           8,180 / 30,111
router violations, DRC violations      0, 0             0, 0             0, 0
line / branch coverage                 100% / 100%      99.5% / 99.2%    the same
mutants caught, all / control          26 of 30 / 18    27 of 30 / 18    26 and 28 of 30 /
                                       of 20            of 20            18 of 20 each
=====================================  ===============  ===============  =================

The top has 1,905 more placed cells: 4,005 more hold buffers (below)
against the load multiplexers that the gates replaced. Its mutant sample
changed with the RTL. It holds the survivors of release 1.1.3 and one new
one in the sample over all modules, the calendar position bit 4 stuck at
0, which the locked bench cannot catch (*Verification*, section Coverage
and mutants).

Capture hold slack per corner, from the sign-off reports: the lane
+33.7 ps at SS, +20.7 ps at TT and +10.1 ps at FF, as in release 1.1.3;
the top +37.1, +22.4 and +14.1 ps (release 1.1.3: +38.5, +23.7 and
+14.1 ps). The top's drop is 6.67 mV on VDD and 6.30 mV on VSS (release
1.1.3: 8.34 mV and 13.220 mV), both at the same cell in the channel beside
the banks (110.9, 86.7 um), since the macros now draw about an eighth of
their former clock current. The lane's is 1.047 mV, as before.

Power
=====

From the sign-off power runs of both releases (``power/instances.tsv``),
at TT on the workload of the locked bench, seed 1, 17.7 us. The group and
unit sums follow the run record ``power_breakdown_1_1_3``.

==========================================  ===========  ===========
part                                        1.1.3 (mW)   1.2 (mW)
==========================================  ===========  ===========
clock network, with the clock gates         3.353        1.520
registers                                   7.372        2.432
combinational logic, hold buffers included  2.349        2.506
SRAM macros, Liberty views                  32.819       4.123
SRAM estimates of the limits file           22.000       22.000
four lanes                                  9.624        9.624
total (sign-off ``power_mw``)               77.518       42.206
==========================================  ===========  ===========

The macros' Liberty power fell by 28.7 mW. Each clock pin now toggles in
the cycles in which its gate opens: 11.0% of the cycles for each bank
(0.316 mW of clock energy each, against 2.863 mW), 6.2% for the calendar,
16.6% for the credit regfile's two pins together and 12.4% for the queue
state's, which matches the access rates of the breakdown (the credit write
gate also opens on ageing steps that write nothing). This share of the
saving rests on the macros' typical-only views, whose clock energy has no
enable condition; a compiled SRAM draws less when deselected, so it is an
estimate and an upper bound. The registers fell by 4.94 mW and the clock
network by 1.83 mW: 4,460 of the top's flops are clocked only when their
group loads, and the leaves behind a closed gate do not toggle. The
combinational part grew by 0.16 mW, the hold buffers that the gated tree
needs (below) against the feedback multiplexers that the gates replaced.
The 22.0 mW of estimates and the lanes are unchanged.

By unit (registers and macros of each unit; the clock network, the logic
with generated names and the buffers are not split by unit):

==========================  ===========  ===========
unit                        1.1.3 (mW)   1.2 (mW)
==========================  ===========  ===========
``u_frame_buffer`` banks    18.131       2.731
``u_queue.u_interleaver``   9.907        1.048
``u_queue.u_queue_state``   5.849        0.483
``u_queue``                 1.975        0.318
``u_builder``               1.163        0.460
``u_frame_buffer``          1.015        0.415
``u_config``                0.901        0.025
``u_deskew``                0.703        0.612
``u_delineator``            0.531        0.447
==========================  ===========  ===========

Clock gates
===========

The top has 54 gates: eleven on the SRAM clock pins and 43 on register
groups of 8 to 896 bits, 4,483 bits in the RTL, which synthesis keeps as
4,460 flops (*Zokor-OMX specification*, section Clock gates, lists each
group with its enable and active share). With the lanes' gates the design
has 198. The flat report times every gate's enable in each mode and
corner:

============  ======  ==================================  ======================================
mode          corner  setup (worst gate)                  hold (worst gate)
============  ======  ==================================  ======================================
func          SS      +54.2 ps, bank 4                    +146.7 ps, interleaver choice
func          TT      +214.4 ps, lane 1 FIFO entry 6      +96.8 ps, interleaver choice
func          FF      +278.5 ps, lane 0 FIFO entry 9      +66.8 ps, credit write gate
scan_shift    SS      +106.2 ps, lane 2 FIFO entry 6      +146.7 ps, interleaver choice
scan_shift    TT      +214.4 ps, lane 1 FIFO entry 6      +96.8 ps, interleaver choice
scan_shift    FF      +278.5 ps, lane 0 FIFO entry 9      +66.8 ps, credit write gate
scan_capture  SS      +9113.2 ps, bank 4                  +146.7 ps, interleaver choice
scan_capture  TT      +9357.1 ps, queue state write gate  +96.8 ps, interleaver choice
scan_capture  FF      +9442.8 ps, queue state write gate  +66.8 ps, credit write gate
============  ======  ==================================  ======================================

The worst enable is bank 4's in ``func`` at SS, from the skid FIFO's head
pointer (``u_frame_buffer.skid_head[0]``) through the bank's write and
read select to the gate's ENA, 1220.9 ps against a required 1275.1 ps
with the gate's setup of 56.0 ps. In shift the lanes' FIFO gates come
worst, since ``scan_en`` holds every top gate open and their enables
have no check there. Each report holds the full path (``reports/
flat_MODE_CORNER.txt`` of the top's build folder).

Clock trees
===========

==========================================  ==============  ==============  ==============  ==========
figure (clock report)                       SS              TT              FF              release
                                                                                            1.1.3, SS
==========================================  ==============  ==============  ==============  ==========
core skew, top and lanes, every register    83.3 ps         64.2 ps         55.9 ps         38.6 ps
and SRAM pin
core insertion from the port                551.3 ps        404.5 ps        321.3 ps        460.4 ps
SRAM clock pins, arrival                    491.0 to        360.1 to        285.3 to        425.7 to
                                            551.3 ps        404.5 ps        321.3 ps        446.7 ps
SRAM clock pins, edge                       22.9 to         16.6 to         13.4 to         22.8 to
                                            36.3 ps         25.0 ps         19.1 ps         37.1 ps
rx skew, each lane                          10.3 ps         7.4 ps          6.1 ps          10.3 ps
rx insertion from the lane pin              215.8 to        154.8 to        120.6 to        215.8 to
                                            217.5 ps        155.8 ps        121.3 ps        217.0 ps
==========================================  ==============  ==============  ==============  ==========

The core tree is deeper, and its skew and insertion are worse than release
1.1.3's, within their limits of 100 and 595 ps. A gate is a sink of the
tree that the builder must reach early enough for the subtree behind it,
and the builder delays the free leaves to match the gated ones (trial B
below). Each SRAM pin takes its clock with the registers of the nearest
free leaf, and near the regfiles those come latest, so the queue state's
pins set the insertion (551.3 ps), and the skew runs from a register of
the queue manager on an early free leaf (``u_queue.writing_word[2]``) to
them. The lanes alone keep 12.4 ps each. The SRAM pins keep the edges of release 1.1.3.

Test modes
==========

The flat report in ``scan_capture`` times ``scan_en`` to all 17,724 SE
pins of both levels, the 54 new gates among them: setup +3398.3 ps at SS,
hold +99.4 ps at SS and +30.2 ps at FF (release 1.1.3: 17,670 pins,
+2792.8, +158.7 and +56.6 ps). All 7,768 crossing ends keep a hold check.
The lanes' capture clocks stay inside the moved ranges:

========  =========================  =========================  ====================
corner    ``core_clk`` pins          ``scan_clk`` pins          rx minus core, lanes
                                                                0 to 3
========  =========================  =========================  ====================
SS        238.8 to 283.5 ps          254.6 to 303.0 ps          +2.8, +3.4, +3.7,
          (233 to 296)               (243 to 309)               -3.0 ps (15)
TT        176.5 to 211.4 ps          185.5 to 225.5 ps          +7.3, +7.1, +6.8,
          (173.5 to 221.5)           (178.5 to 228.5)           -4.1 ps (12)
FF        141.4 to 170.0 ps          145.5 to 180.7 ps          +9.0, +8.2, +7.6,
          (141 to 179)               (140 to 181)               -5.0 ps (10)
========  =========================  =========================  ====================

In release 1.1.3 the balance was +0.7, 0.0, -13.7 and -8.0 ps at SS, +3.4,
+2.9, -6.9 and -7.3 ps at TT and +3.6, +3.3, -4.3 and -7.8 ps at FF. The
capture simulation compared 36,264 bits of the lane and 210,312 of the top
with no mismatch. On the top, 1,313 flops depend on the queue state's
output, 305 on the credit regfile's, 128 on each bank's and 27 on the
calendar's, none of them through a gate's enable. The scan shift
simulation passed every chain of both levels with every gate open at each
shift edge, and the four-state reset check watched all 198 gates on the
final netlists with no enable unknown.

Project reports
===============

``make signoff`` ran the project's reports on the release build, and
each passed:

==========================  ================================================================
report                      figure
==========================  ================================================================
flat timing, ``func``       setup +48.9 ps at SS (release 1.1.3: +37.0), hold +11.1 ps at
                            FF (+11.1)
flat timing, shift and      shift setup +89.5 ps, hold +11.1 ps; capture hold +35.0 ps at
capture                     SS and +11.1 ps at FF (+35.0 and +11.1)
Gray-bus spread             100.4 ps worst of 8 buses at SS (98.2 ps), limit 250 ps
SLVT share                  lane 0.2%, top 1.2%, whole 0.7% (0.2, 0.6 and 0.4%)
pin order                   123 lane pins and 296 top pins in the order of the pin files
scan shift, capture         both levels pass, bits as above
four-state reset check      RTL and netlists, 8 runs each, 198 gates watched
latency                     8 cycles from selection to first word, two-cycle loop
==========================  ================================================================

Worst paths
===========

From ``scripts/worst_paths.py`` on the sign-off reports of the release
runs. ``scan_shift`` gives the same paths as ``scan_capture`` at the top
and as ``func`` in the lane, with its own clock names, and the lane's paths
are release 1.1.3's.

``omx_lane``:

============  ======  =====  ==============================================  ==============================================  =============  ========
mode          corner  check  start                                           end                                             group          slack
============  ======  =====  ==============================================  ==============================================  =============  ========
func          SS      setup  ``u_elastic_buffer.g_entry[1].value[66]``       ``u_deskew_fifo.count[4]``                      path delay     +93.8
func          SS      hold   ``u_deskew_fifo.count[2]``                      ``u_deskew_fifo.g_entry[4].value[45]``          core_clk       +33.7
func          TT      setup  ``u_elastic_buffer.g_entry[1].value[66]``       ``u_deskew_fifo.half_full``                     path delay     +198.4
func          TT      hold   ``u_deskew_fifo.g_entry[6].value[1]``           ``u_deskew_fifo.g_entry[8].value[1]``           core_clk       +20.7
func          FF      setup  ``u_elastic_buffer.g_entry[1].value[66]``       ``u_deskew_fifo.count[4]``                      path delay     +252.3
func          FF      hold   ``u_deskew_fifo.g_entry[22].value[36]``         ``u_deskew_fifo.write_index[0]``                core_clk       +10.1
scan_capture  SS      setup  ``core_reset``                                  ``core_reset_q``                                scan_clk_core  +5636.0
scan_capture  SS      hold   ``u_deskew_fifo.count[2]``                      ``u_deskew_fifo.g_entry[4].value[45]``          scan_clk_core  +33.7
scan_capture  TT      setup  ``core_reset``                                  ``core_reset_q``                                scan_clk_core  +5746.5
scan_capture  TT      hold   ``u_deskew_fifo.g_entry[6].value[1]``           ``u_deskew_fifo.g_entry[8].value[1]``           scan_clk_core  +20.7
scan_capture  FF      setup  ``core_reset``                                  ``core_reset_q``                                scan_clk_core  +5804.4
scan_capture  FF      hold   ``u_deskew_fifo.g_entry[22].value[36]``         ``u_deskew_fifo.write_index[0]``                scan_clk_core  +10.1
============  ======  =====  ==============================================  ==============================================  =============  ========

``omx``:

============  ======  =====  ==============================================  ==============================================  =============  ========
mode          corner  check  start                                           end                                             group          slack
============  ======  =====  ==============================================  ==============================================  =============  ========
func          SS      setup  ``odu_ready``                                   ``u_builder.next_local``                        core_clk       +55.5
func          SS      hold   ``u_queue.u_interleaver.last_open[4]``          ``u_queue.u_interleaver.last_open[3]``          core_clk       +37.1
func          TT      setup  ``odu_ready``                                   ``u_builder.odu_data[13]``                      core_clk       +164.5
func          TT      hold   ``u_queue.u_interleaver.last_open[4]``          ``u_queue.u_interleaver.last_open[3]``          core_clk       +22.4
func          FF      setup  ``odu_ready``                                   ``u_builder.odu_data[13]``                      core_clk       +220.6
func          FF      hold   ``u_queue.u_interleaver.last_open[4]``          ``u_queue.u_interleaver.last_open[3]``          core_clk       +14.1
scan_capture  SS      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5381.5
scan_capture  SS      hold   ``u_queue.u_interleaver.last_open[4]``          ``u_queue.u_interleaver.last_open[3]``          scan_clk       +37.1
scan_capture  TT      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5569.4
scan_capture  TT      hold   ``u_queue.u_interleaver.last_open[4]``          ``u_queue.u_interleaver.last_open[3]``          scan_clk       +22.4
scan_capture  FF      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5678.4
scan_capture  FF      hold   ``u_queue.u_interleaver.last_open[4]``          ``u_queue.u_interleaver.last_open[3]``          scan_clk       +14.1
============  ======  =====  ==============================================  ==============================================  =============  ========

Hand-off
========

``make handoff`` wrote 30 files into ``build/handoff/`` from the clone
at ``d4f95a8``, with no uncommitted change. Its manifest names the commit as
``d4f95a84f13faf67d11f951c7b6826f3985bd8ab`` and every row names the
level's release run as ``PASS ... on this layout``.

==========================================  ==========  ======================================  ================  =============
file                                        level       view                                    corner or mode    bytes
==========================================  ==========  ======================================  ================  =============
``omx_lane/omx_lane.gds``                   omx_lane    GDS                                                       13,294,598
``omx_lane/omx_lane.v``                     omx_lane    netlist                                                   2,364,771
``omx_lane/omx_lane_ss.spef``               omx_lane    SPEF                                    SS                8,002,878
``omx_lane/omx_lane_tt.spef``               omx_lane    SPEF                                    TT                8,002,878
``omx_lane/omx_lane_ff.spef``               omx_lane    SPEF                                    FF                8,002,878
``omx_lane/omx_lane.lef``                   omx_lane    LEF abstract                                              20,261
``omx_lane/omx_lane_ss.lib``                omx_lane    Liberty                                 SS                481,406
``omx_lane/omx_lane_tt.lib``                omx_lane    Liberty                                 TT                500,470
``omx_lane/omx_lane_ff.lib``                omx_lane    Liberty                                 FF                501,106
``omx_lane/omx_lane_func.sdc``              omx_lane    SDC                                     func              401,942
``omx_lane/omx_lane_scan_shift.sdc``        omx_lane    SDC                                     scan_shift        402,012
``omx_lane/omx_lane_scan_capture_ss.sdc``   omx_lane    SDC                                     scan_capture      53,358
``omx_lane/omx_lane_scan_capture_tt.sdc``   omx_lane    SDC                                     scan_capture      53,358
``omx_lane/omx_lane_scan_capture_ff.sdc``   omx_lane    SDC                                     scan_capture      53,358
``omx_lane/omx_lane_pin_order.txt``         omx_lane    pin order                                                 8,306
``omx/omx.gds``                             omx         GDS                                                       101,384,892
``omx/omx.v``                               omx         netlist                                                   27,792,570
``omx/omx_ss.spef``                         omx         SPEF                                    SS                44,558,822
``omx/omx_tt.spef``                         omx         SPEF                                    TT                44,558,822
``omx/omx_ff.spef``                         omx         SPEF                                    FF                44,558,822
``omx/omx.lef``                             omx         LEF abstract                                              4,962,278
``omx/omx_ss.lib``                          omx         Liberty                                 SS                779,344
``omx/omx_tt.lib``                          omx         Liberty                                 TT                800,393
``omx/omx_ff.lib``                          omx         Liberty                                 FF                803,574
``omx/omx_func.sdc``                        omx         SDC                                     func              118,663
``omx/omx_scan_shift.sdc``                  omx         SDC                                     scan_shift        125,699
``omx/omx_scan_capture.sdc``                omx         SDC                                     scan_capture      125,559
``omx/omx_pin_order.txt``                   omx         pin order                                                 19,714
``omx/omx_gray_spread.txt``                 omx         Gray-bus spread                         SS, FF            2,428
``omx/omx_capture_macro_dependent.txt``     omx         capture registers fed by SRAM outputs   scan_capture      165,012
==========================================  ==========  ======================================  ================  =============

The three SPEF files of a level are one extraction, since the kit's rules
hold a single RC corner. The SRAM macros are empty cells in the top's GDS.
The lane's three capture SDC files differ only in the top's clock budget
of their corner. The lane's files differ from release 1.1.3's in the
moved capture ranges of its capture SDC files, in the names of four pairs
of hold buffers that traded names, and in the dates of the GDS headers.

Layout
======

.. image:: images/omx_release_1_2.png

.. image:: images/omx_lane_release_1_2.png

The top, with the four lanes along the south edge and the nine SRAM
macros above them, and the lane, which is release 1.1.3's layout.

Trials
======

Four trial builds led to the release, each from the lane of release 1.1.3
and the top's flow from synthesis, on four threads.

=====  ============================================  ===========  =========================================================
trial  design and flow                               reached      outcome
=====  ============================================  ===========  =========================================================
A      SRAM gates only, tree stage joining each      global       The macro pins came 470.1 to 497.9 ps against their
       gate one stage above its buffer               route        registers' 473.9 to 491.5 ps (SS, placed wires), and the
                                                                  global route ended clean.
B      SRAM and register gates (``92d487b``)         global       2 gcell edges over capacity in the top row of the strip
                                                     route        above the lanes (y 71.3 um, x 83 to 110 um, under bank
                                                                  2), the lanes' buses and a core trunk among their nets.
C      as B, strip density 25% instead of 30%        GDS          Clean global route and routing. The clock report failed 8
                                                                  capture-range figures (lane pins up to 26 ps late at SS),
                                                                  and the SRAM pins took ``BUFx4`` buffers with 63.5 to
                                                                  64.4 ps edges at SS. The top drew about 42.2 mW (sign-off
                                                                  power run).
D      as C, SRAM buffers from ``BUFx8`` up,         GDS          SRAM pin edges 22.9 to 36.3 ps, core skew 83.3 ps and
       capture ranges moved 34, 22 and 13 ps                      insertion 551.3 ps at SS; 2 FF capture figures still out
                                                                  of range by up to 2.7 ps. Flat ``func`` setup +48.9 ps,
                                                                  hold +11.1 ps; the flat report timed only 2 of the
                                                                  17,724 SE pins from ``scan_en``.
=====  ============================================  ===========  =========================================================

In trial B the tree builder made 525 clock buffers in 14 levels against
394 in 12 in release 1.1.3, with latencies of 267.6 to 497.4 ps against
233.1 to 437.1 ps (its own estimate). A gate is a sink of the tree whose
clock pin must be reached early enough for the subtree behind it, and the
builder delays the free leaves to match the gated ones, so every free leaf
comes later. The lanes' ``core_clk`` pins, balanced against the top's
registers, came later with them, past the capture ranges that the lane was
built under. Those ranges only shift the lane's two capture clocks
together with its port budgets, so they were moved by one amount per
corner, keeping their widths and the offset between the two pins; the lane
built under the first move (trial D) placed and routed the same cells in
the same places with views the same to the byte. The final move, 36, 23.5
and 16 ps, centres trial D's arrivals, which fill the FF ranges to within
0.3 ps because the four lanes' ``scan_clk`` pins lie 13 ps apart there.

The flat report's fault in trial D came from a change made for the gate
checks: its new procedure bounded the paths searched from ``scan_en`` by
the one port instead of by the SE pins (``cb7c670``).

What was not run or is worse
============================

Every limit is met. These figures of release 1.1.3 are not kept, all for
the deeper and wider core tree that the gates bring:

* The core skew (83.3 ps against 38.6 ps) and insertion (551.3 ps against
  460.4 ps) at SS, explained under Clock trees.
* The top's capture and functional hold at SS and TT (+37.1 and +22.4 ps
  against +38.5 and +23.7 ps), now on a scan path into
  ``u_queue.u_interleaver.last_open[3]``, whose clock arrives late.
* The ``scan_en`` hold margin (+99.4 ps at SS and +30.2 ps at FF against
  +158.7 and +56.6 ps), now at ``u_builder.odu_valid``. The budget counts
  from the mean register arrival, and the wider tree clocks that register
  later than the mean.
* The Gray-bus spread (100.4 ps against 98.2 ps), on the lanes' read
  pointers, whose launching registers take ``core_clk`` about 35 ps later,
  with the 5% derates acting on the longer paths.
* The top's SLVT share (370 cells, 1.2%, against 177 and 0.6%), which the
  repairs keep on paths that the later clocks shortened. The limit is 32%.
* The placed cells and the hold buffers, and the mutant count, explained
  under Verdicts.

* The hold buffers grew from 961 to 4,966 at the top, 1,858 of them on
  scan paths into SI pins (269 in release 1.1.3). A scan chain joins flops
  of gated and free leaves, which the deeper tree clocks up to 83 ps apart,
  and a shift path has no logic. They draw 0.464 mW at TT (0.118 mW in
  release 1.1.3), in the combinational figure above. Stitching the chains by clock arrival was not tried.
* The capture ranges at FF hold the lanes' arrivals with 0.3 ps to spare
  (``scan_clk`` pin of lane 0, 180.7 ps against 181 ps) and 0.4 ps on
  ``core_clk`` of lane 2. The layout is reproduced exactly from its inputs,
  but a change to the top's tree can put a lane out of range.
* The saving on the macros rests on views without enable conditions, and
  the lanes' groups that load at the gearbox's block rate were left
  ungated (specification, section Clock gates).
* The capture simulation has no delays, and the top's mutant sample now
  holds a survivor that the locked bench cannot be given a run for
  (*Verification*, section Coverage and mutants).
