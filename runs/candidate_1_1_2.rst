=========================================
Release 1.1.2 candidate (not released)
=========================================

Release 1.1.1 keeps every release 1.0 figure except four, all within their
limits: the lanes' rx trees (insertion 234.8 to 235.2 ps against 233.9 to
234.2 ps, skew 13.6 ps against 13.5 ps), the power (77.72 mW against
77.53 mW), the lane's IR drop (0.19% against 0.16%) and the lane's SLVT
share (0.4% against 0.3%). This record gives the causes found for them,
the lane trials that removed them in the lane, and the closing run of the
candidate commit ``989c6b7``, which passed sign-off at both levels but
left the top worse than release 1.1.1. The candidate was not released, and
commit ``0f24d8c`` takes its flow changes back: the flow builds release
1.1.1 again.

Causes found in the lane
========================

The lane's sign-off power per cell (``power/instances.tsv`` of the
``omx_lane`` runs) of release 1.0 (2.4168 mW) and release 1.1.1
(2.4675 mW), by group:

==========================================  ===================  ===================
group                                       release 1.0          release 1.1.1
==========================================  ===================  ===================
clock tree buffers                          448, 0.4173 mW       448, 0.4167 mW
scan flops                                  3,024, 1.3451 mW     3,024, 1.3490 mW
other logic                                 3,474, 0.6264 mW     3,479, 0.6333 mW
capture pads                                                     96, 0.0035 mW
hold buffers behind the ``rx_data`` pins    77, 0.0269 mW        210, 0.0621 mW
hold buffers after register outputs         357, 0.0012 mW       589, 0.0029 mW
==========================================  ===================  ===================

- Power. The hold buffers after register outputs sit mostly on scan
  inputs, and cost little. The hold buffers that cost power sit behind the ``rx_data`` pins,
  on nets that toggle at the line rate in ``func``, not on the scan inputs
  (release 1.1.1's record and README said the latter; the count was right,
  the power was not). Their number grew with the capture mode: the
  lane's capture constraints gave the ``rx_data`` and ``scan_in`` inputs a
  hold budget of 0 at the mean arrival of ``scan_clk``, and counted it
  against the whole arrival range of the lane's ``scan_clk`` pin (208 to
  274 ps at SS), with the launch at its earliest and the capture at its
  latest. The tree stage then saw -94.7 ps of hold at ``u_rx.rx_word[0]``
  (release 1.0: -30.8 ps, in ``func``), and about 95 ps of buffers went
  onto each bit.
- SLVT share. The setup repairs on the global routes, with some 80 ps of
  setup in hand, swapped cells of the crossing-bound path
  (``u_elastic_buffer.g_entry[*].value[66]`` and the muxes behind them) to
  SLVT: release 1.1.1's lane has 24 SLVT cells after the clock tree and 32
  at the end; release 1.0's kept 19 from the tree stage on.
- IR drop and rx insertion. The tree builder puts a ``BUFx12f`` root
  buffer at the ``rx_clk`` pin whose only load is the pin's RVT ``BUFx2``
  port buffer. The lane's largest supply drop sits on that cell in both
  releases (VSS 1.125 mV in release 1.0, 1.300 mV in release 1.1.1).
  Taking it out moved every rx arrival in the lane about 27 ps earlier at
  SS (trial D to trial E below).

Lane trials
===========

Each trial is a whole lane build from the floorplan at 4 threads, judged
by the sign-off command with ``--only slack,power`` (and ``ir`` where a
figure is given). Hold in ``func`` is the FF worst; SLVT counts logic
cells. Release 1.1.1's lane: 2.4675 mW, setup +97.6 ps, hold +10.3 ps, 799
hold buffers, 32 SLVT cells, 1.300 mV.

=====  ================================================  ======  ======  =====  =======  =====  =======
trial  change (each on the trial named)                  power   setup   hold   hold     SLVT   IR drop
                                                         mW      ps      ps     buffers  cells  mV
=====  ================================================  ======  ======  =====  =======  =====  =======
A      release 1.1.1, capture inputs from the top's      2.4376  +100.8  +7.2   710      34
       ports held until 1,000 ps after the mean arrival
B      A, trees built of BUFx4 and BUFx8 only            2.4233  +96.4   +9.8   1,118    31     1.299
C      B, no SLVT cell in any repair                     2.4092  +39.8   +10.4
D      B, ``BUFx4_ASAP7_75t_L`` as the ``rx_clk``        2.4126  +97.2   +10.1  1,033    31     1.146
       port buffer
E      D, the root buffer at ``rx_clk`` taken out, no    2.4172  +94.6   +10.0  1,069    21     1.051
       threshold swaps in the setup repairs on routes
F      E with the trees' BUFx12f back                    2.4247  +92.9   +10.3           22     1.311
=====  ================================================  ======  ======  =====  =======  =====  =======

