===========
Release 1.4
===========

Release 1.4 mends two faults of release 1.3 in the RTL and lays both levels
out again from it.

- A lane whose ``rx_clk`` starts under a held reset moved every receive
  flop from its power-up value on the first edge, because ``rx_reset``, the
  register behind the reset synchronizer, still held its own power-up
  value. With the marker lock's ``bip_error`` at 1 and ``bip_toggle`` at 0
  the toggle flipped and flipped back, a pulse of one rx period that the
  core counted twice in BIP_ERR. The receive path is now reset by the
  synchronizer output or ``rx_reset`` (*Zokor-OMX specification*, section
  Reset lengths).
- After a loss of alignment a client payload that carries a good header at
  one offset in every frame captured the delineation, and every frame and
  every command was lost until the next loss of alignment. Every frame's
  payload is now scrambled on the link by x^43 + 1 and descrambled by the
  delineator, and the header CRC carries the coset 0x5555 (*Interface of
  omx*, sections OSU frames and Payload scrambling). The coset came from
  the review of the release plan (*Design review*, row V1): at a scrambler
  state of all ones, zero payloads put 0xFF 0xFF ahead of client 0's
  header 0x00 0x00, which is a good header without it.

IDLE_FILL of release 1.3 is part of the RTL now, so make lays the top out
from ``rtl/`` and no longer runs release 1.3's ECO stage, whose scripts and
patches stay in the tree and run at commit ``8574759``.

Tests of the mends
==================

Each mend has a test in the project's testbench that fails before it and
passes after it (*Verification*, sections Late lane clock and Header
patterns).

=====================================  ===========================================  ==================
test                                   before the mend                              after
=====================================  ===========================================  ==================
late lane clock in ``reset_core`` and  BIP_ERR[0] and BIP_ERR[2] read 2              at most 1, LANE
``reset_lane``                         (``tests/bugs/late_rx_reset.patch``, run by   bit 4 held, no
                                       ``make bench-bugs``); 10 of 96 power-ups      deskew error
                                       over seeds 1 to 24 read 2
header patterns at offsets 26, 100     without scrambler and descrambler, no frame  every frame and
and 178 and fixed-pair fills across a  within 9, 3.6 and 7.5 us: 0 of 643 frames    every read after
spoiled marker, a core reset and a     and 0 of 81 reads in ``delineation``          sync comes out
lane reset
zero payloads at scrambler states of   without the coset, no frame within 9 and     every frame comes
all ones and all zeros across a        7.5 us in ``delineation`` and                 out
spoiled marker and a lane reset        ``reset_lane`` (7 and 3 seeds)
=====================================  ===========================================  ==================

These scratch copies without a mend were run once and are not kept.

Clock trees on the new netlist
==============================

The first layout of the release 1.4 netlist with release 1.3's flow
failed the project's clock report: core skew 102.9 ps at SS against the
limit of 100 ps, and lane 2's capture balance -21.2 ps against a window of
15 ps. The trials below were each a whole top layout from the tree stage on
(about 12 minutes), judged by the clock report on the final layout.

=======  ====================================================  ===========  ===========  ======================  =============
trial    change                                                core skew    tree slew    capture balance         smallest room
                                                               SS           SS (58.5)    SS, worst lane          SS/TT/FF
=======  ====================================================  ===========  ===========  ======================  =============
1        release 1.3's flow                                    102.9 ps     57.8 ps      -21.2 ps (lane 2)       4.6/3.3/2.7
3        SRAM gates on one feed only within 30 um              67.9 ps      63.8 ps      -19.2 ps (lane 2)       4.4/3.1/2.5
5        ECO steps a driver up again while over the limit      65.0 ps      58.3 ps      -19.2 ps (lane 2)       4.4/3.1/2.5
6        lane leaves moved beside their pins                   67.7 ps      57.8 ps      -9.0 ps                 2.5/0.7/0.7,
                                                                                                                 FF span 35.6
8        delay stages ahead of the lane leaves                 69.1 ps      58.5 ps      +8.5 ps                 -27.4 ps
10       a ``BUFx8`` beside each lane pin behind its leaf      66.0 ps      58.4 ps      +5.9 ps                 out of range
11       capture ranges centred, header coset in the RTL       66.8 ps      51.6 ps      -15.3 ps (lane 2)       -7.0 ps
12       ECO tunes the branch only for a lane off its window   66.8 ps      51.6 ps      -10.7 ps                0.2/2.7/3.6
13       capture ranges centred again                          66.8 ps      51.6 ps      -10.7 ps                5.8/7.2/5.6
=======  ====================================================  ===========  ===========  ======================  =============

Trials 6 and 8 were taken back, and a trial that gave the lane leaves a
limit on their edge was stopped at the tree stage, since the placed wires
gave those edges as 40 ps where the extracted ones gave 25 ps.

Skew. The tree stage joins each SRAM gate to the feed that brings its macro
nearest the registers' mean. It put the gates of banks 0 to 3 and 5 on one
net over 110 um, and once routed their clock pins came over the clock-path
slew limit. The ECO round put a ``BUFx8`` before the five gates, which
clocked the banks about 50 ps late (bank 2 at 526.7 ps against a register
mean of about 450 ps at SS), and a wire buffer that repair had put behind
bank 2's gate added 35 ps more. A feed now takes only gates within 30 um of
each other (a bank pair, or the regfiles and calendar in part). With
fewer gates on a feed, one step of the driver left bank 0's gate at
63.8 ps, so the ECO round now steps a driver up again, timed on the
extracted wires, while any pin stays over.

