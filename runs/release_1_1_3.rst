=============
Release 1.1.3
=============

Release 1.1.3 is commit ``dcf7d16``. It is release 1.1.2 with the top's M9
straps at 2.0 um, the layer's widest, instead of 1.6 um, 1.6 um apart
within a pair, with the VDD straps on their old centre lines and the VSS
straps 1.0 um west, and the VSS feed points of the bump array moved with
them (``flow/omx_settings.tcl``, ``flow/omx_grid.tcl``,
``signoff/omx.toml``). It keeps every figure of release 1.0, the top's IR
drop among them, which release 1.1.2 had not kept (*Design review*, row
C16).

A fresh clone of ``ec92ecb`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` whole; the figures that it recorded in
``runs/signoff.csv`` were committed as ``dcf7d16``, the clone was brought
to that commit (only that file changed), ``signoff run signoff/NAME.toml
--release`` judged each level on that build, and ``make handoff`` built the
hand-off set from it. Both levels give SIGNOFF PASS in ``func``,
``scan_shift`` and ``scan_capture`` under the release bars, and every
project report passes.

Only M9 and its V8 cuts changed, so the lane is the same layout as in
release 1.1.2 (its DEF is byte-identical), and the top's placement, clock
tree, global route and detailed route are the same as release 1.1.2's
(their DEF files compared with the M8 and M9 lines left out). The ECO
round, which extracts the routed wires, made as many repairs (261 and 21
hold buffers) with a few other sizes, and ended with setup +47.0 ps
(release 1.1.2: +47.1 ps) and hold +14.4 ps on its own extraction.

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
figure                                 ``omx_lane``     ``omx``          release 1.1.2      release 1.0
=====================================  ===============  ===============  =================  =================
setup slack, worst of modes, corners   +93.8 ps         +44.7 ps         +93.8 / +43.5 ps   +87.7 / +42.3 ps
hold slack, worst of modes, corners    +10.1 ps         +14.1 ps         +10.1 / +14.1 ps   +9.3 / +11.0 ps
hold slack in ``func``                 +10.1 ps         +14.1 ps         +10.1 / +14.1 ps   +9.3 / +11.0 ps
static IR drop, worst rail             0.150%           1.889%           0.150 / 1.945%     0.161 / 1.942%
power, workload at TT                  2.406 mW         77.518 mW        2.406 / 77.520 mW  2.417 / 77.535 mW
placed cells                           8,180            30,111           8,180 / 30,111     7,380 / 29,960
router violations, DRC violations      0, 0             0, 0             0, 0               0, 0
line / branch coverage                 100% / 100%      99.5% / 99.2%    the same           the same
mutants caught, all / control          26 of 30 / 18    28 of 30 / 18    the same           the same
                                       of 20            of 20
=====================================  ===============  ===============  =================  =================

Capture hold slack per corner, from the sign-off reports: the lane
+33.7 ps at SS, +20.7 ps at TT, +10.1 ps at FF; the top +38.5, +23.7 and
+14.1 ps. The lane's IR drop is 1.047 mV (release 1.0: 1.125 mV). The
top's is 13.220 mV on VSS at ``sram_clock_buffer_8``, the credit
regfile's clock buffer in the channel beside it (release 1.0: 13.592 mV
at the regfile's VSS pin), and 8.34 mV on VDD (release 1.0: 9.35 mV).

Worst paths
===========

From ``scripts/worst_paths.py`` on the sign-off reports of the release
runs. ``scan_shift`` gives the same paths as ``func`` in the lane and the
same hold paths as ``scan_capture`` at the top, with its own clock names.
The lane's paths are those of release 1.1.2.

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
func          SS      setup  ``odu_ready``                                   ``u_builder.fifo_count[2]``                     core_clk       +44.7
func          SS      hold   ``u_delineator.last_word[23]``                  ``u_delineator.last_word[19]``                  core_clk       +38.5
func          TT      setup  ``odu_ready``                                   ``u_builder.fifo_count[2]``                     core_clk       +159.4
func          TT      hold   ``u_queue.u_interleaver.chosen_valid``          ``u_queue.u_interleaver.chosen_idle``           core_clk       +23.7
func          FF      setup  ``odu_ready``                                   ``u_builder.block_open``                        core_clk       +219.0
func          FF      hold   ``u_delineator.last_word[31]``                  ``u_delineator.last_word[37]``                  core_clk       +14.1
scan_capture  SS      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5480.8
scan_capture  SS      hold   ``u_delineator.last_word[23]``                  ``u_delineator.last_word[19]``                  scan_clk       +38.5
scan_capture  TT      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5631.3
scan_capture  TT      hold   ``u_queue.u_interleaver.chosen_valid``          ``u_queue.u_interleaver.chosen_idle``           scan_clk       +23.7
scan_capture  FF      setup  ``scan_in[0]``                                  ``u_lane0``                                     scan_clk       +5718.7
scan_capture  FF      hold   ``u_delineator.last_word[31]``                  ``u_delineator.last_word[37]``                  scan_clk       +14.1
============  ======  =====  ==============================================  ==============================================  =============  ========

