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

![routed top level](runs/images/omx_release.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is in
[doc/design_review.rst](doc/design_review.rst).

## Release 1.0

Release 1.0 is commit `79682ae`, built from a fresh clone with an empty
build folder by `make signoff` (record in `runs/closing_run.rst`), then
judged by the sign-off command with `--release` at each level, and handed
off by `make handoff` (`runs/release_1_0.rst`). Both levels give SIGNOFF
PASS under the release bars, and every project report passes. Later commits
add the recorded figures, the run records and documents, and two lines a
lane to the clock report (`a72743f`, run again on the release layouts).

## Release 1.1, in progress

Release 1.1 adds the test mode `scan_capture` (one `scan_clk` pulse with
`scan_en` low between shifts) at both levels. Landed so far:

- the mode in the specification (section Test modes) and the review rows
  C1 to C4, with the clock budget between the levels per corner
  (`constraints/omx_capture_budget.tcl`);
- capture constraints at both levels as a third sign-off mode, the lane's
  with the top's derated arrival range on its `scan_clk` and `core_clk`
  clocks as source latency, and the capture arcs of the lane's `scan_clk`
  pin in its timing views;
- the top's `scan_clk` branch to the four lane pins as a tree of its own,
  grown per lane to the lane's balance (`flow/scan_clock_branch.tcl`), and
  equal capture pads on every bit of each crossing bus of the lane, and on
  its scan outputs (`flow/capture_pads.tcl`);
- the flat report in `scan_capture` with its check that every crossing end
  keeps a hold check, the capture clock report per lane and corner against
  the budget, TT figures in the clock report;
- the capture simulation through every chain of both levels' final
  netlists against the RTL (`make scan-capture`);
- the three handshake mutants examined again on the current RTL;
- capture constraints and the list of capture registers fed by SRAM
  outputs in the hand-off set, which is now built only from a committed
  tree; `scripts/worst_paths.py` for the run records.

The figures of this work come from the run `capture_build`
(`runs/capture_build.rst`), made in the working build folder: every project
report passed, including both capture simulations, and each level's
sign-off failed only its `record` check (and the top its `levels` check,
which follows from the lane's), because the new mode adds timed endpoints
and exceptions. Two changes of the lane came after that run and have been
judged by a sign-off slack run only (setup +87.5 ps, hold +10.2 ps in
`func` and +8.3 ps in `scan_capture`). Open: the clean build of the
latest commit with `make signoff SIGNOFF_FLAGS=--record`, the release runs,
the hand-off of release 1.1, and the capture section of the integration
notes with the release figures. The `record` rows in `signoff/pending`
stand until that build. The Gray-bus spread grew from 101.1 to 118.0 ps at
SS (limit 250 ps), because the derates act on the padded paths.

## Targets and results

Figures in this section are release 1.0's and come from that build: the
sign-off command's reports of both
levels, the project's layout reports on the same layouts, the testbench and
the latency harness. Figures that rest on the SRAM macros' typical-only
views are estimates. Slack is the worst over both modes and the SS, TT and
FF corners.

| target | limit | `omx_lane` | `omx` | state |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS | PASS | signed off |
| setup, both modes, with OCV | slack >= 0 | +87.7 ps | +42.3 ps | met |
| hold, both modes, SS, TT and FF | slack >= 0 | +9.3 ps | +11.0 ps | met |
| flat timing over top and lanes | slack >= 0 | | setup +35.5 ps, hold +10.1 ps | met |
| core_clk skew over top and lanes | 100 ps | 24 ps | 41.3 ps | met |
| core_clk insertion delay | 595 ps | 219 ps (mean) | 492.1 ps | met |
| rx_clk skew, each lane | 80 ps | | 13.5 ps | met |
| rx_clk insertion from the lane pin | 350 ps | | 233.9 to 234.2 ps | met |
| Gray-bus spread, worst of 8 buses | 250 ps | | 101.1 ps | met |
| SLVT share of cells | 32% | 0.3% | 4.6% (whole 2.5%) | met |
| static IR drop per rail | 0.5% lane, 2.5% top | 0.16% | 1.94% | met |
| selection to first word | 8 cycles | | 8 cycles | met, no margin |
| occupancy update and next choice | 2 cycles | | 2 cycles | met |
| core cycles per payload block | at most 12.0 | | 12.000 | met |
| data blocks in per core cycle | at least 1.98 | | 1.9868 | met |
| die area (frozen outline) | 2,742 / 48,871 um2 | 2,741.5 um2 | 48,871 um2 | met |
| placed cells, four lanes and top | about 102,000 (estimate) | 7,380 each | 29,960 (whole 59,480) | estimate corrected, see below |

The skew, insertion, Gray, flat-timing and latency figures come from the
project's own reports (`make layout-reports`, `make latency`), since the
sign-off command counts clock skew only over a level's own registers and
times the top with the lanes' views. The planned size was an estimate: the
lane synthesizes to 6,099 cells against the estimated 21,000, the top's own
logic to 25,629 against 18,000, and the deepest deskew setting (28) was
chosen to come nearest. The specification gives the corrected size by unit
(section Planned size). No logic was added to reach a size.

## State

Release 1.0 is signed off: SIGNOFF PASS on `omx_lane` and `omx`, with
the die-area goals, the recorded figures and the flat timing, clock, Gray,
SLVT, scan-shift, four-state and latency reports all passing. At the
latest commit the capture mode of release 1.1 is built but not yet signed
off (section Release 1.1): `signoff/pending` holds the `record` rows of
both levels and the top's `levels` row until its closing run.

Closed: the specification and interface, the review table with the cases of
both reviews and those found later, the protocol models and the Python
reference model, the full RTL, the testbench (12 runs, both figures met,
coverage 99.5% of the top's lines and 100% of the lane's, mutant bars met at
both levels), constraints for both modes and levels, the flow from RTL to
GDS at both levels with an ECO stage, the hand-off set, the integration
notes and the project's reports. The RTL was frozen at commit `f15a80a`;
one change followed, for the four-state reset check: the elastic buffer's
handshake holds its acknowledge low in reset (`runs/handshake_reset.rst`).
The top's global route now ends with no overflow, and the lanes' views carry
the shift mode's arcs, so the top's own run times its paths into the lanes'
rx registers in `scan_shift` (`runs/closure_route.rst`). The verification
is summarized in [doc/verification.rst](doc/verification.rst), with every
surviving mutant, the scan-shift assertion behind the exceptions inside
one clock, and each project check seen to fail once.

Known weaknesses: the selection-to-first-word latency is exactly 8 cycles
(no margin); between 31 and 32 blocks of lane skew the deskew outcome
depends on clock phase (30 blocks are covered, 33 always give a deskew
error); weight shares over all 128 clients are checked as a bound, not
exactly; the SRAM figures rest on typical-only views and are estimates; the
sign-off command adds the limits' SRAM power to each macro's Liberty power,
so the top's IR was closed at about twice the stated SRAM power; the top's
own timing reads the lanes' views, and paths inside a lane are timed only by
the lane's run and by the flat report. In `func` the chip must hold
`scan_clk` low, as the constraints assume.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the lane's flow through placement with its checks, the
equivalence proof of the placed lane against the RTL, the early sign-off of
both levels, the floorplan and scan check, the four-state reset check and the
latency harness. `make signoff` rebuilds both levels from a clean checkout to
GDS, runs the sign-off command on each and then the project's own layout
reports (flat timing, clock report, Gray-bus spread, pin order, SLVT share,
scan shift, four-state check on the netlists, latency). After a change that
moves the main figures, `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars.
The flow stops before detailed routing when the global route ends with any
overflow. `make pictures` draws both levels and the top's congestion map.
`make model` runs the protocol models (needs the Debian package rumur).
Results go to `build/`.

`make handoff` writes the hand-off set of both levels into `build/handoff/`
from their final layouts. It holds the routed GDS, the final netlist, the
SPEF at SS, TT and FF, the LEF abstract and the Liberty views at SS, TT and
FF, the constraints of each mode as plain SDC, the placed pin order and,
for the top, the Gray-bus spread report. The lane's views are the ones that
the top is routed and signed off with. The top's views are written the same
way, one corner a session and without a driving cell on the ports. The SDC
files are the sign-off constraints with their sourced files and the mean
clock arrival resolved on the final layout, so they stand alone. The kit's
extraction rules hold a single RC corner, so the three SPEF files of a level
hold the same parasitics. `manifest.csv` lists every file with the commit it
was built from and the verdict of the level's last sign-off run, and says
whether that run read the same layout. The set is not committed.

The project needs these installed programs: the sign-off command `signoff`
(the project's sign-off; only SIGNOFF PASS is signed off), Verilator, Yosys,
OpenROAD, KLayout, Python 3 and the ASAP7 platform in `$FLOW_HOME`. The
programs that run synthesis, layout, simulation and equivalence, with their
versions and the step each runs, are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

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
