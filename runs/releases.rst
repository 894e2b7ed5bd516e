========
Releases
========

A release is a build of both levels from a fresh clone with an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record``, judged again by the
sign-off command with ``--release`` at each level on the same build and
handed off by ``make handoff``. From release 1.1 on, the figures that the
build records in ``runs/signoff.csv`` are committed first, and that commit
is the release. Every release gives SIGNOFF PASS at both levels in each of
its modes, with every project report passing. Release 1.5 is the current
one, and each release replaces the one before it.

=======  ===========  ==========================  =================================================
release  commit       record                      change
=======  ===========  ==========================  =================================================
1.0      ``79682ae``  ``closing_run.rst``,        first sign-off of both levels, in ``func`` and
                      ``release_1_0.rst``         ``scan_shift``
1.1      ``d53b7c5``  ``release_1_1.rst``         test mode ``scan_capture`` at both levels
                                                  (*Design review*, rows C1 to C4)
1.1.1    ``7c02763``  ``release_1_1_1.rst``       Gray pointers' capture pads off the functional
                                                  path, SRAM clock buffers sized to their leaves,
                                                  bounded top tree skew and a narrower capture
                                                  budget (rows C5 to C8)
1.1.2    ``c826315``  ``candidate_1_1_2.rst``,    clock roots, SLVT use, the top's leaves and the
                      ``release_1_1_2.rst``       capture ranges reworked (rows C9 to C15)
1.1.3    ``dcf7d16``  ``release_1_1_3.rst``       the top's M9 straps widened to 2.0 um for its IR
                                                  drop (row C16)
1.2      ``d4f95a8``  ``release_1_2.rst``         clock gates on the SRAM macros and 43 register
                                                  groups at the top, for power (row P1)
1.2.1    ``1a380bf``  ``diagnosis_1_2.rst``,      the core tree and scan order after the gates:
                      ``release_1_2_1.rst``       gate copies as leaves, leaves and SRAM pins
                                                  balanced to the registers' mean, chains by
                                                  gated group, capture ranges moved (rows T1, T2)
1.3      ``310e377``  ``release_1_3.rst``         the IDLE_FILL register, as an ECO on release
                                                  1.2.1's routed top with the RTL and testbench
                                                  changes as patches (rows E1 to E5)
1.4      ``c13e8f0``  ``release_1_4.rst``         the lane's receive path reset from the first rx
                                                  edge, payload scrambling and a header CRC coset
                                                  on the link, both levels laid out again from the
                                                  RTL with IDLE_FILL (rows V1, V2)
1.5      ``b8eb15d``  ``release_1_5.rst``         a lane clock stopped at power-up keeps the core
                                                  side held (rx acknowledge and BIP toggle gated
                                                  by the lane reset), the top's SRAM feeds, lane
                                                  pin buffers and branch drivers chosen anew, both
                                                  levels laid out again (rows V2, H1 to H4)
=======  ===========  ==========================  =================================================

Main figures
============

The figures come from the run records. Slack is the worst over the modes
and the SS, TT and FF corners, in ps. The ``core_clk`` skew and
the Gray-bus spread are the project's own reports at SS, and power is that
of the workload at TT.

=======  ============  ============  ============  ============  ==========  ==========  ===========  ===========
release  lane setup    lane hold     top setup     top hold      lane IR     top IR      top power    ``core_clk``
                                                                 drop        drop                     skew / Gray
                                                                                                      spread
