====
Runs
====

Each row is one run of the flow from a clean build folder, with the
figures of its last stage. Slack is in ps, from the flow's own extraction
(SS for setup, FF for hold, both modes), and the area is the cells' area
without fill. Overflow is that of the last global route, and the DRC count
is the router's at the end of detailed routing.

========================  =============  ======  =====  =======  =====  =========  ======  ==========  ========================
run                       level          stage   WNS    TNS      hold   hold TNS   over-   DRC count   area (um2)
                                                                                   flow
========================  =============  ======  =====  =======  =====  =========  ======  ==========  ========================
trial_placement           ``omx_lane``   place   +116   0        n/a    n/a        n/a     n/a         1,452 (58%)
trial_placement           ``omx``        place   +32    0        n/a    n/a        n/a     n/a         24,348 (52%, with macros)
first_route (1)           ``omx_lane``   GDS     +215   0        -0.1   -0.1       0       0           1,607 (64%)
first_route (1)           ``omx``        GDS     +101   0        -78    -487       0       0           25,172 (54%, with macros)
second_route (2)          ``omx_lane``   GDS     +84    0        +8.3   0          0       0           1,590 (63%)
second_route (2)          ``omx``        GDS     +40    0        +8.1   0          3       0           24,931 (53%, with macros)
ir_closure                ``omx``        GDS     +47    0        +8.7   0          9       0           24,931 (53%, with macros)
third_route (3)           ``omx_lane``   GDS     +92    0        +8.1   0          0       0           1,576 (63%)
third_route (3)           ``omx``        GDS     +50    0        +8.4   0          9       0           24,720 (53%, with macros)
closing_run, first        ``omx_lane``   GDS     +88    0        +9.3   0          0       0           1,583 (63%)
closing_run, first        ``omx``        GDS     +53    0        +9.5   0          0       0           24,797 (53%, with macros)
closing_run (release)     ``omx_lane``   GDS     +88    0        +9.3   0          0       0           1,583 (63%)
closing_run (release)     ``omx``        GDS     +42    0        +11.0  0          0       0           24,698 (53%, with macros)
capture_build             ``omx_lane``   GDS     +70    0        +10.4  0          0       0           1,643 (65%)
capture_build             ``omx``        GDS     +39    0        +13.1  0          0       0           24,890 (53%, with macros)
release_1_1, first        ``omx_lane``   GDS     +82    0        +11.0  0          0       0           1,642 (65%)
release_1_1, first        ``omx``        GDS     +40    0        +9.8   0          0       0           24,933 (53%, with macros)
release_1_1 (release)     ``omx_lane``   GDS     +82    0        +11.0  0          0       0           1,642 (65%)
release_1_1 (release)     ``omx``        GDS     +40    0        +14.6  0          0       0           24,955 (53%, with macros)
release_1_1_1 (release)   ``omx_lane``   GDS     +91    0        +11.0  0          0       0           1,635 (65%)
release_1_1_1 (release)   ``omx``        GDS     +74    0        +15.5  0          0       0           24,925 (53%, with macros)
candidate_1_1_2           ``omx_lane``   GDS     +89    0        +11.0  0          0       0           1,653 (66%)
candidate_1_1_2           ``omx``        GDS     +54    0        +14.0  0          0       0           24,993 (53%, with macros)
release_1_1_2 (release)   ``omx_lane``   GDS     +90    0        +11.0  0          0       0           1,653 (66%)
release_1_1_2 (release)   ``omx``        GDS     +47    0        +14.4  0          0       0           24,924 (53%, with macros)
release_1_1_3 (release)   ``omx_lane``   GDS     +90    0        +11.0  0          0       0           1,653 (66%)
release_1_1_3 (release)   ``omx``        GDS     +47    0        +14.4  0          0       0           24,924 (53%, with macros)
release_1_2, trial B      ``omx``        GRT     n/a    n/a      n/a    n/a        2       n/a         n/a
release_1_2, trial D      ``omx``        GDS     +49    0        +14.3  0          0       0           25,032 (53%, with macros)
release_1_2 (release)     ``omx_lane``   GDS     +90    0        +11.0  0          0       0           1,653 (66%)
release_1_2 (release)     ``omx``        GDS     +49    0        +14.3  0          0       0           25,032 (53%, with macros)
release_1_2_1, trial H    ``omx``        GDS     +46    0        +15.3  0          0       0           24,777 (53%, with macros)
release_1_2_1 (release)   ``omx_lane``   GDS     +89    0        +11.0  0          0       0           1,653 (66%)
release_1_2_1 (release)   ``omx``        GDS     +45    0        +15.3  0          0       0           24,778 (53%, with macros)
release_1_3, trial 1      ``omx``        ECO     +40    0        +15.3  0          0       0           n/a
release_1_3 (release)     ``omx``        ECO     +39    0        +15.3  0          0       0           24,805 (53%, with macros)
release_1_4, trial 1      ``omx``        GDS     +45    0        +14.2  0          0       0           24,890 (53%, with macros)
release_1_4, trial 13     ``omx``        GDS     +49    0        +15.4  0          0       0           24,871 (53%, with macros)
release_1_4 (closing)     ``omx_lane``   GDS     +92    0        +6.1   0          0       0           1,651 (66%)
release_1_4 (closing)     ``omx``        GDS     +49    0        +15.4  0          0       0           24,871 (53%, with macros)
release_1_5 (closing)     ``omx_lane``   GDS     +81    0        +10.9  0          0       0           1,663 (66%)
release_1_5 (closing)     ``omx``        GDS     +49    0        +14.3  0          0       0           24,823 (53%, with macros)
========================  =============  ======  =====  =======  =====  =========  ======  ==========  ========================

