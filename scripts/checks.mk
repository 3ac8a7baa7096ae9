# Own checks: scan shift, reset from X, Vt census and flat timing

include tools/checks.mk

.PHONY: checks checks-bad scan-shift scan-shift-bad xcheck xcheck-bad vt-census vt-census-bad \
  flat-timing flat-timing-bad

checks: scan-shift xcheck vt-census flat-timing
checks-bad: scan-shift-bad xcheck-bad vt-census-bad flat-timing-bad clock-gate-check-bad

# Netlists and layouts under check
# The final ones by default. CHECK_STAGE=place takes the placed netlists,
# which have stitched chains but no GDS yet.
CHECK_STAGE ?= final
ifeq ($(filter place final,$(CHECK_STAGE)),)
$(error CHECK_STAGE is place or final, not '$(CHECK_STAGE)')
endif
CHECK_LEVELS := tcpnorm_slice tcpnorm
CHECK_OUT := build/checks
check_netlist = build/$(1)/$(if $(filter place,$(CHECK_STAGE)),5_place.v,final.v)
check_gds = $(if $(filter final,$(CHECK_STAGE)),build/$(1)/final.gds)
CHECK_MODEL := macros/fakeregfile_128x64.sv
CHECK_PYTHON := python3 -u
CENSUS_PYTHON := $(or $(PYTHON_EXE),python3) -u

# Cell models for simulation
# The kit has Verilog for its RVT cells only. Each other flavour gets a copy
# with the module names changed, because the function is the same.
CHECK_CELLS := $(CHECK_OUT)/cells
$(CHECK_CELLS)/made: $(KIT_STAMP)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for vt in $(KIT_VTS); do \
	  for file in $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $(KIT)/verilog/stdcell/empty.v; do \
	    name=$$(basename $$file .v | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$${vt}/" $$file > $(@D)/$${name}_$${vt}.v; \
	  done; \
	done
	@echo "cells: models of $(KIT_VTS) in $(@D)"
	@touch $@

# Scan shift
# Every chain shifts on its own clock at the shift period of 10 ns, with the
# resets held inactive.
SCAN_SHIFT = $(CHECK_PYTHON) scripts/scan_shift.py --cells $(CHECK_CELLS) --simulator '$(CHECK_SIM)' \
  --period 10 --hold scan_en=1 --hold test_mode=1 --hold rst_core_n=1 --hold rst_ring_n=1

.PHONY: scan-shift-tcpnorm_slice scan-shift-tcpnorm
scan-shift: scan-shift-tcpnorm_slice scan-shift-tcpnorm

scan-shift-tcpnorm_slice: $(CHECK_CELLS)/made
	@$(SCAN_SHIFT) --level tcpnorm_slice --netlist $(call check_netlist,tcpnorm_slice) \
	  --report build/tcpnorm_slice/reports/scan_chains.txt --model $(CHECK_MODEL) \
	  --out $(CHECK_OUT)/$(CHECK_STAGE)/tcpnorm_slice/scan_shift

# The slices' chains are checked through the slice netlist at the top
scan-shift-tcpnorm: $(CHECK_CELLS)/made
	@$(SCAN_SHIFT) --level tcpnorm --netlist $(call check_netlist,tcpnorm) \
	  --block $(call check_netlist,tcpnorm_slice) --report build/tcpnorm/reports/scan_chains.txt \
	  --block-report tcpnorm_slice=build/tcpnorm_slice/reports/scan_chains.txt --model $(CHECK_MODEL) \
	  --out $(CHECK_OUT)/$(CHECK_STAGE)/tcpnorm/scan_shift

# Reset from X
# Each reset is held for as many edges as its synchronizer has stages, then
# released. Every other input is unknown unless held here, and a burst of
# headers follows from the core release edge.
XCHECK = $(CHECK_PYTHON) scripts/xcheck.py --cells $(CHECK_CELLS) --simulator '$(CHECK_SIM)'
XCHECK_CORE = --clock clk_core=1.176 --reset rst_core_n=clk_core:4 --hold test_mode=0 --hold scan_en=0 \
  --hold hdr_in_valid=0 --known clk_core=hdr_out_valid,hdr_out_verdict \
  --zero hdr_out_data=hdr_out_valid --zero hdr_out_verdict=hdr_out_valid --cycles 64 --send-edge 8 --headers 32

.PHONY: xcheck-tcpnorm_slice xcheck-tcpnorm
xcheck: xcheck-tcpnorm_slice xcheck-tcpnorm

xcheck-tcpnorm_slice: $(CHECK_CELLS)/made
	@$(XCHECK) $(XCHECK_CORE) --level tcpnorm_slice --netlist $(call check_netlist,tcpnorm_slice) \
	  --model $(CHECK_MODEL) --send clk_core:hdr_in_valid=hdr_in_data,hdr_in_meta,hdr_in_offset,hdr_in_pass \
	  --out $(CHECK_OUT)/$(CHECK_STAGE)/tcpnorm_slice/xcheck

xcheck-tcpnorm: $(CHECK_CELLS)/made
	@$(XCHECK) $(XCHECK_CORE) --level tcpnorm --netlist $(call check_netlist,tcpnorm) \
	  --block $(call check_netlist,tcpnorm_slice) --model $(CHECK_MODEL) \
	  --clock clk_ring=8.0 --reset rst_ring_n=clk_ring:2 --hold ring_in_valid=0 --known clk_ring=ring_out_valid \
	  --send clk_core:hdr_in_valid=hdr_in_data,hdr_in_meta \
	  --out $(CHECK_OUT)/$(CHECK_STAGE)/tcpnorm/xcheck

# Vt census
vt-census:
	@mkdir -p $(CHECK_OUT)/$(CHECK_STAGE)
	$(if $(filter place,$(CHECK_STAGE)),@echo "vt census: the placed stage has no GDS and only its netlists are counted")
	@$(CENSUS_PYTHON) scripts/vt_census.py \
	  $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(call check_netlist,$(level)) \
	    $(if $(call check_gds,$(level)),--gds $(level)=$(call check_gds,$(level)))) \
	  | tee $(CHECK_OUT)/$(CHECK_STAGE)/vt_census.txt

