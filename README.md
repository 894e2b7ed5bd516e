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

![routed top level](runs/images/omx_release_1_1_3.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is in
[doc/design_review.rst](doc/design_review.rst).

## Release 1.1.3

Release 1.1.3 is commit `dcf7d16`. It is release 1.1.2 with the top's M9
straps widened from 1.6 um to 2.0 um, the layer's widest, with the VDD
straps on their old centre lines and the VSS straps 1.0 um west, so that
the top's IR drop stands below release 1.0's again (review row C16). Only
M9 and its V8 cuts changed, so the placement, the clock trees and the
routes before the ECO round are those of release 1.1.2, the ECO round made
as many repairs, and the lane is the same layout. A
fresh clone of `ec92ecb` with an empty build folder ran
`make signoff SIGNOFF_FLAGS=--record`; its figures were committed as
`dcf7d16`, the sign-off command judged that build with `--release` at
each level, and `make handoff` built the hand-off set from that commit
(record in `runs/release_1_1_3.rst`). Both levels give SIGNOFF PASS in
`func`, `scan_shift` and `scan_capture` under the release bars, and every
project report passes. Later commits add the run records and documents.

Every figure of release 1.0 is kept or better: the setup and hold at both
levels and flat (lane +93.8/+10.1 ps, top +44.7/+14.1 ps, flat
+37.0/+11.1 ps), the Gray-bus spread (98.2 ps against 101.1 ps), the
`core_clk` skew and insertion (38.6 and 460.4 ps against 41.3 and
492.1 ps), the rx trees (skew 10.3 ps against 13.5 ps, insertion 215.8 to
217.0 ps against 233.9 to 234.2 ps), the power (77.518 mW against
77.535 mW), the IR drop (lane 0.150% against 0.161%, top 1.889% against
1.942%), the SLVT share (0.2% and 0.6% against 0.3% and 4.6%) and the
outline.

## Release 1.1.2

Release 1.1.2 is commit `c826315` (record in `runs/release_1_1_2.rst`). It
fixed the causes found in release 1.1.1's record (review rows C9 to C15):
the tester's hold on the signal inputs in both test modes, no root buffer
at the lanes' clock pins or, from the ECO round on, at the top's `rx_clk`
ports, no SLVT cells in the lane's setup repairs and SLVT cells swapped
back to LVT on the global routes, the top's leaves aimed at 45 ps with
each lane's `core_clk` leaf tuned to the top's mean arrival, and the
capture ranges moved to the new arrivals. It kept every figure of release
1.0 but the top's IR drop, 1.945% against 1.942% (row C16). Release 1.1.3
replaces it.

## Release 1.1.1

Release 1.1.1 is commit `7c02763` (record in `runs/release_1_1_1.rst`). It
moved the Gray pointers' capture pads off their functional path, sized each
SRAM clock buffer to its registers, built the top's tree under a 40 ps skew
bound and narrowed the lanes' `scan_clk` pin ranges (review rows C5 to C8),
so that its `func` timing, Gray-bus spread and `core_clk` tree stood against
release 1.0's. It did not keep four release 1.0 figures: the rx trees
(insertion up to 235.2 ps against 234.2 ps, skew 13.6 ps against 13.5 ps),
the power (77.72 mW against 77.53 mW) with the lane's IR drop (0.19%
against 0.16%), and the lane's SLVT share (0.4% against 0.3%). Release
1.1.2 replaces it.

## Release 1.1

