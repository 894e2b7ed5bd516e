=============
Release 1.1.1
=============

Release 1.1.1 is commit ``7c02763``. It is release 1.1 with four fixes
found in release 1.1's record (*Design review*, section Release 1.1
record, rows C5 to C8), so that its figures stand against release 1.0's:

- the Gray pointers' capture pads on a path that only the test modes
  select, through an AOI22 at each first-stage D pin, with one strong
  register cell on every bit of a Gray bus (``flow/capture_pads.tcl``);
- each SRAM clock buffer sized to bring the macro's arrival to the mean of
  the registers on its leaf (``flow/clock_tree.tcl``);
- the top's tree under a 40 ps skew bound, with 30 ps of setup margin in
  the repairs before routing and 45 ps in the ECO round
  (``flow/omx_settings.tcl``);
- the lanes' ``scan_clk`` pin ranges narrowed to the release 1.1 arrivals
  widened by 10, 8 and 7 ps at SS, TT and FF
  (``constraints/omx_capture_budget.tcl``).

A fresh clone of ``4f82ea2`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` whole; the figures that it recorded in
``runs/signoff.csv`` were committed as ``7c02763``, the clone was brought to
that commit (only that file changed), ``signoff run signoff/NAME.toml
--release`` judged each level on that build, and ``make handoff`` built the
hand-off set from it. Both levels give SIGNOFF PASS in ``func``,
``scan_shift`` and ``scan_capture`` under the release bars, and every
project report passes.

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
figure                                 ``omx_lane``     ``omx``          release 1.1        release 1.0
=====================================  ===============  ===============  =================  =================
setup slack, worst of modes, corners   +97.6 ps         +83.5 ps         +87.5 / +46.3 ps   +87.7 / +42.3 ps
hold slack, worst of modes, corners    +8.5 ps          +15.3 ps         +8.3 / +14.0 ps    +9.3 / +11.0 ps
hold slack in ``func``                 +10.3 ps         +15.3 ps         +10.2 / +14.0 ps   +9.3 / +11.0 ps
static IR drop, worst rail             0.19%            1.94%            0.19 / 1.95%       0.16 / 1.94%
power, workload at TT                  2.47 mW          77.72 mW         2.49 / 78.11 mW    2.42 / 77.53 mW
placed cells                           7,846            30,026           7,987 / 30,598     7,380 / 29,960
router violations, DRC violations      0, 0             0, 0             0, 0               0, 0
line / branch coverage                 100% / 100%      99.5% / 99.2%    the same           the same
mutants caught, all / control          26 of 30 /       28 of 30 /       the same           the same
                                       18 of 20         18 of 20
=====================================  ===============  ===============  =================  =================

The top's IR drop is 1.942% (release 1.0: 1.942%, to three places; 1.9424
against 1.9417 in the sign-off figures). Capture hold slack per corner,
from the sign-off reports: the lane +35.4 ps at SS, +19.5 ps at TT, +8.5 ps
at FF; the top +38.8, +24.5 and +15.3 ps.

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
func          SS      setup  ``u_elastic_buffer.g_entry[4].value[66]``       ``u_deskew_fifo.half_full``                     path delay     +97.6
func          SS      hold   ``u_deskew_fifo.g_entry[0].value[56]``          ``u_deskew_fifo.head_data[58]``                 core_clk       +36.2
func          TT      setup  ``u_elastic_buffer.g_entry[1].value[66]``       ``u_deskew_fifo.half_full``                     path delay     +197.9
func          TT      hold   ``u_deskew_fifo.g_entry[0].value[56]``          ``u_deskew_fifo.head_data[58]``                 core_clk       +19.9
func          FF      setup  ``u_elastic_buffer.g_entry[1].value[66]``       ``u_deskew_fifo.half_full``                     path delay     +252.8
func          FF      hold   ``u_deskew_fifo.g_entry[1].value[21]``          ``u_deskew_fifo.g_entry[4].value[21]``          core_clk       +10.3
scan_capture  SS      setup  ``rx_data[28]``                                 ``u_rx.rx_word[28]``                            scan_clk       +5611.7
scan_capture  SS      hold   ``u_deskew_fifo.half_full``                     ``dsk_status[6]``                               scan_clk_core  +35.4
scan_capture  TT      setup  ``rx_data[28]``                                 ``u_rx.rx_word[28]``                            scan_clk       +5728.9
scan_capture  TT      hold   ``u_deskew_fifo.half_full``                     ``dsk_status[6]``                               scan_clk_core  +19.5
scan_capture  FF      setup  ``rx_data[28]``                                 ``u_rx.rx_word[28]``                            scan_clk       +5788.6
scan_capture  FF      hold   ``u_deskew_fifo.half_full``                     ``dsk_status[6]``                               scan_clk_core  +8.5
============  ======  =====  ==============================================  ==============================================  =============  ========