# Flat timing
# Each grade reads the final netlists and parasitics of its own whole
# sign-off runs, in build/signoff/LEVEL.full and LEVEL_950.full, and passes
# its clk_core period to the top's constraints as CORE_PERIOD. The slow
# corner judges the skew at both grades.
FLAT_SIGNOFF ?= build/signoff
flat_run = $(FLAT_SIGNOFF)/$(1)$(GRADE_SUFFIX.$(2)).full
FLAT_ENV = FLAT_TOP=tcpnorm FLAT_BLOCK=tcpnorm_slice FLAT_SDC=constraints/tcpnorm.sdc FLAT_MODE=func \
  FLAT_SKEW_CLOCK=clk_core FLAT_SKEW_LIMIT=60 FLAT_TYPICAL_ONLY=$(SRAM_CELL) FLAT_CLOCK_GATES='ICG*'
FLAT_CORNERS := SS FF
FLAT_CORNER_ENV.SS := FLAT_JUDGE_SKEW=1
FLAT_CORNER_ENV.FF := FLAT_JUDGE_SKEW=0 FLAT_BOUNDARY=1
flat_libs = $(abspath $(call kit_libs,$(1)) $(SRAM_LIB))

# Run one corner: $(call flat_corner,NAME,ENVIRONMENT)
# The corner passes only with a clean exit and its PASS line.
define flat_corner
	@mkdir -p $(CHECK_OUT)/flat_timing
	@echo "flat timing: $(1), log in $(CHECK_OUT)/flat_timing/$(1).log"
	@status=0; \
	  env $(2) $(CHECK_TIMER) scripts/flat_timing.tcl 2>&1 | tee $(CHECK_OUT)/flat_timing/$(1).log \
	    | grep --line-buffered -E '^(flat timing|PASS|FAIL)' || status=$$?; \
	  test $$status -eq 0 && grep -q '^PASS flat timing' $(CHECK_OUT)/flat_timing/$(1).log
endef

# One grade at one corner, such as flat-timing-950-SS
define flat_timing_rule
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): kit
	$$(call flat_corner,$(1)_$(2),$$(FLAT_ENV) CORE_PERIOD=$$(GRADE_PERIOD.$(1)) FLAT_CORNER=$(2) $$(FLAT_CORNER_ENV.$(2)) \
	  FLAT_LIBS='$$(call flat_libs,$(2))' \
	  FLAT_TOP_NETLIST=$$(call flat_run,tcpnorm,$(1))/layout/final.v \
	  FLAT_BLOCK_NETLIST=$$(call flat_run,tcpnorm_slice,$(1))/layout/final.v \
	  FLAT_TOP_SPEF=$$(call flat_run,tcpnorm,$(1))/parasitics/$(2).spef \
	  FLAT_BLOCK_SPEF=$$(call flat_run,tcpnorm_slice,$(1))/parasitics/$(2).spef)
