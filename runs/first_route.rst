===========================
First routed layout to GDS
===========================

Both levels were taken from a clean build through the clock trees, global
and detailed routing, the ECO round and fill to GDS, and the lane was
signed off whole. The top was signed off with ``drc`` left out. The lane
routed in under two minutes and the top in six, on four threads.

Results
=======

==============================  ==================  ==================
figure                          ``omx_lane``        ``omx``
==============================  ==================  ==================
setup WNS at SS (flow)          +215 ps             +101 ps
setup slack at SS (sign-off)    +105 ps             met
hold WNS at FF (flow)           -0.1 ps             -78 ps
hold WNS (sign-off)             -2.3 ps             -14.9 ps
global route overflow           0                   0
router violations               0                   0
cell area                       1,607 um2 (64%)     25,172 um2 (54%)
core_clk latency at SS          124 to 170 ps       130 to 404 ps
core_clk skew at SS             46 ps               179 ps
rx_clk latency, skew at SS      146 to 193, 47 ps   
==============================  ==================  ==================

Sign-off of the lane ended in SIGNOFF FAIL. Placement, grid, routing, DRC,
LVS, equivalence, the constraints and the clocks passed. These failed::

  FAIL  slack        hold/func/FF: -0.002337 ns, scan_in[1] to
                     u_deskew_fifo.g_entry[26].value[26]$_DFF_P_/SI
  FAIL  parasitics   SS: 224 of 7601 loaded nets have no or partial
                     parasitics: dsk_data[0], dsk_data[10] ...
  ERROR power, ir    the parasitics do not fit the layout (instance
                     port_buffer_dsk_data\[0\]:Y not found)
  FAIL  electrical   slew/func/SS: rebuffer39/A 0.32 ns (at most 0.32);
                     port_buffers: rx_rst_n
  FAIL  crossings    15372 crossings with no [[crossing]] entry
  FAIL  gatesim      omx_queue.sv:441: Assertion failed (synthesized netlist)
  FAIL  mutants      80 % (at least 85)

The top run failed ``design`` (``omx_lane`` is not listed among the
design's macros), ``parasitics`` (558 nets, ``odu_data[*]`` first),
``electrical`` (46 clock pins over 0.32 ns of slew, worst
``u_queue.fb_write_word[1]$_DFF_P_/CLK`` at 0.368 ns, and ``odu_ready``
without a port buffer) and ``slack`` (hold, worst -14.9 ps at FF from
``scan_in[10]`` to ``u_builder.odu_data[5]$_DFFE_PP_/SI``).

Causes and fixes
================

The port buffers stood at the west edge of both levels, because the pin
location was read from a list whose first element is a found flag. The
core clock therefore went from its pin at the east end of the south edge to
the north-west corner and back. The flag is now skipped.

The output port buffers moved the port onto a new net, so the written
netlist gave one name to the port and to the old inner net, and the buffer
instance had the name of its net. Sign-off could not read that netlist. The
port now keeps its net, and the buffer gets its own name.

The buffers of bus ports carry brackets in their instance names, which the
parasitics file cannot match. That is the cause of the ``parasitics``,
``power`` and ``ir`` failures. The buffers are now named without brackets
and are kept by dont_touch, since the setup repair had removed the buffers
of ``rx_rst_n`` and ``odu_ready``. The fix routes clean on the lane, and
was not signed off before the time ran out.

The scan shift constraints measured their clock arrival before the shift
scenes existed, so the ports of that mode had no reference pin and hold
repair padded every input by about 130 ps. The scenes are now defined ahead
of the constraints. A hold margin of 15 ps on the lane had put 2,443 hold
buffers on scan paths. At 6 ps it took 540.

The ECO compared slack in seconds with margins in picoseconds, and its
hold repair found nothing on the top, where the extracted wires show -78 ps
(``u_lane0/scan_in[0]``) and -24 ps (``u_frame_buffer.u_bank1.u_macro/wd_in[7]``).
The comparison now converts the units. The repair itself still times the
global routes, not the extraction, and must be given the extracted
parasitics.

The top's clock tree is not balanced against the lanes. Their
``core_clk`` pins are reached at 130 ps and the SRAM clock pins at up to
404 ps, because the four regfile and calendar pins were hung on one
register leaf (``clknet_leaf_210``), whose slew then rose to 0.324 ns.
Each SRAM pin needs its own buffer at the leaf.

The rx inputs of the lanes need about 150 ps of hold padding at the top
(``u_lane3/rx_data[6]`` at -151 ps after the tree, 1,659 buffers), because
``rx_clkN`` reaches no register of the top, so its port delays have no
reference pin, while the lane's view holds the lane's own clock latency.

Not checked
===========

The top's ``drc``, and its ``mutants``, ``gatesim``, ``power``, ``ir`` and
``levels`` were not reached or not read in this run. The Gray-bus spread,
the flat timing across the levels and the IR drop were not measured. The
lane's naming fix was built but not signed off. Every figure that rests on
the SRAM views is an estimate.
