===========
Release 1.5
===========

Release 1.5 mends the last fault of a lane whose ``rx_clk`` is stopped at
power-up (*Design review*, row V2) and lays both levels out again.

Cause
=====

While ``rx_clk`` is stopped, the rx side of a lane's elastic buffer keeps
the power-up values of its flops, because every flop there has a
synchronous reset. The core side's request also keeps its power-up value
through the core reset. With the rx side's acknowledge and the core side's
request both at 1, the core side took the stale acknowledge as the answer to
its request when the core reset ended, dropped the request and left its
hold, although the rx side had never been reset. The deskew control then
hunted against the stopped lane and counted deskew errors. Release 1.4's
wait for an earlier acknowledge covers a request that starts at 0, not one
that starts at 1. The same cause showed in BIP_ERR: a BIP toggle that
powered up at 1 was cleared on the first rx edge, after the sweep, and
counted one mismatch that was never sent.

At release 1.4 (commit ``9f3608a``), seeds 1 to 32 of the two late-lane
runs gave:

=================  ==========================  ==========================
run                DESKEW_ERR 2                BIP_ERR of the late lane 1
=================  ==========================  ==========================
``reset_core``     seeds 1, 6, 11, 16 and 30   20 of 32
``reset_lane``     seeds 11 and 25             20 of 32
=================  ==========================  ==========================

Fix
===

The rx side's acknowledge now crosses gated by the lane reset
(``omx_elastic_buffer``). The pin synchronizer asserts that reset at once,
so the acknowledge is 0 from the reset's assertion on, before any rx edge,
and the core side's request waits for an answer that needs the rx clock.
The BIP toggle crosses gated by the same reset (``omx_lane``), so its
power-up value is never seen. The rest of the rx-side state that the core
side samples (write pointer, lock state, lane ID, overflow toggle) is used
only while the core side's hold is released (*Zokor-OMX specification*,
section Reset lengths).

The first form of the fix gated the acknowledge in ``omx_reset_handshake``
and so on both sides. The review of the change (*Design review*, section
Release 1.5 plan) showed that on the core side the gate and the
acknowledge register can change on one edge and glitch into the rx side's
synchronizer, while the gate holds nothing there, since the core reset is a
register of the running core clock. The gate now stands on the rx side
only, in the elastic buffer, and the handshake module is as in release 1.4.

The first lane built with the gate failed the sign-off crossing check: 137
crossings without an entry. Synthesis had merged the reset synchronizer's
test bypass (``test_mode ? ~rst_n_in : stage2_qn``) into an OA222 cell with
the consensus term ``!rst_n_in | stage2_qn``, a path from ``rx_rst_n`` to
every receive flop that case analysis on ``test_mode`` cannot cut. The
bypass is now built from kit cells inside ``omx_reset_sync``, as the clock
mux is, and the lane reset's path through the two gates into the core
side's synchronizers is listed as a reset crossing. The crossing check
then passes with 11 of 11 items.

Tests
=====

The late-lane runs of the testbench, ``reset_core`` (lane 0) and
``reset_lane`` (lane 2), hold a lane's clock from power-up with its reset
low, start it 9,453 ns after the sweep under the held reset, and now
require DESKEW_ERR and every BIP_ERR to read 0 (*Verification*, section
Late lane clock). The sign-off runs take simulator seed 11 at both levels,
a start that reaches the stale acknowledge, the stale BIP toggle and
release 1.4's unmended receive reset. ``make bench-seeds`` runs both at
seeds 1 to 32 in ``make signoff``, and ``make ci-seeds`` runs the seven
seeds at which release 1.4 failed in CI.

===========================================  ==============================  ==========================
test                                         before the mend                 after
===========================================  ==============================  ==========================
late lane clock, seeds 1 to 32 of each       DESKEW_ERR 2 at ``reset_core``  64 of 64 pass, every
run, RTL of release 1.4 (``9f3608a``)        1, 6, 11, 16, 30 and            BIP_ERR and DESKEW_ERR 0
                                             ``reset_lane`` 11, 25; late
                                             lane's BIP_ERR 1 in 40 of 64
