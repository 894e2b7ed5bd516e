================================
Power breakdown of release 1.1.3
================================

Release 1.1.3 (commit ``dcf7d16``) draws 77.518 mW at TT on the workload
run, and 54.8 mW of that (71%) is the SRAM macros: 32.8 mW from their
Liberty views and 22.0 mW of fixed estimates. Almost all of the Liberty part
is the energy that each macro charges on every clock edge, whatever its
enables, so gating the macro clocks at the top is the largest saving open
to the next release. The top's registers draw 7.37 mW. Of that, 1.78 mW is
in registers loaded every cycle and 3.50 mW in groups whose load enable is
active in at most half the cycles.

All figures come from the sign-off power run of release 1.1.3. Its
activity is the workload test of the locked testbench (``+test=workload``,
seed 1) on the final netlist in Verilator, with ``core_clk`` at 0.941 ns
and ``rx_clk0`` to ``rx_clk3`` at 1.204 ns, over 17744 ns (18856 core
cycles). The activity has no cell delays, so glitch power is left out.

No power run was made for this record. The figures are read from the
release's sign-off output (``signoff/omx/report.json``,
``signoff/omx/power/instances.tsv`` and the same files of ``omx_lane``).
The register groups were made on a checkout of ``dcf7d16`` with::

   python3 scripts/enable_share.py BUILD --out runs/power_1_1_3_groups.tsv

where ``BUILD`` is the build folder of the release's sign-off run. The
script takes about two minutes on four threads and fails when Yosys or
Verilator is missing, when the workload run does not pass, or when a group
has no enable or clock that it can probe.

Reconciliation
==============

The per-instance table of the top sums to 45.894 mW. The sign-off adds
each lane at its own sign-off figure and a fixed estimate for each SRAM
macro from the limits file.

============================================  ======
part                                          mW
============================================  ======
instances of the top (Liberty, incl. macros)  45.894
four lanes at 2.406 mW                        9.624
macro estimates (6 x 3.0, 2 x 1.5, 1 x 1.0)   22.000
sum                                           77.518
sign-off ``power_mw``                         77.518
============================================  ======

The sum matches within 0.001 mW. The report's ``macro_power_mw`` (64.444)
is the Liberty part of the nine macros (32.819), the lanes and the
estimates together. Clock gating cannot change the 22.0 mW of estimates or
the leakage of the macros.

By group
========

Cells were sorted by cell type and name: clock-tree buffers and inverters,
the ``sram_clock_buffer_*`` cells, clock port buffers and clock gates form
the clock network, and every flip-flop is a register.

=========================================  ======  =====
group                                      mW      share
=========================================  ======  =====
clock network (413 cells)                  3.353   4.3%
registers (5440)                           7.372   9.5%
combinational logic                        2.349   3.0%
SRAM macros, clock-pin energy (11 pins)    31.477  40.6%
SRAM macros, data pins and leakage         1.342   1.7%
SRAM macro estimates from the limits file  22.000  28.4%
lanes (4 x 2.406)                          9.624   12.4%
total                                      77.518
=========================================  ======  =====

The sign-off's own split gives 3.355 mW clock, 7.372 mW sequential and
2.347 mW combinational. The small differences come from the name rules
above.

By unit
=======

Synthesis flattens the top, so only registers and macros keep the name of
their unit. The combinational cells carry generated names and are listed
by kind.

==================================  =========  ======  ======
unit                                registers  macros  total
==================================  =========  ======  ======
``u_frame_buffer.u_bank0..5``                  18.131  18.131
``u_queue.u_interleaver``           1.067      8.839   9.907
``u_queue.u_queue_state``                      5.849   5.849
``u_queue``                         1.975              1.975
``u_builder``                       1.163              1.163
``u_frame_buffer`` (skid, control)  1.015              1.015
``u_config``                        0.901              0.901
``u_deskew``                        0.703              0.703
``u_delineator``                    0.531              0.531
top registers, reset sync, mux      0.017              0.020
clock network                                          3.353
logic with generated names                             1.267
repair buffers                                         0.860
hold buffers                                           0.119
port buffers and scan branches                         0.101
==================================  =========  ======  ======

