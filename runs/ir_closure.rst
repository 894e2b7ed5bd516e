=========================
Static IR drop of the top
=========================

The top was rebuilt from a clean build folder with the grid and bump model
below, and judged with ``signoff run --only grid,power,ir,drc``. The lane
was rebuilt from the same checkout with no change.

Cause
=====

The second routed run read 17.4% of drop on VDD (122 mV at 0.7 V) at the
credit regfile. The layout of this checkout was rebuilt and gave the same
figures (122 mV on VDD, 119 mV on VSS). The current of each SRAM enters at
its M4 supply bars, which the macro grid's M5 straps cross, and reaches M8
through via stacks at the crossings of M5 and M8. Over a regfile there were
two M5 straps of each net (0.12 um wide) and four stacks, each with a single
V5 cut and a single V6 cut, since the stacks were held at the minimum width
of M6. The solver's current map shows the regfile's 10.5 mA in those four
stacks::

  M5 -> M6   4 cuts   10.5 mA in all, 3.1 mA in the worst
  M6 -> M7   4 cuts   10.5 mA in all, 3.1 mA in the worst

At 11.8 ohm for a V5 cut and 8.2 ohm for a V6 cut, that is about 60 mV in
the stack alone. The rest of the drop was lateral. The M8 and M9 straps
(1.6 um at a 21.6 um pitch) give each net about 5.4 ohm per square on each
layer, and the bumps fed three points each, with no row north of the bank
row's middle, 25 um south of the regfiles' middle.

Note that the sign-off power counts each macro at its Liberty power plus the
estimate of the limits. A regfile draws 5.85 mW in the power report and
7.35 mW in the drop analysis, a bank 3.02 and 6.02 mW, the calendar 2.99 and
3.99 mW. The grid was closed at these figures.

Fix
===

- M8 and M9 straps at a 7.2 um pitch, still 1.6 um wide. At 2.0 um on a
  10.8 um pitch the grid left the port buffer strip without M5 straps for
  VDD (PDN-0178) and dropped more, so that was not taken.
- Stacks from M5 to M8 limited to six rows of cuts (``-max_rows 6``) with the
  cuts 78 nm apart, instead of the minimum width of M6. Their M6 pads are
  0.44 um tall, inside the width limit of M6.
- M5 straps over the SRAMs 0.312 um wide at a 2.16 um pitch. A regfile now
  has four straps of each net, 176 V4 vias and 20 stacks of 24 cuts each.
- One bump row over the middle of the regfiles (y = 141.84 um) instead of
  the bank row's middle, and eight source points along each strap under a
  pad instead of three. Each pad now covers two or three straps of its net.

Results
=======

The intermediate grids were solved with the sign-off's own script on the
second run's routed layout, with the grid replaced, and the last one was
then built and signed off.

=====================================================  =========  =========
grid and bumps                                         VDD (mV)   VSS (mV)
=====================================================  =========  =========
second run (21.6 um pitch, one-cut stacks)             122        119
10.8 um pitch, six-row stacks, wide SRAM straps        25.3       25.0
as above, row at the regfiles, eight points a strap    17.9       19.1
as above, straps 2.0 um wide                           19.4       16.3
7.2 um pitch, 1.6 um wide (taken)                      12.8       11.8
=====================================================  =========  =========

Sign-off of the rebuilt top::

  PASS  grid   7 of 7 items passed
  PASS  power  8 of 8 items passed
  PASS  ir     drop/VDD: 1.8276 % (at most 2.5), 12.8 mV at
               sram_clock_buffer_10 (242.163, 156.87)
               drop/VSS: 1.8574 % (at most 2.5), 13 mV at
               sram_clock_buffer_7 (221.751, 156.6)
  PASS  drc    3 of 3 items passed
               83881 markers lie in 18 rules that stock blocks break
               too, and are not judged

The worst points are now the SRAM clock buffers in the rows between the
regfiles and the north edge, which see about 3 mV more drop than the
regfiles themselves.

==========================  ==================  ==================
top figure                  second run          this run
==========================  ==================  ==================
IR drop, VDD (sign-off)     17.40% (122 mV)     1.83% (12.8 mV)
IR drop, VSS (sign-off)     17.0% (119 mV) (1)  1.86% (13.0 mV)
power (sign-off)            67.9 mW             67.7 mW
setup, hold (flow)          +40.0, +8.1 ps      +47.3, +8.7 ps
global route overflow       3                   9
router violations           0                   0
DRC markers judged          7 (V7.M7.EN.1)      0
==========================  ==================  ==================

(1) From the same analysis on the layout rebuilt from the second run's
checkout. The second run's report gave VDD only.

The deck ran on 106 of the 527 windows that it draws at random. The stock
markers rose from 50,556 in 17 rules to 83,881 in 18, mostly the auxiliary
via rules of the denser M8 stacks (V7.M8.AUX.2).

Not checked
===========

The power and ir checks read the lane's power from the lane's sign-off
report of the second run, since the lane was not signed off again in this
build folder. The lane's own drop (limit 0.5%) was not judged again. Only
grid, power, ir and drc were run on the top, so its timing, electrical and
LVS checks still stand at the second run. Every figure that rests on the
SRAM views is an estimate.