Slack is in ps; register names drop the ``$_DFF*`` suffix of synthesis.
What limits the worst paths:

- The top's ``func`` setup at SS is the input ``odu_ready`` into the block
  builder's FIFO count under its port budget (+44.7 ps). The ECO round
  keeps 45 ps on its own extraction, 47.0 ps in this build.
- The lane's ``func`` setup is an elastic-buffer entry into the deskew
  FIFO's count under the 470 ps crossing bound (+93.8 ps), which the
  repairs before routing aim at 90 ps.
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
flat ``func``                                     setup +37.0 ps SS, hold +11.1 ps FF
flat ``scan_shift``                               setup +89.5 ps SS, hold +35.0 ps SS, +11.1
                                                  ps FF
flat ``scan_capture``                             setup +5461.3 ps SS, hold +35.0 ps SS,
                                                  +11.1 ps FF; 7,768 of 7,768 crossing ends
                                                  with a hold check at both corners
``scan_en`` to 17,670 SE pins, ``scan_capture``   setup +2792.8 ps SS, +4471.0 ps FF; hold
                                                  +158.7 ps SS, +56.6 ps FF
``core_clk`` skew / insertion                     38.6 / 460.4 ps SS, 19.6 / 335.2 ps TT,
                                                  17.4 / 271.9 ps FF
``rx_clkN`` skew / insertion from the lane pin    10.3 / 215.8 to 217.0 ps SS
capture clock balance, rx minus core              -13.7 to +0.7 ps SS (window 15), -7.3 to
                                                  +3.4 ps TT (12), -7.8 to +3.6 ps FF (10)
capture clock pins against the ranges             all 8 pins at 3 corners within
Gray-bus spread, worst of 8                       98.2 ps SS, 51.1 ps FF (limit 250)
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
``release_1_1_3_gray_spread.txt`` (written by ``make gray-report``). Its
worst bus::

  SS  u_lane0/u_elastic_buffer.read_pointer_gray  3:0  core_clk  u_read_pointer_sync.stage1  463.4  561.6  98.2  pass

Against release 1.0
===================

=============================================  =================  =================
figure                                         release 1.1.3      release 1.0
=============================================  =================  =================
lane setup / hold in ``func``                  +93.8 / +10.1 ps   +87.7 / +9.3 ps
top setup / hold in ``func``                   +44.7 / +14.1 ps   +42.3 / +11.0 ps
flat ``func`` setup / hold                     +37.0 / +11.1 ps   +35.5 / +10.1 ps
``core_clk`` skew / insertion, SS              38.6 / 460.4 ps    41.3 / 492.1 ps
``rx_clkN`` skew, SS                           10.3 ps            13.5 ps
``rx_clkN`` insertion from the lane pin, SS    215.8 to 217.0 ps  233.9 to 234.2 ps
Gray-bus spread, worst bus, SS                 98.2 ps            101.1 ps
power, workload at TT                          77.518 mW          77.535 mW
lane power                                     2.4061 mW          2.4168 mW
lane IR drop                                   0.150%, 1.047 mV   0.161%, 1.125 mV
top IR drop, VSS                               1.889%, 13.220 mV  1.942%, 13.592 mV
top IR drop, VDD                               1.19%, 8.34 mV     1.34%, 9.35 mV
SLVT share, lane / top / whole                 0.2 / 0.6 / 0.4%   0.3 / 4.6 / 2.5%
=============================================  =================  =================

Every release 1.0 figure is kept or better. Placed cells are 8,180 and
30,111 against 7,380 and 29,960, with the capture hardware of release 1.1
and the lane's hold buffers on its shift paths, as in release 1.1.2.

The top's IR drop
=================

Release 1.1.2's top dropped 13.616 mV on VSS at the credit regfile's pin,
0.024 mV more than release 1.0. The analyses below ran on release 1.1.2's
routed layout with the sign-off command's own solver script from that
release's run, changed only in what it was fed; they are not sign-off
runs.

- Trial A gave every cell's transfer resistance to the regfile's pin: the
  script fed 1 A at the regfile alone, and each cell's share of the drop is
  its current times the voltage at its own pin in that solution.
- Trials G1 to G3 drew the top's grid again over the same layout, with the
  signal wires taken off, in the flow's grid script with other M9 settings,
  and solved it with the workload powers of release 1.1.2. Drawn with the
  release's settings, the grid gave the sign-off figure again (13.616 mV).
