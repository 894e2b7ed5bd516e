# Zokor-OMX

Zokor-OMX is the OSU-to-ODU4 multiplexer of a fine-grain OTN access chip, one
instance for each 100G line port, on ASAP7. It receives the client mapper's
four-lane 64b/66b chip-to-chip link (26.5625 Gb/s a lane, striped, with
alignment markers), recovers the stream of 192-byte OSU frames, queues them
for up to 128 clients in a shared 128-frame buffer and interleaves them by a
weighted-fair calendar into 192-byte payload blocks for the ODU4 framer. The
lane partition `omx_lane` (rx clock 830.08 MHz, gearbox, block lock,
descrambler, marker lock, elastic buffer and deskew FIFO) is hardened once
and placed four times in the top `omx` (core clock 1.0625 GHz, deskew
control, delineator, configuration, queue manager, interleaver, block builder
and nine SRAM macros).

![routed top level, release 1.3](runs/images/omx_release_1_3.png)

The routed top level of release 1.3, the IDLE_FILL ECO on release 1.2.1's
top, from its release build (run record `runs/release_1_3.rst`).

## Targets and results

Figures in this section are release 1.3's and come from its build (run
record `runs/release_1_3.rst`, commit `310e377`): the sign-off command's
reports of the lane and of the ECO's top, the project's layout reports on
the same layouts, the testbench and the latency harness. Release 1.2.1's
figures stand beside them. The lane is release 1.2.1's layout. Figures
that rest on the SRAM macros' typical-only views are estimates. Slack is
the worst over the three modes and the SS, TT and FF corners.