- A: the capture hold budget alone takes 0.030 mW off the lane. Its
  ``func`` hold of +7.2 ps is one scan input (``u_elastic_buffer.g_entry[4].value[66]``)
  that the ECO round could not pad, for want of free row space beside the
  SDFHx4 registers of the crossing-bound path.
- B: trees without ``BUFx12f`` draw 0.025 mW less, but the lane's core
  registers take the clock about 3 ps later on average, with 14.3 ps of
  spread against 12.0 ps.
- C: without SLVT cells the crossing-bound path cannot be kept: +39.8 ps.
  Not kept.
- E is the candidate's lane, reproduced bit for bit by the closing run.
  In the lane alone its rx registers take the clock 205.1 to 215.5 ps
  after the ``rx_clk`` pin (release 1.0: 232.9 to 246.4 ps).
- F is the lane of the top trial F below.

Closing run of the candidate
============================

A fresh clone of ``989c6b7`` (trial E's lane, the capture inputs of both
levels held until 1,000 ps after the mean arrival, both tomls' port budgets
to match) with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record``. Both levels gave SIGNOFF PASS (lane 27 passed,
top 29, record written and not compared) and every project report passed.
Its recorded figures were not committed.

========================================  ==================  ===================  ==============  ============
figure                                    candidate           release 1.1.1        release 1.0     limit
========================================  ==================  ===================  ==============  ============
lane setup / ``func`` hold                +94.6 / +10.0       +97.6 / +10.3        +87.7 / +9.3    >= 0
top setup / hold                          +50.5 / +13.8       +83.5 / +15.3        +42.3 / +11.0   >= 0
flat ``func`` setup SS / hold FF          +35.0 / +11.0       +58.6 / +11.0        +35.5 / +10.1   >= 0
flat ``scan_capture`` hold SS / FF        +27.6 / +11.0       +36.5 / +11.0        not timed       >= 0
``core_clk`` skew / insertion, SS         44.1 / 475.4        38.7 / 470.4         41.3 / 492.1    100 / 595
``rx_clkN`` skew, SS                      10.4                13.6                 13.5            80
``rx_clkN`` insertion, SS                 215.5 to 216.4      234.8 to 235.2       233.9 to 234.2  350
Gray-bus spread, worst of 8               100.6               97.6                 101.1           250
capture balance, worst lane SS / TT / FF  -4.2 / +8.3 / +8.8  -11.2 / +6.9 / +7.2  not built       15 / 12 / 10
lane power                                2.4172 mW           2.4675 mW            2.4168 mW
lane IR drop                              0.150%              0.186%               0.161%          0.5%
top power                                 78.23 mW            77.72 mW             77.53 mW
top IR drop                               2.073%              1.942%               1.942%          2.5%
SLVT share lane / top                     0.3% / 8.0%         0.4% / 3.3%          0.3% / 4.6%     32%
``core_clk`` tree buffers of the top      523                 358                  359
========================================  ==================  ===================  ==============  ============

Skew, insertion and slack are in ps.

The lane kept or bettered every release 1.0 figure at the precision of
the targets table (its SLVT share is 21 of 8,127 cells against 19 of
7,380), and its power came within 0.0004 mW (2.4172 against 2.4168 mW). The top did not: power, IR drop, ``core_clk`` skew,
SLVT share and flat ``func`` setup are all worse than release 1.1.1, and
the first three worse than release 1.0.

Worst paths (``scripts/worst_paths.py`` on the run's sign-off reports,
``func``, ps)::

  omx_lane SS setup u_elastic_buffer.g_entry[5].value[66] -> u_deskew_fifo.g_entry[2].u_entry_gate.u_gate  path delay  +94.6
  omx_lane FF hold  u_deskew_fifo.g_entry[22].value[36]   -> u_deskew_fifo.write_index[0]                  core_clk    +10.0
  omx      SS setup odu_ready                             -> u_builder.words_ahead[3]                       core_clk    +50.5
  omx      FF hold  u_queue.u_interleaver.now_entry[1]    -> u_queue.u_interleaver.credit_positive[24]      core_clk    +13.8

Flow figures after the ECO round: lane setup +88.9 ps, hold +11.0 ps, 0
router violations, 1,653 um2; top setup +53.6 ps, hold +14.0 ps, 0 router
violations, 24,993 um2.

Cause of the top's figures
==========================

Sign-off power per cell of the top's own part:

============================  ====================  ====================
group                         release 1.1.1         candidate
============================  ====================  ====================
clock tree buffers            370, 3.119 mW         533, 3.538 mW
scan flops                    5,440, 7.369 mW       5,440, 7.422 mW
other logic                   23,359, 35.266 mW     23,487, 35.369 mW
hold buffers                  870, 0.097 mW         1,549, 0.236 mW
============================  ====================  ====================

