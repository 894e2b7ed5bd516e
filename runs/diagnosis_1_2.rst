Core clock tree and hold buffers of release 1.2
================================================

The top of the release 1.2 build (commit d4f95a8) was measured as it was routed, before any change to the flow. The core tree was walked from the core_clk port through its buffers, the scan clock multiplexer and the clock gates, down to every register and SRAM clock pin, in the lanes too. Arrivals are late rise arrivals in the functional mode, with the final parasitics that the project clock report also reads, at SS and FF. The walk finds 13,199 sinks and reproduces the report's figures (83.3 ps skew and 551.3 ps insertion at SS, 55.9 ps and 321.3 ps at FF). The project clock report counts 13,208 sinks because nine SRAM clock pins appear both among the registers and among the macro pins. That double count changes neither figure.

The reports are in ``runs/diagnosis_1_2/``. ``tree_census_SS.txt`` and ``tree_census_FF.txt`` come from ``flow/report_tree_census.tcl`` and ``hold_buffers.txt`` from ``scripts/hold_buffer_classes.py``.

Leaves
------

A leaf is the top cell that drives sinks. For a lane, the leaf is the top buffer on the lane's core_clk pin, and its sinks are the lane's registers. The depth is the number of stages from the port, and the clock multiplexer counts as one of them.

.. list-table:: Leaves by kind at SS (FF in brackets), arrivals in ps
   :header-rows: 1

   * - Kind
     - Leaves
     - Sinks
     - Mean
     - Min
     - Max
     - Depth
   * - Register, free
     - 75
     - 980
     - 501.6 (299.6)
     - 468.0 (277.0)
     - 531.2 (314.2)
     - 12.81
   * - Register, gated
     - 326
     - 4,460
     - 490.6 (287.1)
     - 479.4 (278.5)
     - 506.3 (299.9)
     - 12.98
   * - Lane core_clk
     - 4
     - 7,748
     - 483.2 (273.8)
     - 471.4 (265.4)
     - 493.3 (280.6)
     - 7 at the top, 12 to the registers
   * - SRAM, gated
     - 11
     - 11
     - 526.2 (309.1)
     - 491.0 (285.3)
     - 551.3 (321.3)
     - 12.55

At SS the early end is ``u_queue.writing_word[2]$_DFFE_PP_/CLK`` at 468.0 ps on the free leaf ``clkbuf_leaf_50__06679_`` (202.8, 121.2 um), and the late end is ``u_queue.u_queue_state.u_macro/rclk`` at 551.3 ps on ``sram_clock_buffer_10``. At FF the late end is the same pin (321.3 ps), but the early end moves into lane 2 (``u_deskew_fifo.g_entry[13].value[14]``, 265.4 ps).

Without the SRAM pins the registers alone spread 63.2 ps at SS, and both ends of that spread are free leaves of the queue manager. The earliest free leaves (``clkbuf_leaf_45`` to ``_51``, 468.1 to 471.6 ps) stand just south of the two regfiles (credit and queue state, y 125.0 to 158.6 um), and the latest free leaves (``clkbuf_leaf_77`` and ``_78``, 527.3 and 530.8 ps) stand in the gap between them, near their clock pins at the north end. The two groups are about 30 um apart. They share the tree down to ``clkbuf_leaf_7__06679_`` (349.2 ps) and split after it. The late group hangs three stages below ``clkbuf_leaf_14__06679_`` (BUFx4, BUFx12f and BUFx4), and ``clkbuf_8_7_0__06679_``, the first of them, reaches 449.8 ps.

Clock gates
-----------

All 54 gates are ICGx1 cells, and each one drives a single buffer (``u_queue.u_waiting_gate`` drives two). The gated registers are no deeper than the free ones. A gate takes the place of one stage, and the register gates have one to three buffer levels behind them.

.. list-table:: Gates at SS, means with ranges, ps
   :header-rows: 1

   * - Gates
     - Count
     - CLK arrival
     - Depth
     - Levels behind
     - Gate to sinks
     - Sinks against free mean
   * - Register groups
     - 43
     - 379.2 (344.3 to 441.7)
     - 11.09
     - 2.09
     - 113.0 (64.2 to 154.1)
     - -9.4
   * - SRAM
     - 11
     - 437.1 (408.1 to 461.5)
     - 11.55
     - 1
     - 89.1 (82.9 to 92.7)
     - +24.7

At FF the register gates' sinks are 11.6 ps ahead of the free mean, and the SRAM pins are 9.5 ps behind it.

SRAM clock pins
---------------

Each SRAM pin has a gate and a buffer of its own, which were joined beside a free register leaf after the tree was built. The table compares each pin with that leaf, as the tree stage named it, and with the mean of all 13,188 register sinks (487.1 ps at SS).