``tests/bugs/leftover_acknowledge.patch``    the same seven starts read      caught by
(the rx acknowledge from its flop)           DESKEW_ERR 2                    ``make bench-bugs``
``tests/bugs/stale_bip_toggle.patch``        BIP_ERR 1 at seed 11 of both    caught by
(the BIP toggle ungated)                     runs, 40 of 64 over seeds 1     ``make bench-bugs``
                                             to 32
link model ``lane_link``, constant           invariant "core side held       8,322,734 states, 62 s,
``ACK_LOW_IN_RESET`` false                   while the rx side has not run   no error
                                             in its reset" fails (140,884
                                             states)
===========================================  ==============================  ==========================

The scratch builds of the testbench that found these seed sets were run
with the simulator directly and are not kept; ``make bench-seeds`` and
``make bench-bugs`` repeat them through the sign-off command's bench
check.

Layout trials
=============

The lane's layout changed only by the gates, but the top is synthesized
and placed against the lane's views, so every trial is a new top. Each
trial below was a whole top layout from its first changed stage, judged by
the project's clock report on the final layout (limits: core skew 100 ps,
room 0 ps with an aim of 2 ps, balance 15, 12 and 10 ps, spans 72 / 49 ps
at SS and 36 / 35 ps at FF).

=====  =================================================  ==========  ================  ====================================
trial  change                                             core skew   smallest room     other misses
                                                          SS          SS / TT / FF
=====  =================================================  ==========  ================  ====================================
A      gate on both sides, release 1.4's flow and ranges  45.0 ps     -0.2 / 1.5 /      none
                                                                      0.1 ps
B      capture ranges centred (-3, -2.5, -3 ps)           45.0 ps     2.8 / 4.0 /       none (clock report PASS)
                                                                      2.7 ps
C      gate on the rx side only (review row H2)           121.6 ps    3.3 / 4.0 /       SRAM pins 388.1 to 509.7 ps at SS
                                                                      2.7 ps
D      SRAM feeds chosen fewest-reach first, again        59.1 ps     0.7 / -1.4 /      spans 50.7 ps at SS, 38.3 ps at FF
       until no feed driver steps                                     -0.5 ps
E      lane pin buffers sized with their leaves           57.7 ps     -2.6 / -0.2 /     lane 1 balance -15.9 ps at SS
                                                                      0.7 ps
F      ECO sizes each lane's branch driver                57.7 ps     2.1 / 3.6 /       none (clock report PASS)
                                                                      4.5 ps
=====  =================================================  ==========  ================  ====================================

Trial B passed, but the review then moved the gate, and trial C was the
first top on the final lane. Its skew came from the SRAM feed choice. The
tree stage chooses a feed for each SRAM gate, steps up the drivers of the
feeds that took gates, and chooses again. In the second choice bank 4 and
bank 5 took the regfiles' feed for a gain of 6 ps over their first one,
and since a feed takes only gates within 30 um of each other, the regfile
gates were left with feeds 52 ps late or 59 ps early. A driver step after
the last choice then moved the queue state's write clock 24 ps earlier
(412.5 to 388.1 ps). The gates now choose in order of how many of their
feeds can bring the macro within 15 ps of the registers' mean, fewest
first, and the choice is made again after every round of steps until no
driver steps. A first form of the order left each gate on the last feed
that it had tried while the next gate was counted, which hung every gate
on the root's net and put the registers' mean at 542 to 613 ps; it was
stopped at the tree stage and mended to put each gate back. A settings
error of the lane's tree stage stopped one more run at once.

