===========
Release 1.1
===========

Release 1.1 is commit ``d53b7c5``. A fresh clone of ``7d47ee0`` with an
empty build folder ran ``make signoff SIGNOFF_FLAGS=--record`` whole; the
figures that it recorded in ``runs/signoff.csv`` were committed as
``d53b7c5``, the clone was brought to that commit (only that file
changed), ``signoff run signoff/NAME.toml --release`` judged each level on
that build, and ``make handoff`` built the hand-off set from it. Both
levels give SIGNOFF PASS in ``func``, ``scan_shift`` and ``scan_capture``
under the release bars, and every project report passes.

A first closing build, from ``67c3570``, came before it and was not
released (section First build).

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

=====================================  ===============  ===============  =================
figure                                 ``omx_lane``     ``omx``          release 1.0
=====================================  ===============  ===============  =================
setup slack, worst of modes, corners   +87.5 ps         +46.3 ps         +87.7 / +42.3 ps
hold slack, worst of modes, corners    +8.3 ps          +14.0 ps         +9.3 / +11.0 ps
hold slack in ``func``                 +10.2 ps         +14.0 ps         +9.3 / +11.0 ps
static IR drop, worst rail             0.19%            1.95%            0.16 / 1.94%
power, workload at TT                  2.49 mW          78.11 mW         2.42 / 77.53 mW
placed cells                           7,987            30,598           7,380 / 29,960
router violations, DRC violations      0, 0             0, 0             0, 0
line / branch coverage                 100% / 100%      99.5% / 99.2%    the same
mutants caught, all / control          26 of 30 /       28 of 30 /       the same
                                       18 of 20         18 of 20
=====================================  ===============  ===============  =================

Capture hold slack per corner, from the sign-off reports: the lane +32.6 ps
at SS, +19.4 ps at TT, +8.3 ps at FF; the top +34.5, +22.8 and +14.0 ps.

Worst paths
===========

From ``scripts/worst_paths.py`` on the sign-off reports of the closing run.
``scan_shift`` gives the same hold paths as ``scan_capture`` at the top, and
the same setup and hold paths as ``func`` in the lane, with its own clock
names.

``omx_lane``:

============  ======  =====  ==============================================  ==============================================  =============  ========
mode          corner  check  start                                           end                                             group          slack
============  ======  =====  ==============================================  ==============================================  =============  ========
func          SS      setup  ``u_elastic_buffer.g_entry[1].value[26]``       ``u_deskew_fifo.g_entry[0].value[26]``          path delay     +87.5
func          TT      setup  ``u_elastic_buffer.g_entry[4].value[66]``       ``u_deskew_fifo.half_full``                     path delay     +196.7
func          FF      setup  ``u_elastic_buffer.g_entry[4].value[66]``       ``u_deskew_fifo.half_full``                     path delay     +251.4
func          SS      hold   ``u_elastic_buffer.g_entry[2].value[66]``       ``u_elastic_buffer.g_entry[3].value[66]``       rx_clk         +32.6
func          TT      hold   ``u_deskew_fifo.g_entry[0].value[56]``          ``u_deskew_fifo.head_data[58]``                 core_clk       +20.1
func          FF      hold   ``u_elastic_buffer.g_entry[5].value[45]``       ``u_elastic_buffer.g_entry[7].value[45]``       rx_clk         +10.2
scan_capture  SS      setup  ``rx_data[10]``                                 ``u_rx.rx_word[10]``                            scan_clk       +5547.4
scan_capture  TT      setup  ``scan_in[0]``                                  ``u_rx.rx_word[30]``                            scan_clk       +5684.6
scan_capture  FF      setup  ``rx_data[10]``                                 ``u_rx.rx_word[10]``                            scan_clk       +5755.3
scan_capture  SS      hold   ``u_elastic_buffer.g_entry[2].value[66]``       ``u_elastic_buffer.g_entry[3].value[66]``       scan_clk       +32.6
scan_capture  TT      hold   ``u_deskew_fifo.half_full``                     ``dsk_status[6]``                               scan_clk_core  +19.4
scan_capture  FF      hold   ``dsk_flush``                                   ``flush``                                       scan_clk_core  +8.3
============  ======  =====  ==============================================  ==============================================  =============  ========