| target | limit | `omx_lane` | `omx` (ECO's top) | release 1.2.1 (lane / top) | state |
|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS | PASS | PASS / PASS | signed off |
| setup, every mode, with OCV | slack >= 0 | +93.8 ps | +33.7 ps | +93.8 / +47.4 ps | met |
| hold, every mode, SS, TT and FF | slack >= 0 | +10.1 ps | +15.2 ps | +10.1 / +15.2 ps | met |
| flat timing over top and lanes, `func` | slack >= 0 | | setup +27.7 ps, hold +11.1 ps | +42.9 / +11.1 ps | met |
| flat timing, `scan_capture` | slack >= 0 | | hold +35.0 ps SS, +11.1 ps FF | +35.0 / +11.1 ps | met |
| clock gate enables, every mode | slack >= 0 | | setup +69.4 ps, hold +68.1 ps | +69.4 / +68.0 ps | met |
| `scan_en` to every SE pin, `scan_capture` | slack >= 0 | | setup +3298.6 ps, hold +62.8 ps | +3303.0 / +63.7 ps | met |
| room of the lanes' capture clocks in their ranges | 2 ps | | 4.2 / 6.0 / 2.1 ps (SS / TT / FF) | 5.7 / 6.9 / 4.6 ps | met |
| scan capture simulation | every bit | 36,264 bits | 210,504 bits | 36,264 / 210,312 | met |
| core_clk skew over top and lanes | 100 ps | 20 ps | 43.0 ps | 20 / 43.0 ps | met |
| slew on the top's core tree (flow limit) | 58.5 ps | | 57.1 ps | 57.1 ps | met |
| core_clk insertion delay | 595 ps | 195 ps (mean) | 469.1 ps | 195 / 468.4 ps | met |
| rx_clk skew, each lane | 80 ps | | 10.3 ps | 10.3 ps | met |
| rx_clk insertion from the lane pin | 350 ps | | 215.8 to 217.6 ps | 215.8 to 217.5 ps | met |
| Gray-bus spread, worst of 8 buses | 250 ps | | 98.5 ps | 98.4 ps | met |
| SLVT share of cells | 32% | 0.2% | 0.8% (whole 0.5%) | 0.2 / 0.7% | met |
| static IR drop per rail | 0.5% lane, 2.5% top | 0.150% | 1.240% | 0.150 / 1.240% | met |
| power, workload at TT | top at most 60.0 mW (goal) | 2.406 mW | 42.864 mW (estimate) | 2.406 / 42.790 mW | met |
| ECO cells added, removed, moved, resized | at most 300, 0, 0, 0 (goals) | | 254, 0, 0, 0 | | met |
| ECO nets rerouted | at most 600 (goal) | | 487 | | met |
| selection to first word | 8 cycles | | 8 cycles | 8 cycles | met, no margin |
| occupancy update and next choice | 2 cycles | | 2 cycles | 2 cycles | met |
| core cycles per payload block | at most 12.0 | | 12.000 | 12.000 | met |
| data blocks in per core cycle | at least 1.98 | | 1.9868 | 1.9868 | met |
| die area (frozen outline) | 2,742 / 48,871 um2 | 2,741.5 um2 | 48,871 um2 | the same | met |
| placed cells, four lanes and top | about 102,000 (estimate) | 8,180 each | 28,075 (whole 60,795) | 8,180 / 27,821 | estimate corrected, see below |

The ECO's goals are the project's own, set in its sign-off configuration
from the planned edit before its first layout.
The power goal is the project's own, set in the top's sign-off
configuration for release 1.2; it is not one of the block's stated
targets. The SRAM macros' share of release 1.2's saving, 28.7 mW, rests
on their typical-only views, which charge the clock energy at every
clocked edge whatever the enables; a compiled SRAM draws less when
deselected, so that share is an estimate and an upper bound.

The skew, insertion, room, Gray, flat-timing and latency figures come from
the project's own reports (`make layout-reports`, `make latency`), since
the sign-off command counts clock skew only over a level's own registers
and times the top with the lanes' views. The planned size was an estimate:
the lane synthesizes to 6,099 cells against the estimated 21,000, the
top's own logic to 23,606 against 18,000, and the deepest deskew setting
(28) was chosen to come nearest. The specification gives the corrected
size by unit (section Planned size). No logic was added to reach a size.

## Current release

The current release is 1.3, commit `310e377`. It is release 1.2.1 with
one register added, IDLE_FILL (0x0202), whose byte fills bytes 4 to 191 of
every idle block, where release 1.2.1 sends zeros. The change is an ECO on
release 1.2.1's routed top. The RTL, testbench, constraints and stage
scripts of release 1.2.1 stay as they are, and make rebuilds its lane and
top from them (the rebuilt top's final DEF equals that of the build of
`1a380bf` to the byte). The RTL and testbench changes are patches in
`eco/` that make applies to a copy, and the ECO is a stage on the rebuilt
top, `flow/idle_fill_eco.tcl`, which adds 248 cells joined to existing nets
found by query, clocks its 16 new flops from existing leaves of the core
tree and joins them to the scan chains, with every start cell held in
place and from repair. The ECO has its own sign-off configuration,
`signoff/omx_eco.toml`, with the top's limits, a frozen check against
release 1.2.1's top and its own goals. The lane and the ECO's top give
SIGNOFF PASS in `func`, `scan_shift` and `scan_capture` under the release
bars, and every project report passes. Its run record is
[runs/release_1_3.rst](runs/release_1_3.rst), and
[runs/releases.rst](runs/releases.rst) lists every release with its
commit, its changes and its main figures. Release 1.2.1 (commit
`1a380bf`) stays buildable from its commit.

## State

On release 1.3's layouts the project's own reports pass as well: flat
timing with every clock gate's enable, clock and capture clock balance
with the lanes' room in their ranges, Gray-bus spread, SLVT share, scan
shift, scan capture, the four-state check and latency, and the ECO bench's
deliberate bugs are each caught, with the die-area goals, the power goal,
the ECO's goals and the recorded figures met. No sign-off item is pending
(`signoff/pending` is absent). Every target is met. Worse than release
1.2.1, within their limits: the top's setup slack (+33.7 against +47.4
ps) and flat `func` setup (+27.7 against +42.9 ps), on `odu_ready` into the
builder's new copy of the fill byte and its output word; the lanes'
capture room at FF (2.1 against 4.6 ps, 2 ps asked), since new wires
beside the `scan_clk` branch's head net added 1.6 fF to it; and the power, 0.073 mW more (run record, section What was not
run or is worse). Release 1.2.1's power aim stays missed by 0.584 mW.