=======  ============  ============  ============  ============  ==========  ==========  ===========  ===========
1.0      +87.7         +9.3          +42.3         +11.0         0.161%      1.942%      77.535 mW    41.3 / 101.1
1.1      +87.5         +8.3          +46.3         +14.0         0.19%       1.95%       78.11 mW     51.8 / 118.6
1.1.1    +97.6         +8.5          +83.5         +15.3         0.19%       1.94%       77.72 mW     38.7 / 97.6
1.1.2    +93.8         +10.1         +43.5         +14.1         0.150%      1.945%      77.520 mW    38.5 / 98.2
1.1.3    +93.8         +10.1         +44.7         +14.1         0.150%      1.889%      77.518 mW    38.6 / 98.2
1.2      +93.8         +10.1         +55.5         +14.1         0.150%      0.953%      42.206 mW    83.3 / 100.4
1.2.1    +93.8         +10.1         +47.4         +15.2         0.150%      1.240%      42.790 mW    43.0 / 98.4
1.3      +93.8         +10.1         +33.7         +15.2         0.150%      1.240%      42.864 mW    43.0 / 98.5
1.4      +94.4         +5.9          +54.5         +15.2         0.145%      0.985%      43.417 mW    66.8 / 103.5
1.5      +86.9         +9.7          +46.5         +13.9         0.174%      1.323%      43.521 mW    57.7 / 102.9
=======  ============  ============  ============  ============  ==========  ==========  ===========  ===========

Release 1.0
===========

Before it, the top's global route was brought to no overflow, and the
lanes' views gained the arcs of the shift mode, so the top's own run times
its paths into the lanes' rx registers in ``scan_shift``
(``closure_route.rst``). The first closing build, of ``e775fa3``, passed
the lane and failed the top's constraint check, since the lanes'
``scan_clk`` pins had become clock pins that no clock reached in ``func``.
The top's functional constraints now hold ``scan_clk`` low by case
analysis. The second build, of ``79682ae``, gave SIGNOFF PASS at both
levels in ``func`` and ``scan_shift`` (``closing_run.rst``), and the
release runs and the hand-off set followed on that build
(``release_1_0.rst``). The hand-off manifest names ``79682ae-dirty``,
because the build had rewritten ``runs/signoff.csv`` in the clone. Those
figures were committed afterwards as ``329c5e6``.

Release 1.1
===========

Release 1.1 adds the test mode ``scan_capture``, one ``scan_clk`` pulse
with ``scan_en`` low between shifts, signed off at both levels beside
``func`` and ``scan_shift``. It is specified in *Zokor-OMX
specification*, section Test modes, with review rows C1 to C4, and
contains:

- capture constraints at both levels as a third sign-off mode, with the
  clock budget between the levels per corner
  (``constraints/omx_capture_budget.tcl``) and the capture arcs of the
  lane's ``scan_clk`` pin in its timing views;
- the top's ``scan_clk`` branch to the four lane pins as a tree of its own,
  grown per lane to the lane's balance (``flow/scan_clock_branch.tcl``),
  and equal capture pads on every bit of each crossing bus of the lane and
  on its scan outputs (``flow/capture_pads.tcl``);
- the flat report in ``scan_capture``, which also checks that every
  crossing end keeps a hold check, the timing of ``scan_en`` to every SE
  pin under its budget, the capture clock report per lane and corner, and
  TT figures in the clock report;
- the capture simulation through every chain of both levels' final
  netlists against the RTL (``make scan-capture``), and the list of the
  1,772 top flops fed by SRAM outputs that a test program must mask;
- the capture SDC of both levels and that list in the hand-off set, which
  is built only from a committed tree, and the capture section of the
  integration notes.

The first closing build, of ``67c3570``, gave SIGNOFF PASS, but the later
timing of ``scan_en`` failed on its layouts. The core reset trunk's flop
took ``scan_en`` from its port buffer 21.4 ps early at FF. Commit
``7d47ee0`` times ``scan_en`` in the top's ECO round with 12 ps of hold
margin, and its build was released. Release 1.1 did not keep three figures
of release 1.0: the lane's setup, the ``core_clk`` skew and the Gray-bus
spread.

Release 1.1.1
=============

Release 1.1.1 was built from ``4f82ea2`` with four fixes from release
1.1's record (rows C5 to C8). The Gray pointers' capture pads moved to a
path that only the test modes select, each SRAM clock buffer was sized to
bring its macro to the mean arrival of its leaf, the top's tree was built
under a 40 ps skew bound, and the lanes' ``scan_clk`` pin ranges were
narrowed. Its ``func`` timing, Gray-bus spread and ``core_clk`` tree
stood against release 1.0's.