``omx``:

============  ======  =====  ==============================================  ==============================================  =============  ========
mode          corner  check  start                                           end                                             group          slack
============  ======  =====  ==============================================  ==============================================  =============  ========
func          SS      setup  ``u_config.counter[10][0]``                     ``u_config.counter[10][31]``                    core_clk       +46.3
func          TT      setup  ``odu_ready``                                   ``u_builder.words_ahead[4]``                    core_clk       +169.2
func          FF      setup  ``odu_ready``                                   ``u_builder.words_ahead[4]``                    core_clk       +222.8
func          SS      hold   ``u_queue.u_interleaver.last_open[2]``          ``u_queue.u_interleaver.chosen_client[1]``      core_clk       +34.5
func          TT      hold   ``u_deskew.marker[0]``                          ``u_deskew.second_word``                        core_clk       +22.8
func          FF      hold   ``u_deskew.marker[0]``                          ``u_deskew.second_word``                        core_clk       +14.0
scan_capture  SS      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5380.0
scan_capture  TT      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5563.4
scan_capture  FF      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5665.8
scan_capture  SS      hold   ``u_queue.u_interleaver.last_open[2]``          ``u_queue.u_interleaver.chosen_client[1]``      scan_clk       +34.5
scan_capture  TT      hold   ``u_deskew.marker[0]``                          ``u_deskew.second_word``                        scan_clk       +22.8
scan_capture  FF      hold   ``u_deskew.marker[0]``                          ``u_deskew.second_word``                        scan_clk       +14.0
============  ======  =====  ==============================================  ==============================================  =============  ========

Slack is in ps; register names drop the ``$_DFF*`` suffix of synthesis.
What limits the worst paths:

- The top's ``func`` setup at SS is the carry of the 32-bit counter
  ``u_config.counter[10]`` (+46.3 ps; release 1.0 had the same carry in
  ``counter[6]`` at +42.3 ps).
- The lane's ``func`` setup is an elastic-buffer entry into the deskew
  FIFO under the 470 ps crossing bound (+87.5 ps), which the lane's ECO
  round shortens to 90 ps on the extracted wires.
- Capture setup has more than 5 ns in hand at 10 ns. The lane's capture
  hold at FF is the input ``dsk_flush`` into ``flush`` under the
  ``scan_clk_core`` budget, whose source latency spans 124 to 163 ps.
- The top's hold at FF (+14.0 ps) is a core path kept at the ECO round's
  12 ps margin on the extracted wires.

Project reports
===============

The reports ran in the same ``make signoff``, all passing:

================================================  ==========================================
report                                            figure
================================================  ==========================================
flat ``func``                                     setup +39.7 ps SS, hold +11.0 ps FF
flat ``scan_shift``                               setup +81.8 ps SS, hold +34.1 ps SS,
                                                  +11.0 ps FF
flat ``scan_capture``                             setup +5371.0 ps SS, hold +34.1 ps SS,
                                                  +11.0 ps FF; 7,768 of 7,768 crossing
                                                  ends with a hold check at both corners
``scan_en`` to 17,670 SE pins, ``scan_capture``   setup +4164.6 ps SS, +5110.0 ps FF; hold
                                                  +62.7 ps SS, +21.1 ps FF
``core_clk`` skew / insertion                     51.8 / 493.5 ps SS, 38.0 / 369.1 ps TT,
                                                  33.8 / 299.9 ps FF