.. list-table:: SRAM clock pins at SS, ps
   :header-rows: 1

   * - Pin
     - Arrival
     - Against register mean
     - Leaf, mean
     - Against leaf
   * - ``u_frame_buffer.u_bank0.u_macro/clk``
     - 501.0
     - +13.9
     - ``clkbuf_leaf_42``, 509.5
     - -8.5
   * - ``u_frame_buffer.u_bank1.u_macro/clk``
     - 500.3
     - +13.2
     - ``clkbuf_leaf_42``, 509.5
     - -9.2
   * - ``u_frame_buffer.u_bank2.u_macro/clk``
     - 506.4
     - +19.3
     - ``clkbuf_leaf_43``, 516.0
     - -9.6
   * - ``u_frame_buffer.u_bank3.u_macro/clk``
     - 504.7
     - +17.6
     - ``clkbuf_leaf_43``, 516.0
     - -11.3
   * - ``u_frame_buffer.u_bank4.u_macro/clk``
     - 543.6
     - +56.5
     - ``clkbuf_leaf_74``, 524.1
     - +19.5
   * - ``u_frame_buffer.u_bank5.u_macro/clk``
     - 541.6
     - +54.5
     - ``clkbuf_leaf_76``, 524.7
     - +16.9
   * - ``u_queue.u_interleaver.u_calendar.u_macro/clk``
     - 491.0
     - +4.0
     - ``clkbuf_leaf_80``, 508.1
     - -17.1
   * - ``u_queue.u_interleaver.u_credit.u_macro/rclk``, ``wclk``
     - 549.0
     - +61.9
     - ``clkbuf_leaf_78``, 530.8
     - +18.2
   * - ``u_queue.u_queue_state.u_macro/wclk``
     - 550.8
     - +63.7
     - ``clkbuf_leaf_78``, 530.8
     - +20.0
   * - ``u_queue.u_queue_state.u_macro/rclk``
     - 551.3
     - +64.2
     - ``clkbuf_leaf_78``, 530.8
     - +20.5

The four regfile gates take their clock from ``clknet_8_7_0__06679_``, which also feeds the buffer that drives ``clkbuf_leaf_78``. The gate pin sees 461.5 ps, then the ICGx1 adds 50.1 ps and the BUFx12f adds 39.7 ps. The next feed up the tree is one level (about 60 ps) earlier. With placement estimates the tree stage logged 586.6 ps against a target of 573.1 ps for that leaf, and it kept the nearer choice. After routing both figures moved earlier, so the pin is 20.5 ps after its leaf and 20.1 ps after the latest register.

Hold buffers
------------

Every top instance named ``hold*`` was followed through the combinational logic, forward to its endpoints and back to its startpoints. A buffer that touches an input or output port, or a lane pin, counts as a port buffer. Otherwise, a buffer whose endpoints are all SI pins is on a shift path, and it crosses gates when its launching and capturing registers sit behind different gates, or when one is gated and the other free. A buffer on a register output that feeds both an SI pin and logic has a class of its own. The power is each instance's total from the per-instance table of the build's sign-off power run, at TT on the workload.

.. list-table:: Hold buffers of the top
   :header-rows: 1

   * - Class
     - Count
     - Area (um2)
     - Power (uW)
     - Endpoints
   * - Shift into SI across gates
     - 2,650
     - 215.03
     - 103.66
     - 1,771
   * - Shift into SI in one clock domain
     - 102
     - 7.79
     - 7.28
     - 85
   * - Functional (D, SRAM, gate enable)
     - 1,339
     - 105.19
     - 265.80
     - 571
   * - Port or lane pin
     - 849
     - 72.74
     - 83.94
     - 256
   * - Shared by a shift and a functional path
     - 26
     - 1.92
     - 3.54
     - 25
   * - All
     - 4,966
     - 402.67
     - 464.21
     -

Of the buffers that cross gates, 1,914 sit between two different gates, 571 go from a gated register to a free one, and 165 go from a free register to a gated one. All 26 shared buffers also feed a scan input across gates.

Cause
-----

The 551.3 ps insertion and the late end of the 83.3 ps skew come from the queue state regfile's read clock. Its gate is fed beside the parent of the latest free leaf, and the gate and buffer pair then take 90 ps, where a register leaf's last stage takes about 45 ps. The pair lands 20 ps after that leaf because the feed can only move by a whole tree level. The early end at SS is a free leaf of the queue manager just south of the same regfiles. The free registers alone already spread 63.2 ps, which the gated registers (26.9 ps) do not.

The explanation held so far matches these measurements in part:

* The SRAM pins were joined beside a free register leaf, but they were matched only to within one feed step. Against those leaves they end between -17.1 and +20.5 ps at SS, and the four regfile pins land 18 to 21 ps late.
* The free leaves between the regfiles and over banks 4 and 5 are the latest of the tree (523 to 531 ps). The earliest free leaves are next to the regfiles too, just south of them, so the regfile area holds both ends of the register spread.
* The queue state pins set the insertion and the late end at SS and at FF. The early end is a free queue manager leaf at SS only. At FF it is a lane 2 register.
* Gates are reached earlier than leaves (379 ps mean for the register gates) to leave time for the 64 to 154 ps behind them. Free leaves are not padded to match, though. They have the same depth as the gated sinks (12.81 against 12.98 stages), they arrive 11.0 ps later on average, and they hold the whole register spread.
* Shift hops across gates carry 2,650 of the 2,752 hold buffers that serve scan shift alone, so the stitching does cost hold buffers. The clock offset of each hop was not measured, so the claim that hops are up to the tree's skew apart is unchecked.

Not checked
-----------

Only the top's hold buffers were classified. The lanes' own hold buffers were left out. A leaf's position is its buffer's placement, and the nearest-leaf search in the census uses that position. The census reads the flow's final extraction. The sign-off command's per-corner parasitic files of this build are byte-identical, because the kit holds one RC corner, and were not read.
