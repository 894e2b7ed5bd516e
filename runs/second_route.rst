===================================
Second routed run and sign-off
===================================

Both levels were rebuilt from a clean build folder with the elastic
buffer's new reset handshake, the port-buffer fixes of the first run, and
the changes below. The lane signed off whole. The top was then placed and
routed on the routed lane views and signed off whole.

Results
=======

==============================  ==================  ==================
figure                          ``omx_lane``        ``omx``
==============================  ==================  ==================
setup slack at SS (sign-off)    +92.2 ps            +45.3 ps
hold slack at FF (sign-off)     +8.1 ps             +3.1 ps
setup, hold (flow, extracted)   +83.5, +8.3 ps      +40.0, +8.1 ps
global route overflow           0                   3 (free tracks left)
router violations               0                   0
cell area                       1,576 um2 (63%)     24,931 um2 (53%)
hold buffers                    371                 550
core_clk skew, insertion (SS)   20 ps, 216 ps       55 ps, 465 ps
rx_clk skew, insertion (SS)     9 ps, 236 ps
Gray spread, worst (SS)         100 ps
power (sign-off)                2.43 mW             67.9 mW
sign-off                        PASS                FAIL (ir, drc, electrical, levels)
==============================  ==================  ==================

The core_clk figures of the top count the top's registers and the lanes'
registers together, from the flat clock report. The lane's own figures are
those of its sign-off. Every figure that rests on the SRAM views is an
estimate.

Causes and fixes
================

The ECO round timed the routed layout without its wires. The extraction
reaches the timer only once the SPEF is read back, so the round saw the
placement estimate (hold -4.3 ps on the lane), and repair found nothing
while the extracted wires gave -78 ps at the top. The round now writes and
reads the SPEF before it judges or repairs. Its hold then agrees with
sign-off's within 0.2 ps on the lane (+8.3 against +8.1 ps), and the lane
keeps 8 ps in the round, because hold inside a block reads a few
picoseconds worse in flat timing than alone. The round added 134 buffers
on the lane and none on the top.

The first run's flow figures in the run table were timed without the
routed wires, and its top had in fact ended detailed routing with 399
violations, which are described below.

Each SRAM clock pin now has its own buffer beside the macro, a copy of the
nearest register leaf's buffer on the same feed. The SRAM pins are clocked
at 476 to 478 ps at SS against 438 to 449 ps at the registers around them,
where four pins on one leaf had been at up to 625 ps. The tree itself was
balanced once the port buffers stood at their pins. The lanes' core_clk
pins are reached at 238 to 249 ps, and with the lane's own 216 ps the
skew over the top's and the lanes' registers is 55 ps.

The lanes' rx inputs needed about 150 ps of hold padding at the top. No
register of the top is on a line clock, so the mean arrival gave no
reference pin and the budget counted from the ideal edge, while the lane's
view held the lane's own clock latency. The routed lane views are now
written twice: the ``_pin_`` views count rx_clk from the pin, and the views
given to the top count it from the mean arrival at the lane's registers
(203 ps at SS, 145 ps at TT, 113 ps at FF, measured in each corner's own
session), so the top's rx budgets reference the lane's rx_clk pin. The
worst rx_data hold at the top is now +27 ps at FF without padding, and
flat timing over both levels agrees (hold +8.3 ps at FF, +29.5 ps at SS on
the rx clocks).

The top's detailed route had left 399 violations (266 in a second run),
all on the pin edge of the credit regfile, where an M5 track ran along the
outer end of its M4 pins. The router put its vias there, too close to the
corners of the macro's own M4 supply bars. The regfile beside it, whose
pins met the tracks half a track inward, routed clean. The macros now move
by a site until an M3 track crosses their pins and no M5 track runs along
their outer ends, and the top routes with no violation.

.. image:: images/omx_closure.png