The records:

- ``trial_placement.rst``: the first full-size netlists placed at the
  real clocks, the cell counts and the choice of the deskew depth.
- ``first_route.rst``: the first layout of both levels to GDS, and the
  first sign-off runs, which fail.
- ``second_route.rst``: both levels rebuilt with the ECO timed on the
  extracted wires, the SRAM clock buffers, the lane views referenced to
  the mean rx_clk arrival and the macros on the routing tracks, and
  signed off whole.
- ``ir_closure.rst``: the top's grid rebuilt for its static IR drop, with
  denser M8 and M9 straps, via stacks with six rows of cuts, wider straps
  over the SRAMs and a bump row over the regfiles.
- ``third_route.rst``: ``make signoff`` of commits ``eab62f7`` (lane) and
  ``ea44931`` (top): the lane signs off, the top fails only the record of
  its power figure.
- ``handshake_reset.rst``: the elastic buffer's handshake holds its
  acknowledge low in reset, so the four-state reset check passes on the RTL
  and the final netlists with no drawn start values; the lane rebuilt
  through routing.
- ``closure_route.rst``: the trials at global route that found the supply
  stacks' M6 pads as the cause of the top's overflow, and the lane views
  that carry the shift mode's arcs, which let the top repair the flat hold
  miss in ``scan_shift``.
- ``closing_run.rst``: two whole ``make signoff`` runs from fresh clones:
  the first fails the top's constrained check on the lanes' new
  ``scan_clk`` clock pins, the second (commit ``79682ae``) gives SIGNOFF
  PASS on both levels with every project report passing. The slack of these
  rows is the sign-off command's.
- ``release_1_0.rst``: the release runs on that build and the hand-off set.
- ``capture_build.rst``: the mode ``scan_capture`` at both levels in the
  working build folder, the capture balance of the top's ``scan_clk``
  branch, the lane's capture pads, and what is left before release 1.1.
