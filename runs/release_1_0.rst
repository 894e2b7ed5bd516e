===========
Release 1.0
===========

Release 1.0 is commit ``79682ae``. A fresh clone of it with an empty build
folder ran ``make signoff SIGNOFF_FLAGS=--record`` whole (the second run of
``closing_run.rst``), then ``signoff run signoff/NAME.toml --release`` for
each level on that build, then ``make handoff``. The figures that the first
run recorded in ``runs/signoff.csv`` were committed as ``329c5e6``; the
release runs compared against them. Both levels give SIGNOFF PASS under the
release bars.

Verdicts
========

::

  signoff run signoff/omx_lane.toml --release -D build=build -j 8
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS omx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  signoff run signoff/omx.toml --release -D build=build -j 8
  PASS  constrained  19 of 19 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS omx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  ===============  ===============
figure                                 ``omx_lane``     ``omx``
=====================================  ===============  ===============
setup slack, worst of modes, corners   +87.7 ps         +42.3 ps
hold slack, worst of modes, corners    +9.3 ps          +11.0 ps
static IR drop, worst rail             0.16%            1.94%
power, workload at TT                  2.42 mW          77.5 mW
die area (goal)                        2,741.5 um2      48,871 um2
placed cells                           7,380            29,960
router violations, DRC violations      0, 0             0, 0
line / branch coverage                 100% / 100%      99.5% / 99.2%
mutants caught, all / control          26 of 30 /       28 of 30 /
                                       18 of 20         18 of 20
=====================================  ===============  ===============

Project reports
===============

The reports ran in the same ``make signoff`` (lines in ``closing_run.rst``),
all passing: flat timing over top and lanes in both modes at SS and FF, core
and rx skew and insertion, the Gray-bus spread of all eight buses, the pin
order of both levels, the SLVT share, the scan shift through the 2 chains of
the lane and the 12 of the top with the assertion behind the exceptions
inside one clock, the four-state reset check on RTL and final netlists, and
the latency harness with the two-cycle loop.

The Gray-bus spread report is kept as ``release_1_0_gray_spread.txt`` (written
by ``make gray-report``). Its worst bus::

  SS  u_lane2/u_elastic_buffer.read_pointer_gray  3:0  core_clk  u_read_pointer_sync.stage1  454.6  555.7  101.1  pass

The clock report was run again on the same layouts at commit ``a72743f``,
which adds the rx clocks' arrival at the lane pins, and passed with the same
skew and insertion figures::

  clock SS rx_clk0 from the port to u_lane0/rx_clk: 87.4 ps late, 72.3 ps early
  clock FF rx_clk3 from the port to u_lane3/rx_clk: 48.1 ps late, 40.8 ps early

Hand-off set
============

``make handoff`` wrote 25 files into ``build/handoff/`` in 57 s. Its
manifest names the commit as ``79682ae...-dirty``, since the run's
``--record`` had rewritten ``runs/signoff.csv`` in the clone, and every row
names the level's release run as ``PASS ... on this layout``.

====================================  ========  ===============  ==============  ===========
file                                  level     view             corner or mode  bytes
====================================  ========  ===============  ==============  ===========
``omx_lane/omx_lane.gds``             omx_lane  GDS                              13,036,286
``omx_lane/omx_lane.v``               omx_lane  netlist                          2,365,348
``omx_lane/omx_lane_ss.spef``         omx_lane  SPEF             SS              7,799,180
``omx_lane/omx_lane_tt.spef``         omx_lane  SPEF             TT              7,799,180
``omx_lane/omx_lane_ff.spef``         omx_lane  SPEF             FF              7,799,180
``omx_lane/omx_lane.lef``             omx_lane  LEF abstract                     20,261
``omx_lane/omx_lane_ss.lib``          omx_lane  Liberty          SS              449,195
``omx_lane/omx_lane_tt.lib``          omx_lane  Liberty          TT              452,199
``omx_lane/omx_lane_ff.lib``          omx_lane  Liberty          FF              449,899
``omx_lane/omx_lane_func.sdc``        omx_lane  SDC              func            401,708
``omx_lane/omx_lane_scan_shift.sdc``  omx_lane  SDC              scan_shift      401,682
``omx_lane/omx_lane_pin_order.txt``   omx_lane  pin order                        8,306
``omx/omx.gds``                       omx       GDS                              101,741,718
``omx/omx.v``                         omx       netlist                          27,939,245
``omx/omx_ss.spef``                   omx       SPEF             SS              46,017,531
``omx/omx_tt.spef``                   omx       SPEF             TT              46,017,531
``omx/omx_ff.spef``                   omx       SPEF             FF              46,017,531
``omx/omx.lef``                       omx       LEF abstract                     4,962,261
``omx/omx_ss.lib``                    omx       Liberty          SS              777,439
``omx/omx_tt.lib``                    omx       Liberty          TT              798,910
``omx/omx_ff.lib``                    omx       Liberty          FF              799,124
``omx/omx_func.sdc``                  omx       SDC              func            118,369
``omx/omx_scan_shift.sdc``            omx       SDC              scan_shift      124,746
``omx/omx_pin_order.txt``             omx       pin order                        19,714
``omx/omx_gray_spread.txt``           omx       Gray-bus spread  SS and FF       2,428
====================================  ========  ===============  ==============  ===========

The three SPEF files of a level are one extraction, since the kit's rules
hold a single RC corner. The SRAM macros are empty cells in the top's GDS.

.. image:: images/omx_release.png

.. image:: images/omx_lane_release.png

Not run for the release: the protocol models (``make model``), which stand
outside CI and sign-off.