- Trial M built G1 from the power-grid stage of release 1.1.2's build, and
  a sign-off run of the top's slack, power and IR drop alone judged it,
  with release 1.1.2's VSS feed points, which still lie on G1's straps.

======================================  =========================================================
trial                                   result
======================================  =========================================================
A: the transfer resistance from the     0.789 ohm at the pin itself, so the regfile's own 10.5 mA
credit regfile's VSS pin, on release    gives 8.28 mV; each cell's share summed to 13.6159 mV
1.1.2's layout                          (sign-off 13.616) and, on release 1.0's layout, 13.5908
                                        mV (13.592). Against release 1.0: clock cells +0.0176 mV,
                                        other cells +0.0090 mV, hold buffers -0.0008 mV, lanes
                                        -0.0005 mV. The 847 cells with 0.3 ohm or more (625 in
                                        release 1.0) all stand in the channel between the two
                                        regfiles, x = 209.4 to 221.4 um, y = 125 to 159 um
G1: M9 straps 2.0 um wide at the old    VSS 13.507 mV; but the VDD straps moved 0.8 um east,
offset less 0.2 um                      three VDD bumps met one strap fewer (176 feed points
                                        against 192), and VDD rose to 10.6 mV (1.51%)
G2: M8 and M9 straps both 2.0 um wide   VSS 12.002 mV (1.71%); but the stacks from M5 to M8 and
                                        their M6 pads move with the M8 straps, and so do the
                                        routing layers' blockages
G3: M9 straps 2.0 um wide, VDD centre   VSS 13.511 mV, VDD 8.47 mV (1.21%), 192 and 144 feed
lines kept, VSS straps 1.0 um west      points as before
(the release)
M: G1 built from the power-grid stage   placement, tree, global and detailed routes the same as
of release 1.1.2's build                release 1.1.2's (DEF compared without the M8 and M9
                                        lines); the ECO round made 268 and 17 hold buffers
                                        against 261 and 21, setup +46.6 ps on its own extraction;
                                        the top's sign-off slack, power and IR drop: +43.6 /
                                        +14.1 ps, 77.519 mW, 1.889%
======================================  =========================================================

In G1 to G3 each feed point was a square of 1.6 um, as in release 1.1.2.
The sign-off command draws each feed point as a square of the width of the
strap under it, so with the 2.0 um straps each point covers 2.0 um of the
strap's 16 um under the pad, against 1.6 um before; that is part of the
difference between G3 (13.511 mV) and the release (13.220 mV). Both lie
below release 1.0's 13.592 mV. The worst VSS point moved from the
regfile's pin to the clock buffer beside it, 13.220 mV against 12.949 mV
at the pin. Not tried: a wider M8, which moves the routing layers'
blockages (G2), and a change to the cells in the channel between the
regfiles.

Hand-off set
============

``make handoff`` wrote 30 files into ``build/handoff/`` from the clone
at ``dcf7d16``, with no uncommitted change. Its manifest names the commit as
``dcf7d16111780c3539c77735f3ab1dd7ad1938f2`` and every row names the level's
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
``omx/omx.gds``                             omx         GDS                                                       101,786,208
``omx/omx.v``                               omx         netlist                                                   27,920,652
``omx/omx_ss.spef``                         omx         SPEF                                    SS                45,408,056
``omx/omx_tt.spef``                         omx         SPEF                                    TT                45,408,056
``omx/omx_ff.spef``                         omx         SPEF                                    FF                45,408,056
``omx/omx.lef``                             omx         LEF abstract                                              4,962,278
``omx/omx_ss.lib``                          omx         Liberty                                 SS                781,829
``omx/omx_tt.lib``                          omx         Liberty                                 TT                796,051
``omx/omx_ff.lib``                          omx         Liberty                                 FF                800,182
``omx/omx_func.sdc``                        omx         SDC                                     func              123,073
``omx/omx_scan_shift.sdc``                  omx         SDC                                     scan_shift        134,189
``omx/omx_scan_capture.sdc``                omx         SDC                                     scan_capture      134,049
``omx/omx_pin_order.txt``                   omx         pin order                                                 19,714
``omx/omx_gray_spread.txt``                 omx         Gray-bus spread                         SS, FF            2,428
``omx/omx_capture_macro_dependent.txt``     omx         capture registers fed by SRAM outputs   scan_capture      164,932
==========================================  ==========  ======================================  ================  =============

The three SPEF files of a level are one extraction, since the kit's rules
hold a single RC corner. The SRAM macros are empty cells in the top's GDS.
The lane's three capture SDC files differ only in the top's clock budget
of their corner. The lane's files are byte-identical to release 1.1.2's
but for the dates in the GDS's library and cell headers (792 bytes).

.. image:: images/omx_release_1_1_3.png

.. image:: images/omx_lane_release_1_1_3.png

Not run for the release: the protocol models (``make model``), which stand
outside CI and sign-off.
