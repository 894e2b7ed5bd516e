==============================================
Global-route overflow and flat shift-mode hold
==============================================

The third run entered detailed routing with a global-route overflow of 9 at
the top, and flat timing over top and lanes failed hold in ``scan_shift`` by
4.0 ps at SS and 4.6 ps at FF. Both are fixed in the flow, and the trials
that decided the fixes were judged at global route. The lane was rebuilt
with the handshake reset of run ``handshake_reset`` in the same builds.

Routing overflow
================

The congestion report of the third run put all nine gcell edges over
capacity in one column at x = 147.6 to 148.8 um, y = 63.8 to 69.5 um, just
above the north pins of lane 2. The tightest area was (147.1, 71.8) to
(149.3, 74.1) um, and the worst layer was M6::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
  M6        672037   138946     20.68%         1 /  0 /  8
  [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

Six trials were run from placement to global route, each changing one thing:

==========================================================  ========  =========================================
trial                                                       overflow  where
==========================================================  ========  =========================================
third run                                                   9         above lane 2's north pins
at most 30% cells in the 12 um strip above the lane row     11        bank 3's pin edge, above lane 2
deskew control held above the middle of the lane row        214       all along the strip
banks 16 um apart in a pair, instead of 12                  7         above lane 2, bank pin edges
lane's north pins spread at 0.48 um                         23        every 5.4 um in the row above the lanes
M5 to M8 stacks with two rows of cuts instead of six        5         pin edges of banks 1 and 3
reserve per layer, M6 at 10%                                0
==========================================================  ========  =========================================

The trial with the spread pins showed the cause. Its overflow sat in one row
of gcells above the lanes, at every M5 strap, 5.4 um apart. That row lies
under an M8 strap, and every stack from an M5 strap to an M8 strap left an
M6 pad of 0.44 um there (six rows of cuts, taken in run ``ir_closure``). Such
pads cut the horizontal M6 tracks along every M8 strap row, and M6 is the
only horizontal layer over the banks. With two rows of cuts the pads are
about 0.16 um, and the overflow above the lanes went away. The rest sat at
the pin edges of the banks, where M6 over the macro takes the routes into the
channel. The global route kept 25% of every layer free, and on M6 that reserve
came on top of the pads already taken out of its capacity. M6 now keeps 10%,
M2 30% and M3 20% for pin access, and the other layers 15%.

The deskew control stays where the placer puts it: held above the middle of
the lane row it could stand only in the strip under the banks. The strip
density limit, the 16 um bank channels, the spread pins and a cell-free
margin of 1.89 um above each lane's north pins are kept, since each gave the
buses room without cost to timing. The flow now stops before detailed routing
if the global route ends with any overflow.

The two stacks' cut rows cost IR drop. A run of the grid, power and IR
checks on the rebuilt top (commit ``4e602e1``, flow at 8 threads) gave::

  PASS  ir   drop/VDD and drop/VSS within 2.5 %
  figures: power_mw=68.241 ... ir_drop_pct=2.008 ir_drop_mv=14.055

against 1.83% and 1.86% in run ``ir_closure``.

.. image:: images/omx_congestion_before.png

.. image:: images/omx_congestion_after.png

The pictures are written by ``scripts/congestion_map.py`` from the global
route's guides: for each gcell, the busier of its horizontal and vertical
layers as the share of their tracks that the guides take, green to red,
magenta above all tracks, and the gcells of the congestion report in white.
The share counts a guide's whole gcell and so reads high. The first is the
third run, the second the closing run.

Flat hold in ``scan_shift``
===========================

The failing path ran from ``rx_data0[2]`` through the top's port buffer and
the lane's pin to its input register::

  Startpoint: rx_data0[2] (input port clocked by scan_clk)
  Endpoint: u_lane0/u_rx.rx_word[2]$_DFF_P_
  556.2   data arrival time
  544.0   u_lane0/u_rx.rx_word[2]$_DFF_P_/CLK
  -4.0    slack (VIOLATED)

In ``scan_shift`` the lane's rx-domain registers take ``scan_clk`` through
the lane's own ``scan_clk`` pin and rx mux, 115 ps after the top's mean
arrival at its own registers, which is where the input budget counts from.
The top's flow did not see the path at all: the lane's timing views held the
functional arcs only, so in ``scan_shift``, with ``rx_clkN`` held, no check
sat at the lane's ``rx_data`` pins, and no hold buffer was put ahead of them.

The lane's views now carry both modes. A view of each corner is written
under the lane's ``scan_shift`` constraints, with ``scan_clk`` on the
``scan_clk`` pin and a clock of its own on ``core_clk``, and its arcs of the
``scan_clk`` pin, with that pin's clock tree paths, are merged into the
functional view (``scripts/merge_mode_view.py``). In ``func`` no clock
reaches ``scan_clk``, and in ``scan_shift`` none reaches ``rx_clkN``, so each
mode times its own arcs. On the third run's layout the top's own
``scan_shift`` timing then showed the miss through the views (-10.6 ps at SS),
and the rebuilt top repairs it.

Results
=======

The closing run's figures are in ``closing_run.rst``. On the rebuilt layouts
at 8 threads (commit ``4e602e1``), before that run::

  flat scan_shift SS scan_clk hold slack 26.0 ps ok
  flat scan_shift FF scan_clk hold slack 9.6 ps ok
  flat func SS core_clk setup slack 37.1 ps ok
  flat func FF core_clk hold slack 9.6 ps ok

=============================  ===============  =============
figure                         third run        rebuilt
=============================  ===============  =============
top global-route overflow      9                0
flat hold, scan_shift SS       -4.0 ps          +26.0 ps
flat hold, scan_shift FF       -4.6 ps          +9.6 ps
flat setup, func SS            +34.5 ps         +37.1 ps
core_clk skew, SS              49.6 ps          61.3 ps
top IR drop                    1.86%            2.01%
=============================  ===============  =============
