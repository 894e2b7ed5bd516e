===========
Closing run
===========

Both levels were rebuilt and signed off by one ``make signoff`` from a
fresh clone with an empty build folder, at the flow's default of 4 threads,
with ``SIGNOFF_FLAGS=--record`` because the rebuilt layouts move the main
figures of ``runs/signoff.csv``. The first such run failed at the top, and
the second gave SIGNOFF PASS on both levels with every project report
passing.

First run, commit ``e775fa3``
=============================

The lane passed. The top failed one check::

  SIGNOFF PASS omx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  FAIL  constrained  17 of 19 items passed, 934 s
          fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
          fail clock/func: 4 register clock pins have no clock: u_lane0/scan_clk, u_lane1/scan_clk, u_lane2/scan_clk, u_lane3/scan_clk
  SIGNOFF FAIL omx (not signed off): 28 passed; failed: constrained

The lanes' views had just gained the ``scan_shift`` arcs of their
``scan_clk`` pins (run ``closure_route``), which makes those pins clock
pins. In ``func`` no clock reaches them. The top's functional constraints
now hold ``scan_clk`` low by case analysis, as the test controller does in
that mode and as the shift constraints hold the line clocks. The check was
run again alone on the same layout with the changed constraints and passed
(``constrained 19 of 19``). The project's reports did not run, since make
stopped at the failing level.

Second run, commit ``79682ae``
==============================

::

  SIGNOFF PASS omx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=2741.5 ... power_mw=2.4168 period_ns=0.941 setup_slack_ns=0.087666 hold_slack_ns=0.009265
  SIGNOFF PASS omx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=25629 die_area_um2=48871 ... power_mw=77.535 period_ns=0.941 setup_slack_ns=0.042289 hold_slack_ns=0.011013

  PASS  ir     drop/VDD 1.3354 % (at most 2.5), 9.35 mV at clkbuf_7_1_0__06679_ (111.186, 114.75)
               drop/VSS 1.9417 % (at most 2.5), 13.6 mV at u_queue.u_interleaver.u_credit.u_macro (203.17, 141.6)
  PASS  goals  die_area_um2 48871 (at most 48871)

The lane's figures equal those of the first run, whose lane inputs were the
same, so the flow repeats at a fixed thread count. The top's global route ended with
no gcell over capacity, and the router with no violation at either level.

The project's reports on the same layouts, from the same ``make signoff``::

  flat timing func SS: PASS       core_clk setup +35.5 ps
  flat timing func FF: PASS       hold +10.1 ps
  flat timing scan_shift SS: PASS setup +81.2 ps, hold +29.7 ps
  flat timing scan_shift FF: PASS hold +10.1 ps
  clock SS core_clk skew over 13208 sinks 41.3 ps (limit 100) ok
  clock SS core_clk insertion from the port 492.1 ps (limit 595) ok
  clock SS rx_clk0 skew over 1087 sinks 13.5 ps (limit 80) ok
  clock SS rx_clk3 insertion from u_lane3/rx_clk 234.2 ps (limit 350) ok
  gray report SS: PASS  (worst u_lane2 read_pointer_gray 101.1 ps of 250)
  slvt whole design: 1462 of 59480 cells, 2.5% (limit 32%)
  scan shift omx: PASS (12 chains, 3882 edges, 7768 exception ends)
  four-state reset check: PASS (RTL and final netlists, 8 runs each)
  latency_choice_to_first_word 8 limit 8, loop 2 limit 2, LATENCY PASS

=====================================  ==============  ==============
figure                                 third run       closing run
=====================================  ==============  ==============
``omx_lane`` verdict                   PASS            PASS
``omx`` verdict                        FAIL (record)   PASS
lane setup / hold slack                +92.2 / +8.1    +87.7 / +9.3
top setup / hold slack                 +50.0 / +8.4    +42.3 / +11.0
top global-route overflow              9               0
flat hold, scan_shift SS / FF          -4.0 / -4.6     +29.7 / +10.1
core_clk skew / insertion, SS          49.6 / 478.6    41.3 / 492.1
worst Gray spread, SS                  100.3           101.1
top IR drop, worst rail                1.87%           1.94%
top power, workload                    77.4 mW         77.5 mW
placed cells, lane / top / whole       7,261 / 30,275  7,380 / 29,960
                                       / 59,319        / 59,480
=====================================  ==============  ==============

Slack and skew are in ps. The release runs with ``--release`` on these
layouts and the hand-off set are recorded in ``release_1_0.rst``.

Not run here: the protocol models (``make model``, outside CI and sign-off)
and CI's equivalence proof of the placed lane, which runs in CI.
