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

![routed top level, release 1.4](runs/images/omx_release_1_4.png)

The routed top level of release 1.4 from its closing build (run record
`runs/release_1_4.rst`).

## Targets and results

Figures in this section are release 1.4's and come from its closing build
(run record `runs/release_1_4.rst`, commit `c13e8f0`): the sign-off command's
reports of the lane and of the top, the project's layout reports on the
same layouts, the testbench and the latency harness. Release 1.3's figures
stand beside them. Figures that rest on the SRAM macros' typical-only views
are estimates. Slack is the worst over the three modes and the SS, TT and
FF corners.

| target | limit | `omx_lane` | `omx` | release 1.3 (lane / top) | state |
|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS | PASS | PASS / PASS | signed off |
| setup, every mode, with OCV | slack >= 0 | +94.4 ps | +54.5 ps | +93.8 / +33.7 ps | met |
| hold, every mode, SS, TT and FF | slack >= 0 | +5.9 ps | +15.2 ps | +10.1 / +15.2 ps | met |
| flat timing over top and lanes, `func` | slack >= 0 | | setup +44.2 ps, hold +6.1 ps | +27.7 / +11.1 ps | met |
| flat timing, `scan_capture` | slack >= 0 | | hold +20.5 ps SS, +6.1 ps FF | +35.0 / +11.1 ps | met |
| clock gate enables, every mode | slack >= 0 | | setup +73.0 ps, hold +62.6 ps | +69.4 / +68.1 ps | met |
| `scan_en` to every SE pin, `scan_capture` | slack >= 0 | | setup +2822.6 ps, hold +128.5 ps | +3298.6 / +62.8 ps | met |
| room of the lanes' capture clocks in their ranges | 2 ps | | 5.8 / 7.2 / 5.6 ps (SS / TT / FF) | 4.2 / 6.0 / 2.1 ps | met |
| scan capture simulation | every bit | 36,264 bits | 211,020 bits | 36,264 / 210,504 | met |
| core_clk skew over top and lanes | 100 ps | 14 ps | 66.8 ps | 20 / 43.0 ps | met |
| slew on the top's core tree (flow limit) | 58.5 ps | | 51.6 ps | 57.1 ps | met |
| core_clk insertion delay | 595 ps | 191 ps (mean) | 485.2 ps | 195 / 469.1 ps | met |
| rx_clk skew, each lane | 80 ps | | 8.6 ps | 10.3 ps | met |
| rx_clk insertion from the lane pin | 350 ps | | 213.9 to 214.9 ps | 215.8 to 217.6 ps | met |
| Gray-bus spread, worst of 8 buses | 250 ps | | 103.5 ps | 98.5 ps | met |
| SLVT share of cells | 32% | 0.2% | 1.0% (whole 0.5%) | 0.2 / 0.8% | met |
| static IR drop per rail | 0.5% lane, 2.5% top | 0.145% | 0.985% | 0.150 / 1.240% | met |
| power, workload at TT | top at most 60.0 mW (goal) | 2.436 mW | 43.417 mW (estimate) | 2.406 / 42.864 mW | met |
| selection to first word | 8 cycles | | 8 cycles | 8 cycles | met, no margin |
| occupancy update and next choice | 2 cycles | | 2 cycles | 2 cycles | met |
| core cycles per payload block | at most 12.0 | | 12.000 | 12.000 | met |
| data blocks in per core cycle | at least 1.98 | | 1.9868 | 1.9868 | met |
| die area (frozen outline) | 2,742 / 48,871 um2 | 2,741.5 um2 | 48,871 um2 | the same | met |
| placed cells, four lanes and top | about 102,000 (estimate) | 8,117 each | 28,781 (whole 61,249) | 8,180 / 28,075 | estimate corrected, see below |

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
the lane synthesizes to 6,090 cells against the estimated 21,000, the
top's own logic to 24,283 against 18,000, and the deepest deskew setting
(28) was chosen to come nearest. The specification gives the corrected
size by unit (section Planned size). No logic was added to reach a size.

## Current release

The current release is 1.4, commit `c13e8f0`. It mends two faults of release
1.3 in the RTL and lays both levels out again from it:

- A lane whose rx clock starts under a held reset no longer counts BIP
  errors that were never sent. The reset synchronizer's output now resets
  the receive path together with its register, so every receive flop takes
  its reset value on the first rx edge.