endef
$(foreach grade,$(GRADES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rule,$(grade),$(corner)))))

FLAT_RUNS := $(foreach grade,$(GRADES),$(FLAT_CORNERS:%=flat-timing-$(grade)-%))
flat-timing:
	@status=0; \
	for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory $$run || status=1; done; \
	if [ $$status -eq 0 ]; then echo "PASS flat timing: $(words $(FLAT_RUNS)) corners ($(FLAT_RUNS:flat-timing-%=%))"; \
	else echo "FAIL flat timing: see $(CHECK_OUT)/flat_timing"; exit 1; fi

# Bad inputs that each check must fail on
# Run a check that must fail, for the given reasons:
#   $(call expect_fail,NAME,COMMAND,REASON,REASON)
define expect_fail
	@mkdir -p $(CHECK_OUT)/bad
	@if $(2) > $(CHECK_OUT)/bad/$(1).log 2>&1; then \
	  cat $(CHECK_OUT)/bad/$(1).log; echo "$(1): the bad input passed"; exit 1; fi
	@grep -E '^FAIL|error:' $(CHECK_OUT)/bad/$(1).log
	@grep -qF '$(3)' $(CHECK_OUT)/bad/$(1).log && grep -qF '$(4)' $(CHECK_OUT)/bad/$(1).log \
	  || { echo "$(1): failed, but not for the expected reasons"; exit 1; }
	@echo "$(1): failed as expected"
endef

# A chain whose clock gate stays shut in shift, and a report one flop out
SCAN_SHIFT_BAD = $(SCAN_SHIFT) --level scan_shift_bad --netlist tests/cases/scan_shift_bad/netlist.v \
  --report tests/cases/scan_shift_bad/scan_chains.txt --out $(CHECK_OUT)/bad/scan_shift
scan-shift-bad: $(CHECK_CELLS)/made
	$(call expect_fail,scan-shift-bad,$(SCAN_SHIFT_BAD),chain 1: the output does not follow,chain 2 has 3 flops)

# A verdict register without reset, and data returned without its valid
XCHECK_BAD = $(XCHECK) --level xcheck_bad --netlist tests/cases/xcheck_bad/netlist.v \
  --clock clk_core=1.176 --reset rst_core_n=clk_core:4 --hold hdr_in_valid=0 \
  --known clk_core=hdr_out_valid,hdr_out_verdict --zero hdr_out_data=hdr_out_valid \
  --zero hdr_out_verdict=hdr_out_valid --out $(CHECK_OUT)/bad/xcheck
xcheck-bad: $(CHECK_CELLS)/made
	$(call expect_fail,xcheck-bad,$(XCHECK_BAD),hdr_out_verdict is unknown,hdr_out_data is not 0)

# An SLVT cell in a netlist and in a layout
VT_CENSUS_BAD = $(CENSUS_PYTHON) scripts/vt_census.py --netlist census_case=tests/cases/vt_census_bad/netlist.v \
  --gds census_case=$(CHECK_OUT)/bad/census_case.gds
vt-census-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@$(CENSUS_PYTHON) tests/cases/vt_census_bad/make_gds.py $(CHECK_OUT)/bad/census_case.gds
	$(call expect_fail,vt-census-bad,$(VT_CENSUS_BAD),netlist of census_case uses SLVT,gds of census_case uses SLVT)

# A block behind a long path and a late clock, so setup, hold and skew all fail
FLAT_BAD := tests/cases/flat_timing_bad
FLAT_TIMING_BAD = env FLAT_CORNER=SS FLAT_TOP=case_top FLAT_BLOCK=case_block FLAT_LIBS='$(call flat_libs,SS)' \
  FLAT_TOP_NETLIST=$(FLAT_BAD)/top.v FLAT_BLOCK_NETLIST=$(FLAT_BAD)/block.v FLAT_TOP_SPEF=$(FLAT_BAD)/top.spef \
  FLAT_BLOCK_SPEF=$(FLAT_BAD)/block.spef FLAT_SDC=$(FLAT_BAD)/case.sdc FLAT_SKEW_CLOCK=clk_core \
  FLAT_SKEW_LIMIT=60 FLAT_JUDGE_SKEW=1 $(CHECK_TIMER) scripts/flat_timing.tcl