- ``release_1_1.rst``: two whole ``make signoff`` runs of release 1.1 from
  fresh clones. The first (``67c3570``) gives SIGNOFF PASS, and the later
  timing of ``scan_en`` fails on its layouts; the second (``7d47ee0``, with
  the ECO round's fix) gives SIGNOFF PASS in the three modes with every
  project report passing, and is released as ``d53b7c5`` with its release
  runs and hand-off set.
- ``release_1_1_1.rst``: the Gray pointers' capture pads moved to a
  test-mode path, the SRAM clock buffers sized to their leaves, the top's
  tree without skew on purpose and a narrower capture budget; one whole
  ``make signoff`` from a fresh clone of ``4f82ea2`` gives SIGNOFF PASS in
  the three modes with every project report passing, and is released as
  ``7c02763`` with its release runs and hand-off set.
- ``candidate_1_1_2.rst``: the causes of the four release 1.0 figures that
  release 1.1.1 did not keep, six lane trials, and the closing run of
  commit ``989c6b7`` (both levels SIGNOFF PASS, every project report
  passing), not released since its top came out worse than release 1.1.1;
  five top trials on the size of the top's tree and the capture branch.
- ``release_1_1_2.rst``: release 1.1.2, commit ``c826315``, which keeps
  every release 1.0 figure but the top's IR drop: the closing run of ``cfb6491`` and the release
  runs on the same build, both levels SIGNOFF PASS in the three modes, the
  worst paths, the project reports and the hand-off manifest, with the five
  lane trials and seven top trials that led to it.
- ``release_1_1_3.rst``: release 1.1.3, commit ``dcf7d16``, which keeps
  every release 1.0 figure: the top's M9 straps at 2.0 um, the closing run
  of ``ec92ecb`` and the release runs on the same build, both levels
  SIGNOFF PASS in the three modes, the worst paths, the project reports and
  the hand-off manifest, with the analysis of the top's IR drop and the
  grid trials that led to it.
- ``power_breakdown_1_1_3.rst``: the power of release 1.1.3 at TT on the
  workload by group, by unit and by register group with each load
  enable's active share, the reason for the clock gates of release 1.2.
- ``release_1_2.rst``: release 1.2, commit ``d4f95a8``, the clock gates at
  the top: the closing run of ``bf4e32d`` and the release runs on the same
  build, both levels SIGNOFF PASS in the three modes with the power goal
  met, the power before and after, the gates' enable slack, the worst
  paths, the project reports and the hand-off manifest, with the four
  trials that led to it.
- ``diagnosis_1_2.rst``: the core tree of release 1.2 leaf by leaf and its
  4,966 hold buffers by the paths they sit on, with the reports in
  ``diagnosis_1_2/``, the reason for the flow changes of release 1.2.1.
- ``release_1_2_1.rst``: release 1.2.1, the core tree and scan order after
  the clock gates: the closing runs of ``d690315`` and ``966d797`` and the
  release runs on the second build, both levels SIGNOFF PASS in the three
  modes, the diagnosis, the hold buffers by class before and after, the
  clock trees per corner, the capture rooms, the worst paths, the project
  reports and the hand-off manifest, with the nine trials that led to it.
- ``release_1_3.rst``: release 1.3, the IDLE_FILL register as an ECO on
  release 1.2.1's routed top, its goals, queries, new flops and chains,
  the five trials of the ECO stage on release 1.2.1's build, and the
  figures before and after.
- ``release_1_4.rst``: release 1.4, the two mends of the lane's reset and
  of the delineation (payload scrambling and a header CRC coset) laid out
  from the RTL with IDLE_FILL, the trials of the top's clock tree stage on
  the new netlist, the capture ranges moved, and the closing run from a
  fresh clone.
- ``release_1_5.rst``: release 1.5, the mend of a lane clock stopped at
  power-up (the rx acknowledge and the BIP toggle gated by the lane reset),
  the six trials of the top's clock tree stage on the new netlists, and
  the closing run from a fresh clone.
- ``releases.rst``: every release with its commit, its changes, its main
  figures and the records behind it.