It did not keep four figures of release 1.0: the rx trees (insertion up
to 235.2 ps against 234.2 ps, skew 13.6 ps against 13.5 ps), the power
with the lane's IR drop, and the lane's SLVT share (0.4% against 0.3%).

Release 1.1.2
=============

Release 1.1.2 was built from ``cfb6491`` and fixes the causes found in
release 1.1.1's record (rows C9 to C15):

- the tester holds ``rx_dataN`` and ``odu_ready`` until 1,000 ps after the
  mean arrival of ``scan_clk`` in both test modes;
- no root buffer at the lane's clock pins or, from the ECO round on, at the
  top's ``rx_clk`` ports;
- no SLVT cells in the lane's setup repairs, and SLVT cells swapped back to
  LVT on the global routes where the paths keep their slack;
- the top's leaves aimed at 45 ps, with each lane's ``core_clk`` leaf tuned
  to the top's mean arrival;
- the capture ranges moved to the new arrivals.

It kept every figure of release 1.0 but the top's IR drop (row C16). A
candidate before it, commit ``989c6b7``, gave SIGNOFF PASS at both levels
and was not released, since its top came out worse than release 1.1.1's
(``candidate_1_1_2.rst``). A first closing run of ``9e157d5`` was stopped
during the top's sign-off because its design drew 77.546 mW against
release 1.0's 77.535 mW. Commit ``cfb6491`` takes the root buffers at the
top's ``rx_clk`` ports out in the ECO round.

Release 1.1.3
=============

Release 1.1.3 was built from ``ec92ecb``. It is release 1.1.2 with the
top's M9 straps widened from 1.6 um to 2.0 um, the layer's widest, with
the VDD straps on their old centre lines and the VSS straps 1.0 um west.
Only M9 and its V8 cuts changed, so the lane is the same layout, and the
top's placement, clock tree and routes before the ECO round are those of
release 1.1.2. The ECO round made as many repairs.

The top's worst drop is 13.220 mV on VSS (1.889%), and the VDD rail drops
1.19% against release 1.0's 1.34%. The worst VSS point is now the clock
buffer beside the credit regfile's clock pin, in the channel between the
two regfiles. Every figure of release 1.0 is kept or better, including
the four that release 1.1.1 had not kept: the rx trees (insertion 215.8
to 217.0 ps, skew 10.3 ps), the power, the lane's IR drop and the lane's
SLVT share (18 cells, 0.2%, against 19).

Release 1.2
===========

Release 1.2 was built from ``bf4e32d``. It gates clocks at the top, for
power, with the function unchanged: each SRAM clock pin behind a gate on
its access enable, one stage above the macro's own clock buffer, and 43
register groups whose load enables are active in at most half of the
workload's cycles behind gates of their own. The reason is the power
breakdown of release 1.1.3 (``power_breakdown_1_1_3.rst``). The lane is
release 1.1.3's layout. Its capture clock ranges were moved by 36, 23.5
and 16 ps at SS, TT and FF, with their widths kept, since the gated core
tree is deeper.

The top draws 42.206 mW at TT on the workload against 77.518 mW and meets
the goal of 60.0 mW of its sign-off configuration; 28.7 mW of the saving
is the macros' clock energy, an estimate and an upper bound. Its IR drop
fell from 1.889% to 0.953%. The core tree's skew and insertion grew from
38.6 ps and 460.4 ps to 83.3 ps and 551.3 ps at SS, within 100 ps and
595 ps, and the top took 4,005 more hold buffers, most of them on scan
paths between gated and free leaves. A first closing run of ``fcf486e``
gave the same layouts and SIGNOFF PASS but stopped in the capture clock
report, which could not read the half-picosecond ranges at TT.

Release 1.2.1
=============