# Port budgets that only the top's own flip-flops, clocked late, make miss
FLAT_PORTS_BAD = env FLAT_CORNER=SS FLAT_TOP=case_ports_top FLAT_BLOCK=case_block FLAT_LIBS='$(call flat_libs,SS)' \
  FLAT_TOP_NETLIST=$(FLAT_BAD)/ports_top.v FLAT_BLOCK_NETLIST=$(FLAT_BAD)/block.v \
  FLAT_TOP_SPEF=$(FLAT_BAD)/ports_top.spef FLAT_BLOCK_SPEF=$(FLAT_BAD)/block.spef FLAT_SDC=$(FLAT_BAD)/ports.sdc \
  FLAT_SKEW_CLOCK=clk_core FLAT_SKEW_LIMIT=60 FLAT_JUDGE_SKEW=0 $(CHECK_TIMER) scripts/flat_timing.tcl
flat-timing-bad: kit
	$(call expect_fail,flat-timing-bad,$(FLAT_TIMING_BAD),setup slack -,skew)
	$(call expect_fail,flat-timing-ports-bad,$(FLAT_PORTS_BAD),input to register setup slack -,register to output hold slack -)

# Hold buffer census
# The hold buffers of each level's final database, classed by their paths at
# the fast corner (scripts/hold_census.tcl). A report, not a judgement.
.PHONY: hold-census hold-census-tcpnorm_slice hold-census-tcpnorm
hold-census: hold-census-tcpnorm_slice hold-census-tcpnorm

hold_census = @mkdir -p $(CHECK_OUT)/$(CHECK_STAGE); \
  env CENSUS_DB=build/$(1)/final.odb CENSUS_SPEF=build/$(1)/final.spef CENSUS_SDC=constraints/$(1).sdc \
  CENSUS_FREE_PORTS='scan_en test_mode' CENSUS_LIBS='$(abspath $(call kit_libs,FF) $(SRAM_LIB)) $(2)' \
  CENSUS_SRAM=$(SRAM_CELL) CENSUS_LEVEL=$(3) CENSUS_OUT=$(CHECK_OUT)/final/hold_census_$(1).txt \
  $(CHECK_TIMER) scripts/hold_census.tcl > $(CHECK_OUT)/final/hold_census_$(1).log 2>&1 \
  && grep -q '^PASS hold census' $(CHECK_OUT)/final/hold_census_$(1).log \
  && cat $(CHECK_OUT)/final/hold_census_$(1).txt \
  || { tail -5 $(CHECK_OUT)/final/hold_census_$(1).log; exit 1; }

hold-census-tcpnorm_slice: kit
	$(call hold_census,tcpnorm_slice,,slice)

hold-census-tcpnorm: kit
	$(call hold_census,tcpnorm,$(abspath build/tcpnorm_slice/tcpnorm_slice_fast.lib),top)

# Cell counts of both levels at placement and at the final stage
.PHONY: cell-counts
cell-counts:
	@mkdir -p $(CHECK_OUT)/final
	@python3 scripts/cell_counts.py \
	  $(foreach level,$(CHECK_LEVELS),$(level)_place=build/$(level)/5_place.def $(level)_final=build/$(level)/final.def) \
	  --macros $(SRAM_CELL) tcpnorm_slice --taps $(FLOW.TAP_CELL) --fill 'FILLER*' | tee $(CHECK_OUT)/final/cell_counts.txt

# Clock census
# The clock tree, clock arrivals and cells of each level's sign-off layout at
# the slow and fast corners (scripts/clock_census.tcl). A report, not a
# judgement. The sign-off folder's final.odb is written in a schema that the
# layout tool does not read, so its final.def is read over the LEFs instead.
CENSUS_SIGNOFF ?= build/signoff
CENSUS_CORNERS := SS FF
census_run = $(CENSUS_SIGNOFF)/$(1).full
CENSUS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

# Run one level at one corner:
#   $(call clock_census,LEVEL,CORNER,slice or top,SLICE VIEW,SLICE LEF)
clock_census = @mkdir -p $(CHECK_OUT)/final; \
  env CENSUS_DB=$(call census_run,$(1))/layout/final.def CENSUS_LEFS='$(abspath $(CENSUS_LEFS) $(5))' \
  CENSUS_SPEF=$(call census_run,$(1))/parasitics/$(2).spef CENSUS_SDC=constraints/$(1).sdc \
  CENSUS_LIBS='$(abspath $(call kit_libs,$(2)) $(SRAM_LIB) $(4))' CENSUS_SRAM=$(SRAM_CELL) CENSUS_CLOCK=clk_core \
  CENSUS_LEVEL=$(3) CENSUS_CORNER=$(2) CENSUS_OUT=$(CHECK_OUT)/final/clock_census_$(1)_$(2).txt \
  $(CHECK_TIMER) scripts/clock_census.tcl > $(CHECK_OUT)/final/clock_census_$(1)_$(2).log 2>&1 \
  && grep -q '^PASS clock census' $(CHECK_OUT)/final/clock_census_$(1)_$(2).log \
  && cat $(CHECK_OUT)/final/clock_census_$(1)_$(2).txt \
  || { tail -5 $(CHECK_OUT)/final/clock_census_$(1)_$(2).log; exit 1; }

