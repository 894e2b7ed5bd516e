=======================================
Third routed run: make signoff
=======================================

``make signoff`` rebuilt both levels in the project's build folder and ran
the sign-off command on each. The lane was built and signed off at commit
``eab62f7``. The top was rebuilt at commit ``ea44931``, which adds the grid
and bump changes of ``ir_closure.rst`` and touches nothing in the lane, and
signed off whole on the lane's report of that run. The project's layout
reports ran on the same layouts. The slack figures in the run table for
this run are the sign-off command's.

Results
=======

==============================  ==================  ==================
figure                          ``omx_lane``        ``omx``
==============================  ==================  ==================
verdict                         SIGNOFF PASS        SIGNOFF FAIL
setup slack, SS                 +92.2 ps            +50.0 ps
hold slack, FF                  +8.1 ps             +8.4 ps
static IR drop, worst rail      0.17% (limit 0.5)   1.87% (limit 2.5)
placed cells                    7,261               30,275
utilization                     63%                 53%
power (sign-off)                2.43 mW             77.4 mW
==============================  ==================  ==================

The top passed 29 checks, DRC, LVS, IR, crossings, gate simulation and
mutants among them, and failed one::

  FAIL  record       16 of 17 items passed
        fail power_mw: 77.444, recorded as 67.883 (within 1.36)
  SIGNOFF FAIL omx (not signed off): 29 passed; failed: record

The recorded power came from the second run. The new grid's bump row and
denser straps changed the extracted power of the supply-connected cells, so
the figure moved by 14%. The power figure was then recorded again with a
power-only run of the same layout (``--only power --record``), and a whole
run that would show the top signed off has not been repeated.

Project reports on the same layouts (``make layout-reports``):

====================================  ==============  =========  ======
report                                figure          limit      result
====================================  ==============  =========  ======
core_clk skew over top and lanes, SS  49.6 ps         100 ps     pass
core_clk insertion from the port, SS  478.6 ps        595 ps     pass
rx_clk skew, each lane, SS            9.0 ps          80 ps      pass
rx_clk insertion from the lane pin    230 to 236 ps   350 ps     pass
Gray-bus spread, worst of 8, SS       100.3 ps        250 ps     pass
SLVT share, whole design              1.9%            32%        pass
scan shift, 2 and 12 chains           no errors                  pass
flat timing, func, SS and FF          +34.5 / +8.3    0          pass
flat timing, scan_shift hold          -4.0 / -4.6 ps  0          fail
====================================  ==============  =========  ======

The flat miss in ``scan_shift`` is a hold path from an input port through
the lane's pin to its input register. The top's own run times the lane by
views that hold the functional arcs only, so it does not see the path. It
stands open in the pending list.

The four-state check on the flat netlists (``make xcheck-netlist``) fails at
the link run: the elastic buffer's reset handshake has no reset and keeps
its unknown start for ever in four states, so no client block comes out.
The RTL form starts that module from drawn values and passes.

.. image:: images/omx_final.png

.. image:: images/omx_lane_final.png