The first whole sign-off of the top failed three checks::

  FAIL  ir      drop/VDD: 8.7287 % (at most 2.5), 61.1 mV at
                u_queue.u_queue_state.u_macro (235.678, 141.984)
                drop/VSS: 7.94 % (at most 2.5), 55.6 mV
  FAIL  drc     rule/M6.W.2: 182 of 'Max. vertical width of M6 : 640nm'
                rule/V6.S.1-2-3: 12461 of 'Min. spacing between V6 : 45nm'
  FAIL  levels  omx_lane: no run of its own has judged this GDS

Both rules break in the grid's via stacks from the M5 straps to M8, whose
M6 pads took the M8 strap's full width and whose V6 cuts took the default
pitch. The stacks now keep M6 at its minimum width and the cuts 78 nm
apart, as the lanes' M6 to M7 vias already did. The second whole run
(below) shows that this cleared both rules but left 7 markers of
V7.M7.EN.1 and made the stacks so sparse that the drop doubled.

The drop comes from two causes. The sign-off power adds the estimates of
3.0, 1.5 and 1.0 mW per macro to the macros' own Liberty power, so a
regfile draws 7.35 mW and the macros 54.8 of the 67.7 mW. The M8 and M9
straps (1.6 um at a 21.6 um pitch) then carry it laterally to a bump array
that has only eight bumps per rail. The drop is 3 mV beside the south-west
bumps and 20 to 48 mV across the middle and the north. Wider M8 straps
are refused above 2.0 um (PDN-0107), a pitch under 6.0 um too (PDN-0175),
and at 2.0 um on a 10.8 um pitch the grid left the port buffer strip
without M5 straps for VDD (PDN-0178), so that change was not taken.

The lane was signed off in a build folder outside the checkout. Its
report records the digests of the inputs inside the checkout only, so the
top's levels check finds no run that judged the lane's GDS.

The second whole sign-off of the top, on the grid above, failed these::

  FAIL  electrical  slew/func/SS: 11 pins over; worst rebuffer223/A
                    0.3491 ns (at most 0.32)
  FAIL  ir          drop/VDD: 17.404 % (at most 2.5), 122 mV at
                    u_queue.u_interleaver.u_credit.u_macro
  FAIL  drc         rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on
                    at least two opposite sides : 11nm'

The slew misses are one branch of the scan_en tree, an INVx1 driving ten
inverters over 60 um (``net275``). scan_en is held constant in both modes,
so the flow's timer gave its nets no slew and no repair saw them. The ECO
round now lifts that case analysis while it judges and repairs slew. On a
rebuilt copy of this layout it found the same 11 pins (349.3 ps against
sign-off's 349.1 ps) and left none, and ``--only electrical,slack`` then
passed (setup +45.3 ps, hold +9.4 ps). That step was not in a whole run.

==========================  ==================  ==================
top figure (sign-off)       first run           second run
==========================  ==================  ==================
setup slack, SS             +26.7 ps            +45.3 ps
hold slack, FF              +11.2 ps            +3.1 ps
pins over slew              0                   11 (0 after the ECO step)
IR drop, VDD                8.73% (61.1 mV)     17.40% (122 mV)
DRC markers judged          12,643              7
==========================  ==================  ==================

Not checked
===========

The project's flat timing over both levels reads hold in ``scan_shift``
0.3 ps short at SS, from ``rx_data0[2]`` to
``u_lane0/u_rx.rx_word[2]$_DFF_P_/D`` (0.6 ps at FF on ``scan_out[6]`` in
the layout before). The top's own timing does not see these paths in that
mode, because the lane's views hold the functional arcs only, and the
lane's shift budgets count from its own mean scan_clk arrival, not from
the top's.

The lane's false hold paths inside ``scan_clk`` (the crossing constraints
in ``scan_shift``) rest on the written reason beside them. Sign-off notes
that they need a proof or a testbench assertion, and neither exists yet.

The IR drop of the top is not closed. Every figure that rests on the SRAM
views is an estimate.
