===============
Handshake reset
===============

The four-state reset check on the flat netlists failed at its link run, where
no client block came out. The elastic buffer's reset handshake
(``omx_reset_handshake``) had no reset. Each side raises its request only
once it sees the other side's acknowledge low, and that acknowledge follows
the request through two synchronizers, so in four states neither request nor
acknowledge ever left its unknown start. The lanes' core sides stayed held
and unknown. The RTL form of the check and the latency harness had passed
only because the simulator started that module from drawn values.

Before the fix, with no drawn values, on the final netlists of the third run
(the make target then read the placed netlists, and now reads ``11_final.v``
of both levels)::

  XCHECK 3342.332 ns, cycle 3526 after release: odu_valid x, odu_start x
  XCHECK 3342.332 ns, cycle 3526 after release: odu_data xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
  XCHECK FAIL: time-out, or no client block came out
  four-state reset check: FAIL at seed 5, link

The RTL form failed the same way at seed 5, and the latency harness measured
nothing (``LATENCY FAIL``, 0 events). The check now also reads the lanes'
control outputs, and on the old netlists it then fails in its first run, on
the lane's held flag (``dsk_status[4]``)::

  XCHECK 81.461 ns, cycle 65 after release: lane 0: dsk_valid 0, dsk_marker 0, dsk_status 000x0000, dsk_lane_id 00
  XCHECK 9024 cycles with an unknown control output, 0 with unknown odu_data
  four-state reset check: FAIL at seed 1, random

Fix
===

Each side holds its acknowledge low while its local reset is asserted. With
both sides in reset the other side's request then rises to a known value,
and every other flop of both handshakes follows within a few cycles. No flop
was added. The acknowledge that a reset pulls low can rise again after a
short reset for a request that the other side dropped during it, so a local
reset must now last longer than three cycles of each clock (6.44 ns). The
specified minimum of 19.3 ns at the pins covers it, and the testbench's
reset length is unchanged.

The link model holds the acknowledge low in reset and lets a reset at the
handshake end only after the other clock has run in it. A broken variant
without that rule, ``RESET_SPANS_PEER``, finds the acknowledge raised again
for a dropped request. The check gained two runs with a lane reset and then
a core reset alone in mid-traffic, and it lets a word still offered in the
first edges of a core reset be taken, as the builder does.

The lane was rebuilt from synthesis through routing with the new RTL. The
top was not rebuilt, since it holds the lane as a black box, and the netlist
check ran the top's final netlist of the third run with the new lane's.

Results
=======

==========================================  ============================  ============================
check                                       before                        after
==========================================  ============================  ============================
four-state check, RTL (``make xcheck``)     FAIL at seed 5, link          PASS, 8 runs
four-state check, final netlists            FAIL at seed 5, link          PASS, 8 runs
latency harness (``make latency``)          FAIL, nothing measured        PASS, 8 cycles at most
link model ``lane_link``                    12,334,162 states, 103 s      7,985,496 states, 53 s
lane, worst setup SS / hold FF (flow)       +83.5 ps / +8.3 ps            +77.4 ps / +8.5 ps
lane cells without fill and taps            7,261                         7,343
==========================================  ============================  ============================

After, on the final netlists::

  XCHECK seed 5, link traffic, reset 19.264 ns, 22 edges in reset, odu_valid first high 266 cycles after release
  XCHECK 7934 cycles checked, odu_valid high in 7934, 5920 words taken, 126 client blocks
  XCHECK 0 cycles with an unknown control output, 0 with unknown odu_data
  XCHECK seed 7, link traffic, lane 3 and core reset alone, reset 19.264 ns, 42 edges in reset, odu_valid first high 266 cycles after release
  XCHECK 18725 cycles checked, odu_valid high in 18459, 13748 words taken, 258 client blocks
  XCHECK 0 cycles with an unknown control output, 0 with unknown odu_data
  four-state reset check: PASS (1:random 2:random 3:random 4:random 5:link 6:idle 7:alone 8:alone)

The model runs fewer states because a reset at the handshake now lasts
longer. Its four broken variants give their counterexamples.

The sign-off command's function checks pass at both levels on the changed
RTL. The bench passes every run (17 items in the lane, 20 at the top),
coverage reaches 100% of the lane's lines and branches and 99.1% and 98.8%
at the top, and the mutant check catches 26 of 30 and 18 of 20 in the lane
and 28 of 30 and 18 of 20 at the top, with the same survivors as before.
``make -j 3 ci`` passes, with the equivalence proof of the placed lane
(proved equal), the floorplan and scan check, the early sign-off
of both levels and the four-state and latency checks. Its lock check found
no lock folder beside the work tree and compared nothing.

Not run: the sign-off command's layout checks on the rebuilt lane, its
views and GDS, and the top's flow. The lane's sign-off figures in the README
are those of the third run.