Capture balance. The clock report measures the lanes' real registers, and
the ``scan_clk`` branch is tuned against the insertion that the lane's view
gives from a sharp edge. The leaves of lanes 0 and 2 stood 57 and 59 um
from their ``core_clk`` pins and gave 23.9 and 25.6 ps edges there against
14 ps at lanes 1 and 3, and those lanes' core registers came 8 ps later
than the view gave. Each lane pin now has a ``BUFx8`` of its own beside
it, as each SRAM pin has, and every pin's edge is about 11 ps; the leaf
choice then put every lane's core registers within 3.3 ps of the top's mean
at the tree stage. Moving the leaves instead (trial 6) left the four lanes'
pins 15 ps apart and the span at FF over its bound, and delay stages
(trial 8) were too coarse. The ECO round took a stage off lane 2 while it
was inside its window on the extracted wires (error 0.69 of its window at
FF), and the routed result was -15.3 ps at SS. It now tunes a lane only
when it is outside its window.

Capture ranges. The lane pins now come later, so the ranges were centred
twice by ``scripts/capture_ranges.py``, on trials 10 and 12, with the
widths and offset kept. The lane built under the moved ranges gives views
that are the same to the byte, so the top does not change with them.

Closing run
===========

A fresh clone of ``79b34cf`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` whole (about 70 minutes at the pinned thread
counts on a 15-core machine). Its final DEFs of both levels equal those of
the working build of the last trial to the byte. The figures that it
recorded in ``runs/signoff.csv`` were committed as ``c13e8f0``, the
release. From the run's log:

::

  SIGNOFF PASS omx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS omx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  slack        60 of 60 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  flat timing func SS: PASS  (and TT, FF, scan_shift, scan_capture)
  clock report SS: PASS  (and TT, FF, with the capture clock reports)
  gray report SS: PASS
  scan capture omx: PASS (211020 bits compared, 0 left out, 0 mismatches, ...)
  bug late_rx_reset: caught, 2 failing lines
  LATENCY PASS
  four-state reset check: PASS

``record`` is not applicable in a recording run. The same build was then
judged with ``--release`` at both levels and handed off by ``make
handoff`` (section Release runs below).

Figures
=======

===========================================  ===============  ===============
figure                                       release 1.3      release 1.4
===========================================  ===============  ===============
lane setup / hold, worst mode and corner     +93.8 / +10.1    +94.4 / +5.9 ps
top setup / hold                             +33.7 / +15.2    +54.5 / +15.2 ps
flat ``func`` setup / hold                   +27.7 / +11.1    +44.2 / +6.1 ps
flat ``scan_capture`` hold, SS / FF          +35.0 / +11.1    +20.5 / +6.1 ps
core skew, SS / TT / FF                      43.0 / 30.3 /    66.8 / 49.2 /
                                             28.1 ps          39.3 ps
core insertion, SS                           469.1 ps         485.2 ps
worst slew on the top's tree, SS             57.1 ps          51.6 ps
capture room, SS / TT / FF                   4.2 / 6.0 /      5.8 / 7.2 /
                                             2.1 ps           5.6 ps
Gray-bus spread, worst bus                   98.5 ps          103.5 ps
top power, workload at TT                    42.864 mW        43.417 mW
lane power                                   2.406 mW         2.436 mW
IR drop, lane / top                          0.150 / 1.240%   0.145 / 0.985%
SLVT share, top / whole                      0.8 / 0.5%       1.0 / 0.5%
placed cells, lane / top                     8,180 / 28,075   8,117 / 28,781
top scan flops (chains 8 to 11)              5,454            5,497
===========================================  ===============  ===============

What is worse
=============

- The lane's hold slack fell from +10.1 to +5.9 ps at FF, and with it the
  flat hold in ``func`` and capture at FF (+6.1 ps). The lane is a new
  netlist: its receive path's reset now takes the synchronizer output
  through an OR gate, and synthesis and hold repair came out differently.
  Every figure stays above zero.
- The core skew rose from 43.0 to 66.8 ps at SS, within the limit of
  100 ps. Its ends are a gated register of the configuration unit at
  418.3 ps and bank 4's clock pin at 485.2 ps (``make tree-report``). The
  SRAM gates no longer share one long feed, so the feeds that they take
  give coarser arrivals (banks 4 and 5 come 37 ps after the registers'
  mean of 448 ps), and the lanes' registers, behind their pins' own
  buffers, come 21 ps after it (mean 469.5 ps).
- The Gray-bus spread rose from 98.5 to 103.5 ps, within 250 ps, on the
  new lane layout.
- The top's power rose by 0.553 mW: the descrambler's 43 history flops and
  128 XOR gates, the lane pins' buffers, and the lanes' 0.03 mW each.

What was not run
================

- The top's capture of the new lane netlists was simulated in ``make
  signoff`` as before; the late-lane-clock checks at other seeds than the
  sign-off's were run only in a copy of the testbench's build, where they
  found the open fault of review row V2 (*Verification*, section Late lane
  clock). That fault is not mended in this release.
- The bounds from a frame's last block to its choice and to a command's
  execution rest on a probe of the latency harness that is not kept.
- Gate-level runs of the new testbench checks ran only inside the
  sign-off command's ``gatesim`` (on the synthesized and final netlists at
  its own seeds).

Release runs
============

With ``c13e8f0`` checked out in the same clone, the sign-off command judged
the same build with the release bars, and ``make handoff`` wrote the
hand-off set:

::

  signoff run signoff/omx_lane.toml -D build=build -j 8 --release
  SIGNOFF PASS omx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff run signoff/omx.toml -D build=build -j 8 --release
  PASS  record       17 of 17 items passed
  SIGNOFF PASS omx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  build/handoff/manifest.csv: 30 files from c13e8f0b84d759663063c82866b68a15b3c55bdb

The hand-off files were not compared with release 1.3's, since both levels
were laid out again and every file differs.
