=============================
Capture mode at both levels
=============================

These runs add the mode ``scan_capture`` at both levels. They were made in
the working build folder, not from a clean clone, and none of them is a
release run. Release 1.0 stays the signed-off build, at commit ``79682ae``.

capture_trial
=============

The first routed top with its own ``scan_clk`` branch to the lanes, on the
lanes of the first capture budget. Its capture clock report set the
``core_clk`` ranges of the budget (*Zokor-OMX specification*, section
Capture clock balance).

===========  ==========================  ==========================
corner       ``core_clk`` pin, 4 lanes   rx minus core, 4 lanes
===========  ==========================  ==========================
SS           209.1 to 250.4 ps           -25.0 to -1.9 ps
TT           158.9 to 190.7 ps           -14.7 to -0.1 ps
FF           129.4 to 157.1 ps           -10.8 to +0.2 ps
===========  ==========================  ==========================

Two causes were found in it. The chains were grown on placed wires, which
read 10 to 20 ps slower than the routed ones on the two western lanes, so
lanes 0 and 1 clocked their rx registers early. The chains are now tuned
again on the global routes and, where a lane is off by more than half its
window, in the ECO round. The sign-off run then found the head net without
parasitics: the net had the name of its buffer, and the parasitics' node
names (NET:N) were read as pins of that instance. No net of the branch or
of the pads now takes an instance's name.

On the same release 1.0 layouts the new reports were seen to fail. The
capture clock report failed 8 figures at SS (``scan_clk`` pins at 218 to
257 ps against a budget from 246 ps, rx registers 32 to 38 ps ahead of the
core registers). The flat report in ``scan_capture`` at FF failed with hold
-31.5 ps, and with the crossing constraints read in that mode it failed
with 7,696 of 7,768 crossing ends checked, where the hold slack read
+10.1 ps.

capture_build
=============

The flow of commit ``1cd98e8`` without the lane's ECO setup margin and the
pads on its scan outputs, which came after it. Lane and top were routed in
turn, then signed off and reported.

=======================================  =============  =============  ===============
figure                                   release 1.0    capture_build  limit
=======================================  =============  =============  ===============
``omx_lane`` setup, every mode           +87.7 ps       +78.0 ps       0
``omx_lane`` hold, every mode            +9.3 ps        +0.0 ps        0
``omx`` setup, every mode                +42.3 ps       +43.0 ps       0
``omx`` hold, every mode                 +11.0 ps       +12.8 ps       0
flat ``func``, setup SS / hold FF        +35.5 / +10.1  +39.0 / +11.1  0
flat ``scan_capture``, hold SS / FF                     +32.1 / +11.0  0
core skew / insertion at SS              41.3 / 492.1   40.9 / 474.1   100 / 595 ps
Gray-bus spread, worst, SS / FF          101.1 / 49.6   118.0 / 55.9   250 ps
top power                                77.53 mW       77.77 mW
IR drop, lane / top                      0.16 / 1.94%   0.19 / 2.00%   0.5 / 2.5%
=======================================  =============  =============  ===============

Sign-off: ``omx_lane`` failed only ``record`` (27 passed), since the new
mode adds timed endpoints (18,487 against 12,327) and exceptions (18
against 14) and the pads moved power by 2.3%. ``omx`` failed only
``record`` and ``levels`` (28 passed), the second because the lane's report
failed. Every project report passed, with both capture simulations
(36,264 and 210,312 bits compared, none left out, no mismatch).

The lane's hold figure came from its ``scan_out[0]`` port in
``scan_capture`` at FF (+0.02 ps). The hold check of an output counts from
the clock's earliest source arrival against its latest at the reference
register. The flow's timer gave that path the whole source range back as
reconvergence credit (68 ps), and the sign-off timer none, so the flow saw
+50 ps. The lane now pads its scan outputs on their slack without that
credit (three stages on ``scan_out[0]``, two on ``scan_out[1]``).

The lane's setup fell to +78.0 ps on its usual path, an elastic-buffer
entry into ``u_deskew_fifo.half_full`` under the 470 ps crossing bound. The
repairs before routing leave that path far above their margin, so the
lane's ECO round now shortens it to 90 ps on the extracted wires. A
sign-off slack run of that lane (commit ``f215659``) read setup +87.5 ps,
hold +10.2 ps in ``func`` and +8.3 ps in ``scan_capture``. The top has not
been routed and signed off on that lane.

The Gray-bus spread grew from 101.1 to 118.0 ps at SS. Each bit of a bus
carries the same pad (four or five stages, about 130 ps at SS), so the
nominal spread is unchanged (about 50 ps on the lane's read pointer before
and after), but the 5% early and late derates now act on a longer path and
add about a tenth of the pad to the spread. The spread stays within its
250 ps limit, and it is not as good as in release 1.0.

Capture balance of the top at the end of the run, from the capture clock
report (pin arrivals early to late, derated):

=======  ======================  ======================  ===========================
corner   ``core_clk`` pins       ``scan_clk`` pins       rx minus core, lanes 0 to 3
=======  ======================  ======================  ===========================
SS       206.5 to 248.7 ps       217.4 to 261.9 ps       +2.2, -0.4, -10.9, +1.2 ps
TT       156.4 to 187.2 ps       165.5 to 200.2 ps       +6.3, +4.1, -4.0, +1.1 ps
FF       128.6 to 152.4 ps       134.1 to 163.7 ps       +6.6, +4.7, -1.9, -0.9 ps
=======  ======================  ======================  ===========================

Capture pads of the lane in this run, each bus padded alike
(``reports/capture_pads.txt``):

================  =====  ======  =============================
bus               bits   stages  capture hold before / after
================  =====  ======  =============================
read pointer      4      5       -53.3 / +14.5 ps
rx handshake      2      5       -55.5 / +12.9 ps
write pointer     4      4       -27.1 / +17.8 ps
core handshake    2      5       -35.4 / +21.1 ps
status            6      4       -33.1 / +13.0 ps
================  =====  ======  =============================

Worst paths of the top's sign-off in this run, from
``scripts/worst_paths.py`` (``scan_shift`` gives the same as
``scan_capture`` for hold):

================  ======  =====  ==========================================  ==========================================  =========
mode              corner  check  start                                       end                                         slack
================  ======  =====  ==========================================  ==========================================  =========
``func``          SS      setup  ``u_queue.u_interleaver.u_credit.u_macro``  ``u_queue.u_interleaver.u_credit.u_macro``  +43.0 ps
``func``          FF      hold   ``u_queue.u_interleaver.chosen_idle``       ``u_queue.u_interleaver.table_read_data``   +12.8 ps
``scan_capture``  SS      setup  ``scan_in[0]``                              ``u_lane0``                                 +5339 ps
``scan_capture``  FF      hold   ``u_queue.u_interleaver.chosen_idle``       ``u_queue.u_interleaver.table_read_data``   +12.8 ps
================  ======  =====  ==========================================  ==========================================  =========

Not run: a clean build of the latest commit, the closing run with
``--record``, the release runs and the hand-off of release 1.1.

.. image:: images/omx_capture_build.png
.. image:: images/omx_lane_capture_build.png
