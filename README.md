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

![routed top level](runs/images/omx_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the run `runs/third_route.rst`: `make signoff` of commit
`eab62f7` for the lane and `ea44931` for the top (the same lane), the
project's layout reports on those layouts, the testbench, and the latency
harness at commit `ea44931`. Figures that rest on the SRAM macros' typical-only
views are estimates.

| target | limit | `omx_lane` | `omx` | state |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS | FAIL (record of power only) | lane signed off, top not |
| setup, both modes, SS with OCV | slack >= 0 | +92.2 ps | +50.0 ps | met |
| hold, both modes, SS, TT and FF | slack >= 0 | +8.1 ps | +8.4 ps (flat: scan_shift -4.0 ps) | met per level, flat shift open |
| core_clk skew over top and lanes | 100 ps | 20 ps | 49.6 ps | met |
| core_clk insertion delay | 595 ps | 216 ps | 478.6 ps | met |
| rx_clk skew, each lane | 80 ps | 9 ps | 9.0 ps | met |
| rx_clk insertion from the lane pin | 350 ps | 236 ps | 230 to 236 ps | met |
| Gray-bus spread, worst of 8 buses | 250 ps | 100 ps | 100.3 ps | met |
| SLVT share of cells | 32% | 0.3% | 3.4% (whole 1.9%) | met |
| static IR drop per rail | 0.5% lane, 2.5% top | 0.17% | 1.87% | met |
| selection to first word | 8 cycles | | 8 cycles | met, no margin |
| occupancy update and next choice | 2 cycles | | 2 cycles | met |
| core cycles per payload block | at most 12.0 | | 12.000 | met |
| data blocks in per core cycle | at least 1.98 | | 1.9868 | met |
| placed cells, four lanes and top | about 102,000 | 7,261 each | 30,275 (whole 59,319) | about half, see below |

The skew, insertion, Gray and latency figures come from the project's own
reports (`make layout-reports`, `make latency`), since the sign-off command
counts clock skew only over a level's own registers. The planned size was
an estimate: the lane synthesizes to about 6,100 cells against the estimated
21,000, and the deepest deskew setting (28) was chosen to come nearest. No
logic was added to reach a size.

## State

The design is **not signed off**. The lane `omx_lane` gave SIGNOFF PASS
before the handshake change below. The top `omx` passed 29 of the sign-off
command's checks in its last whole run and failed one, the record of its
power figure, which moved with the new power grid and has since been
recorded again by a power-only run; a whole run has not been repeated.
`signoff/pending` lists every open item with its figure:

- the record of the top's power figure, until a whole run confirms it;
- a whole sign-off run of the lane since the handshake change, which has
  been rebuilt through routing and passes the function checks; the lane's
  figures above are of the RTL before that change;
- flat timing over top and lanes: scan_shift hold -4.0 ps at SS, -4.6 ps at
  FF, from an input through a lane pin to its input register;
- a proof or testbench assertion for the lane's scan_shift false-hold
  exceptions inside scan_clk;
- the planned size: 59,319 placed cells against about 102,000 (the lane is
  about 6,100 cells against an estimate of 21,000; nothing was added).

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the review table with the cases of
both reviews and two found later (by the link model and the four-state
check), the protocol models and the Python reference model, the full RTL,
the testbench (12 runs, both figures met, coverage 99.1% of lines, mutant
bars met at both levels), constraints for both modes and levels, the flow
from RTL to GDS at both levels with an ECO stage, the lane's hand-off views,
and the project's reports. The RTL is frozen at commit `f15a80a`; the
outline is in the specification, section RTL freeze. One change followed,
for the four-state reset check: the elastic buffer's handshake holds its
acknowledge low in reset, and the check now passes on the RTL and on the
final netlists (`runs/handshake_reset.rst`). The verification is summarized
in [doc/verification.rst](doc/verification.rst), with every surviving mutant
and its reason.

Known weaknesses: the selection-to-first-word latency is exactly 8 cycles
(no margin); between 31 and 32 blocks of lane skew the deskew outcome
depends on clock phase (30 blocks are covered, 33 always give a deskew
error); the SRAM figures rest on typical-only views and are estimates; the
sign-off command adds the limits' SRAM power to each macro's Liberty power,
so the top's IR was closed at about twice the stated SRAM power.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the lane's flow through placement with its checks, the
equivalence proof of the placed lane against the RTL, the early sign-off of
both levels, the floorplan and scan check, the four-state reset check and the
latency harness. `make signoff` rebuilds both levels from a clean checkout to
GDS, runs the sign-off command on each and then the project's own layout
reports (flat timing, clock report, Gray-bus spread, SLVT share, scan shift,
four-state check on the netlists). `make model` runs the protocol models
(needs the Debian package rumur). Results go to `build/`.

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