.PHONY: clock-census
clock-census: $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CENSUS_CORNERS),clock-census-$(level)-$(corner)))

.PHONY: clock-census-tcpnorm_slice-SS clock-census-tcpnorm_slice-FF clock-census-tcpnorm-SS clock-census-tcpnorm-FF
clock-census-tcpnorm_slice-SS: kit
	$(call clock_census,tcpnorm_slice,SS,slice)

clock-census-tcpnorm_slice-FF: kit
	$(call clock_census,tcpnorm_slice,FF,slice)

clock-census-tcpnorm-SS: kit
	$(call clock_census,tcpnorm,SS,top,build/tcpnorm_slice/tcpnorm_slice_slow.lib,build/tcpnorm_slice/tcpnorm_slice.lef)

clock-census-tcpnorm-FF: kit
	$(call clock_census,tcpnorm,FF,top,build/tcpnorm_slice/tcpnorm_slice_fast.lib,build/tcpnorm_slice/tcpnorm_slice.lef)

# Release figures
# The census reports, cell counts and each level's sign-off report go into
# one folder, so that two releases can be compared later with
# scripts/release_figures.py --before DIR --after DIR.
.PHONY: release-figures
release-figures: clock-census hold-census cell-counts
	@python3 scripts/release_figures.py --dir $(CHECK_OUT)/final \
	  $(foreach level,$(CHECK_LEVELS),--report $(level)=$(call census_run,$(level))/report.json) \
	  | tee $(CHECK_OUT)/final/release_figures.rst
	@for level in $(CHECK_LEVELS); do cp $(CENSUS_SIGNOFF)/$$level.full/report.json $(CHECK_OUT)/final/signoff_$$level.json; done

# A clock gate whose latched enable is stuck at 1
# The gated clock then follows the clock in every cycle, which no port shows.
# The bench's clock gate checker must stop the run.
GATE_BAD := $(CHECK_OUT)/bad/clock_gate
.PHONY: clock-gate-check-bad
clock-gate-check-bad:
	@rm -rf $(GATE_BAD)
	@mkdir -p $(GATE_BAD)/rtl
	@cp rtl/*.sv $(GATE_BAD)/rtl/
	@sed -i 's/assign gclk = clk & enable_latched;/assign gclk = clk;/' $(GATE_BAD)/rtl/tcpnorm_clock_gate.sv
	@grep -q 'assign gclk = clk;' $(GATE_BAD)/rtl/tcpnorm_clock_gate.sv || { echo "clock-gate-check-bad: the stuck gate was not written"; exit 1; }
	$(call expect_fail,clock-gate-check-bad,tests/bench/run.sh --rtl-from $(GATE_BAD) --only workload,Assertion failed in,u_check: gated clock rose)

# Edge at the slice's SRAM clock pins at SS, TT and FF
# The sign-off's clock check judges register pins only, so the SRAM clock
# pins' slew is reported here, from the slice's sign-off layout.
.PHONY: sram-clock-slew
sram-clock-slew: $(foreach corner,SS TT FF,sram-clock-slew-$(corner))
sram-clock-slew-%: kit
	@mkdir -p $(CHECK_OUT)/final
	@env SLEW_CORNER=$* SLEW_LIBS='$(abspath $(call kit_libs,$*) $(SRAM_LIB))' SLEW_LEFS='$(abspath $(CENSUS_LEFS))' \
	  SLEW_DEF=$(call census_run,tcpnorm_slice)/layout/final.def SLEW_SDC=constraints/tcpnorm_slice.sdc \
	  SLEW_SPEF=$(call census_run,tcpnorm_slice)/parasitics/$*.spef SLEW_SRAM=$(SRAM_CELL) \
	  $(CHECK_TIMER) scripts/sram_clock_slew.tcl > $(CHECK_OUT)/final/sram_clock_slew_$*.log 2>&1 \
	  && grep -q '^PASS sram clock slew' $(CHECK_OUT)/final/sram_clock_slew_$*.log \
	  && grep ' slew \|^PASS' $(CHECK_OUT)/final/sram_clock_slew_$*.log \
	  || { tail -5 $(CHECK_OUT)/final/sram_clock_slew_$*.log; exit 1; }