Closed are the specification and interface, the review table with the cases
of every review and those found later, the protocol models and the Python
reference model, the full RTL, the testbench (12 runs, both figures met,
coverage 99.5% of the top's lines and 100% of the lane's, mutant bars met
at both levels), constraints for the three modes at both levels, the flow
from RTL to GDS at both levels with an ECO stage, the hand-off set, the
integration notes, the project's reports, the clock gates of release
1.2, the core tree and scan order of release 1.2.1, and the IDLE_FILL ECO
of release 1.3 with its bench patch (review rows E1 to E5). The RTL was
frozen at commit `f15a80a`. One change followed for the four-state reset
check, in which the elastic buffer's handshake holds its acknowledge low in
reset (`runs/handshake_reset.rst`), and the clock gates of release 1.2
changed it again, for power, with the function unchanged (reason in
`runs/power_breakdown_1_1_3.rst`). The RTL and the testbench are locked
since; release 1.3 changes them only by the patches in `eco/`. The
verification is summarized in [doc/verification.rst](doc/verification.rst),
with every surviving mutant, the scan-shift assertion behind the
exceptions inside one clock, the checks of the bench patch and the bugs
that they catch, and each project check seen to fail once.

Known weaknesses:

- The selection-to-first-word latency is exactly 8 cycles, with no margin.
- Between 31 and 32 blocks of lane skew the deskew outcome depends on clock
  phase. 30 blocks are covered, and 33 always give a deskew error.
- Weight shares over all 128 clients are checked as a bound, not exactly.
- The SRAM figures rest on typical-only views and are estimates. The
  saving of the SRAM clock gates, 28.7 mW of the 35.3 mW, is an upper
  bound, since the views charge the clock energy at every clocked edge
  whatever the enables. The sign-off command adds the limits' SRAM power
  to each macro's Liberty power, so the top's IR drop was closed at more
  than the stated SRAM power.
- The top's own timing reads the lanes' views. Paths inside a lane are
  timed only by the lane's run and by the flat report.
- In `func` the chip must hold `scan_clk` low, as the constraints assume.
- The capture simulation has no delays, so it checks the logic of the
  capture edge, not its timing. The sign-off holds `scan_en` constant in
  every mode, and only the project's flat report and the top's ECO round
  time its change.
- A test program must mask the 1,772 top flops whose capture depends on an
  SRAM output.
- Each bit of a Gray pointer passes one AOI22 cell, selected by
  `test_mode`, between its register and its first synchronizer stage.
  `test_mode` is constant in every mode, and the sign-off's crossing check,
  which judges structure only, and the equivalence check accept it.
- The gate copies put the gating at the leaves, so the tree down to the
  383 register gates toggles in every cycle: the top draws more than in
  release 1.2 (42.864 mW in release 1.3 against 42.206 mW), although its
  hold buffers fell from 4,966 to 631.
- The lanes' capture clocks keep 2.1 ps of room at FF in their ranges
  after the ECO; any further change at the top needs the ranges centred
  again (`scripts/capture_ranges.py`) and the lane rebuilt. The ECO's
  wires beside the `scan_clk` branch's head net made every lane's
  `scan_clk` pin 2.1 to 2.4 ps later at FF; keeping new wires off the
  clock nets was not tried.
- The ECO stage finds its nets by the structure that synthesis gave
  release 1.2.1; another netlist makes its queries stop with an error, and
  the sign-off equivalence check proves what it joins.
