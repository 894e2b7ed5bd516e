=============
Release 1.1.2
=============

Release 1.1.2 is commit ``c826315``. It is release 1.1.1 with the
fixes of the causes found in release 1.1.1's record (*Design review*,
section Release 1.1.1 record, rows C9 to C15), so that every figure of
release 1.0 stands but the top's IR drop, 0.003 points of the supply
worse (row C16):

- the tester holds ``rx_dataN`` and ``odu_ready`` until 1,000 ps after the
  mean arrival of ``scan_clk`` in both test modes, and ``scan_in`` in
  capture (``constraints/omx_capture_budget.tcl`` and the test-mode SDC of
  both levels);
- no root buffer at the lane's ``rx_clk``, ``core_clk`` and ``scan_clk``
  pins, an LVT ``BUFx4`` port buffer at ``rx_clk``, and lane trees without
  ``BUFx12f`` (``flow/omx_lane_settings.tcl``, ``flow/clock_tree.tcl``);
- the lane's setup repairs from the clock tree on barred from SLVT cells and
  aiming at 90 ps before routing, and at both levels each SLVT cell of the
  data paths swapped back to LVT on the global routes where its paths keep
  the ECO round's slack (``flow/common.tcl``, ``flow/global_route.tcl``);
- the top's leaves aimed at 45 ps under a clock-path slew limit of 58.5 ps,
  each lane's ``core_clk`` leaf given the feed and cell that bring the
  lane's registers to the top's mean arrival, and ``BUFx2`` delay stages
  in the ``scan_clk`` branch (``flow/omx_settings.tcl``,
  ``flow/clock_tree.tcl``);
- the root buffers at the top's four ``rx_clk`` ports taken out in the ECO
  round (``flow/eco.tcl``);
- the capture ranges moved to the new arrivals with their widths kept
  (``constraints/omx_capture_budget.tcl``).

A fresh clone of ``cfb6491`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` whole; the figures that it recorded in
``runs/signoff.csv`` were committed as ``c826315``, the clone was
brought to that commit (only that file changed), ``signoff run
signoff/NAME.toml --release`` judged each level on that build, and ``make
handoff`` built the hand-off set from it. Both levels give SIGNOFF PASS in ``func``,
``scan_shift`` and ``scan_capture`` under the release bars, and every
project report passes.

A first closing run, of ``9e157d5`` (the same flow with the root buffers at
the top's ``rx_clk`` ports still in place), gave SIGNOFF PASS for the lane
and was stopped during the top's sign-off, since its design drew 77.546 mW
against release 1.0's 77.535 mW (trial T7 below); ``cfb6491`` takes those
buffers out in the ECO round.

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
  PASS  goals        3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS omx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  ===============  ===============  =================  =================
figure                                 ``omx_lane``     ``omx``          release 1.1.1      release 1.0
=====================================  ===============  ===============  =================  =================
setup slack, worst of modes, corners   +93.8 ps         +43.5 ps         +97.6 / +83.5 ps   +87.7 / +42.3 ps
hold slack, worst of modes, corners    +10.1 ps         +14.1 ps         +8.5 / +15.3 ps    +9.3 / +11.0 ps
hold slack in ``func``                 +10.1 ps         +14.1 ps         +10.3 / +15.3 ps   +9.3 / +11.0 ps
static IR drop, worst rail             0.150%           1.945%           0.19 / 1.942%      0.161 / 1.942%
power, workload at TT                  2.406 mW         77.520 mW        2.467 / 77.72 mW   2.417 / 77.535 mW
placed cells                           8,180            30,111           7,846 / 30,026     7,380 / 29,960
router violations, DRC violations      0, 0             0, 0             0, 0               0, 0
line / branch coverage                 100% / 100%      99.5% / 99.2%    the same           the same
mutants caught, all / control          26 of 30 /       28 of 30 /       the same           the same
                                       18 of 20         18 of 20
=====================================  ===============  ===============  =================  =================

Capture hold slack per corner, from the sign-off reports: the lane
+33.7 ps at SS, +20.7 ps at TT, +10.1 ps at FF; the top +38.5, +23.7 and
+14.1 ps. The lane's IR drop is 1.047 mV (release 1.0: 1.125 mV), the
top's 13.616 mV on VSS at the credit regfile (release 1.0: 13.592 mV at the
same macro).

Worst paths
===========

