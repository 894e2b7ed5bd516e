=============
Release 1.2.1
=============

Release 1.2.1 is commit ``1a380bf``. It is release 1.2 with the top's core
tree and scan order rebuilt after the clock gates. The RTL, the function,
the testbench and the constraints are release 1.2's, except the lanes'
capture ranges, which follow the top's tree. The lane is release 1.2's
layout, with four pairs of hold buffers that traded names. The cause of the change is the diagnosis of release 1.2's tree
and hold buffers (run record ``diagnosis_1_2``). The plan is in
*Zokor-OMX specification*, sections Core tree, Gate copies, Scan order
and Capture clock balance, and the review rows are T1 and T2.

A fresh clone of ``966d797`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record`` whole. The figures that it recorded in
``runs/signoff.csv`` were committed as ``1a380bf``, and the clone was
brought to that commit (only that file changed). ``signoff run
signoff/NAME.toml --release`` then judged each level on that build, and
``make handoff`` built the hand-off set from it. Both levels give SIGNOFF
PASS in ``func``, ``scan_shift`` and ``scan_capture`` under the release
bars, and every project report passes. The top's final DEF is the last
trial's (trial I below) to the byte.

Diagnosis
=========

On release 1.2's build, before any change, the registers alone spread
63.2 ps at SS, with both ends on free leaves of the queue manager beside
the regfiles, and the SRAM pins came 4.0 to 64.2 ps after the registers'
mean: each was matched to the registers of its nearest leaf, and near the
regfiles those leaves come late. Every one of the 43 register gates was
an ``ICGx1`` driving one to three levels of buffers, reached 64 to 154 ps
ahead of its flops. The free leaves were as deep as the gated ones, so
the builder did not delay them as a whole, and the plan's account of the
skew holds only in part: the late SRAM pins set the insertion, and the
spread among the free leaves near the regfiles set most of the rest. The
chains were stitched by location before the tree existed, and 2,650 of
the 4,966 hold buffers sat on shift hops between different gates or
between gated and free flops. The flow changes follow these causes.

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
its own configuration, 42.79 mW against at most 60.0 mW.

=====================================  ===============  ===============  =================
figure                                 ``omx_lane``     ``omx``          release 1.2
=====================================  ===============  ===============  =================
setup slack, worst of modes, corners   +93.8 ps         +47.4 ps         +93.8 / +55.5 ps
hold slack, worst of modes, corners    +10.1 ps         +15.2 ps         +10.1 / +14.1 ps
static IR drop, worst rail             0.150%           1.240%           0.150 / 0.953%
power, workload at TT                  2.406 mW         42.790 mW        2.406 / 42.206 mW
placed cells                           8,180            27,821           8,180 / 32,016
router violations, DRC violations      0, 0             0, 0             0, 0
line / branch coverage                 100% / 100%      99.5% / 99.2%    the same
mutants caught, all / control          26 of 30 / 18    27 of 30 / 18    the same
                                       of 20            of 20
=====================================  ===============  ===============  =================

The top has 4,195 fewer placed cells, mostly the 4,335 hold buffers and
383 tree and SRAM clock buffers that it no longer needs, against 340 gate
copies. Capture hold slack per corner, from the sign-off reports: the
lane +33.7 ps at SS, +20.7 ps at TT and +10.1 ps at FF, as in release
1.2; the top +39.8, +25.1 and +15.2 ps (release 1.2: +37.1, +22.4 and
+14.1 ps).

Hold buffers
============

From ``scripts/hold_buffer_classes.py`` (``make tree-report``) on both
builds, with the power of each buffer from the sign-off power run.

============================================  ==============  ==============  ==========  ==========
class                                         1.2, count      1.2.1, count    1.2 (uW)    1.2.1 (uW)
============================================  ==============  ==============  ==========  ==========
shift into SI across clock gates              2,650           89              103.66      1.29
shift into SI within one clock domain         102             61              7.28        4.98
functional (D, SRAM pin, gate enable)         1,339           215             265.80      35.81
port or lane pin                              849             266             83.94       24.15
shared by a shift and a functional path       26              0               3.54        0.00
all                                           4,966           631             464.21      66.22
============================================  ==============  ==============  ==========  ==========

Of the 89 shift buffers across gates, 82 lie between two gate copies, 5
go from a free flop to a gated one and 2 from a gated flop to a free one
(release 1.2: 1,914, 165 and 571). The chains now pass between clusters of
one group at most once per copy, and the clock arrivals at the two ends of
such a hop lie within the tree's skew of 43.0 ps.

Power
=====

From the sign-off power runs of both releases, at TT on the workload of
the locked bench, seed 1, 17.7 us (figures of ``report.json``; the
instance sums below come from ``power/instances.tsv``).

==========================================  ===========  ===========
part                                        1.2 (mW)     1.2.1 (mW)
==========================================  ===========  ===========
clock network, with the clock gates         1.523        2.333
registers                                   2.432        2.481
combinational logic, hold buffers included  2.503        2.226
SRAM macros, Liberty views                  4.124        4.125
SRAM estimates of the limits file           22.000       22.000
four lanes                                  9.624        9.624
total (sign-off ``power_mw``)               42.206       42.790
==========================================  ===========  ===========

=============================  =========  ===========  =========  ===========
instances                      1.2        1.2 (mW)     1.2.1      1.2.1 (mW)
=============================  =========  ===========  =========  ===========
tree and SRAM clock buffers    537        1.477        154        1.902
clock gates                    54         0.033        394        0.420
hold buffers                   4,966      0.464        631        0.066
flops                          5,438      2.429        5,438      2.478
=============================  =========  ===========  =========  ===========

The power aim of the release, at most 42.206 mW, is missed by 0.584 mW.
In release 1.2 each register gate stood above a subtree of its own, whose
buffers toggled only in the cycles that the gate opened. With a copy at
each cluster the gating moves to the leaves: the 383 register gates and
the 154 buffers that feed them are clocked in every cycle, and draw
0.812 mW more, while the hold buffers draw 0.398 mW less. The gates'
cells were left to the builder (mostly ``ICGx5`` and ``ICGx4``, 2.1 fF at
CLK); fewer, larger clusters would need the ``DC`` cells, with 5.75 fF at
CLK, and were not tried.

Clock gates
===========

The top has 394 gates: eleven on the SRAM clock pins, as in release 1.2,
and 43 register-group gates with 340 copies, which drive 4,460 flops in
383 clusters of 1 to 16 (*Zokor-OMX specification*, section Gate copies).
The builder sized them ``ICGx2`` (30), ``ICGx3`` (12), ``ICGx4`` (93),
``ICGx5`` (246) and ``ICGx8DC`` (2), and each drives its flops as a leaf.
With the lanes' gates the design has 538. The flat report times every
gate's enable in each mode and corner:

============  ======  ====================================  =====================================
mode          corner  setup (worst gate)                    hold (worst gate)
============  ======  ====================================  =====================================
func          SS      +69.4 ps, bank 5                      +144.4 ps, counter 4
func          TT      +214.4 ps, lane 2 FIFO entry 6        +96.7 ps, counter 4
func          FF      +278.5 ps, lane 2 FIFO entry 9        +68.0 ps, counter 4
scan_shift    SS      +106.2 ps, lane 2 FIFO entry 6        +144.4 ps, counter 4
scan_shift    TT      +214.4 ps, lane 2 FIFO entry 6        +96.7 ps, counter 4
scan_shift    FF      +278.5 ps, lane 2 FIFO entry 9        +68.0 ps, counter 4
scan_capture  SS      +9128.4 ps, bank 5                    +144.4 ps, counter 4
scan_capture  TT      +9375.5 ps, queue state write gate    +96.7 ps, counter 4
scan_capture  FF      +9465.9 ps, queue state write gate    +68.0 ps, counter 4
============  ======  ====================================  =====================================

The worst enable is still a bank's in ``func`` at SS, from
``u_builder.read_word[1]`` to bank 5's gate, now +69.4 ps against +54.2 ps
for bank 4 in release 1.2: the SRAM gates take their clock earlier than
before, since their pins are matched to the registers' mean. The register
gates' enables reach more cells over longer nets, and keep their slack.
The sign-off command's ``equiv``, ``rtl`` and ``structure`` checks prove
the final netlist with the copies.

Clock trees
===========

==========================================  ==============  ==============  ==============  ==========
figure (clock report)                       SS              TT              FF              release
                                                                                            1.2, SS
==========================================  ==============  ==============  ==============  ==========
core skew, top and lanes, every register    43.0 ps         30.1 ps         28.1 ps         83.3 ps
and SRAM pin
core skew, top alone                        36.7 ps         30.1 ps         28.1 ps         83.3 ps
core insertion from the port                468.4 ps        342.2 ps        277.2 ps        551.3 ps
worst slew on the top's tree (limit 58.5)   57.1 ps         45.3 ps         43.2 ps         97.3 ps
SRAM clock pins, arrival                    438.4 to        321.5 to        256.2 to        491.0 to
                                            458.7 ps        338.6 ps        271.3 ps        551.3 ps
SRAM clock pins, edge                       22.8 to         16.5 to         13.4 to         22.9 to
                                            26.7 ps         19.1 ps         15.1 ps         36.3 ps
rx skew, each lane                          10.3 ps         7.4 ps          6.1 ps          10.3 ps
rx insertion from the lane pin              215.8 to        154.7 to        120.6 to        215.8 to
                                            217.5 ps        155.8 ps        121.3 ps        217.5 ps
==========================================  ==============  ==============  ==============  ==========

The release meets the tree's aims: at most 50 ps of skew and 500 ps of
insertion at SS. Release 1.2's worst slew on its tree (97.3 ps, at the
bank 2 gate's clock pin) was not reported then; the slew line of the
clock report is new in this release. The census of the tree (``make
tree-report``) at SS:

::

  sinks 13199, skew 43.0 ps, insertion 468.4 ps
  early end u_config.read_tag[3]$_DFFE_PP_/CLK at 425.4 ps on leaf u_config.u_table_access_gate.u_gate_1
  late end u_lane1/u_deskew_fifo.g_entry[2].value[6]$_DFF_P_/CLK at 468.4 ps on leaf clkbuf_leaf_1__06679_

  kind               leaves  sinks     mean      min      max    depth sinkdep
  register free          75    980    450.1    430.0    459.4    12.00   12.00
  register gated        383   4460    445.8    425.4    462.1    12.02   12.02
  partition free          4   7748    457.3    445.4    468.4     7.00   12.00
  SRAM gated             11     11    448.7    438.4    458.7    12.00   12.00

The builder made 141 tree buffers in 13 levels (release 1.2: 525 in 14),
and the gated flops are as deep as the free ones. The top's registers
spread 36.7 ps at SS, and the lanes' registers come about 10 ps after the
top's mean and set the late end; the lanes' ``core_clk`` leaves are
matched to the top's mean on placed wires, and routing moved them later.
At TT and FF both ends are registers of the top. The ECO round stepped
one leaf net's driver up to ``BUFx16f`` and put a ``BUFx8`` before the two
gates of banks 0 and 1, whose pins came 25 ps before the mean before it
and 8 ps before it after. Every pin of the top's tree keeps the
clock-path slew limit at SS, TT and FF, and every SRAM pin's edge stays
under 40 ps.

Capture ranges
==============

The lanes' capture ranges moved by 31.5 ps at SS, 23.5 ps at TT and
17.5 ps at FF, with their widths and the offset between the pins kept,
centred on trial H's arrivals by ``scripts/capture_ranges.py``, which
trial I and the release build keep at every lane pin. The lane built
under them places and routes the same cells as release 1.2, and its views
are the same to the byte. The clock report:

========  ==================  ==================  ====================  ====================  ====================
corner    ``core_clk`` pins   ``scan_clk`` pins   smallest room         span scan_clk after   span core_clk after
                                                  (aim 2 ps)            core_clk (bound)      scan_clk (bound)
========  ==================  ==================  ====================  ====================  ====================
SS        213.5 to 256.5 ps   217.2 to 271.6 ps   5.7 ps, lane 2        58.1 ps (72)          39.4 ps (49)
          (201.5 to 264.5)    (211.5 to 277.5)    ``scan_clk``
TT        158.5 to 191.1 ps   162.1 to 197.4 ps   6.9 ps, lane 0        38.8 ps               29.0 ps
          (150 to 198)        (155 to 205)        ``core_clk``
FF        128.1 to 154.4 ps   130.6 to 158.9 ps   4.6 ps, lanes 0 and   30.8 ps (36)          23.8 ps (35)
          (123.5 to 161.5)    (122.5 to 163.5)    2
========  ==================  ==================  ====================  ====================  ====================

Capture balance, rx minus core per lane 0 to 3 (window 15, 12 and
10 ps): -10.0, -11.7, -9.1 and +4.9 ps at SS; -1.7, -3.4, -2.0 and +3.1 ps
at TT; +2.1, +0.3, +0.8 and +1.0 ps at FF (release 1.2: +2.8 to -3.0, +7.3
to -4.1 and +9.0 to -5.0 ps). The ``scan_clk`` branch was tuned per lane
as before and needed no change to keep the spans.

Test modes
==========

The flat report in ``scan_capture`` times ``scan_en`` to all 18,064 SE
pins of both levels, the 340 gate copies among them: setup +3303.0 ps at
SS, hold +158.5 ps at SS and +63.7 ps at FF (release 1.2: 17,724 pins,
+3398.3, +99.4 and +30.2 ps). All 7,768 crossing ends keep a hold check.
The top's chains hold 1,360, 1,360, 1,360 and 1,358 flops, as before, and
the floorplan and scan check of the top (``make check-floorplan-top``)
passed on the new order. The capture simulation compared 36,264 bits of
the lane and 210,312 of the top with no mismatch; 1,313 top flops depend
on the queue state's output, 305 on the credit regfile's, 128 on each
bank's and 27 on the calendar's, none through a gate's enable. The scan
shift simulation passed every chain of both levels with every gate open
at each shift edge, and the four-state reset check watched all 538 gates
of the final netlists with no enable unknown.

Project reports
===============

``make signoff`` ran the project's reports on the release build, and
each passed:

==========================  ================================================================
report                      figure
==========================  ================================================================
flat timing, ``func``       setup +42.9 ps at SS (release 1.2: +48.9), hold +11.1 ps at FF
                            (+11.1)
flat timing, shift and      shift setup +89.5 ps, hold +11.1 ps; capture hold +35.0 ps at
capture                     SS and +11.1 ps at FF (+35.0 and +11.1)
Gray-bus spread             98.4 ps worst of 8 buses at SS (100.4 ps), limit 250 ps;
                            the report is ``release_1_2_1_gray_spread.txt``
SLVT share                  lane 0.2%, top 0.7%, whole 0.4% (0.2, 1.2 and 0.7%)
pin order                   123 lane pins and 296 top pins in the order of the pin files
scan shift, capture         both levels pass, bits as above
tree census, hold buffers   figures as above
four-state reset check      RTL and netlists, 8 runs each, 538 gates watched in the netlists
latency                     8 cycles from selection to first word, two-cycle loop
==========================  ================================================================

Worst paths
===========

From ``scripts/worst_paths.py`` on the sign-off reports of the release
runs. ``scan_shift`` gives the same paths as ``scan_capture`` at the top
and as ``func`` in the lane, with its own clock names, and the lane's paths
are release 1.2's.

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
func          SS      setup  ``odu_ready``                                   ``u_builder.words_ahead[4]``                    core_clk       +47.4
func          SS      hold   ``u_config.g_counter[6].value[1]``              ``u_config.g_counter[6].value[0]``              core_clk       +39.8
func          TT      setup  ``odu_ready``                                   ``u_builder.words_ahead[4]``                    core_clk       +165.2
func          TT      hold   ``u_config.g_counter[6].value[1]``              ``u_config.g_counter[6].value[0]``              core_clk       +25.1
func          FF      setup  ``odu_ready``                                   ``u_builder.odu_data[102]``                     core_clk       +222.9
func          FF      hold   ``u_queue.u_interleaver.forward_valid``         ``u_queue.u_interleaver.forward_weight[7]``     core_clk       +15.2
scan_capture  SS      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5399.6
scan_capture  SS      hold   ``u_config.g_counter[6].value[1]``              ``u_config.g_counter[6].value[0]``              scan_clk       +39.8
scan_capture  TT      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5580.5
scan_capture  TT      hold   ``u_config.g_counter[6].value[1]``              ``u_config.g_counter[6].value[0]``              scan_clk       +25.1
scan_capture  FF      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5684.2
scan_capture  FF      hold   ``u_queue.u_interleaver.forward_valid``         ``u_queue.u_interleaver.forward_weight[7]``     scan_clk       +15.2
============  ======  =====  ==============================================  ==============================================  =============  ========

Hand-off
========

``make handoff`` wrote 30 files into ``build/handoff/`` from the clone
at ``1a380bf``, with no uncommitted change. Its manifest names the commit as
``1a380bf7a50858d1afd4716814fa66a16972ecec`` and every row names the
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
``omx/omx.gds``                             omx         GDS                                                       100,660,786
``omx/omx.v``                               omx         netlist                                                   27,758,260
``omx/omx_ss.spef``                         omx         SPEF                                    SS                44,835,121
``omx/omx_tt.spef``                         omx         SPEF                                    TT                44,835,121
``omx/omx_ff.spef``                         omx         SPEF                                    FF                44,835,121
``omx/omx.lef``                             omx         LEF abstract                                              4,962,278
``omx/omx_ss.lib``                          omx         Liberty                                 SS                782,581
``omx/omx_tt.lib``                          omx         Liberty                                 TT                802,037
``omx/omx_ff.lib``                          omx         Liberty                                 FF                807,733
``omx/omx_func.sdc``                        omx         SDC                                     func              122,191
``omx/omx_scan_shift.sdc``                  omx         SDC                                     scan_shift        132,491
``omx/omx_scan_capture.sdc``                omx         SDC                                     scan_capture      132,351
``omx/omx_pin_order.txt``                   omx         pin order                                                 19,714
``omx/omx_gray_spread.txt``                 omx         Gray-bus spread                         SS, FF            2,428
``omx/omx_capture_macro_dependent.txt``     omx         capture registers fed by SRAM outputs   scan_capture      165,012
==========================================  ==========  ======================================  ================  =============

The three SPEF files of a level are one extraction, since the kit's rules
hold a single RC corner. The SRAM macros are empty cells in the top's GDS.
The lane's three capture SDC files differ only in the top's clock budget
of their corner. The lane's files differ from release 1.2's in the moved
capture ranges of its capture SDC files, in the names of four pairs of
hold buffers and their nets, which traded names, and in the dates of the
GDS headers; its views are the same to the byte.

Layout
======

.. image:: images/omx_release_1_2_1.png

.. image:: images/omx_lane_release_1_2_1.png

The top, with the four lanes along the south edge and the nine SRAM
macros above them, and the lane, which is release 1.2's layout.

Trials
======

Nine trials led to the flow, each on four threads. A to C started from
release 1.2's placement (after global placement for C) and stopped at the
tree stage, judged on placed wires; D to I ran the top from the scan
stitch to the final layout with the lane of release 1.2. The tree stage's
figures are the registers' arrivals at SS on placed wires; the routed
figures come from the project's clock report.

=====  ============================================  ===========  =========================================================
trial  design and flow                               reached      outcome
=====  ============================================  ===========  =========================================================
A      the builder told to take the 43 gates as      tree         The gates drove their groups directly, up to 896 flops,
       leaves                                                     with a 1074.9 ps edge at a register. Dropped.
B      the builder free to size the gates            tree         It sized them (``ICGx2`` to ``ICGx8DC``) but made no
       (``ICGx2`` to ``ICGx8DC``) and to copy them                copies, and kept one to three buffer levels behind each;
                                                                  register span 45.7 ps, 473 tree buffers, 763 hold
                                                                  buffers at the tree stage (release 1.2: 69.8 ps, 541 and
                                                                  1,307 there).
C      gate copies for clusters of 16 flops within   tree         381 copies, all of them leaves, 228 tree buffers and 211
       25 um, cut at the median                                   hold buffers at the tree stage; register span 57.9 ps.
                                                                  The far flops of spread groups got copies of one or two
                                                                  flops, which the builder fed up to 30 ps late.
D      clusters within 40 um, cut across the         GDS          340 copies. Leaf means -20.7 to +23.1 ps from the mean
       middle while too wide; leaf balance on                     before the balance and -14.9 to +19.9 ps after it (a
       placed wires                                               first version that also stepped into the ``DC`` gate
                                                                  cells, with 5.75 fF at CLK, slowed the other leaves on
                                                                  their feeds and ended at +42.6 ps). Routed: core skew
                                                                  73.2 ps and insertion 499.4 ps at SS, 627 hold buffers.
                                                                  955 registers behind one ``BUFx8`` net came 31.5 ps
                                                                  after the others, since six SRAM gates hung on it.
E      D, with the leaf balance repeated on the      global       Leaf means -31.5 to +48.6 ps before and -31.0 to
       global routes, the routes renewed each round  route        +54.6 ps after. Dropped.
F      D, with each SRAM gate fed only from nets     tree         The macro pins came 50 to 60 ps after the registers'
       that pass within 30 to 60 um of its macro                  mean, since near banks 0, 1, 4 and 5 only leaf nets pass.
                                                                  Dropped.
G      D, with the drivers of the SRAM gates'        GDS          ``clkbuf_6_1_0`` stepped from ``BUFx8`` to ``BUFx16f``
       feeds stepped up                                           and its driver from ``BUFx4`` to ``BUFx8``. Core skew
                                                                  55.2 ps and insertion 468.6 ps at SS, 472 hold buffers.
                                                                  The SRAM pins of banks 4 and 5 and of the credit regfile
                                                                  came 30 ps early (413.4 ps). The first global route
                                                                  stopped on a marker left by the route before its repair.
H      G, with the SRAM feeds chosen again after     GDS          Core skew 46.3 ps and insertion 468.4 ps at SS, 616 hold
       the steps and checked once more                            buffers. The first closing run (below) made this layout.
I      H, with the ECO round mending the tree's      GDS          No pin of the top's tree over 58.5 ps (57.1 ps at SS);
       clock-path slew on the extracted wires (the                core skew 43.0 ps and insertion 468.4 ps at SS, 631 hold
       release flow)                                              buffers.
=====  ============================================  ===========  =========================================================

A first closing run from a fresh clone of ``d690315`` gave trial H's
layout to the byte and SIGNOFF PASS at both levels, and every project
report of that commit passed; its figures were recorded as ``6d70609``.
Before its release runs ended, a slew check added to the clock report
(every pin of the top's tree against the flow's clock-path slew limit of
58.5 ps, at each corner) found the clock pins of the bank 0 and 1 gates at
70.0 ps at SS, on a long feed, and three gate copies of one leaf net at up
to 61.1 ps. The sign-off command's clock slew check judges register clock
pins at TT only (32.8 ps against 60 ps) and so passed. Release 1.2's
layout fails the same check, with 97.3 ps at the bank 2 gate. The ECO
round now mends such pins on the extracted wires (``966d797``, trial I),
and a second closing run from a fresh clone of ``966d797`` made the
release build.

On trial D's layout the sign-off command's ``equiv``, ``rtl`` and
``structure`` checks passed with the 340 copies. A lane built under
ranges centred on trial D's arrivals gave the top the same clock figures
and hold buffers as the lane of release 1.2. The ranges of the release are
centred on trial H's arrivals, which trial I keeps at every lane pin.

What was not run or is worse
============================

Every limit is met, and so are the release's aims for the tree and the
hold buffers: core skew 43.0 ps and insertion 468.4 ps at SS against at
most 50 and 500 ps, 631 hold buffers at the top against at most 1,500.
These figures are worse than release 1.2's:

* The power at TT on the workload, 42.790 mW against 42.206 mW, misses
  the release's aim by 0.584 mW. The gating now sits at the leaves, so the
  383 register gates and the tree above them toggle in every cycle
  (section Power). The hold buffers saved 0.398 mW of it. Fewer, larger
  clusters on the stronger ``DC`` gate cells were not tried.
* The top's static IR drop, 1.240% (8.68 mV on VSS) against 0.953%
  (6.67 mV on VDD), at ``clkbuf_leaf_18`` beside banks 2 and 3 (112.2,
  153.4 um), a tree buffer among those that feed the banks' gates and the
  gate copies around them, which now toggle in every cycle. VDD drops
  5.76 mV. The limit is 2.5%.
* The top's setup slack, +47.4 ps against +55.5 ps, and flat ``func``
  setup, +42.9 ps against +48.9 ps, on ``odu_ready`` into the builder's
  word count: the earlier clock of the top's registers (insertion 468.4
  against 551.3 ps) takes some of the port budget's margin, which counts
  from the mean register arrival.
* The lanes' capture clocks keep 4.6 ps of room at FF; the ranges must
  be centred again (``scripts/capture_ranges.py``) and the lane rebuilt
  after any change to the top's tree.

Not run: the project's own equivalence flow on the top's netlist, which
stays a trial outside ``make`` as in release 1.2; the sign-off command's
``equiv`` and ``rtl`` checks prove the top with the copies. The capture
simulation has no delays, and the top's mutant sample still holds the
survivor that the locked bench cannot be given a run for (*Verification*,
section Coverage and mutants).