``rx_clkN`` skew / insertion from the lane pin    13.5 / 234.3 to 234.7 ps SS
capture clock balance, rx minus core              -13.2 to +1.6 ps SS (window 15), -5.4 to
                                                  +5.0 ps TT (12), -2.5 to +5.8 ps FF (10)
Gray-bus spread, worst of 8                       118.6 ps SS, 56.0 ps FF (limit 250)
SLVT share                                        0.5% lane, 4.5% top, 2.5% whole
scan shift                                        2 chains of the lane, 12 of the top
scan capture                                      36,264 bits lane, 210,312 bits top, none
                                                  left out, no mismatch
four-state reset check                            RTL and final netlists, 8 runs each
latency harness                                   8 cycles, also after stalls of 1 to 12
================================================  ==========================================

Capture clock report at SS, per lane (derated pin arrivals from the
``scan_clk`` port)::

  capture SS u_lane0/core_clk: 214.4 to 250.7 ps, budget 200 to 260 ps ok
  capture SS u_lane0/scan_clk: 228.7 to 264.0 ps, budget 196 to 286 ps ok
  capture SS u_lane2/core_clk: 215.6 to 251.9 ps, budget 200 to 260 ps ok
  capture SS u_lane2/scan_clk: 218.3 to 252.2 ps, budget 196 to 286 ps ok
  capture SS u_lane2 rx minus core -13.2 ps (window 15) ok
  capture clock report SS: PASS

The full table per lane and corner is in the integration notes, section
Clock balance in capture.

The top's ``scan_clk`` branch ends with 3, 3, 3 and 4 delay stages ahead of
the drivers of lanes 0 to 3 (``reports/scan_clock_branch_eco.txt``). The
lane's capture pads (``reports/capture_pads.txt``), each bus padded alike:

================  =====  ======  ============================
bus               bits   stages  capture hold before / after
================  =====  ======  ============================
read pointer      4      5       -53.3 / +14.5 ps
rx handshake      2      5       -55.5 / +12.9 ps
write pointer     4      4       -27.1 / +17.8 ps
core handshake    2      5       -35.4 / +21.1 ps
status            6      4       -33.1 / +13.0 ps
``scan_out[0]``   1      3       -13.3 / +19.0 ps
``scan_out[1]``   1      2       +0.6 / +22.2 ps
================  =====  ======  ============================

The Gray-bus spread report is kept as ``release_1_1_gray_spread.txt``
(written by ``make gray-report``). Its worst bus::

  SS  u_lane3/u_elastic_buffer.write_pointer_gray  3:0  rx_clk3  u_write_pointer_sync.stage1  474.0  592.6  118.6  pass

It was 101.1 ps in release 1.0. Each bit carries the same pad, so the
spread of the nominal delays is unchanged, but the 5% early and late
derates act on paths about 130 ps longer and count about a tenth of that
as spread.

First build
===========

The first closing run of release 1.1 was a fresh clone of ``67c3570``. It
gave SIGNOFF PASS at both levels with ``--record`` (figures committed as
``ea02024``) and again with ``--release`` on that build, and every project
report of the time passed. Its figures differ from the release's only at
the top: hold +9.6 ps at FF (release 1.0: +11.0 ps), flat ``func`` hold
+9.8 ps, power 78.09 mW.

The flat report's timing of ``scan_en``, added at ``7688360`` after that
build had started, was then run on its layouts and failed: hold -17.2 ps
at SS and -21.4 ps at FF at the SE pin of ``core_reset_trunk``, which took
``scan_en`` straight from its port buffer, with every other SE pin behind
the buffered tree. The ECO round of the top now times ``scan_en`` under its
budget in the capture modes and keeps 12 ps of hold (was 3 ps), since the
flat report had found only four of the top's endpoints under 12 ps at FF
(``7d47ee0``). The round reads the lanes through their views and repairs
every mode and corner at once: run on that build's routed top, it inserted
266 hold buffers for the margin and 27 more in its pass with ``scan_en``
timed. The release build repeated it exactly, since the lane and every
stage before the ECO round came out the same. The first build
was not released and its hand-off set was not built.