The top's ``core_clk`` tree took 523 buffers against 358. Every top build
on record falls into one of two groups. In release 1.0, release 1.1.1 and
two scratch builds the largest slew at a register is 45.0 ps and the tree
has 358 to 377 buffers, most of them ``BUFx4_ASAP7_75t_L`` leaves; in
release 1.1, one scratch build and this candidate it is 37.2 to 37.6 ps and
the tree has 467 to 523. The builder aims its leaves at 37.5 ps where the
rows have room and eases that aim where they lack it, so the group that a
build falls into follows the room that its placement leaves, and the top's
power moves by some 0.4 mW between builds with no change to its own design.
The hold buffers grew as well, from 870 to 1,549; their cause was not
found. The lanes' core registers also took the clock later (470.5 to 475.4
ps against 464.2 to 470.4 ps), since the lane's core tree without
``BUFx12f`` is slower, and they set the flat skew's latest arrival.

Top trials
==========

Each gives the tree builder a slew aim of 45 ps at the top's registers
and builds the top on the lane named; the figures are the
clock report's at SS and, where given, the sign-off command's ``power``.

=====================================  =========================================================
lane                                   result
=====================================  =========================================================
E (the candidate's)                    381 tree buffers; the global route ended with one gcell
                                       edge over its adjusted capacity, and the flow stopped
F                                      341 tree buffers, but 187 of them ``BUFx8`` leaves: clock
                                       power 3.41 mW, 1,342 hold buffers, the top's own part
                                       68.34 mW against 67.85 mW in release 1.1.1;
                                       ``core_clk`` skew 38.9 ps, insertion 471.8 ps;
                                       ``rx_clkN`` skew 12.6 ps, insertion 211.0 to 212.0 ps;
                                       the capture report failed at FF, lane 2's ``core_clk``
                                       pin at 123.9 ps against a budget from 124 ps
release 1.1.1's                        342 tree buffers; ``core_clk`` skew 40.8 ps, insertion
                                       500.6 ps; ``rx_clkN`` skew 13.6 ps, insertion 240.6 to
                                       241.4 ps; the capture report failed at SS, lane 2's
                                       ``scan_clk`` pin up to 279.6 ps against a budget to 274 ps
H: E with the root buffers at          352 tree buffers; ``core_clk`` skew 26.0 ps, insertion
``core_clk`` and ``scan_clk`` taken    460.0 ps; ``rx_clkN`` skew 9.4 ps, insertion 216.0 to
out too                                217.2 ps; the lane draws 2.3986 mW with setup +94.8 ps,
                                       hold +9.9 ps, 21 SLVT cells and an IR drop of 1.174 mV
                                       (0.168%); the capture report failed at SS: lanes 0, 1
                                       and 3 had rx minus core of -18.7, -22.1 and -16.7 ps
                                       against a window of 15 ps, and pins fell 1 to 3 ps below
                                       their ranges
H2: H with the capture budget taken    386 tree buffers; ``core_clk`` skew 35.1 ps, insertion
again from H's arrivals (``core_clk``  455.5 ps; ``rx_clkN`` skew 9.8 ps, insertion 216.5 ps;
pin 190 to 253, 143 to 191 and 117     every lane's rx minus core inside its window (worst
to 155 ps, ``scan_clk`` pin 200 to     -12.8, -7.4 and -5.5 ps at SS, TT and FF); the lane
266, 148 to 198 and 116 to 157 ps at   draws 2.4057 mW with hold +10.2 ps and an IR drop of
SS, TT and FF) and ``BUFx2`` delay     1.058 mV (0.151%), but setup +79.9 ps; the capture
stages in the branch                   report failed at TT and FF, lane 0's pins up to 3.4 ps
                                       after the new ranges, since the top's tree moved again
=====================================  =========================================================

In H the top's ``scan_clk`` branch could not close: one more delay stage
(about 27 ps at SS, 12 ps at FF) would have brought lanes 0 and 1 into the
SS window and out of the FF window of 10 ps. Not run on these trials: the
whole sign-off, the top's IR drop, the flat timing and the Gray report.

What follows
============

Trial H2 is the nearest to every release 1.0 figure: the lane's power,
IR drop and trees, the ``core_clk`` skew and insertion, the rx trees and
the capture balance all better. The finer ``BUFx2`` stages closed the
branch at SS, TT and FF together. It still misses the lane's setup
(+79.9 ps against +87.7 ps), which the ECO round reached only to +76.1 ps
without threshold swaps, and the capture budget, since each top build
moves the lanes' pin arrivals by several ps with the size of its tree.
The top's own power needs a tree whose leaves do not follow the room in
the rows (a 45 ps aim alone gave larger leaf buffers), and the cause of
its added hold buffers; it was not measured on H or H2.

Release 1.1.2 (run record ``release_1_1_2``) carries these fixes, with the
lane's setup repairs kept off SLVT cells, the SLVT cells swapped back to
LVT on the global routes, the tester's hold on the signal inputs in shift,
the top's leaves aimed at 45 ps under a clock-path slew limit and each
lane's ``core_clk`` leaf tuned to the top's mean arrival.

.. image:: images/omx_candidate_1_1_2.png

.. image:: images/omx_lane_candidate_1_1_2.png
