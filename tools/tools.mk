# Tool calls

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM) signoff; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; done
	@echo "tools: $$($(SYNTH) --version); $$($(PNR) --version 2>&1 | head -1); $$($(EQUIV) --version 2>&1 | head -1)"

# Synthesis runs tools/synth.tcl on the SYNTH_* variables of the environment.
# The constraints may source the sign-off helper, so its folder is readable.
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff

# Layout runs OpenROAD Tcl. Commands of the router's own are in the hooks.
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_HOOKS := $(CURDIR)/tools/hooks

# Pictures of a layout come from OpenROAD, without a display
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Streams and layout scripts run in KLayout, in batch
STREAM_RUN = klayout -zz -r

# Warnings of a constraint or query that matched nothing
PNR_UNMATCHED := \[WARNING STA-0(101|349|351|354|361|363|366|471)\]

# Equivalence of a layout netlist with the RTL, in two proofs
#   $(call equiv_run,FOLDER,TOP,RTL,LIBS,CLOCKS,HELD,REMOVED,STAGES)
# FOLDER (a real path) holds synth.v and placed.v, HELD is PORT:VALUE words.
# The RTL is proved against the synthesized netlist with the synthesis
# stages as hints, and that netlist against the placed one register by
# register. The checker refuses links and inputs in its working folder, so
# the inputs go one folder below it.
define equiv_run
	@rm -rf $(1)/in $(1)/*.yaml $(1)/*.json
	@mkdir -p $(1)/in
	@cp -r $(8) $(1)/in/stages
	@cp $(1)/synth.v $(1)/placed.v $(1)/in/
	@$(SYNTH) ref --top $(2) $(foreach lib,$(4),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/synth.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))]" \
	  "constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(6))))}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: rtl.json" > $(1)/rtl.yaml
	@echo "equivalence: RTL against the synthesized netlist"
	@cd $(1) && $(EQUIV) --config rtl.yaml > rtl.log 2>&1 || { tail -5 $(1)/rtl.log; exit 1; }
	@tail -1 $(1)/rtl.log
	@# The scan chains give each flop a reader at the next scan input, which the
	@# guard against pulses on clocks and resets takes for a hazard, so it is off.
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/synth.v']" \
	  "  - ['in/placed.v']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]" \
	  "registers: paired" \
	  "control_rule: off" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))]" \
	  "constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(6))))}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: layout.json" > $(1)/layout.yaml
	@echo "equivalence: synthesized against placed netlist"
	@cd $(1) && $(EQUIV) --config layout.yaml > layout.log 2>&1 || { tail -5 $(1)/layout.log; exit 1; }
	@tail -1 $(1)/layout.log
endef

EQUIV_WALL ?= 1500
comma := ,
space := $(empty) $(empty)