``omx``:

============  ======  =====  ==============================================  ==============================================  =============  ========
mode          corner  check  start                                           end                                             group          slack
============  ======  =====  ==============================================  ==============================================  =============  ========
func          SS      setup  ``odu_ready``                                   ``u_builder.odu_data[99]``                      core_clk       +83.5
func          SS      hold   ``u_queue.u_interleaver.chosen_client[0]``      ``u_queue.u_interleaver.chosen_client[5]``      core_clk       +38.8
func          TT      setup  ``odu_ready``                                   ``u_builder.odu_data[106]``                     core_clk       +182.4
func          TT      hold   ``u_config.counter[2][4]``                      ``u_config.counter[2][2]``                      core_clk       +24.5
func          FF      setup  ``odu_ready``                                   ``u_builder.odu_data[99]``                      core_clk       +234.5
func          FF      hold   ``u_delineator.last_word[5]``                   ``u_delineator.last_word[19]``                  core_clk       +15.3
scan_capture  SS      setup  ``scan_in[2]``                                  ``u_lane1``                                     scan_clk       +5408.3
scan_capture  SS      hold   ``u_queue.u_interleaver.chosen_client[0]``      ``u_queue.u_interleaver.chosen_client[5]``      scan_clk       +38.8
scan_capture  TT      setup  ``scan_in[2]``                                  ``u_lane1``                                     scan_clk       +5590.8
scan_capture  TT      hold   ``u_config.counter[2][4]``                      ``u_config.counter[2][2]``                      scan_clk       +24.5
scan_capture  FF      setup  ``scan_in[2]``                                  ``u_lane1``                                     scan_clk       +5691.0
scan_capture  FF      hold   ``u_delineator.last_word[5]``                   ``u_delineator.last_word[19]``                  scan_clk       +15.3
============  ======  =====  ==============================================  ==============================================  =============  ========

Slack is in ps; register names drop the ``$_DFF*`` suffix of synthesis.
What limits the worst paths:

- The top's ``func`` setup at SS is the input ``odu_ready`` into the block
  builder's output word under its port budget (+83.5 ps). The register
  paths that limited releases 1.0 and 1.1 (the 32-bit counters of
  ``u_config``, the interleaver behind the credit regfile) now keep the
  repairs' margins, since the tree has no skew on purpose.
- The lane's ``func`` setup is an elastic-buffer entry into the deskew
  FIFO's ``half_full`` under the 470 ps crossing bound (+97.6 ps).
- Capture setup has more than 5 ns in hand at 10 ns. The lane's capture
  hold at FF is ``half_full`` into the output ``dsk_status[6]`` under the
  ``scan_clk_core`` budget, whose source latency spans 124 to 163 ps.
- The top's hold at FF (+15.3 ps) is a core path kept at the ECO round's
  12 ps margin on the extracted wires.

Project reports
===============

The reports ran in the same ``make signoff``, all passing:

================================================  ==========================================
report                                            figure
================================================  ==========================================
flat ``func``                                     setup +58.6 ps SS, hold +11.0 ps FF
flat ``scan_shift``                               setup +91.2 ps SS, hold +36.5 ps SS,
                                                  +11.0 ps FF
flat ``scan_capture``                             setup +5385.9 ps SS, hold +36.5 ps SS,
                                                  +11.0 ps FF; 7,768 of 7,768 crossing
                                                  ends with a hold check at both corners