In trial D the lanes' ``core_clk`` pins came apart: lanes 0 and 1, on one
feed, came 11.7 and 10.8 ps after the top's mean and lanes 2 and 3 within
1.5 ps, because the leaf's feed and size gave only coarse steps. The spans
across the lanes went over their bounds. The pin's own buffer is now sized
with the leaf, which put lanes 0 and 1 at +6.1 and +5.1 ps in trial E.
There the ECO round found lane 1 outside its window, with its
``scan_clk`` pin wanting to come 4.0 ps earlier at SS and 10.5 ps earlier
at FF, and took one delay stage off its branch. That moved the pin 19.9 ps
at SS and 10.8 ps at FF, against the 15 and 7 ps that the round expects,
and left the lane at -15.9 ps. A stage moves a lane about twice as far at
SS as at FF, which is too coarse for a lane whose corners want such
different moves. The ECO round now first sizes each
lane's branch driver, which keeps the wires, so each size is timed exactly
on the extracted ones; in trial F the four drivers took BUFx24, BUFx6f,
BUFx6f and BUFx24 and no stage changed.

::

  driver u_lane0 BUFx24_ASAP7_75t_L short SS 7.0 FF -6.3
  driver u_lane1 BUFx6f_ASAP7_75t_L short SS -0.2 FF -8.2
  driver u_lane2 BUFx6f_ASAP7_75t_L short SS 9.2 FF -3.9
  driver u_lane3 BUFx24_ASAP7_75t_L short SS -0.6 FF -2.3
  clock SS core_clk skew over 13267 sinks 57.7 ps (limit 100) ok
  capture SS smallest room at a lane pin 2.1 ps (aim 2) ok
  capture FF span core_clk after scan_clk over the lanes 28.2 ps (at most 35) ok

Closing run
===========

