# Tools of the flow. The Makefile speaks of synthesis, layout, equivalence
# and the simulator, and this file says which programs do it.

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck

SLOW_LIBS = $(foreach flavour,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
    AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib))

# $(call synthesize,TOP,FOLDER,SDC,WORDS)
synthesize = $(SYNTHESIS) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# $(call lay_out,LEVEL,STAGE[,LOG_SUFFIX])
lay_out = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(LAYOUT) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(3).log 2>&1 \
    || { tail -20 $(BUILD)/$(1)/logs/$(2)$(3).log; exit 1; }

# messages of a constraint that names nothing
UNMATCHED_CONSTRAINT = STA-0(349|35[0-9]|36[0-9]|471)

# Equivalence of a level's netlist after layout with its RTL. The checker
# wants real paths and its inputs one folder below its working folder. Scan
# is held off by scan_en, and the scan outputs are compared in neither.
# Where the reference holds an x (findings x, undriven, full_case), the
# netlist may take any value there.
# $(call prove,LEVEL,NETLIST,WORDS)
define prove
	rm -rf $(BUILD)/$(1)/equivalence
	mkdir -p $(BUILD)/$(1)/equivalence/in
	$(REFERENCE) --top $(1) -y rtl $(3) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(BUILD)/$(1)/equivalence/in/ref.found \
	    -o $(BUILD)/$(1)/equivalence/in/ref.v rtl/$(1).sv > $(BUILD)/$(1)/equivalence/ref.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/equivalence/ref.log; exit 1; }
	python3 tools/drop_port.py $(2) scan_out $(BUILD)/$(1)/equivalence/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equivalence/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(BUILD)/$(1)/equivalence/in/ref.found && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIVALENCE_CLOCKS_$(1))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	} > $(BUILD)/$(1)/equivalence/job.yaml
	cd $$(realpath $(BUILD)/$(1)/equivalence) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -30 equivalence.log; echo "equivalence of $(1): not proved"; exit 1; }
	tail -3 $(BUILD)/$(1)/equivalence/equivalence.log
endef

EQUIVALENCE_CLOCKS_omx_lane = 'rx_clk', 'core_clk', 'scan_clk'
EQUIVALENCE_CLOCKS_omx = 'core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'scan_clk'

space := $(subst ,, )
comma := ,
