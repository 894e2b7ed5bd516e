===============================
Trial netlist placed at 941 ps
===============================

The first full-size netlists of both levels were synthesized and taken
through the floorplan, power grid, scan swap, global placement, scan stitch
and detailed placement, with ``DESKEW_DEPTH`` at 28. The top was placed with
the lane's views from the lane's own placed run, so its figures for the lane
paths are estimates. Slack is at SS with ideal clocks, scan flops, clock
gates, derates and uncertainty in. The SRAM paths rest on typical-only
models with a 10% derate, so they are estimates too.

Cell counts and the deskew depth
================================

============================  ============  ==============================================
figure                        ``omx_lane``  ``omx``
============================  ============  ==============================================
cells at synthesis            6,137         25,859 (own logic, without macros and lanes)
cells placed, without taps    6,529         29,046 (own logic and port buffers)
die (um)                      48.8 x 56.2   303.7 x 160.9
utilization after placement   0.576         0.519
scan flops                    2,752         5,443 in four chains
============================  ============  ==============================================

Four lanes and the top's own cells come to 55,162 placed cells (50,407 at
synthesis) against the planned 102,000. The lane had been estimated at
21,000 cells and synthesizes to about 6,100, so no setting of the deskew
depth reaches the planned size. Each deskew entry costs about 87 cells of
the lane (4,883 at 16, 5,741 at 24, 6,090 at 28 in a run of the flow at
those depths), and the deepest setting, 28, comes nearest. Nothing was
added to reach the size.

Timing
======

=============================  ============  =======================
worst slack at SS              ``omx_lane``  ``omx``
=============================  ============  =======================
``core_clk``                   +116 ps       +32 ps
``rx_clk`` (lane), rx clocks   +432 ps       +216 ps (lane views)
crossing bound (470 ps)        +85 ps        n/a
=============================  ============  =======================

Both levels meet the first goal of a placed worst slack no worse than
-47 ps on the core clock and -60 ps on the rx clocks. The worst top path
is the interleaver's rotating pointer ``last_open``, which closes the
choice loop through the two-level find-first::

  Startpoint: u_queue.u_interleaver.last_open[5]$_DFFE_PP_
  Endpoint: u_queue.u_interleaver.last_open[2]$_DFFE_PP_
                               855.1   data arrival time
                                32.3   slack (MET)

The find-first (finding R11) therefore closes at placement with 32 ps to
spare. The deskew release loop (finding R10), registered at both ends, has
about 395 ps to spare (``dsk_pop``) in the run of the same flow at depth 24.

Not checked in this run: clock trees, routing, hold, the scan shift mode
(the flow timed the functional constraints only) and power.

.. image:: images/omx_place.png

.. image:: images/omx_lane_place.png