From ``scripts/worst_paths.py`` on the sign-off reports of the closing run.
``scan_shift`` gives the same paths as ``func`` in the lane and the same
hold paths as ``scan_capture`` at the top, with its own clock names.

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
func          SS      setup  ``odu_ready``                                   ``u_builder.fifo_count[2]``                     core_clk       +43.5
func          SS      hold   ``u_delineator.last_word[23]``                  ``u_delineator.last_word[19]``                  core_clk       +38.5
func          TT      setup  ``odu_ready``                                   ``u_builder.fifo_count[2]``                     core_clk       +158.7
func          TT      hold   ``u_queue.u_interleaver.chosen_valid``          ``u_queue.u_interleaver.chosen_idle``           core_clk       +23.7
func          FF      setup  ``odu_ready``                                   ``u_builder.block_open``                        core_clk       +218.8
func          FF      hold   ``u_delineator.last_word[31]``                  ``u_delineator.last_word[37]``                  core_clk       +14.1
scan_capture  SS      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5479.7
scan_capture  SS      hold   ``u_delineator.last_word[23]``                  ``u_delineator.last_word[19]``                  scan_clk       +38.5
scan_capture  TT      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5630.6
scan_capture  TT      hold   ``u_queue.u_interleaver.chosen_valid``          ``u_queue.u_interleaver.chosen_idle``           scan_clk       +23.7
scan_capture  FF      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5718.6
scan_capture  FF      hold   ``u_delineator.last_word[31]``                  ``u_delineator.last_word[37]``                  scan_clk       +14.1
============  ======  =====  ==============================================  ==============================================  =============  ========

Slack is in ps; register names drop the ``$_DFF*`` suffix of synthesis.
What limits the worst paths:

- The top's ``func`` setup at SS is the input ``odu_ready`` into the block
  builder's FIFO count under its port budget (+43.5 ps). The ECO round
  keeps 45 ps on its own extraction, 47.1 ps in this build.
- The lane's ``func`` setup is an elastic-buffer entry into the deskew
  FIFO's count under the 470 ps crossing bound (+93.8 ps), which the
  repairs before routing now aim at 90 ps.
- Capture setup has more than 5 ns in hand at 10 ns. Capture hold is the
  ``func`` hold at both levels, since the capture ranges put no crossing or
  port below it.
- The top's hold at FF (+14.1 ps) is a core path kept at the ECO round's
  12 ps margin on the extracted wires.

Project reports
===============

The reports ran in the same ``make signoff``, all passing:

================================================  ==========================================
report                                            figure
================================================  ==========================================
flat ``func``                                     setup +36.7 ps SS, hold +11.1 ps FF
flat ``scan_shift``                               setup +89.5 ps SS, hold +35.0 ps SS,
                                                  +11.1 ps FF
flat ``scan_capture``                             setup +5461.0 ps SS, hold +35.0 ps SS,
                                                  +11.1 ps FF; 7,768 of 7,768 crossing
                                                  ends with a hold check at both corners
``scan_en`` to 17,670 SE pins, ``scan_capture``   setup +2793.3 ps SS, +4469.8 ps FF; hold
                                                  +158.2 ps SS, +54.9 ps FF
``core_clk`` skew / insertion                     38.5 / 460.4 ps SS, 19.6 / 335.3 ps TT,
                                                  17.5 / 272.0 ps FF
``rx_clkN`` skew / insertion from the lane pin    10.3 / 215.8 to 217.0 ps SS
capture clock balance, rx minus core              -13.7 to +0.8 ps SS (window 15), -7.3 to
                                                  +3.4 ps TT (12), -7.8 to +3.6 ps FF (10)
capture clock pins against the ranges             all 8 pins at 3 corners within
Gray-bus spread, worst of 8                       98.2 ps SS, 51.0 ps FF (limit 250)
SLVT share                                        0.2% lane (18 of 8,180), 0.6% top (177 of
                                                  30,111), 0.4% whole
scan shift                                        2 chains of the lane, 12 of the top
scan capture                                      36,264 bits lane, 210,312 bits top, none
                                                  left out, no mismatch
four-state reset check                            RTL and final netlists, 8 runs each
latency harness                                   8 cycles, also after stalls of 1 to 12
================================================  ==========================================

Capture clock report at SS for the lane nearest its window (derated pin
arrivals from the ``scan_clk`` port)::

  capture SS u_lane2/core_clk: 213.6 to 249.4 ps, budget 197 to 260 ps ok
  capture SS u_lane2/scan_clk: 216.1 to 251.4 ps, budget 207 to 273 ps ok
  capture SS u_lane2 rx minus core -13.7 ps (window 15) ok
  capture clock report SS: PASS

The full table per lane and corner is in the integration notes, section
Clock balance in capture. The Gray-bus spread report is kept as
``release_1_1_2_gray_spread.txt`` (written by ``make gray-report``). Its
worst bus::

  SS  u_lane0/u_elastic_buffer.read_pointer_gray  3:0  core_clk  u_read_pointer_sync.stage1  463.4  561.6  98.2  pass

