BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
export PLATFORM_DIR THREADS

include tools/flow.mk

LANE = $(BUILD)/omx_lane
TOP = $(BUILD)/omx
STAMP = $(PYTHON) scripts/stamp.py

LANE_RTL = $(addprefix rtl/,omx_lane.sv omx_lane_rx.sv omx_gearbox.sv omx_block_lock.sv \
    omx_marker_lock.sv omx_descrambler.sv omx_elastic_buffer.sv omx_reset_handshake.sv \
    omx_deskew_fifo.sv omx_sync.sv omx_reset_sync.sv omx_clock_mux.sv omx_clock_gate.sv)
TOP_RTL = $(filter-out $(LANE_RTL),$(wildcard rtl/*.sv)) rtl/omx_lane.sv $(LANE_RTL)
LANE_SDC = constraints/omx_lane_func.sdc constraints/omx_lane_scan_shift.sdc \
    constraints/omx_lane_crossings.sdc constraints/omx_ports.sdc constraints/omx_derate.sdc
TOP_SDC = constraints/omx_func.sdc constraints/omx_scan_shift.sdc constraints/omx_ports.sdc \
    constraints/omx_derate.sdc constraints/omx_macro_derate.sdc
LANE_CAPTURE_SDC = constraints/omx_lane_scan_capture.sdc constraints/omx_capture_budget.tcl
TOP_CAPTURE_SDC = constraints/omx_scan_capture.sdc constraints/omx_capture_budget.tcl
FLOW_COMMON = flow/common.tcl tools/flow.mk

LANE_VIEWS = $(LANE)/views/omx_lane_est.lef $(addprefix $(LANE)/views/omx_lane_est_,ss.lib tt.lib ff.lib)
LANE_ROUTED_VIEWS = $(LANE)/views/omx_lane.lef $(addprefix $(LANE)/views/omx_lane_,ss.lib tt.lib ff.lib) \
    $(addprefix $(LANE)/views/omx_lane_capture_,ss.insertion tt.insertion ff.insertion)
export LANE_VIEWS_DIR = $(LANE)/views
export LANE_VIEW = omx_lane

.PHONY: all synth floorplan place views pictures ci ci-flow ci-bench check-floorplan check-floorplan-top \
    equivalence signoff model clean FORCE
.PHONY: route gds route-lane route-top
.PHONY: ci-seeds ci-bench-top ci-bench-lane checks xcheck xcheck-netlist latency layout-reports flat-timing clock-report slvt-share scan-shift scan-capture synth-lane floorplan-lane place-lane synth-top floorplan-top place-top
.PHONY: handoff pin-order gray-report tree-report scan-chains bench-bugs bench-seeds
.DELETE_ON_ERROR:

all: place

synth: synth-lane synth-top
floorplan: floorplan-lane floorplan-top
place: place-lane place-top
route: route-lane route-top
gds: $(LANE)/omx_lane.gds $(TOP)/omx.gds

synth-lane: $(LANE)/synth/omx_lane.v
floorplan-lane: $(LANE)/2_power_grid.odb
place-lane: $(LANE)/6_place.odb
synth-top: $(TOP)/synth/omx.v
floorplan-top: $(TOP)/2_power_grid.odb
place-top: $(TOP)/6_place.odb
route-lane: $(LANE)/11_final.odb
route-top: $(TOP)/11_final.odb
views: $(LANE_VIEWS) $(LANE_ROUTED_VIEWS)

# synthesis
$(LANE)/synth.key: FORCE
	@$(STAMP) $@ $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/flow.mk
$(LANE)/synth/omx_lane.v: $(LANE)/synth.key
	mkdir -p $(LANE)/synth $(LANE)/logs
	$(call synthesize,omx_lane,$(LANE)/synth,constraints/omx_lane_func.sdc)

# The top reads the lane as a hardened block, by the views of its placement.
$(TOP)/synth.key: FORCE | $(LANE_VIEWS)
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk $(LANE_VIEWS)
$(TOP)/synth/omx.v: $(TOP)/synth.key
	mkdir -p $(TOP)/synth $(TOP)/logs
	$(call synthesize,omx,$(TOP)/synth,constraints/omx_func.sdc,box=omx_lane lib=$(LANE)/views/omx_lane_est_ss.lib)

# Layout stages, each from the database of the one before. A stage's key
# holds the content of its inputs, so a stage is redone only when they change.
# $(call stage,LEVEL,NUMBER_NAME,SCRIPT,INPUT,EXTRA)
define stage
$(BUILD)/$(1)/$(2).key: FORCE | $(4) $(5)
	@$$(STAMP) $$@ $(4) flow/$(3).tcl flow/$(1)_settings.tcl $(FLOW_COMMON) $(5)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	mkdir -p $(BUILD)/$(1)/logs
	$$(call lay_out,$(1),$(3))
endef

TOP_FLOORPLAN = flow/omx_outline.tcl flow/omx_macros.tcl $(LANE_ROUTED_VIEWS)

$(eval $(call stage,omx_lane,1_floorplan,floorplan,$(LANE)/synth/omx_lane.v,flow/omx_lane.pins $(LANE_SDC)))
$(eval $(call stage,omx_lane,2_power_grid,pdn,$(LANE)/1_floorplan.odb))
$(eval $(call stage,omx_lane,3_scan_swap,scan_swap,$(LANE)/2_power_grid.odb))
$(eval $(call stage,omx_lane,4_global_place,global_place,$(LANE)/3_scan_swap.odb))
$(eval $(call stage,omx_lane,5_scan_stitch,scan_stitch,$(LANE)/4_global_place.odb))
$(eval $(call stage,omx_lane,6_place,detail_place,$(LANE)/5_scan_stitch.odb))
$(eval $(call stage,omx,1_floorplan,floorplan,$(TOP)/synth/omx.v,flow/omx.pins $(TOP_SDC) $(TOP_FLOORPLAN)))
$(eval $(call stage,omx,2_power_grid,pdn,$(TOP)/1_floorplan.odb,flow/omx_grid.tcl $(LANE_ROUTED_VIEWS)))
$(eval $(call stage,omx,3_scan_swap,scan_swap,$(TOP)/2_power_grid.odb,$(LANE_ROUTED_VIEWS)))
$(eval $(call stage,omx,4_global_place,global_place,$(TOP)/3_scan_swap.odb,$(LANE_ROUTED_VIEWS)))
$(eval $(call stage,omx,5_scan_stitch,scan_stitch,$(TOP)/4_global_place.odb,$(LANE_ROUTED_VIEWS)))
$(eval $(call stage,omx,6_place,detail_place,$(TOP)/5_scan_stitch.odb,$(LANE_ROUTED_VIEWS)))

# Clock trees, routing, the ECO round and fill. From the tree on, every
# mode is timed at the slow and the fast corner.
$(eval $(call stage,omx_lane,7_clock_tree,clock_tree,$(LANE)/6_place.odb,$(LANE_SDC) $(LANE_CAPTURE_SDC) flow/capture_pads.tcl))
$(eval $(call stage,omx_lane,8_global_route,global_route,$(LANE)/7_clock_tree.odb,$(LANE_SDC) $(LANE_CAPTURE_SDC)))
$(eval $(call stage,omx_lane,9_route,detail_route,$(LANE)/8_global_route.odb,$(LANE_SDC) $(LANE_CAPTURE_SDC)))
$(eval $(call stage,omx_lane,10_eco,eco,$(LANE)/9_route.odb,$(LANE_SDC) $(LANE_CAPTURE_SDC) \
    constraints/omx_scan_enable_budget.tcl))
$(eval $(call stage,omx_lane,11_final,finish,$(LANE)/10_eco.odb,$(LANE_SDC) $(LANE_CAPTURE_SDC)))
$(eval $(call stage,omx,7_clock_tree,clock_tree,$(TOP)/6_place.odb,$(TOP_SDC) $(TOP_CAPTURE_SDC) $(LANE_ROUTED_VIEWS) \
    flow/scan_clock_branch.tcl))
$(eval $(call stage,omx,8_global_route,global_route,$(TOP)/7_clock_tree.odb,$(TOP_SDC) $(TOP_CAPTURE_SDC) $(LANE_ROUTED_VIEWS) \
    flow/scan_clock_branch.tcl))
$(eval $(call stage,omx,9_route,detail_route,$(TOP)/8_global_route.odb,$(TOP_SDC) $(TOP_CAPTURE_SDC) $(LANE_ROUTED_VIEWS)))
$(eval $(call stage,omx,10_eco,eco,$(TOP)/9_route.odb,$(TOP_SDC) $(TOP_CAPTURE_SDC) $(LANE_ROUTED_VIEWS) \
    flow/scan_clock_branch.tcl constraints/omx_scan_enable_budget.tcl))
$(eval $(call stage,omx,11_final,finish,$(TOP)/10_eco.odb,$(TOP_SDC) $(TOP_CAPTURE_SDC) $(LANE_ROUTED_VIEWS)))

# the project's reports read the final top and its RTL
FINAL_TOP = $(TOP)
FINAL_RTL = rtl
FINAL_NAME = $(notdir $(FINAL_TOP))
FINAL_LAYOUT = LEVEL=omx LEVEL_DIR=$(FINAL_TOP) $(LAYOUT)

# the top's chains, from its scan stitch
$(TOP)/reports/scan_chains.txt: $(TOP)/5_scan_stitch.odb
scan-chains: $(FINAL_TOP)/reports/scan_chains.txt
	@grep -E "^# |^[0-9]+ scan_in" $<

# the lane's abstract and timing view from its placement, estimates for the top
$(LANE)/views.key: FORCE | $(LANE)/6_place.odb
	@$(STAMP) $@ $(LANE)/6_place.odb flow/views.tcl $(FLOW_COMMON) $(LANE_SDC)
$(LANE_VIEWS) &: $(LANE)/views.key
	mkdir -p $(LANE)/views
	for corner in SS TT FF; do CORNER=$$corner $(call lay_out,omx_lane,views,_$$corner) || exit 1; done

# The lane's abstract and timing views from its routed layout, which the
# top is placed and routed with. No register of the top is on a line
# clock, so the views given to the top count rx_clk from the mean arrival
# at the lane's registers, where the port budgets count from; the views
# named _pin_ count it from the pin. The test modes' arcs of the lane's
# scan_clk pin then join the functional view, so that the top's shift and
# capture modes time its paths into the lane's rx-domain registers.
$(LANE)/views_routed.key: FORCE | $(LANE)/11_final.odb
	@$(STAMP) $@ $(LANE)/11_final.odb $(LANE)/omx_lane.spef flow/views_routed.tcl $(FLOW_COMMON) $(LANE_SDC) \
	    $(LANE_CAPTURE_SDC) scripts/shift_clock_view.py scripts/merge_mode_view.py
$(LANE_ROUTED_VIEWS) &: $(LANE)/views_routed.key
	mkdir -p $(LANE)/views
	for corner in ss tt ff; do \
	    CORNER=$$(echo $$corner | tr a-z A-Z) $(call lay_out,omx_lane,views_routed,_$$corner) || exit 1; \
	    MODE=scan_shift CORNER=$$(echo $$corner | tr a-z A-Z) \
	        $(call lay_out,omx_lane,views_routed,_shift_$$corner) || exit 1; \
	    MODE=scan_capture CORNER=$$(echo $$corner | tr a-z A-Z) \
	        $(call lay_out,omx_lane,views_routed,_capture_$$corner) || exit 1; \
	    $(PYTHON) scripts/shift_clock_view.py $(LANE)/views/omx_lane_pin_$$corner.lib rx_clk \
	        $(LANE)/views/omx_lane_pin_$$corner.rx_clk $(LANE)/views/omx_lane_func_$$corner.lib || exit 1; \
	    $(PYTHON) scripts/merge_mode_view.py $(LANE)/views/omx_lane_func_$$corner.lib scan_clk \
	        $(LANE)/views/omx_lane_$$corner.lib $(LANE)/views/omx_lane_shift_pin_$$corner.lib \
	        $(LANE)/views/omx_lane_capture_pin_$$corner.lib || exit 1; \
	done

# GDS of each level: the cells' layouts, and the lane's in the top. The
# SRAM models have no layout and stay empty.
KIT_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAM_LEF = $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
$(LANE)/omx_lane.gds: $(LANE)/11_final.odb scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $@ $(LANE)/11_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEF) --gds $(KIT_GDS) > $(LANE)/logs/gds.log 2>&1 || { tail -5 $(LANE)/logs/gds.log; exit 1; }
$(TOP)/omx.gds: $(TOP)/11_final.odb $(LANE)/omx_lane.gds scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $@ $(TOP)/11_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEF) $(SRAM_LEF) $(LANE)/views/omx_lane.lef --gds $(LANE)/omx_lane.gds $(KIT_GDS) \
	    --empty '^fake' > $(TOP)/logs/gds.log 2>&1 || { tail -5 $(TOP)/logs/gds.log; exit 1; }

# constraints, supplies and macros of the placed lane
$(BUILD)/%/checks.pass: $(BUILD)/%/5_scan_stitch.odb flow/checks.tcl
	$(call lay_out,$*,checks)
	! grep -E "$(UNMATCHED_CONSTRAINT)" $(BUILD)/$*/logs/checks.log
	touch $@

pictures: $(LANE)/images/placement.png $(TOP)/images/placement.png $(LANE)/images/final.png $(TOP)/images/final.png \
    $(TOP)/images/congestion.png
$(TOP)/images/congestion.png: $(TOP)/8_global_route.odb scripts/congestion_map.py
	mkdir -p $(TOP)/images
	$(PYTHON) scripts/congestion_map.py $(TOP)/8_global_route.def $(TOP)/reports/route.guide \
	    $(TOP)/reports/congestion_repaired.rpt $@ --lef $(LANE)/views/omx_lane.lef $(SRAM_LEF)
$(BUILD)/%/images/placement.png: $(BUILD)/%/6_place.odb flow/picture.tcl
	mkdir -p $(@D)
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* LAYOUT=$(BUILD)/$*/6_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
$(BUILD)/%/images/final.png: $(BUILD)/%/11_final.odb flow/picture.tcl
	mkdir -p $(@D)
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* LAYOUT=$(BUILD)/$*/11_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$*/logs/picture_final.log 2>&1

# floorplan and scan targets
check-floorplan: $(LANE)/6_place.odb
	$(PYTHON) scripts/check_floorplan.py omx_lane $(LANE)
check-floorplan-top: $(TOP)/6_place.odb
	$(PYTHON) scripts/check_floorplan.py omx $(TOP)

equivalence: $(LANE)/equivalence.pass
$(LANE)/equivalence.pass: $(LANE)/6_place.odb
	$(call prove,omx_lane,$(LANE)/6_place.v)
	touch $@

# continuous integration
SIGNOFF_LANE ?= signoff/omx_lane.toml
SIGNOFF_TOP ?= signoff/omx.toml

ci: ci-bench ci-flow checks ci-seeds

# the two levels' function checks run side by side under make -j
ci-bench: ci-bench-top ci-bench-lane
ci-bench-top:
	signoff run $(SIGNOFF_TOP) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j 5 --out $(BUILD)/signoff/ci_omx
ci-bench-lane:
	signoff run $(SIGNOFF_LANE) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j 5 --out $(BUILD)/signoff/ci_omx_lane

# Each deliberate bug in tests/bugs/, applied to a copy of rtl/ and
# tb/, must fail the testbench.
BENCH_BUGS = $(wildcard tests/bugs/*.patch)
bench-bugs:
	@status=0; for patch in $(BENCH_BUGS); do \
	    name=$$(basename $$patch .patch); copy=$(BUILD)/bugs/$$name/src; \
	    rm -rf $$copy; mkdir -p $$copy; cp --parents rtl/*.sv tb/*.sv $$copy/; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$copy < $$patch || exit 1; \
	    $(PYTHON) scripts/copy_design.py design.json $$copy $$copy/design.json || exit 1; \
	    log=$(BUILD)/bugs/$$name.log; \
	    signoff run $(SIGNOFF_TOP) -D build=$(BUILD)/bugs/$$name -D design=$$copy/design.json --only design,bench -j 4 \
	        --out $(BUILD)/signoff/bug_$$name > $$log 2>&1; \
	    if grep -q "^PASS  design" $$log && grep -q "^FAIL  bench" $$log; then \
	        echo "bug $$name: caught, $$(grep -c "run/test=.*BENCH FAIL\|run/test=.*ERROR" $$log) failing lines"; \
	    else \
	        echo "bug $$name: NOT caught, see $$log"; status=1; \
	    fi; \
	done; exit $$status

ci-seeds:
	$(MAKE) bench-seeds SEED_GROUPS="reset_core:1,6,11,16,30 reset_lane:11,25"

# The runs that start a lane clock late under its held reset, at simulator
# seeds 1 to 32, at most twelve runs to a bench and the benches side by side.
# The power-up state of every flop follows the seed. A group is a run and a
# range or a comma list of seeds; CI takes the seeds at which release 1.4
# failed.
SEED_GROUPS ?= reset_core:1-12 reset_core:13-24 reset_core:25-32 reset_lane:1-12 reset_lane:13-24 reset_lane:25-32
bench-seeds:
	@rm -rf $(BUILD)/seeds; mkdir -p $(BUILD)/seeds; \
	for group in $(SEED_GROUPS); do \
	    test=$${group%%:*}; seeds=$${group#*:}; name=$${test}_$$(echo $$seeds | tr , _); \
	    case $$seeds in *-*) seeds=$$(seq $${seeds%-*} $${seeds#*-});; *) seeds=$$(echo $$seeds | tr , ' ');; esac; \
	    runs=$$(for seed in $$seeds; do echo $$test:$$seed; done); \
	    $(PYTHON) scripts/seed_design.py design.json $(BUILD)/seeds/$$name.json $$runs || exit 1; \
	    log=$(BUILD)/seeds/$$name.log; \
	    ( signoff run $(SIGNOFF_TOP) -D build=$(BUILD)/seeds/$$name -D design=$(BUILD)/seeds/$$name.json \
	          --only design,bench -j 2 -v --out $(BUILD)/signoff/seeds_$$name > $$log 2>&1; \
	      if grep -q "^PASS  design" $$log && grep -q "^PASS  bench" $$log; then \
	          echo "seeds $$group: pass, $$(grep -c '^ *pass run/test=' $$log) runs"; \
	      else \
	          echo "seeds $$group: FAIL, see $$log"; grep "run/test=.*\(BENCH FAIL\|ERROR\)" $$log; \
	      fi > $(BUILD)/seeds/$$name.result ) & \
	done; wait; \
	cat $(BUILD)/seeds/*.result; \
	test $$(ls $(BUILD)/seeds/*.result | wc -l) -eq $$(echo $(SEED_GROUPS) | wc -w) && ! grep -q FAIL $(BUILD)/seeds/*.result

# four-state reset check, latency and eligibility loop, on the signed top's RTL
checks: xcheck latency
xcheck:
	tools/sim_checks.sh xcheck $(BUILD)/checks/xcheck $(FINAL_RTL)
xcheck-netlist: $(LANE)/11_final.odb $(FINAL_TOP)/11_final.odb
	tools/sim_checks.sh xcheck-netlist $(BUILD)/checks/xcheck_netlist $(FINAL_TOP)/11_final.v $(LANE)/11_final.v
latency:
	tools/sim_checks.sh latency $(BUILD)/checks/latency $(FINAL_RTL)

ci-flow: $(LANE)/checks.pass $(LANE)/equivalence.pass $(LANE)/6_place.odb $(LANE_VIEWS) $(TOP)/synth/omx.v
	$(PYTHON) scripts/check_floorplan.py omx_lane $(LANE)
	signoff run $(SIGNOFF_LANE) -D build=$(BUILD) --early $(LANE)/6_place.def
	signoff run $(SIGNOFF_TOP) -D build=$(BUILD) --early $(TOP)/synth/omx.v

# The lane is signed off first, since the top's sign-off reads its report.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures; --release applies the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_FINAL = signoff/$(FINAL_NAME).toml
signoff: $(LANE)/omx_lane.gds $(TOP)/omx.gds
	signoff run $(SIGNOFF_LANE) -D build=$(BUILD) -j 8 --out $(BUILD)/signoff/omx_lane $(SIGNOFF_FLAGS)
	signoff run $(SIGNOFF_FINAL) -D build=$(BUILD) -j 8 --out $(BUILD)/signoff/$(FINAL_NAME) $(SIGNOFF_FLAGS)
	$(MAKE) -k layout-reports tree-report xcheck-netlist checks bench-bugs bench-seeds

# the project's own checks on the final layouts of the lane and the signed top
FINAL_LAYOUTS = $(LANE)/11_final.odb $(FINAL_TOP)/11_final.odb

layout-reports: flat-timing clock-report gray-report pin-order slvt-share scan-shift scan-capture

flat-timing: $(FINAL_LAYOUTS)
	@status=0; for mode in func scan_shift scan_capture; do for corner in SS TT FF; do \
	    log=$(FINAL_TOP)/logs/report_flat_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner $(FINAL_LAYOUT) flow/report_flat.tcl > $$log 2>&1 \
	        || status=1; \
	    grep -E "^(flat|Error)" $$log; \
	done; done; exit $$status

clock-report: $(FINAL_LAYOUTS)
	@status=0; for corner in SS TT FF; do \
	    log=$(FINAL_TOP)/logs/report_clocks_$$corner.log; \
	    CORNER=$$corner $(FINAL_LAYOUT) flow/report_clocks.tcl > $$log 2>&1 \
	        || status=1; \
	    grep -E "^clock |^Error" $$log; \
	    log=$(FINAL_TOP)/logs/report_capture_clocks_$$corner.log; \
	    CORNER=$$corner $(FINAL_LAYOUT) flow/report_capture_clocks.tcl > $$log 2>&1 \
	        || status=1; \
	    grep -E "^capture |^Error" $$log; \
	done; exit $$status

# the core tree leaf by leaf, and the top's hold buffers by the paths they
# sit on, with their power from the sign-off run
tree-report: $(FINAL_LAYOUTS)
	@for corner in SS TT FF; do \
	    log=$(FINAL_TOP)/logs/tree_census_$$corner.log; \
	    CORNER=$$corner BUILD_LABEL=$(BUILD) $(FINAL_LAYOUT) flow/report_tree_census.tcl > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	    grep -E "^tree census" $$log; \
	done
	$(PYTHON) scripts/hold_buffer_classes.py --build $(FINAL_TOP) --platform $(PLATFORM_DIR) --label $(BUILD) \
	    --out $(FINAL_TOP)/reports/hold_buffers.txt

# Gray-bus spread at the first synchronizer stage, both corners in one report
GRAY_REPORT = $(FINAL_TOP)/reports/gray_spread.txt
gray-report: $(GRAY_REPORT)
	@cat $(GRAY_REPORT)
$(GRAY_REPORT): $(FINAL_LAYOUTS) flow/report_gray.tcl flow/report_load.tcl $(TOP_SDC) constraints/omx_lane_crossings.sdc
	@rm -f $(FINAL_TOP)/reports/gray_spread_SS.txt $(FINAL_TOP)/reports/gray_spread_FF.txt
	@status=0; for corner in SS FF; do \
	    log=$(FINAL_TOP)/logs/report_gray_$$corner.log; \
	    CORNER=$$corner $(FINAL_LAYOUT) flow/report_gray.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(gray .*FAIL|gray report|Error)" $$log; \
	done; \
	cat $(FINAL_TOP)/reports/gray_spread_SS.txt > $@ && grep -v "^#" $(FINAL_TOP)/reports/gray_spread_FF.txt >> $@ || status=1; \
	exit $$status

# placed pins of both levels against their pin order files
PIN_TABLES = $(LANE)/reports/pin_order.txt $(FINAL_TOP)/reports/pin_order.txt
pin-order: $(PIN_TABLES)
$(BUILD)/%/reports/pin_order.txt: $(BUILD)/%/11_final.odb flow/%.pins scripts/pin_order.py scripts/check_floorplan.py
	$(PYTHON) scripts/pin_order.py $(BUILD)/$*/11_final.def flow/$*.pins $@
slvt-share: $(FINAL_LAYOUTS)
	$(PYTHON) scripts/slvt_share.py $(BUILD) --top $(FINAL_TOP)

scan-shift: $(FINAL_LAYOUTS) $(FINAL_TOP)/reports/scan_chains.txt
	@status=0; \
	tools/scan_shift.sh omx_lane $(BUILD) $(BUILD)/checks/scan_omx_lane || status=1; \
	tools/scan_shift.sh --top $(FINAL_TOP) omx $(BUILD) $(BUILD)/checks/scan_$(FINAL_NAME) || status=1; \
	exit $$status

# one capture edge between a random load and the unload, against the RTL
scan-capture: $(FINAL_LAYOUTS) $(FINAL_TOP)/reports/scan_chains.txt
	@status=0; \
	tools/scan_capture.sh omx_lane $(BUILD) $(BUILD)/checks/capture_omx_lane || status=1; \
	tools/scan_capture.sh --top $(FINAL_TOP) --rtl $(FINAL_RTL) omx $(BUILD) $(BUILD)/checks/capture_$(FINAL_NAME) \
	    || status=1; \
	exit $$status

# Hand-off set of the lane and the signed top from their final layouts:
# GDS, netlist, SPEF at each sign-off corner, abstracts and timing views,
# constraints of each mode, pin order and the Gray-bus spread, with a
# manifest that names each file's database.
TOP_ROUTED_VIEWS = $(FINAL_TOP)/views/omx.lef $(addprefix $(FINAL_TOP)/views/omx_,ss.lib tt.lib ff.lib)
LANE_HANDOFF_SDC = $(addprefix $(LANE)/handoff/omx_lane_,func.sdc scan_shift.sdc \
    scan_capture_ss.sdc scan_capture_tt.sdc scan_capture_ff.sdc)
TOP_HANDOFF_SDC = $(addprefix $(FINAL_TOP)/handoff/omx_,func.sdc scan_shift.sdc scan_capture.sdc)

handoff: $(LANE)/omx_lane.gds $(FINAL_TOP)/omx.gds $(LANE_ROUTED_VIEWS) $(TOP_ROUTED_VIEWS) \
    $(LANE_HANDOFF_SDC) $(TOP_HANDOFF_SDC) $(PIN_TABLES) $(GRAY_REPORT) scripts/handoff.py
	$(PYTHON) scripts/handoff.py $(BUILD) $(BUILD)/handoff --top $(FINAL_TOP)

# $(call lay_out_final,STAGE,LOG_SUFFIX): a script on the signed top's final layout
lay_out_final = $(FINAL_LAYOUT) flow/$(1).tcl > $(FINAL_TOP)/logs/$(1)$(2).log 2>&1 \
    || { tail -20 $(FINAL_TOP)/logs/$(1)$(2).log; exit 1; }

# the top's abstract and timing views for the chip, one corner a session
$(FINAL_TOP)/handoff_views.key: FORCE | $(FINAL_TOP)/11_final.odb
	@$(STAMP) $@ $(FINAL_TOP)/11_final.odb $(FINAL_TOP)/omx.spef flow/handoff_views.tcl $(FLOW_COMMON) $(TOP_SDC) \
	    $(TOP_CAPTURE_SDC) $(LANE_ROUTED_VIEWS)
$(TOP_ROUTED_VIEWS) &: $(FINAL_TOP)/handoff_views.key
	mkdir -p $(FINAL_TOP)/views $(FINAL_TOP)/logs
	for corner in SS TT FF; do CORNER=$$corner $(call lay_out_final,handoff_views,_$$corner) || exit 1; done

# constraints of each mode with their sourced files and reference pins resolved
$(LANE)/handoff_sdc.key: FORCE | $(LANE)/11_final.odb
	@$(STAMP) $@ $(LANE)/11_final.odb $(LANE)/omx_lane.spef flow/handoff_sdc.tcl $(FLOW_COMMON) $(LANE_SDC) \
	    $(LANE_CAPTURE_SDC)
$(LANE_HANDOFF_SDC) &: $(LANE)/handoff_sdc.key
	for mode in func scan_shift; do MODE=$$mode $(call lay_out,omx_lane,handoff_sdc,_$$mode) || exit 1; done
	for role in slow typical fast; do \
	    MODE=scan_capture SIGNOFF_ROLE=$$role $(call lay_out,omx_lane,handoff_sdc,_capture_$$role) || exit 1; \
	done
$(FINAL_TOP)/handoff_sdc.key: FORCE | $(FINAL_TOP)/11_final.odb
	@$(STAMP) $@ $(FINAL_TOP)/11_final.odb $(FINAL_TOP)/omx.spef flow/handoff_sdc.tcl $(FLOW_COMMON) $(TOP_SDC) \
	    $(TOP_CAPTURE_SDC) $(LANE_ROUTED_VIEWS)
$(TOP_HANDOFF_SDC) &: $(FINAL_TOP)/handoff_sdc.key
	mkdir -p $(FINAL_TOP)/logs
	for mode in func scan_shift scan_capture; do MODE=$$mode $(call lay_out_final,handoff_sdc,_$$mode) || exit 1; done

model:
	$(MAKE) -C model

clean:
	rm -rf $(LANE) $(TOP)

FORCE:
