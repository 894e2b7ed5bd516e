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

![routed top level, release 1.5](runs/images/omx_release_1_5.png)

The routed top level of release 1.5 from its closing build (run record
`runs/release_1_5.rst`).

## Targets and results

Figures in this section are release 1.5's and come from its closing build
(run record `runs/release_1_5.rst`, commit `b8eb15d`): the sign-off command's
reports of the lane and of the top, the project's layout reports on the
same layouts, the testbench and the latency harness. Release 1.4's figures
stand beside them. Figures that rest on the SRAM macros' typical-only views
are estimates. Slack is the worst over the three modes and the SS, TT and
FF corners.

| target | limit | `omx_lane` | `omx` | release 1.4 (lane / top) | state |
|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS | PASS | PASS / PASS | signed off |
| setup, every mode, with OCV | slack >= 0 | +86.9 ps | +46.5 ps | +94.4 / +54.5 ps | met |
| hold, every mode, SS, TT and FF | slack >= 0 | +9.7 ps | +13.9 ps | +5.9 / +15.2 ps | met |
| flat timing over top and lanes, `func` | slack >= 0 | | setup +39.2 ps, hold +10.9 ps | +44.2 / +6.1 ps | met |
| flat timing, `scan_capture` | slack >= 0 | | hold +33.2 ps SS, +10.9 ps FF | +20.5 / +6.1 ps | met |
| clock gate enables, every mode | slack >= 0 | | setup +71.6 ps, hold +69.6 ps | +73.0 / +62.6 ps | met |
| `scan_en` to every SE pin, `scan_capture` | slack >= 0 | | setup +3264.7 ps, hold +37.0 ps | +2822.6 / +128.5 ps | met |
| room of the lanes' capture clocks in their ranges | 2 ps | | 2.1 / 3.6 / 4.5 ps (SS / TT / FF) | 5.8 / 7.2 / 5.6 ps | met |
| scan capture simulation | every bit | 36,264 bits | 211,020 bits | 36,264 / 211,020 | met |
| core_clk skew over top and lanes | 100 ps | 14.7 ps | 57.7 ps | 14 / 66.8 ps | met |
| slew on the top's core tree (flow limit) | 58.5 ps | | 54.5 ps | 51.6 ps | met |
| core_clk insertion delay | 595 ps | 197 ps (mean) | 488.5 ps | 191 / 485.2 ps | met |
| rx_clk skew, each lane | 80 ps | | 8.5 ps | 8.6 ps | met |
| rx_clk insertion from the lane pin | 350 ps | | 220.2 to 221.3 ps | 213.9 to 214.9 ps | met |
| Gray-bus spread, worst of 8 buses | 250 ps | | 102.9 ps | 103.5 ps | met |
| SLVT share of cells | 32% | 0.2% | 1.2% (whole 0.7%) | 0.2 / 1.0% | met |
| static IR drop per rail | 0.5% lane, 2.5% top | 0.174% | 1.323% | 0.145 / 0.985% | met |
| power, workload at TT | top at most 60.0 mW (goal) | 2.444 mW | 43.521 mW (estimate) | 2.436 / 43.417 mW | met |
| selection to first word | 8 cycles | | 8 cycles | 8 cycles | met, no margin |
| occupancy update and next choice | 2 cycles | | 2 cycles | 2 cycles | met |
| core cycles per payload block | at most 12.0 | | 12.000 | 12.000 | met |
| data blocks in per core cycle | at least 1.98 | | 1.9868 | 1.9868 | met |
| die area (frozen outline) | 2,742 / 48,871 um2 | 2,741.5 um2 | 48,871 um2 | the same | met |
| placed cells, four lanes and top | about 102,000 (estimate) | 8,268 each | 28,513 (whole 61,585) | 8,117 / 28,781 | estimate corrected, see below |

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
the lane synthesizes to 6,047 cells against the estimated 21,000, the
top's own logic to 23,930 against 18,000, and the deepest deskew setting
(28) was chosen to come nearest. The specification gives the corrected
size by unit (section Planned size). No logic was added to reach a size.

## Current release

The current release is 1.5, commit `b8eb15d`. It mends one fault of the
lane in the RTL and lays both levels out again from it. A lane whose rx
clock is stopped at power-up with its reset held now keeps its core side
held until the clock runs, from every power-up state, and comes up as a
lane whose clock ran from power-up would, with no deskew error and no BIP
mismatch counted (*Interface of omx*, section Resets). The rx side's
reset handshake acknowledge and its BIP toggle cross gated by the lane
reset, which the pin synchronizer asserts without an rx edge, so their
power-up values are never taken for a reset state. Before, DESKEW_ERR
could read 2 at some power-up states and that lane's BIP_ERR 1. Ports,
pins, registers, link format and reset lengths are those of release 1.4.

The top's clock tree stage chooses the SRAM gates' feeds in a new order
and again after every round of feed driver steps, sizes each lane pin's
buffer with its leaf, and the ECO round sizes each lane's `scan_clk`
branch driver on the extracted wires (run record, section Layout trials).
The reset synchronizer's test bypass is built from cells, as the clock
mux is. Both levels give SIGNOFF PASS in `func`, `scan_shift` and
`scan_capture`, in the closing build and again under the release bars on
the same build, and every project report passes there, the scan capture
check once its mapping of flop names was mended (run record, section
Closing run). Release 1.3's ECO stage
(`flow/idle_fill_eco.tcl` and `flow/idle_fill_settings.tcl`), its patches
in `eco/` and its sign-off configuration `signoff/omx_eco.toml` are kept in
the tree outside the build and CI; they run at commit `8574759`.
[runs/releases.rst](runs/releases.rst) lists every release with its
commit, its changes and its main figures. Release 1.4 (commit `c13e8f0`)
stays buildable from its commit.

## State

Closed are the specification and interface, the review table with the cases
of every review and those found later, the protocol models and the Python
reference model, the full RTL, the testbench (12 runs, both figures met,
coverage 99.5% of the top's lines and 100% of the lane's, mutant bars met
at both levels), constraints for the three modes at both levels, the flow
from RTL to GDS at both levels, the hand-off set, the integration notes,
the project's reports, the clock gates of release 1.2, the core tree and
scan order of release 1.2.1, IDLE_FILL of release 1.3, release 1.4's two
mends, and release 1.5's mend of a lane clock stopped at power-up with its
tests and the review of its change (rows V2 and H1 to H4). No sign-off item
is pending (`signoff/pending` is absent), every target is met, and no
fault of the design is known to be open. The verification is summarized
in [doc/verification.rst](doc/verification.rst), with every surviving
mutant, the scan-shift assertion behind the exceptions inside one clock,
the tests of each mend and the deliberate bugs that they catch (`make
bench-bugs`), and each project check seen to fail once.

Worse than release 1.4, within their limits: the lane's setup slack
(+86.9 against +94.4 ps) and the top's (+46.5 against +54.5 ps), the
lanes' capture rooms (2.1 against 5.8 ps at SS), the top's IR drop (1.323%
against 0.985%), the flat `func` setup (+39.2 against +44.2 ps) and the
power (+0.104 mW) (run record, section What is worse).

Known weaknesses:

- The selection-to-first-word latency is exactly 8 cycles, with no margin.
- Between 31 and 32 blocks of lane skew the deskew outcome depends on clock
  phase. 30 blocks are covered, and 33 always give a deskew error.
- Weight shares over all 128 clients are checked as a bound, not exactly.
- A payload computed against the state of the link's payload scrambler can
  still form a good header, as on any link scrambled this way.
- The bounds from a frame's last block on the lanes to its choice (30
  cycles) and to a command's execution (21 cycles) in *Interface of omx*
  rest on a probe of the latency harness at random lane phases (at most 26
  and 20 over about 57,000 frames) and on a count of the waits that it did
  not reach, not on a proof; the probe is not kept.
- The late-lane-clock tests draw the flops' power-up values from the
  simulator's seed, and seeds 1 to 32 of two runs (`make bench-seeds`) are
  a sample of the power-up states. That every power-up state comes up
  clean rests on that sample, on the link model and on the specification's
  reasoning (section Reset lengths). Only lanes 0 and 2 start late, and at
  one delay.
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
- A test program must mask the flops whose capture depends on an SRAM
  output (listed in the hand-off set).
- Each bit of a Gray pointer passes one AOI22 cell, selected by
  `test_mode`, between its register and its first synchronizer stage.
  `test_mode` is constant in every mode, and the sign-off's crossing check,
  which judges structure only, and the equivalence check accept it. The rx
  acknowledge and the BIP toggle pass a gate of the lane reset in the same
  place, which the crossing check accepts as listed reset crossings.
- The gate copies put the gating at the leaves, so the tree down to the
  register gates toggles in every cycle.
- The project's equivalence flow proves the lane's placed netlist only. The
  sign-off command's equivalence and RTL checks pass at both levels.
- The top's mutant sample holds two survivors and the lane's four, each
  explained in *Verification*.
- The lanes' groups that load at the gearbox's block rate, at just under
  half the rx cycles, are left ungated (specification, section Clock
  gates).
- The lanes' capture rooms (2.1 ps at SS) are near the aim of 2 ps, and the
  top's clock tree stage reaches them by choices that move with every new
  netlist (run record, section Layout trials).

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the lane's flow through placement with its checks, the
equivalence proof of the placed lane against the RTL, the early sign-off of
both levels, the floorplan and scan check, the four-state reset check, the
latency harness and the late-lane-clock runs at seven seeds.
`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the lane and on the top and then the project's own
layout reports (flat timing in the three modes, clock and capture clock
reports, Gray-bus spread, pin order, SLVT share, scan shift, scan capture,
the core tree census and the top's hold buffers by path), the four-state
check on the netlists and on the RTL, the latency harness, and `make
bench-bugs`, which applies each deliberate bug in `tests/bugs/` to a copy of
the RTL and testbench and requires the testbench to fail, and `make
bench-seeds`, which runs the late-lane-clock runs at simulator seeds 1 to
32 (CI runs `make ci-seeds`, the seven seeds at which release 1.4 failed).
`make scan-chains` prints the top's chains. After a change that moves the main
figures, `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`,
and `SIGNOFF_FLAGS=--release` applies the release bars.
The flow stops before detailed routing when the global route ends with any
overflow. `make pictures` draws both levels and the top's congestion map.
`make model` runs the protocol models (needs the Debian package rumur).
Results go to `build/`.

`make handoff` writes the hand-off set of both levels into `build/handoff/`
from their final layouts. It holds the routed GDS,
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
that it comes from, the commit it was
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
| `eco/` | release 1.3's ECO patches, which run at commit `8574759` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
| `doc/` | specification, interface, integration notes, review |