``scan_en`` to 17,670 SE pins, ``scan_capture``   setup +3328.7 ps SS, +4720.5 ps FF; hold
                                                  +118.4 ps SS, +41.4 ps FF
``core_clk`` skew / insertion                     38.7 / 470.4 ps SS, 21.1 / 345.1 ps TT,
                                                  18.9 / 280.3 ps FF
``rx_clkN`` skew / insertion from the lane pin    13.6 / 234.8 to 235.2 ps SS
capture clock balance, rx minus core              -11.2 to +2.5 ps SS (window 15), -3.3 to
                                                  +6.9 ps TT (12), -0.8 to +7.2 ps FF (10)
Gray-bus spread, worst of 8                       97.6 ps SS, 50.9 ps FF (limit 250)
SLVT share                                        0.4% lane, 3.3% top, 1.8% whole
scan shift                                        2 chains of the lane, 12 of the top
scan capture                                      36,264 bits lane, 210,312 bits top, none
                                                  left out, no mismatch
four-state reset check                            RTL and final netlists, 8 runs each
latency harness                                   8 cycles, also after stalls of 1 to 12
================================================  ==========================================

Capture clock report at SS, per lane (derated pin arrivals from the
``scan_clk`` port)::

  capture SS u_lane2/core_clk: 214.2 to 250.4 ps, budget 200 to 260 ps ok
  capture SS u_lane2/scan_clk: 218.5 to 252.3 ps, budget 208 to 274 ps ok
  capture SS u_lane2 rx minus core -11.2 ps (window 15) ok
  capture clock report SS: PASS

The full table per lane and corner is in the integration notes, section
Clock balance in capture.

The top's ``scan_clk`` branch ends with 2, 2, 3 and 4 delay stages ahead of
the drivers of lanes 0 to 3 (``reports/scan_clock_branch_eco.txt``). The
lane's capture pads (``reports/capture_pads.txt``), each bus padded alike,
the two Gray pointers on their test-mode path:

================  =====  ======  ============================
bus               bits   stages  capture hold before / after
================  =====  ======  ============================
read pointer      4      5       -35.4 / +20.0 ps (test path)
write pointer     4      5       -26.1 / +28.8 ps (test path)
rx handshake      2      5       -43.5 / +16.9 ps
core handshake    2      4       -23.0 / +22.4 ps
status            6      3       -20.7 / +14.2 ps
``scan_out[0]``   1      1       +2.7 / +13.7 ps
``scan_out[1]``   1      2       +0.6 / +22.2 ps
================  =====  ======  ============================

The Gray-bus spread report is kept as ``release_1_1_1_gray_spread.txt``
(written by ``make gray-report``). Its worst bus::

  SS  u_lane0/u_elastic_buffer.read_pointer_gray  3:0  core_clk  u_read_pointer_sync.stage1  477.8  575.4  97.6  pass

It was 101.1 ps in release 1.0 and 118.6 ps in release 1.1.

Against release 1.0
===================

Kept or better: every setup and hold figure in ``func`` at both levels and
flat, the Gray-bus spread, the ``core_clk`` skew and insertion, the top's
and the whole design's SLVT share, the outline, the latency and rate
figures, and the top's IR drop at the precision of the targets table.
Worse, all within their limits:

- ``rx_clkN`` insertion 234.8 to 235.2 ps against 233.9 to 234.2 ps (limit
  350 ps) and skew 13.6 ps against 13.5 ps (limit 80 ps). The lane's rx
  tree was built again on the changed lane, whose write-pointer registers
  are now ``SDFHx4`` cells, and came out about 1 ps longer.
- power 77.72 mW against 77.53 mW. The top's own part is 67.85 mW against
  67.87 mW; each lane draws 2.47 mW against 2.42 mW. Of the lane's 0.051 mW
  more, 0.037 mW is in its hold buffers (799 drawing 0.065 mW, against 434
  drawing 0.028 mW in release 1.0). Most of the added ones sit on scan
  inputs of the deskew FIFO and the elastic buffer (578 against 355),
  whose shift paths the lane's ECO round has kept at 11 ps of hold since
  release 1.1 (8 ps before). The lane's IR drop follows, 0.19% against
  0.16% (limit 0.5%). By power the scan-input buffers cost
  little (0.003 mW); the added power is in the hold buffers behind the
  ``rx_data`` pins (run record ``candidate_1_1_2``, which corrects this).