Macro clock pins
================

The Liberty views of ``fakeram_256x128``, ``fakeram7_256x32`` and
``fakeregfile_128x64`` (``$FLOW_HOME/platforms/asap7/lib/NLDM``) give each
clock pin an internal energy of 1.345 pJ on the rising and on the falling
edge, with no ``when`` condition, so it is charged in every cycle whatever
the enables. That is 2.86 mW per pin at 1.0625 GHz. The regfiles have two
clock pins (``rclk`` and ``wclk``), so the eleven pins account for 31.48 mW.
The access rate is the share of core cycles with the enable high, taken
from the high time of the macro pins in the activity of the sign-off run.

====================================  ===========  =========  ========  ========  ==========
macro                                 internal mW  total mW   ce / ren  we / wen  clock pins
====================================  ===========  =========  ========  ========  ==========
``u_frame_buffer.u_bank0..5`` (each)  2.863        3.00-3.04  10.9%     5.5%      1
``u_queue.u_interleaver.u_calendar``  2.860        2.991      6.1%      1.4%      1
``u_queue.u_interleaver.u_credit``    5.720        5.849      7.6%      7.3%      2
``u_queue.u_queue_state``             5.720        5.849      5.5%      6.8%      2
====================================  ===========  =========  ========  ========  ==========

Every macro is accessed in at most 11% of the cycles. A clock gate on each
macro clock pin, enabled by the chip enable (by the read or write enable on
the regfile ports), would leave the pins clocked only in those cycles. On
this workload that removes about 28.7 mW, less the power of the gates.

Lane
====

The lane's own run gives 2.406 mW: 0.403 mW clock network, 1.350 mW
registers and 0.654 mW other logic. By unit, ``u_deskew_fifo`` takes
0.314 mW, ``u_rx.u_gearbox`` 0.308 mW, ``u_rx.u_descrambler`` 0.184 mW,
``u_elastic_buffer`` 0.175 mW and ``u_rx.u_marker_lock`` 0.174 mW. The lane
has no macro. The entries of its deskew FIFO and elastic buffer are
already behind clock gates.

Register groups
===============

``runs/power_1_1_3_groups.tsv`` lists every group of registers that share
one load enable, for the top and for the lane, with the fraction of the
cycles of its clock in which the enable (or the enable or the synchronous
reset) is active. It is generated by ``scripts/enable_share.py``. The RTL is
elaborated, enables and synchronous resets are extracted per register, and
each distinct enable is brought out on a probe port of a flattened RTL
netlist. The locked testbench then runs the same workload (seed 1, 0.941 ns)
in Verilator with a counter per group. Lane shares are the mean over the
four lanes. Register power per group comes from the per-instance tables,
matched by the RTL register name, and an array whose words fall in several
groups is split by bits.

Candidates for gating
---------------------

Groups of at least 8 bits whose enable is active in at most half the
cycles. An entry such as ``4x143`` is four groups of 143 bits, one per
array word. The power is that of the registers, so gating saves only the
clock-pin part of it in the idle cycles.