Against release 1.0
===================

=============================================  =================  =================
figure                                         release 1.1.2      release 1.0
=============================================  =================  =================
lane setup / hold in ``func``                  +93.8 / +10.1 ps   +87.7 / +9.3 ps
top setup / hold in ``func``                   +43.5 / +14.1 ps   +42.3 / +11.0 ps
flat ``func`` setup / hold                     +36.7 / +11.1 ps   +35.5 / +10.1 ps
``core_clk`` skew / insertion, SS              38.5 / 460.4 ps    41.3 / 492.1 ps
``rx_clkN`` skew, SS                           10.3 ps            13.5 ps
``rx_clkN`` insertion from the lane pin, SS    215.8 to 217.0 ps  233.9 to 234.2 ps
Gray-bus spread, worst bus, SS                 98.2 ps            101.1 ps
power, workload at TT                          77.520 mW          77.535 mW
lane power                                     2.4061 mW          2.4168 mW
lane IR drop                                   0.150%, 1.047 mV   0.161%, 1.125 mV
top IR drop                                    1.945%, 13.616 mV  1.942%, 13.592 mV
SLVT share, lane / top / whole                 0.2 / 0.6 / 0.4%   0.3 / 4.6 / 2.5%
=============================================  =================  =================

Every release 1.0 figure is kept or better except the top's IR drop, by
0.0034 points of the supply (0.024 mV), within its limit of 2.5%. The
worst point is the credit regfile's VSS pin in every release, and its drop
rests mostly on the regfile's own stated power. The cells within 25 um of
it draw 12.41 mW against 12.32 mW in release 1.0, most of the difference in
clock cells: a ``BUFx16f`` tree buffer there (23 uW) and the two regfile
clock buffers, sized since release 1.1.1 to clock the macros with their
registers (``BUFx8``, 17.2 uW each, against ``BUFx4`` at 15.3 uW). It is
open (*Design review*, row C16). Placed cells are 8,180 and 30,111 against
7,380 and 29,960, with the capture hardware of release 1.1 and the lane's
hold buffers on its shift paths.

Trials
======

Each lane trial is a layout of the lane with a sign-off run of its slack,
power and IR drop; each top trial is a layout of both levels with the
project's reports and a sign-off run of the top's slack, power and IR
drop. Trials H and H2 are in run record ``candidate_1_1_2``.

======================================  =========================================================
trial                                   result
======================================  =========================================================
L1: trial H2's lane, with the setup     setup +75.2 ps: the ECO round resized 3 cells on the
repairs on routes barred from SLVT      crossing-bound path to ``u_deskew_fifo.two_or_more`` and
cells but free to swap to LVT           stopped; 2.3972 mW
L2: L1 with the lane's repairs before   setup +111.9 ps, hold +10.1 ps in ``func``, 2.3989 mW,
routing aiming at the ECO round's 90    but 88 SLVT cells: the repair at the clock tree took them
ps                                      from 23 to 131
L3: L2 with the SLVT bar on every       setup +100.0 ps, hold +10.3 ps in ``func``, 2.4026 mW, 23
setup repair from the clock tree on,    SLVT cells
and the tester's hold on the signal
inputs in shift
L4: L3 with each SLVT cell of the data  setup +93.4 ps, hold +10.2 ps, 2.4057 mW, 17 SLVT cells,
paths swapped back to LVT on the        IR drop 1.049 mV (0.150%); the swap also took the rx
global routes where its paths keep 90   clock mux to LVT, and the rx insertion to 225 ps
ps
L5: L4 with the clock muxes kept        setup +93.8 ps, hold +10.1 ps, 2.4061 mW, 18 SLVT cells,
                                        IR drop 1.047 mV (0.150%); the lane of T5 to T9
T4: the top on L4, its leaves aimed at  392 tree buffers; the top's own part 67.967 mW; 182 SLVT
45 ps, the SLVT swap back at 45 ps      cells (0.6%); 738 hold buffers, none behind the
                                        ``rx_data`` ports; but ``core_clk`` skew 58.8 ps, the
                                        lanes' registers about 30 ps after the top's
T5: the top on L5 with each lane's      ``core_clk`` skew 39.9 ps, insertion 475.2 ps, flat
``core_clk`` leaf tuned, under a        ``func`` +46.6 / +11.1 ps, Gray spread 99.1 ps; but the
clock-path slew limit of 45 ps          limit aimed the leaves at 34.6 ps: 500 tree buffers,
                                        68.409 mW; in capture lane 0's rx registers led its core
                                        registers by 18.3 ps at SS, behind a weak ``BUFx4`` leaf