A fresh clone of ``c21775b`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record``. Its final DEFs equal those of the working build
of trial F to the byte. The lane gave SIGNOFF PASS, and the top failed one
check:

::

  SIGNOFF FAIL omx (not signed off): 27 passed; failed: crossings
  fail other/core_rst_n: core_rst_n, core_reset_trunk: matches no crossing that an earlier entry has not taken

The top's configuration listed the path from ``core_rst_n`` through the
reset synchronizer's test bypass into ``core_reset_trunk`` as a crossing
of its own. With the bypass built from cells, case analysis on
``test_mode`` cuts that path in ``func``, so the entry matched nothing. It
was taken out (``45ff925``). The clone stood where the lock folder was not
beside it, so the lock check was not applicable in that run. The clone was
moved beside the lock folder, brought to ``45ff925``, and ``make signoff
SIGNOFF_FLAGS=--record`` ran again on the same build, whose layout stages
were up to date, since no layout input had changed:

::

  SIGNOFF PASS omx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS omx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat timing func SS: PASS  (and TT, FF, scan_shift, scan_capture)
  clock report SS: PASS  (and TT, FF, with the capture clock reports)
  gray report SS: PASS  (and FF)
  slvt share: PASS
  scan shift omx: PASS
  four-state reset check: PASS (1:random 2:random 3:random 4:random 5:link 6:idle 7:alone 8:alone)
  LATENCY PASS
  bug leftover_acknowledge: caught, 2 failing lines
  bug stale_bip_toggle: caught, 2 failing lines
  seeds reset_core:1-12: pass, 12 runs  (and 13-24, 25-32, and reset_lane 1 to 32)
  scan capture omx: FAIL, 1776 flops have no RTL register name

The project's scan capture check did not know the names that synthesis
now gives synchronous-reset registers (``$_SDFF_PP0_``, ``$_SDFFE_PP0P_``
and the like), which the cell-built bypass brought about, and stopped
before simulating. It takes them since ``9c24848``, and ``make
scan-capture`` then passed on the same build:

::

  scan capture omx_lane: PASS (36264 bits compared, 0 left out, 0 mismatches, 0 unknown, 0 unmapped, ...)
  scan capture omx: PASS (211020 bits compared, 0 left out, 0 mismatches, 0 unknown, 0 unmapped, ...)

The figures that the run recorded in ``runs/signoff.csv`` were committed as
``b8eb15d``, the release. The same build was then judged with ``--release``
at both levels and handed off by ``make handoff`` (section Release runs
below).

Figures
=======

===========================================  ===============  ===============
figure                                       release 1.4      release 1.5
===========================================  ===============  ===============
lane setup / hold, worst mode and corner     +94.4 / +5.9     +86.9 / +9.7 ps
top setup / hold                             +54.5 / +15.2    +46.5 / +13.9 ps
flat ``func`` setup / hold                   +44.2 / +6.1     +39.2 / +10.9 ps
flat ``scan_capture`` hold, SS / FF          +20.5 / +6.1     +33.2 / +10.9 ps
core skew, SS / TT / FF                      66.8 / 49.2 /    57.7 / 38.6 /
                                             39.3 ps          28.3 ps
core insertion, SS                           485.2 ps         488.5 ps
worst slew on the top's tree, SS             51.6 ps          54.5 ps
capture room, SS / TT / FF                   5.8 / 7.2 /      2.1 / 3.6 /
                                             5.6 ps           4.5 ps
Gray-bus spread, worst bus                   103.5 ps         102.9 ps
top power, workload at TT                    43.417 mW        43.521 mW
lane power                                   2.436 mW         2.444 mW
IR drop, lane / top                          0.145 / 0.985%   0.174 / 1.323%
SLVT share, top / whole                      1.0 / 0.5%       1.2 / 0.7%
placed cells, lane / top                     8,117 / 28,781   8,268 / 28,513
===========================================  ===============  ===============

What is worse
=============

- The lane's setup slack fell from +94.4 to +86.9 ps and the top's from
  +54.5 to +46.5 ps, and the flat ``func`` setup from +44.2 to +39.2 ps.
  Both levels are new layouts of a slightly changed netlist. Every figure
  stays above zero.
- The lanes' capture rooms fell to 2.1 ps at SS (aim 2 ps). The room is
  set by the ``scan_clk`` branch drivers that the ECO round chose for the
  capture balance, which left lane 2's ``scan_clk`` pin near the early end
  of its range.
- The top's IR drop rose from 0.985% to 1.323%, within its 2.5% share. Its
  worst point is the clock leaf ``clkbuf_leaf_8__06738_`` at (111.3,
  81.3) um, between the bank pairs, 9.26 mV on VDD.
- The top's power rose by 0.104 mW and the lane's by 0.008 mW, from the
  new trees and the lane's few new cells.
- The worst slew on the top's tree rose from 51.6 to 54.5 ps, at bank 4's
  clock gate, within the flow's limit of 58.5 ps.

What was not run
================

- The late-lane runs at other seeds than 11 run on the RTL only, and the
  gate-level runs of the sign-off command use their own seeds.
- The scratch builds of the testbench that measured release 1.4's
  failures at seeds 1 to 32 are not kept.
- The review's elastic-buffer bench and its seeds 1 to 160 of the
  late-lane runs read the first form of the change, with the gate on both
  sides, and were not repeated on the final form.
- The capture ranges were centred once (trial B) and not again on the
  final top, whose smallest room is 2.1 ps at SS.
- The bench's 12 runs took 41.6 s of processor time at the top in the
  closing run, with other jobs beside it, and the sign-off command noted
  them as over 40 s (29.7 s on an idle machine).

Release runs
============

With ``b8eb15d`` checked out in the same clone, the sign-off command judged
the same build with the release bars, and ``make handoff`` wrote the
hand-off set:

::

  signoff run signoff/omx_lane.toml -D build=build -j 8 --release
  SIGNOFF PASS omx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff run signoff/omx.toml -D build=build -j 8 --release
  PASS  record       17 of 17 items passed
  SIGNOFF PASS omx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  build/handoff/manifest.csv: 30 files from b8eb15df8128fcbee4bd4978fd28b46d602cfd74

Every hand-off file of both levels is new, since both levels were laid out
again.