Release 1.1 is commit `d53b7c5` (record in `runs/release_1_1.rst`). It
added the test mode `scan_capture` (one `scan_clk` pulse with `scan_en` low
between shifts) at both levels, signed off in `func`, `scan_shift` and
`scan_capture`:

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
- the flat report in `scan_capture`, with its check that every crossing
  end keeps a hold check and the timing of `scan_en` to every SE pin under
  its budget (also timed in the top's ECO round); the capture clock report
  per lane and corner against the budget; TT figures in the clock report;
- the capture simulation through every chain of both levels' final
  netlists against the RTL (`make scan-capture`), and the list of the 1,772
  top flops fed by SRAM outputs that a test program must mask;
- the capture SDC of both levels and that list in the hand-off set, which
  is built only from a committed tree; `scripts/worst_paths.py` for the
  run records; the integration notes' capture section.

Release 1.1 did not keep the lane's setup (+87.5 ps against +87.7 ps), the
`core_clk` skew (51.8 ps against 41.3 ps) and the Gray-bus spread (118.6 ps
against 101.1 ps) of release 1.0; release 1.1.1 replaces it.

## Release 1.0

Release 1.0 is commit `79682ae`, built from a fresh clone with an empty
build folder by `make signoff` (record in `runs/closing_run.rst`), then
judged by the sign-off command with `--release` at each level, and handed
off by `make handoff` (`runs/release_1_0.rst`). Both levels give SIGNOFF
PASS in `func` and `scan_shift` under the release bars, and every project
report passes. Its hand-off manifest names `79682ae-dirty`, since the
recorded figures had been rewritten in the tree that built it; release 1.1
commits them first.

## Targets and results

Figures in this section are release 1.1.3's and come from its build (run
record `runs/release_1_1_3.rst`): the sign-off command's reports of both
levels, the project's layout reports on the same layouts, the testbench and
the latency harness. Release 1.0's figures stand beside them. Figures that
rest on the SRAM macros' typical-only views are estimates. Slack is the
worst over the three modes and the SS, TT and FF corners.

| target | limit | `omx_lane` | `omx` | release 1.0 (lane / top) | state |
|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS | PASS | PASS / PASS | signed off |
| setup, every mode, with OCV | slack >= 0 | +93.8 ps | +44.7 ps | +87.7 / +42.3 ps | met |
| hold, every mode, SS, TT and FF | slack >= 0 | +10.1 ps | +14.1 ps | +9.3 / +11.0 ps | met |
| flat timing over top and lanes, `func` | slack >= 0 | | setup +37.0 ps, hold +11.1 ps | +35.5 / +10.1 ps | met |
| flat timing, `scan_capture` | slack >= 0 | | hold +35.0 ps SS, +11.1 ps FF | not timed | met |
| `scan_en` to every SE pin, `scan_capture` | slack >= 0 | | setup +2792.8 ps, hold +56.6 ps | not timed | met |
| capture balance, rx minus core registers | 15 / 12 / 10 ps (SS / TT / FF) | | -13.7 / -7.3 / -7.8 ps (worst lane) | not built | met |
| scan capture simulation | every bit | 36,264 bits | 210,312 bits | not run | met |
| core_clk skew over top and lanes | 100 ps | 20 ps | 38.6 ps | 24 / 41.3 ps | met |
| core_clk insertion delay | 595 ps | 195 ps (mean) | 460.4 ps | 219 / 492.1 ps | met |
| rx_clk skew, each lane | 80 ps | | 10.3 ps | 13.5 ps | met |
| rx_clk insertion from the lane pin | 350 ps | | 215.8 to 217.0 ps | 233.9 to 234.2 ps | met |
| Gray-bus spread, worst of 8 buses | 250 ps | | 98.2 ps | 101.1 ps | met |
| SLVT share of cells | 32% | 0.2% | 0.6% (whole 0.4%) | 0.3 / 4.6% | met |
| static IR drop per rail | 0.5% lane, 2.5% top | 0.150% | 1.889% | 0.161 / 1.942% | met |
| power, workload at TT | | 2.406 mW | 77.518 mW | 2.417 / 77.535 mW | met |
| selection to first word | 8 cycles | | 8 cycles | 8 cycles | met, no margin |
| occupancy update and next choice | 2 cycles | | 2 cycles | 2 cycles | met |
| core cycles per payload block | at most 12.0 | | 12.000 | 12.000 | met |
| data blocks in per core cycle | at least 1.98 | | 1.9868 | 1.9868 | met |
| die area (frozen outline) | 2,742 / 48,871 um2 | 2,741.5 um2 | 48,871 um2 | the same | met |
| placed cells, four lanes and top | about 102,000 (estimate) | 8,180 each | 30,111 (whole 62,831) | 7,380 / 29,960 | estimate corrected, see below |