- The IDLE_FILL write dropped while a table access is open cannot be made
  at the ports and is not tested; the bench's own idle blocks with a fill
  are 9, in one stretch of `line_rate_max` (*Verification*, Known
  weaknesses).
- The project's equivalence flow proves the lane's placed netlist only. A
  trial of it on the top's placed netlist of release 1.2, outside `make`,
  ended undecided after its 900 s budget, since the synthesis stages that
  guide it name the lane as an undefined module. The sign-off command's
  equivalence and RTL checks pass at the top, with the gate copies and the
  ECO's cells.
- The top's mutant sample holds one survivor that the locked testbench
  cannot be given a run for (calendar position bit 4 stuck at 0).
- The lanes' groups that load at the gearbox's block rate, at just under
  half the rx cycles, are left ungated (specification, section Clock
  gates).

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, its lock, design and bench checks on the release 1.3 ECO's
patched copy of the RTL and testbench (`make eco-sources`), the lane's flow
through placement with its checks, the equivalence proof of the placed lane
against the RTL, the early sign-off of both levels, the floorplan and scan
check, the four-state reset check and the latency harness.
`make signoff` rebuilds both levels and the release 1.3 ECO from a clean
checkout to GDS, runs the sign-off command on the lane and on the ECO's top
(`signoff/omx_eco.toml`) and then the project's own layout reports on the
lane and the ECO's top (flat timing in the three modes, clock and capture
clock reports, Gray-bus spread, pin order, SLVT share, scan shift, scan
capture, the core tree census and the top's hold buffers by path, four-state
check on the netlists, and the four-state check and latency on the patched
RTL). Release 1.2.1's top keeps `signoff/omx.toml`, which runs by hand, and
its reports run with `FINAL_TOP=build/omx FINAL_RTL=rtl`. `make scan-chains`
prints the ECO's chains, traced through its netlist, with the flops that it
added. After a change that moves the main
figures, `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`,
and `SIGNOFF_FLAGS=--release` applies the release bars.
The flow stops before detailed routing when the global route ends with any
overflow. `make pictures` draws both levels, the top's congestion map, and
the ECO's final layout twice, the second time with the ECO's cells marked.
`make model` runs the protocol models (needs the Debian package rumur).
Results go to `build/`.

`make handoff` writes the hand-off set of both levels into `build/handoff/`
from their final layouts, the top's from the ECO's. It holds the routed GDS,
the final netlist, the SPEF at SS, TT and FF, the LEF abstract and the Liberty views at SS, TT and
FF, the constraints of each mode as plain SDC (the lane's capture SDC once
per corner), the placed pin order and, for the top, the Gray-bus spread
report and the list of flops whose capture depends on an SRAM output. The
lane's views are the ones that the top is routed and signed off with. The top's views are written the same
way, one corner a session and without a driving cell on the ports. The SDC
files are the sign-off constraints with their sourced files and the mean
clock arrival resolved on the final layout, so they stand alone. The kit's
extraction rules hold a single RC corner, so the three SPEF files of a level
hold the same parasitics. `manifest.csv` lists every file with the database
that it comes from (`omx_eco/11_final.odb` for the top), the commit it was
built from and the verdict of that layout's last sign-off run, and says
whether that run read the same layout. The set is not committed.

The project needs these installed programs: the sign-off command `signoff`
(the project's sign-off; only SIGNOFF PASS is signed off), Verilator, Yosys,
OpenROAD, KLayout, Python 3 and the ASAP7 platform in `$FLOW_HOME`. The
programs that run synthesis, layout, simulation and equivalence, with their
versions and the step each runs, are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is in
[doc/design_review.rst](doc/design_review.rst).

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | protocol models and the Python reference model |
| `tests/` | generated vector cases, the four-state, latency and scan harnesses |
| `constraints/` | SDC per level and mode |
| `flow/` | layout stage scripts and settings |
| `scripts/` | Python scripts and checks of the flow |
| `tools/` | everything that names the flow's programs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
| `doc/` | specification, interface, integration notes, review |