====================================  =====  =============================================  ==========  ========
registers                             bits   enable                                         active      mW
====================================  =====  =============================================  ==========  ========
``u_frame_buffer`` skid entries       4x143  ``u_queue.fb_write_valid && skid_tail[i]``     6.2-11.1%   4x0.182
``u_builder.fifo_data``               5x128  ``valid_q2 && fifo_tail[i]``                   6.5%        5x0.161
``u_queue.fb_write_data``             128    ``u_delineator.frame_valid``                   35.5%       0.221
``u_deskew.desk_data``                128    ``first_word || second_word``                  49.2%       0.218
``u_queue.one_left``                  128    ``op_dequeue | op_link | op_purge``, reset     5.6%        0.164
``u_interleaver.credit_one``          128    ``renew | op_dequeue``, reset                  3.0%        0.163
``u_interleaver.credit_stale``        128    ``credit_stale_clear | renew``, reset          3.0%        0.151
``u_delineator`` CRC ``stream``       128    ``u_delineator.accept``                        49.2%
``u_config`` table request            66     ``issue_table``                                0.2%        0.063
``u_config.write_value``              64     ``frame_first && frame_config``                0.2%
``u_config.entry``                    4x57   push or pop of that entry                      0-0.3%      4x0.073
``u_interleaver`` choice              48     ``choose``, reset                              4.9%        0.059
``u_config.counter``                  11x32  its event, reset                               0.1-2.9%    11x0.041
``u_builder`` read and pending        2x22   ``accept_first``, ``client_choice``            2.7%        0.035
``u_interleaver`` decided choice      15     ``decided_valid``, reset                       4.9%        0.018
``u_queue`` link and writing          2x14   ``fb_stored_valid``, ``frame_take``, reset     2.9%        0.034
``u_interleaver`` table and calendar  5x8-9  table access, ``choose``, reset                0.1-4.9%    0.068
small groups of 8 bits                3x8    ``pass_frame``, ``hunt_done``, ``sweep_done``  0-3.1%      0.030
lane ``u_rx.u_block_lock``            69     ``block_valid``, reset                         49.4%       0.069
lane ``u_rx.u_descrambler.stream``    58     ``raw_valid && !raw_marker``                   48.4%
lane ``u_rx.u_marker_lock``           18     ``raw_valid``                                  48.4%       0.021
lane ``u_elastic_buffer`` pointers    2x8    ``read_valid``, ``write_enable``, clear        30.2-38.6%  0.028
====================================  =====  =============================================  ==========  ========

"reset" means that the group also loads on its synchronous reset, which the
share includes. The top's candidates hold 3.50 mW of its 7.37 mW of register
power, and the lane's 0.12 mW per lane. The lane's deskew FIFO entries
(27x67 bits, 0.9%), its head register (66 bits, 24.6%) and its elastic
buffer entries (8x67 bits, 4.8%) are already behind clock gates.

Registers loaded every cycle
----------------------------

These registers have no load enable, so only a change of the RTL can gate
them. The 128-bit ``u_builder.odu_data`` is the one large group with an
enable that is active in more than half the cycles (59.0%, 0.226 mW).

=================================  ====  =====
unit                               bits  mW
=================================  ====  =====
``u_queue.u_interleaver``          446   0.572
``u_queue``                        308   0.390
``u_deskew``                       299   0.463
``u_builder``                      158   0.044
``u_delineator``                   151   0.261
``u_frame_buffer``                 21    0.029
``u_config``                       12    0.012
top-level reset registers          6     0.008
lane ``u_rx.u_gearbox``            183   0.150
lane ``u_rx.u_marker_lock``        81    0.145
lane ``u_rx.u_descrambler``        66    0.108
lane ``u_rx``                      32    0.053
lane synchronizers and handshakes  49    0.038
lane ``u_deskew_fifo`` control     10    0.017
=================================  ====  =====

What was not measured
=====================

* Glitch power, because the activity has no cell delays.
* The power of the SRAM arrays beyond their Liberty views, which is only
  the fixed estimate of the limits file, so all macro figures are
  estimates.
* The saving itself. The figures above bound it, and a power run on a
  gated netlist is needed to confirm it.
* Register power for groups whose final-netlist instance names do not
  carry the RTL name (the delineator CRC ``stream``, ``u_config.write_value``
  and the descrambler ``stream``). Their power column is empty.
* Registers that synthesis merges because they always hold the same value
  (the per-unit copies of the core reset) appear once, under one name.
* The enable shares come from a flattened RTL netlist, not the final
  netlist. Both run the same workload of the same bench, but gate-level
  differences such as scan muxes are not seen.