- the lane's SLVT share, 0.4% against 0.3% (32 cells of 7,846).
- placed cells 7,846 and 30,026 against 7,380 and 29,960, with the capture
  hardware of release 1.1.

Hand-off set
============

``make handoff`` wrote 30 files into ``build/handoff/`` from the clone
at ``7c02763``, with no uncommitted change. Its manifest names the commit as
``7c027635c404de3b4a6526a5685b6537e152fde0`` and every row names the level's
release run as ``PASS ... on this layout``.

==========================================  ==========  ======================================  ================  =============
file                                        level       view                                    corner or mode    bytes
==========================================  ==========  ======================================  ================  =============
``omx_lane/omx_lane.gds``                   omx_lane    GDS                                                       13,197,296
``omx_lane/omx_lane.v``                     omx_lane    netlist                                                   2,361,218
``omx_lane/omx_lane_ss.spef``               omx_lane    SPEF                                    SS                7,973,253
``omx_lane/omx_lane_tt.spef``               omx_lane    SPEF                                    TT                7,973,253
``omx_lane/omx_lane_ff.spef``               omx_lane    SPEF                                    FF                7,973,253
``omx_lane/omx_lane.lef``                   omx_lane    LEF abstract                                              20,261
``omx_lane/omx_lane_ss.lib``                omx_lane    Liberty                                 SS                493,961
``omx_lane/omx_lane_tt.lib``                omx_lane    Liberty                                 TT                494,648
``omx_lane/omx_lane_ff.lib``                omx_lane    Liberty                                 FF                487,219
``omx_lane/omx_lane_func.sdc``              omx_lane    SDC                                     func              401,874
``omx_lane/omx_lane_scan_shift.sdc``        omx_lane    SDC                                     scan_shift        402,384
``omx_lane/omx_lane_scan_capture_ss.sdc``   omx_lane    SDC                                     scan_capture      53,188
``omx_lane/omx_lane_scan_capture_tt.sdc``   omx_lane    SDC                                     scan_capture      53,188
``omx_lane/omx_lane_scan_capture_ff.sdc``   omx_lane    SDC                                     scan_capture      53,188
``omx_lane/omx_lane_pin_order.txt``         omx_lane    pin order                                                 8,306
``omx/omx.gds``                             omx         GDS                                                       102,469,992
``omx/omx.v``                               omx         netlist                                                   27,924,774
``omx/omx_ss.spef``                         omx         SPEF                                    SS                45,960,159
``omx/omx_tt.spef``                         omx         SPEF                                    TT                45,960,159
``omx/omx_ff.spef``                         omx         SPEF                                    FF                45,960,159
``omx/omx.lef``                             omx         LEF abstract                                              4,962,261
``omx/omx_ss.lib``                          omx         Liberty                                 SS                789,969
``omx/omx_tt.lib``                          omx         Liberty                                 TT                796,656
``omx/omx_ff.lib``                          omx         Liberty                                 FF                799,648
``omx/omx_func.sdc``                        omx         SDC                                     func              118,075
``omx/omx_scan_shift.sdc``                  omx         SDC                                     scan_shift        124,180
``omx/omx_scan_capture.sdc``                omx         SDC                                     scan_capture      124,004
``omx/omx_pin_order.txt``                   omx         pin order                                                 19,714
``omx/omx_gray_spread.txt``                 omx         Gray-bus spread                         SS, FF            2,428
``omx/omx_capture_macro_dependent.txt``     omx         capture registers fed by SRAM outputs   scan_capture      164,932
==========================================  ==========  ======================================  ================  =============

The three SPEF files of a level are one extraction, since the kit's rules
hold a single RC corner. The SRAM macros are empty cells in the top's GDS.
The lane's three capture SDC files differ only in the top's clock budget
of their corner.

.. image:: images/omx_release_1_1_1.png

.. image:: images/omx_lane_release_1_1_1.png

Not run for the release: the protocol models (``make model``), which stand
outside CI and sign-off.