Release 1.2.1 was built from ``966d797``. It rebuilds the top's core tree
and scan order after the clock gates, with the RTL, the function, the
testbench and the constraints of release 1.2; the lanes' capture ranges
moved by 31.5, 23.5 and 17.5 ps at SS, TT and FF to follow the top's tree,
and the lane is release 1.2's layout. The reason is the diagnosis of
release 1.2's tree and hold buffers (``diagnosis_1_2.rst``). Each
register-group gate is copied by location, one copy per cluster of at
most 16 flops within 40 um, and the tree builder sizes the copies and
uses them as leaves. The leaves and the SRAM pins are balanced to the mean
arrival of the top's registers, the feeds that take SRAM gates get
stronger drivers, the ECO round holds every pin of the tree within the
clock-path slew limit, and the top's chains enter and leave each gated
group once.

At SS the core skew fell from 83.3 to 43.0 ps and the insertion from
551.3 to 468.4 ps, and the top's hold buffers from 4,966 to 631. The top
draws 42.790 mW against 42.206 mW, since the gates and the tree above them
now toggle in every cycle, and its IR drop rose from 0.953% to 1.240%. A
first closing run of ``d690315`` passed the sign-off at both levels, but a
new slew check of the clock report found the clock pins of two SRAM gates
at 70.0 ps against the flow's limit of 58.5 ps; release 1.2's layout
fails it too. The ECO step that mends it followed (``966d797``).

Release 1.3
===========

Release 1.3 adds the IDLE_FILL register (0x0202), whose byte fills the
payload of idle blocks. It came after release 1.2.1 was signed off, and
is made as an ECO: the frozen RTL, testbench, constraints and stage
scripts rebuild release 1.2.1's databases, whose final DEFs equal those of
the build of ``1a380bf`` to the byte, and ``flow/idle_fill_eco.tcl`` edits
the rebuilt top, with the RTL and testbench changes as patches in
``eco/``. The ECO's top is signed off by ``signoff/omx_eco.toml`` with a
frozen check against release 1.2.1's top and its own goals: 254 cells
added against at most 300, none removed, moved or resized, 487 nets
rerouted against at most 600. Release 1.3 did not keep two figures of
release 1.2.1: the top's setup slack, on ``odu_ready`` into the builder's
new copy of the fill byte, and the lanes' capture room at FF, 2.1 against
4.6 ps, since new wires run beside the ``scan_clk`` branch's head net. Its
closing run was the first build of ``6531ea8``, after five
trials of the ECO stage on release 1.2.1's build (``release_1_3.rst``).
Its release runs came from a second fresh clone, of ``310e377``, since the
first build was lost with its machine, and gave the recorded figures.

Release 1.4
===========

Release 1.4 mends two faults of release 1.3. A lane whose rx clock started
under a held reset counted two BIP errors that were never sent, since its
receive flops moved from their power-up values on the first edge. A header
pattern in client payloads captured the delineation after a loss of
alignment. The receive path is now reset by the synchronizer output as
well, and the link scrambles every frame's payload and puts a coset on the
header CRC, a change of the format that the client mapper sends. IDLE_FILL
is part of the RTL, and both levels were laid out again from it, so
release 1.3's ECO stage no longer runs. The new netlist needed two changes
of the top's clock tree stage before its clock report passed: SRAM gates
share a feed only within 30 um, and each lane's ``core_clk`` pin has a
buffer of its own (``release_1_4.rst``).

Release 1.5
===========

Release 1.5 mends the last fault of a lane whose rx clock is stopped at
power-up under a held reset. The rx side's handshake acknowledge kept its
power-up value, and at some power-up states the core side took it as the
answer to its own request, left its hold while the clock was stopped and
counted deskew errors. A BIP toggle that powered up at 1 counted one
mismatch. Both now cross gated by the lane reset. The top's clock tree
stage needed three changes on the new netlist before its clock report
passed: the SRAM gates choose their feeds in a new order and again after
every round of driver steps, each lane pin's buffer is sized with its
leaf, and the ECO round sizes each lane's ``scan_clk`` branch driver
(``release_1_5.rst``).