- A header pattern in client payloads can no longer capture the frame
  delineation after a loss of alignment. The payload of every frame
  (bytes 4 to 191) is scrambled on the link by x^43 + 1, and the header CRC
  carries the coset 0x5555 (*Interface of omx*, sections OSU frames and
  Payload scrambling). **The client mapper must send this format.**

IDLE_FILL of release 1.3 is part of the RTL, so make lays the top out from
`rtl/` and signs it off with `signoff/omx.toml`. Release 1.3's ECO stage
(`flow/idle_fill_eco.tcl` and `flow/idle_fill_settings.tcl`), its patches
in `eco/` and its sign-off configuration `signoff/omx_eco.toml` are kept
in the tree outside the build and CI; they run at commit `8574759`. The top's clock tree stage gives each lane's
`core_clk` pin a buffer of its own and keeps the SRAM gates of distant
macros off a shared feed, and the lanes' capture ranges moved with it
(run record, section Clock trees on the new netlist). Both levels give
SIGNOFF PASS in `func`, `scan_shift` and `scan_capture`, in the closing run
from a fresh clone and again under the release bars on the same build, and
every project report passes. [runs/releases.rst](runs/releases.rst) lists every release
with its commit, its changes and its main figures. Release 1.3 (commit
`310e377`) stays buildable from its commit.

## State

Closed are the specification and interface, the review table with the cases
of every review and those found later, the protocol models and the Python
reference model, the full RTL, the testbench (12 runs, both figures met,
coverage 99.5% of the top's lines and 100% of the lane's, mutant bars met
at both levels), constraints for the three modes at both levels, the flow
from RTL to GDS at both levels, the hand-off set, the integration notes,
the project's reports, the clock gates of release 1.2, the core tree and
scan order of release 1.2.1, IDLE_FILL of release 1.3, and release 1.4's
two mends with their tests and the review of their plan (rows V1 and V2).
No sign-off item is pending (`signoff/pending` is absent), and every target
is met. Open is one fault of the design, found by the review of the release
plan and shown by the testbench at other seeds than the sign-off's (row V2
of the review, *Interface of omx*, section Resets): at a power-up with a
lane's clock stopped and its handshake flops starting with the rx
acknowledge and the core-side request both at 1, the lane's core side
leaves its hold when the core reset ends, and DESKEW_ERR can count 2 while
the clock is stopped. It predates release 1.4 and is not mended in it. The verification is summarized in
[doc/verification.rst](doc/verification.rst), with every surviving mutant,
the scan-shift assertion behind the exceptions inside one clock, the tests
of each mend and the deliberate bugs that they catch
(`make bench-bugs`), and each project check seen to fail once.

Worse than release 1.3, within their limits: the lane's hold slack (+5.9
against +10.1 ps at FF) and the flat hold in `func` and capture at FF
(+6.1 against +11.1 ps), on lane paths that the new lane netlist repaired
to smaller margins; the top's core skew (66.8 against 43.0 ps at SS),
because the SRAM pins and the lane pins now stand on separate feeds and
buffers; the Gray-bus spread (103.5 against 98.5 ps) (run record, section
What is worse).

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
- The late-lane-clock tests rest on chosen seeds, since the simulator draws
  the flops' power-up values from the seed and the flop names. At the
  sign-off seeds they pass; at seeds that reach the open fault above they
  read DESKEW_ERR 2.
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
  which judges structure only, and the equivalence check accept it.
- The gate copies put the gating at the leaves, so the tree down to the
  register gates toggles in every cycle.
- The project's equivalence flow proves the lane's placed netlist only. The
  sign-off command's equivalence and RTL checks pass at both levels.
- The top's mutant sample holds two survivors and the lane's four, each
  explained in *Verification*.
- The lanes' groups that load at the gearbox's block rate, at just under
  half the rx cycles, are left ungated (specification, section Clock
  gates).

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the lane's flow through placement with its checks, the
equivalence proof of the placed lane against the RTL, the early sign-off of
both levels, the floorplan and scan check, the four-state reset check and
the latency harness.
`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the lane and on the top and then the project's own
layout reports (flat timing in the three modes, clock and capture clock
reports, Gray-bus spread, pin order, SLVT share, scan shift, scan capture,
the core tree census and the top's hold buffers by path), the four-state
check on the netlists and on the RTL, the latency harness, and `make
bench-bugs`, which applies each deliberate bug in `tests/bugs/` to a copy of
the RTL and testbench and requires the testbench to fail. `make
scan-chains` prints the top's chains. After a change that moves the main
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