The skew, insertion, Gray, flat-timing and latency figures come from the
project's own reports (`make layout-reports`, `make latency`), since the
sign-off command counts clock skew only over a level's own registers and
times the top with the lanes' views. The planned size was an estimate: the
lane synthesizes to 6,099 cells against the estimated 21,000, the top's own
logic to 25,629 against 18,000, and the deepest deskew setting (28) was
chosen to come nearest. The specification gives the corrected size by unit
(section Planned size). No logic was added to reach a size.

## State

Release 1.1.3 is signed off: SIGNOFF PASS on `omx_lane` and `omx` in
`func`, `scan_shift` and `scan_capture`, with the die-area goals, the
recorded figures and the flat timing, clock, capture clock, Gray, SLVT,
scan-shift, scan-capture, four-state and latency reports all passing.
No sign-off item is pending (`signoff/pending` is absent).

Every figure of release 1.0 is kept or better. The last one that release
1.1.2 had not kept, the top's static IR drop (1.945% against 1.942%), is
1.889% (13.220 mV on VSS) with the wider M9 straps (*Design review*, row
C16, closed); the VDD rail drops 1.19% against 1.34%. The worst VSS point
is now the clock buffer beside the credit regfile's clock pin, in the
channel between the two regfiles. The four figures that release 1.1.1 did
not keep stay kept: the rx trees (insertion 215.8 to 217.0 ps, skew
10.3 ps), the power (77.518 mW against 77.535 mW), the lane's IR drop
(0.150% against 0.161%) and the lane's SLVT share (18 cells, 0.2%, against
19). Their causes and fixes are rows C9 to C15 (`runs/candidate_1_1_2.rst`,
`runs/release_1_1_2.rst`).

Closed: the specification and interface, the review table with the cases of
both reviews and those found later, the protocol models and the Python
reference model, the full RTL, the testbench (12 runs, both figures met,
coverage 99.5% of the top's lines and 100% of the lane's, mutant bars met at
both levels), constraints for the three modes at both levels, the flow from RTL to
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
`scan_clk` low, as the constraints assume. The capture simulation has no
delays, so it checks the logic of the capture edge, not its timing; the
sign-off holds `scan_en` constant in every mode, and only the project's
flat report and the top's ECO round time its change; a test program must
mask the 1,772 top flops whose capture depends on an SRAM output. Each bit
of a Gray pointer passes one AOI22 cell between its register and its first
synchronizer stage, selected by `test_mode`, which is constant in every
mode; the sign-off's crossing check, which judges structure only, and the
equivalence check accept it.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the lane's flow through placement with its checks, the
equivalence proof of the placed lane against the RTL, the early sign-off of
both levels, the floorplan and scan check, the four-state reset check and the
latency harness. `make signoff` rebuilds both levels from a clean checkout to
GDS, runs the sign-off command on each and then the project's own layout
reports (flat timing in the three modes, clock and capture clock reports,
Gray-bus spread, pin order, SLVT share, scan shift, scan capture, four-state
check on the netlists, latency). After a change that
moves the main figures, `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars.
The flow stops before detailed routing when the global route ends with any
overflow. `make pictures` draws both levels and the top's congestion map.
`make model` runs the protocol models (needs the Debian package rumur).
Results go to `build/`.

`make handoff` writes the hand-off set of both levels into `build/handoff/`
from their final layouts. It holds the routed GDS, the final netlist, the
SPEF at SS, TT and FF, the LEF abstract and the Liberty views at SS, TT and
FF, the constraints of each mode as plain SDC (the lane's capture SDC once
per corner), the placed pin order and, for the top, the Gray-bus spread
report and the list of flops whose capture depends on an SRAM output. The lane's views are the ones that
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