T6: the slew limit at 58.5 ps (aim 45   the lane at 2.4371 mW with capture hold +1.9 ps at FF and
ps), the lane leaves from ``BUFx8`` up  1,235 hold buffers; the top's global route ended one
with the late derate on the lane's      gcell edge over its adjusted capacity, and the flow
insertion, and the capture ranges each  stopped
about 10 ps wider
T7: T6 with trial H2's capture ranges,  403 tree buffers; the top's own part 67.921 mW, 77.546 mW
on L5                                   in all; ``core_clk`` skew 38.5 ps, insertion 460.4 ps; rx
                                        skew 10.3 ps, insertion 215.8 to 217.0 ps; every lane
                                        inside its balance window; top setup +43.5 ps, hold +14.1
                                        ps; flat ``func`` +36.7 / +11.1 ps; Gray spread 98.2 ps;
                                        IR drop 1.932%; lanes 0 and 1's ``scan_clk`` pins up to
                                        2.6 ps after their FF range
T8: T7 without the root buffers at the  the global route ended one gcell edge over its adjusted
top's six clock ports                   capacity, and a second whole route with more rounds,
                                        tried in this trial only, ended the same; the flow
                                        stopped
T9: T7 without the root buffers at the  ``core_clk`` skew 39.5 ps, insertion 460.6 ps, rx skew
four ``rx_clk`` ports, with the         10.3 ps, every pin inside the moved ranges; but lane 0's
capture ranges moved by 7, 7 and 8 ps   rx registers led its core registers in capture by 15.3 ps
                                        at SS against the 15 ps window, since the tree stage's
                                        change had moved the layout after it
E: the closing build of T7's flow with  the ECO round made the same repairs as without it (261
the root buffers at the four            and 21 hold buffers, setup +47.1 ps, hold +14.4 ps), and
``rx_clk`` ports taken out in the ECO   the router ended with no violation; the capture report at
round                                   SS and TT gave T7's figures; 77.520 mW in all
======================================  =========================================================

T4 showed the cause of the top's added hold buffers in the candidate: with
the capture hold of row C9 the lane no longer padded its ``rx_data`` pins,
and the top padded them instead for ``scan_shift``, where the signal inputs
kept a hold budget of 0 (row C13). In T4 and T5 the power figure counts the
top alone, since the lane's sign-off report that the top's run reads held
no power of the lane; in T7 and E it counts the lanes too. Not run on the
trials: the whole sign-off of the top.

Hand-off set
============

``make handoff`` wrote 30 files into ``build/handoff/`` from the clone
at ``c826315``, with no uncommitted change. Its manifest names the commit as
``c826315c3457cb0e42e70d2ef6c4dd1a70aff7e8`` and every row names the level's
release run as ``PASS ... on this layout``.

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
``omx/omx.gds``                             omx         GDS                                                       101,781,834
``omx/omx.v``                               omx         netlist                                                   27,920,608
``omx/omx_ss.spef``                         omx         SPEF                                    SS                45,402,040
``omx/omx_tt.spef``                         omx         SPEF                                    TT                45,402,040
``omx/omx_ff.spef``                         omx         SPEF                                    FF                45,402,040
``omx/omx.lef``                             omx         LEF abstract                                              4,962,261
``omx/omx_ss.lib``                          omx         Liberty                                 SS                782,015
``omx/omx_tt.lib``                          omx         Liberty                                 TT                796,168
``omx/omx_ff.lib``                          omx         Liberty                                 FF                799,943
``omx/omx_func.sdc``                        omx         SDC                                     func              121,897
``omx/omx_scan_shift.sdc``                  omx         SDC                                     scan_shift        131,925
``omx/omx_scan_capture.sdc``                omx         SDC                                     scan_capture      131,785
``omx/omx_pin_order.txt``                   omx         pin order                                                 19,714
``omx/omx_gray_spread.txt``                 omx         Gray-bus spread                         SS, FF            2,428
``omx/omx_capture_macro_dependent.txt``     omx         capture registers fed by SRAM outputs   scan_capture      164,932
==========================================  ==========  ======================================  ================  =============

The three SPEF files of a level are one extraction, since the kit's rules
hold a single RC corner. The SRAM macros are empty cells in the top's GDS.
The lane's three capture SDC files differ only in the top's clock budget
of their corner.

.. image:: images/omx_release_1_1_2.png

.. image:: images/omx_lane_release_1_1_2.png

Not run for the release: the protocol models (``make model``), which stand
outside CI and sign-off.