Hand-off set
============

``make handoff`` wrote 30 files into ``build/handoff/`` from the clone
at ``d53b7c5``, with no uncommitted change. Its manifest names the commit as
``d53b7c5e33aaaa555dfe486619aab5c03beeabf3`` and every row names the level's
release run as ``PASS ... on this layout``.

==========================================  ==========  ======================================  ================  =============
file                                        level       view                                    corner or mode    bytes
==========================================  ==========  ======================================  ================  =============
``omx_lane/omx_lane.gds``                   omx_lane    GDS                                                       13,257,578
``omx_lane/omx_lane.v``                     omx_lane    netlist                                                   2,362,001
``omx_lane/omx_lane_ss.spef``               omx_lane    SPEF                                    SS                8,068,172
``omx_lane/omx_lane_tt.spef``               omx_lane    SPEF                                    TT                8,068,172
``omx_lane/omx_lane_ff.spef``               omx_lane    SPEF                                    FF                8,068,172
``omx_lane/omx_lane.lef``                   omx_lane    LEF abstract                                              20,261
``omx_lane/omx_lane_ss.lib``                omx_lane    Liberty                                 SS                498,312
``omx_lane/omx_lane_tt.lib``                omx_lane    Liberty                                 TT                495,555
``omx_lane/omx_lane_ff.lib``                omx_lane    Liberty                                 FF                489,300
``omx_lane/omx_lane_func.sdc``              omx_lane    SDC                                     func              401,874
``omx_lane/omx_lane_scan_shift.sdc``        omx_lane    SDC                                     scan_shift        402,384
``omx_lane/omx_lane_scan_capture_ss.sdc``    omx_lane    SDC                                     scan_capture      53,188
``omx_lane/omx_lane_scan_capture_tt.sdc``    omx_lane    SDC                                     scan_capture      53,188
``omx_lane/omx_lane_scan_capture_ff.sdc``    omx_lane    SDC                                     scan_capture      53,188
``omx_lane/omx_lane_pin_order.txt``         omx_lane    pin order                                                 8,306
``omx/omx.gds``                             omx         GDS                                                       102,649,486
``omx/omx.v``                               omx         netlist                                                   27,935,130
``omx/omx_ss.spef``                         omx         SPEF                                    SS                46,071,183
``omx/omx_tt.spef``                         omx         SPEF                                    TT                46,071,183
``omx/omx_ff.spef``                         omx         SPEF                                    FF                46,071,183
``omx/omx.lef``                             omx         LEF abstract                                              4,962,261
``omx/omx_ss.lib``                          omx         Liberty                                 SS                795,124
``omx/omx_tt.lib``                          omx         Liberty                                 TT                808,103
``omx/omx_ff.lib``                          omx         Liberty                                 FF                801,445
``omx/omx_func.sdc``                        omx         SDC                                     func              117,193
``omx/omx_scan_shift.sdc``                  omx         SDC                                     scan_shift        122,482
``omx/omx_scan_capture.sdc``                omx         SDC                                     scan_capture      122,306
``omx/omx_pin_order.txt``                   omx         pin order                                                 19,714
``omx/omx_gray_spread.txt``                 omx         Gray-bus spread                         SS, FF            2,428
``omx/omx_capture_macro_dependent.txt``     omx         capture registers fed by SRAM outputs   scan_capture      164,932
==========================================  ==========  ======================================  ================  =============

The three SPEF files of a level are one extraction, since the kit's rules
hold a single RC corner. The SRAM macros are empty cells in the top's GDS.
The lane's three capture SDC files differ only in the top's clock budget
of their corner.

.. image:: images/omx_release_1_1.png

.. image:: images/omx_lane_release_1_1.png

Not run for the release: the protocol models (``make model``), which stand
outside CI and sign-off.
