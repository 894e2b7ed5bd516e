===========
Release 1.3
===========

Release 1.3 is commit ``310e377``. It adds one function to release 1.2.1,
the IDLE_FILL register (0x0202), whose byte fills bytes 4 to 191 of every
idle block, where release 1.2.1 sends zeros. The change came after release
1.2.1 was signed off, so it is made as a block owner makes one after
layout: as an ECO on the routed top, with the frozen design left as it is.
The RTL, the testbench, the constraints and the stage scripts of release
1.2.1 are unchanged, so make rebuilds its lane and top. The RTL and bench
changes are patches in ``eco/`` that make applies to a copy, and the ECO
is a stage on the rebuilt top (``flow/idle_fill_eco.tcl``). The lane is
not rebuilt. The plan is in *Zokor-OMX specification*, sections
Configuration unit, Block builder and Functional ECO of release 1.3, and
the review rows are E1 to E5.

A fresh clone of ``6531ea8`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` whole (81 minutes). The figures that it recorded
in ``runs/signoff.csv`` were committed as ``310e377``. That build was lost
with its machine before its release runs had ended, so a second fresh
clone, of ``310e377``, with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` whole (46 minutes on a 15-core machine, at the
same pinned thread counts). It rebuilt the lane, the frozen top and the
ECO, judged the lane and the ECO's top with the release bars, and ran
every project report. Its figures equal the recorded ones, and the
sign-off command's ``record`` check passed at both levels. ``make
handoff`` then built the hand-off set from that build. Both levels give
SIGNOFF PASS in ``func``, ``scan_shift`` and ``scan_capture``, and every
project report passes.

Start
=====

The ECO's start is the top's final database as make rebuilt it from the
frozen files. Its DEF equals that of the build of ``1a380bf`` (release
1.2.1's release build) to the byte, and so does the lane's:

===========================  ================================================================
file                         sha256, rebuilt here and in the build of ``1a380bf``
===========================  ================================================================
``omx/11_final.def``         ``14a6e9c277bd84124e83d42efd919ea9c59520503be35545ffc8d45e4ee5d76a``
``omx_lane/11_final.def``    ``9eba8ab2b4cfdefe298586ffbfc93105fbf7605fd975eaf26c3ad3f2994c6285``
===========================  ================================================================

Synthesis now reads its RTL from a folder that a word names, and its
netlists of both frozen levels came out byte-identical, so no layout stage
was redone for that change.

Edit
====

The stage found the output word's load enable (``_09780_``, the root of
all 128 bits' hold terms) and the nine pushed-entry nets of the response
queue by query. Data bits 2 to 6 and the unknown-address flag reach the
entries' D pins inverted, and took the dual gate. Equivalence with the
patched synthesis failed on a trial before that was handled (see Trials).

========================================  =======  ===========
cells                                     count    goal
========================================  =======  ===========
added by the edit                         248
added by repair (slew and setup)          6
cells added (sign-off ``frozen``)         254      at most 300
cells removed                             0        0
cells moved                               0        0
cells resized (start cells)               0        0
nets rerouted                             487      at most 600
start nets whose pins changed             190
========================================  =======  ===========

The added cells by kind, as the repair left them (it sized 48 of the
new cells to SLVT and 77 to LVT, and none of the start's):

=================================================  =====
cells                                              count
=================================================  =====
``AO21`` (128 word gates, 3 of the read entry)     131
``AND2``, ``AND3``, ``AND4``, ``OR2``, ``OR3``      34
``AO22``, ``OA21`` (terms, D logic, read entry)     29
``INV`` (true values of start and new registers)   37
scan flops, ``SDFHx1`` and ``SDFHx2``              16
buffers (the load enable's, and 6 of repair)       7
=================================================  =====

No hold buffer was added: the top keeps release 1.2.1's 631. The goals
were written before the first ECO layout, from the planned edit of 248
cells, and are not moved. The neighbour allowance in them comes from a
``frozen`` run of the sign-off command on release 1.2.1's own ECO round
(``omx/9_route.def`` against ``omx/10_eco.def`` of its release build),
which gave ``nets_rerouted=475``: 198 nets whose pins changed, 210 new
ones, 4 removed and 63 that the router moved without a pin change. Here
the router moved 44 nets without a pin change, and none of them is a
clock net.

::

  signoff run signoff/omx_eco.toml (closing run)
  PASS  frozen       7 of 7 items passed
          pass placement: 0 changes
          pass clock_tree: 0 changes
          note: clock_tree: frozen.except allows 16 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  figures: cells_added=254 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=487

New flops
=========

Each new flop is clocked from the nearest free leaf whose flops' clock
pins stay under 50 ps of slew at SS, and joins the nearest hop between
two flops of free leaves. Arrivals are at SS on the extracted wires of
the ECO stage, against the top's registers' 437.9 to 474.7 ps.

=======================================  ===================  ==========  =======================
flops                                    leaf (flops before)  arrival     chain, positions
=======================================  ===================  ==========  =======================
``u_config.idle_fill[0,1,7]``            ``clknet_leaf_102``  447.0 ps    9, 1231 to 1233
                                         (5)
``u_config.idle_fill[2]`` to ``[6]``     ``clknet_leaf_105``  458.3 to    10, 94 to 98
                                         (12)                 458.4 ps
``u_builder.fill_copy[0]`` to ``[7]``    ``clknet_leaf_100``  461.1 to    9, 1258 to 1265
                                         (20)                 462.5 ps
=======================================  ===================  ==========  =======================

The chains now hold 1,360, 1,371, 1,365 and 1,358 flops (8 to 11); the
longest grew by 11. ``scripts/scan_chains.py`` traces them through the
ECO netlist against the top's stitch report, and every start flop keeps
its place and order. The scan shift simulation passed through all 12
chains of both levels.

Verdicts
========

::

  signoff run signoff/omx_lane.toml -D build=build -j 8 --release
  PASS  slack        51 of 51 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS omx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  signoff run signoff/omx_eco.toml -D build=build -j 8 --release
  PASS  frozen       7 of 7 items passed
  PASS  slack        60 of 60 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS omx_eco: 31 passed; not applicable: antenna, rebuilt, faults

=====================================  ===============  ===============
figure                                 ``omx_eco``      release 1.2.1
=====================================  ===============  ===============
setup slack, worst of modes, corners   +33.7 ps         +47.4 ps
hold slack, worst of modes, corners    +15.2 ps         +15.2 ps
static IR drop, worst rail             1.240%           1.240%
                                       (8.68 mV)        (8.68 mV)
power, workload at TT                  42.864 mW        42.790 mW
placed cells                           28,075           27,821
registers                              5,456            5,440
router violations, DRC violations      0, 0             0, 0
DRC markers in classes not judged      75,645           74,770
line / branch coverage                 99.5% / 99.2%    99.5% / 99.2%
mutants caught, all / control          27 of 30 / 18    27 of 30 / 18
                                       of 20            of 20
=====================================  ===============  ===============

The lane is release 1.2.1's layout, and its figures are unchanged (setup
+93.8 ps, hold +10.1 ps, 2.406 mW). The ECO's configuration includes the
top's limits file, and its goals are the edit's five and the power goal,
42.86 mW against at most 60.0 mW.

The power rises by 0.073 mW: registers +0.021 mW, combinational logic
+0.043 mW (the 128 word gates, which switch with the output word, and the
fill terms), clock +0.009 mW (16 more clock pins on three leaves). The
DRC markers of the rule classes that stock blocks break too, which the
check does not judge, rose by 875 in the same 106 windows, mostly in the
via rules ``V7.M8.AUX.2`` (+476) and ``V5.M6.AUX.2`` (+219) and in
``M1.S.2`` (+99) and ``LIG.S.4-5`` (+84).

Worst paths
===========

From ``scripts/worst_paths.py`` on the sign-off reports of the closing
runs of release 1.2.1 and 1.3. ``scan_shift`` gives the same paths as
``scan_capture``. The lane's paths are release 1.2.1's.

============  ======  =====  ===================  =============================================  =========  =========
mode          corner  check  start                end, release 1.3                               1.2.1      1.3
============  ======  =====  ===================  =============================================  =========  =========
func          SS      setup  ``odu_ready``        ``u_builder.fill_copy[2]``                     +47.4      +33.7
func          SS      hold   counter 6 bit 1      ``u_config.g_counter[6].value[0]``             +39.8      +39.8
func          TT      setup  ``odu_ready``        ``u_builder.odu_data[99]``                     +165.2     +148.1
func          TT      hold   counter 6 bit 1      ``u_config.g_counter[6].value[0]``             +25.1      +25.1
func          FF      setup  ``odu_ready``        ``u_builder.odu_data[99]``                     +222.9     +208.2
func          FF      hold   ``forward_valid``    ``u_queue.u_interleaver.forward_weight[7]``    +15.2      +15.2
scan_capture  SS      setup  ``scan_in[0]``       ``u_lane0``                                    +5399.6    +5399.7
scan_capture  SS      hold   counter 6 bit 1      ``u_config.g_counter[6].value[0]``             +39.8      +39.8
scan_capture  TT      setup  ``scan_in[0]``       ``u_lane0``                                    +5580.5    +5580.7
scan_capture  TT      hold   counter 6 bit 1      ``u_config.g_counter[6].value[0]``             +25.1      +25.1
scan_capture  FF      setup  ``scan_in[0]``       ``u_lane0``                                    +5684.2    +5684.7
scan_capture  FF      hold   ``forward_valid``    ``u_queue.u_interleaver.forward_weight[7]``    +15.2      +15.2
============  ======  =====  ===================  =============================================  =========  =========

In release 1.2.1 the worst setup path at SS and TT ended at
``u_builder.words_ahead[4]``. The new worst runs from ``odu_ready``
through the output word's load enable into the builder's copy: the
enable's new buffer, the copy's load gate, its inverter and the copy's D
gate add about 14 ps to the start's latest path, and the word gates add
one ``AO21`` to every output word bit's path. Hold is unchanged at every
corner, since the new gates only lengthen the paths they join.

Capture rooms
=============

From the clock report (``make clock-report``) on the ECO's top, the room
of the lanes' capture clock pins in their ranges, which the lane's layout
fixes (aim 2 ps, release 1.2.1's ranges):

=======  =============  =============  ==============================================
corner   release 1.2.1  release 1.3    smallest
=======  =============  =============  ==============================================
SS       5.7 ps         4.2 ps         ``u_lane3/scan_clk``
TT       6.9 ps         6.0 ps         ``u_lane0/scan_clk``
FF       4.6 ps         2.1 ps         ``u_lane0/scan_clk``
=======  =============  =============  ==============================================

The spans at FF are 32.8 ps (``scan_clk`` after ``core_clk``, at most 36)
and 22.2 ps (the reverse, at most 35). At FF the arrival of every lane's
``scan_clk`` pin moved 2.1 to 2.4 ps later and of every lane's
``core_clk`` pin 0.5 ps later. No tree cell changed and no clock net was
rerouted, but new wires of the edit now run beside them: in the extracted
parasitics the head net of the ``scan_clk`` branch
(``scan_branch_head_clock``), which feeds all four lanes' pins, rose from
33.0 to 34.6 fF, and the core tree's root net (``clknet_0__06679_``) from
14.8 to 15.1 fF. That is taken as the cause; the delay of each net was not
split out. The room of 2.1 ps meets the 2 ps asked of the ECO, with 0.1 ps
to spare. Keeping the edit's wires off the clock nets (routing blockages
or spacing rules on the branch) was not tried.

Project reports
===============

==========================  ================================================================
report                      figure
==========================  ================================================================
flat timing, ``func``       setup +27.7 ps at SS (release 1.2.1: +42.9), hold +11.1 ps at
                            FF (+11.1)
flat timing, shift and      shift setup +89.5 ps, hold +11.1 ps; capture hold +35.0 ps at
capture                     SS and +11.1 ps at FF, 7,768 of 7,768 crossing ends checked
gate enables                538 of 538 timed in every mode and corner, setup +69.4 ps
                            (``func``, SS), hold +68.1 ps (FF)
``scan_en``                 18,080 SE pins (16 new), setup +3298.6 ps, hold +158.1 ps at
                            SS and +62.8 ps at FF
clock report                core skew 43.0 / 30.3 / 28.1 ps at SS / TT / FF, insertion
                            469.1 ps at SS, slew at 6,014 tree pins 57.1 ps at SS (limit
                            58.5); rx skew 10.3 ps
Gray-bus spread             98.5 ps worst of 8 buses at SS (98.4 ps), limit 250 ps; the
                            report is ``release_1_3_gray_spread.txt``
SLVT share                  lane 0.2%, ECO's top 0.8%, whole 0.5% (limit 32%)
scan shift, capture         both levels pass; capture 36,264 bits in the lane and 210,504
                            at the top (release 1.2.1: 210,312) compared against the
                            patched RTL, no mismatch
four-state reset check      patched RTL (198 gate wrappers watched) and the final netlists
                            (538 gates watched), 8 runs each, no unknown control output
latency                     8 cycles from selection to first word, two-cycle loop
ECO bench bugs              ``make eco-mutants``: each of the three bugs fails the bench
==========================  ================================================================

The flat ``func`` setup falls by 15.2 ps for the reason given under Worst
paths.

Hand-off
========

``make handoff`` wrote 30 files from the clone at ``310e377`` with no
uncommitted change. Its manifest names the commit with no ``-dirty``
suffix, and each of the top's rows names ``omx_eco/11_final.odb`` as its
database. On the first build, against release 1.2.1's set, the lane's
files were the same to the byte except the GDS, whose header holds its
date, and the top's LEF abstract, its three SDC files, the Gray report and
the list of SRAM-fed capture registers were the same to the byte, since
pins, outline and obstructions did not change. The top's GDS, netlist,
SPEF and Liberty views differ. On the release build the views of the
frozen top and of the ECO's top were compared again, with the same result
for the LEF abstract, the SDC files and the Liberty views. In the SS view
the setup requirement of ``odu_ready`` grows by 16.9 ps at the smallest
input slew (from -50.5 to -33.7 ps) and its hold requirement by 3.3 ps.

Layout
======

.. image:: images/omx_release_1_3.png

.. image:: images/omx_release_1_3_eco_cells.png

The ECO's top, and the same with the edit's cells and new flops marked
(the repair's six buffers carry the router's names and are not marked).
The word gates lie along the output word's flops at the south edge, the
builder's terms and copy between lanes 2 and 3, and the register, its
decode and the read entry by the configuration unit. The lane's layout is
release 1.2.1's (``images/omx_lane_release_1_2_1.png``).

Trials
======

Five trials of the ECO stage ran on release 1.2.1's release build before
the closing run, each on four threads and about four minutes to the
routed database.

=====  =========================================  ======================  ===============================================
trial  change                                     cells added             result
=====  =========================================  ======================  ===============================================
1      first edit, drivers of ``x1`` cells        308 (61 repair)         routed, setup +40.2 ps; over the cells goal
2      stronger drivers on the spread nets        286 (39)                routed; a cell and a net shared a name, which
                                                                          the sign-off netlist reader refused
3      nets named ``_net``                        286 (39)                ``equiv`` failed on 20 registers, the entries'
                                                                          data bits 2 to 6: those nets are inverted
4      sense of each pushed bit read at the       301 (53)                setup repair to 20 ps of margin on the placement
       entry's D pin, dual gate when inverted                             estimates buffered the spread nets again
5      setup repaired to zero slack on the        254 (6)                 every check of the sign-off command passed but
       estimates, stage fails on a routed miss                            the trial's own configuration entries
=====  =========================================  ======================  ===============================================

The placement estimates read the ``odu_ready`` paths through the new word
gates about 25 ps slower than the routed wires (-3.7 ps against a 20 ps
margin before routing, +38.8 ps after), which is why setup is repaired to
zero slack there. Trial 5 added the same 254 cells as the closing run.

What was not run or is worse
============================

Every limit and goal is met. These figures are worse than release 1.2.1's:

* Setup at the top, +33.7 ps against +47.4 ps, and flat ``func`` setup,
  +27.7 ps against +42.9 ps, on ``odu_ready`` into the builder's copy and
  output word (section Worst paths).
* The capture room at FF, 2.1 ps against 4.6 ps, since new wires beside
  the ``scan_clk`` branch's head net added 1.6 fF to it (section Capture
  rooms). Any further change at the top needs the
  capture ranges centred again and the lane rebuilt.
* Power, +0.073 mW, and the DRC markers of the classes not judged, +875.

Not run: the project's own equivalence flow on the top, as in release
1.2.1; the sign-off command's ``equiv`` and ``rtl`` prove the ECO's netlist
against the patched synthesis and the patched RTL. The capture simulation
has no delays. A write to IDLE_FILL that finds a table access open cannot
be made at the ports and is not tested (*Verification*, section Known
weaknesses). The top's mutant sample keeps the survivor that the locked
bench cannot be given a run for. Release 1.2.1's top configuration,
``signoff/omx.toml``, was not run on this build; it is unchanged in what
it checks and stays runnable by hand.
