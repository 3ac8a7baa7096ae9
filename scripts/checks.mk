# Own checks: scan shift, reset from X, Vt census and flat timing

include tools/checks.mk

.PHONY: checks checks-bad scan-shift scan-shift-bad xcheck xcheck-bad vt-census vt-census-bad \
  flat-timing flat-timing-bad checks6 checks6-bad scan-shift6 xcheck6 vt-census6 flat-timing6 flat-timing6-bad

checks: scan-shift xcheck vt-census flat-timing
checks-bad: scan-shift-bad xcheck-bad vt-census-bad flat-timing-bad clock-gate-check-bad

# Six-slice part
# The same checks on tcpnorm6_slice and tcpnorm6. The bad cases of checks-bad
# serve both parts, and checks6-bad adds the one of the six-slice slice
# count. Like checks-bad it needs no layout, while hold-census6-bad needs the
# routed eight-slice top.
checks6: scan-shift6 xcheck6 vt-census6 flat-timing6
checks6-bad: flat-timing6-bad

# Chain order of the six-slice levels, through the Makefile's
# check-scan-order-LEVEL
.PHONY: check-scan-order6
check-scan-order6: check-scan-order-tcpnorm6_slice check-scan-order-tcpnorm6

# Netlists and layouts under check
# The final ones by default. CHECK_STAGE=place takes the placed netlists,
# which have stitched chains but no GDS yet.
CHECK_STAGE ?= final
ifeq ($(filter place final,$(CHECK_STAGE)),)
$(error CHECK_STAGE is place or final, not '$(CHECK_STAGE)')
endif
CHECK_LEVELS := tcpnorm_slice tcpnorm
CHECK6_LEVELS := tcpnorm6_slice tcpnorm6
CHECK_OUT := build/checks
CHECK6_FINAL = $(CHECK_OUT)/final6
# The slice's constraints serve both slices, and the top's both tops
check_sdc = constraints/$(if $(filter %_slice,$(1)),tcpnorm_slice,tcpnorm).sdc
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

# Rules of one part: $(call scan_shift_rules,SLICE,TOP)
# The slices' chains are checked through the slice netlist at the top.
define scan_shift_rules
.PHONY: scan-shift-$(1) scan-shift-$(2)
scan-shift-$(1): $$(CHECK_CELLS)/made
	@$$(SCAN_SHIFT) --level $(1) --netlist $$(call check_netlist,$(1)) \
	  --report build/$(1)/reports/scan_chains.txt --model $$(CHECK_MODEL) \
	  --out $$(CHECK_OUT)/$$(CHECK_STAGE)/$(1)/scan_shift

scan-shift-$(2): $$(CHECK_CELLS)/made
	@$$(SCAN_SHIFT) --level $(2) --netlist $$(call check_netlist,$(2)) \
	  --block $$(call check_netlist,$(1)) --report build/$(2)/reports/scan_chains.txt \
	  --block-report $(1)=build/$(1)/reports/scan_chains.txt --model $$(CHECK_MODEL) \
	  --out $$(CHECK_OUT)/$$(CHECK_STAGE)/$(2)/scan_shift
endef
$(eval $(call scan_shift_rules,tcpnorm_slice,tcpnorm))
$(eval $(call scan_shift_rules,tcpnorm6_slice,tcpnorm6))

scan-shift: scan-shift-tcpnorm_slice scan-shift-tcpnorm
scan-shift6: scan-shift-tcpnorm6_slice scan-shift-tcpnorm6

# Reset from X
# Each reset is held for as many edges as its synchronizer has stages, then
# released. Every other input is unknown unless held here, and a burst of
# headers follows from the core release edge.
XCHECK = $(CHECK_PYTHON) scripts/xcheck.py --cells $(CHECK_CELLS) --simulator '$(CHECK_SIM)'
XCHECK_CORE = --clock clk_core=1.176 --reset rst_core_n=clk_core:4 --hold test_mode=0 --hold scan_en=0 \
  --hold hdr_in_valid=0 --known clk_core=hdr_out_valid,hdr_out_verdict \
  --zero hdr_out_data=hdr_out_valid --zero hdr_out_verdict=hdr_out_valid --cycles 64 --send-edge 8 --headers 32

# Rules of one part: $(call xcheck_rules,SLICE,TOP)
define xcheck_rules
.PHONY: xcheck-$(1) xcheck-$(2)
xcheck-$(1): $$(CHECK_CELLS)/made
	@$$(XCHECK) $$(XCHECK_CORE) --level $(1) --netlist $$(call check_netlist,$(1)) \
	  --model $$(CHECK_MODEL) --send clk_core:hdr_in_valid=hdr_in_data,hdr_in_meta,hdr_in_offset,hdr_in_pass \
	  --out $$(CHECK_OUT)/$$(CHECK_STAGE)/$(1)/xcheck

xcheck-$(2): $$(CHECK_CELLS)/made
	@$$(XCHECK) $$(XCHECK_CORE) --level $(2) --netlist $$(call check_netlist,$(2)) \
	  --block $$(call check_netlist,$(1)) --model $$(CHECK_MODEL) \
	  --clock clk_ring=8.0 --reset rst_ring_n=clk_ring:2 --hold ring_in_valid=0 --known clk_ring=ring_out_valid \
	  --send clk_core:hdr_in_valid=hdr_in_data,hdr_in_meta \
	  --out $$(CHECK_OUT)/$$(CHECK_STAGE)/$(2)/xcheck
endef
$(eval $(call xcheck_rules,tcpnorm_slice,tcpnorm))
$(eval $(call xcheck_rules,tcpnorm6_slice,tcpnorm6))

xcheck: xcheck-tcpnorm_slice xcheck-tcpnorm
xcheck6: xcheck-tcpnorm6_slice xcheck-tcpnorm6

# Vt census
# Count the netlists and GDS of some levels: $(call vt_census,LEVELS,REPORT)
define vt_census
	@mkdir -p $(CHECK_OUT)/$(CHECK_STAGE)
	$(if $(filter place,$(CHECK_STAGE)),@echo "vt census: the placed stage has no GDS and only its netlists are counted")
	@$(CENSUS_PYTHON) scripts/vt_census.py \
	  $(foreach level,$(1),--netlist $(level)=$(call check_netlist,$(level)) \
	    $(if $(call check_gds,$(level)),--gds $(level)=$(call check_gds,$(level)))) \
	  | tee $(CHECK_OUT)/$(CHECK_STAGE)/$(2)
endef

vt-census:
	$(call vt_census,$(CHECK_LEVELS),vt_census.txt)

vt-census6:
	$(call vt_census,$(CHECK6_LEVELS),vt_census6.txt)

# Flat timing
# Each grade reads the final netlists and parasitics of its own whole
# sign-off runs, in build/signoff/LEVEL.full and LEVEL_950.full, and passes
# its clk_core period to the top's constraints as CORE_PERIOD. The slow
# corner judges the skew at both grades. The six-slice part has the 850 MHz
# grade alone and must hold exactly six slices.
FLAT_SIGNOFF ?= build/signoff
flat_run = $(FLAT_SIGNOFF)/$(1)$(GRADE_SUFFIX.$(2)).full
flat_env = FLAT_TOP=$(1) FLAT_BLOCK=$(2) FLAT_SDC=constraints/tcpnorm.sdc FLAT_MODE=func \
  FLAT_SKEW_CLOCK=clk_core FLAT_SKEW_LIMIT=60 FLAT_TYPICAL_ONLY=$(SRAM_CELL) FLAT_CLOCK_GATES='ICG*'
FLAT_GRADES := $(GRADES)
FLAT6_GRADES := 850
FLAT6_SLICES = $(tcpnorm6.NUM_SLICES)
FLAT_CORNERS := SS FF
FLAT_CORNER_ENV.SS := FLAT_JUDGE_SKEW=1
FLAT_CORNER_ENV.FF := FLAT_JUDGE_SKEW=0 FLAT_BOUNDARY=1
flat_libs = $(abspath $(call kit_libs,$(1)) $(SRAM_LIB))

# Run one corner: $(call flat_corner,NAME,ENVIRONMENT,FOLDER)
# The corner passes only with a clean exit and its PASS line. The log goes
# to FOLDER, by default $(CHECK_OUT)/flat_timing.
define flat_corner
	@mkdir -p $(or $(3),$(CHECK_OUT)/flat_timing)
	@echo "flat timing: $(1), log in $(or $(3),$(CHECK_OUT)/flat_timing)/$(1).log"
	@status=0; \
	  env $(2) $(CHECK_TIMER) scripts/flat_timing.tcl 2>&1 | tee $(or $(3),$(CHECK_OUT)/flat_timing)/$(1).log \
	    | grep --line-buffered -E '^(flat timing|PASS|FAIL)' || status=$$?; \
	  test $$status -eq 0 && grep -q '^PASS flat timing' $(or $(3),$(CHECK_OUT)/flat_timing)/$(1).log
endef

# One grade of a part at one corner, such as flat-timing-950-SS or
# flat-timing6-850-FF:
#   $(call flat_timing_rule,GRADE,CORNER,TOP,SLICE,SUFFIX,FOLDER,MORE ENVIRONMENT)
define flat_timing_rule
.PHONY: flat-timing$(5)-$(1)-$(2)
flat-timing$(5)-$(1)-$(2): kit
	$$(call flat_corner,$(1)_$(2),$$(call flat_env,$(3),$(4)) CORE_PERIOD=$$(GRADE_PERIOD.$(1)) FLAT_CORNER=$(2) $$(FLAT_CORNER_ENV.$(2)) \
	  FLAT_LIBS='$$(call flat_libs,$(2))' $(7) \
	  FLAT_TOP_NETLIST=$$(call flat_run,$(3),$(1))/layout/final.v \
	  FLAT_BLOCK_NETLIST=$$(call flat_run,$(4),$(1))/layout/final.v \
	  FLAT_TOP_SPEF=$$(call flat_run,$(3),$(1))/parasitics/$(2).spef \
	  FLAT_BLOCK_SPEF=$$(call flat_run,$(4),$(1))/parasitics/$(2).spef,$(6))
endef
$(foreach grade,$(FLAT_GRADES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_timing_rule,$(grade),$(corner),tcpnorm,tcpnorm_slice))))
$(foreach grade,$(FLAT6_GRADES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_timing_rule,$(grade),$(corner),tcpnorm6,tcpnorm6_slice,6,$$(CHECK_OUT)/flat_timing6,FLAT_SLICES=$$(FLAT6_SLICES)))))

# Every corner of a part in turn: $(call flat_timing_all,RUNS,FOLDER,SUFFIX)
# The + marks the line as a recursive make, which make cannot see through
# the call.
define flat_timing_all
	+@status=0; \
	for run in $(1); do $(MAKE) --no-print-directory $$run || status=1; done; \
	if [ $$status -eq 0 ]; then echo "PASS flat timing: $(words $(1)) corners ($(patsubst flat-timing$(3)-%,%,$(1)))"; \
	else echo "FAIL flat timing: see $(2)"; exit 1; fi
endef

FLAT_RUNS := $(foreach grade,$(FLAT_GRADES),$(FLAT_CORNERS:%=flat-timing-$(grade)-%))
flat-timing:
	$(call flat_timing_all,$(FLAT_RUNS),$(CHECK_OUT)/flat_timing)

FLAT6_RUNS := $(foreach grade,$(FLAT6_GRADES),$(FLAT_CORNERS:%=flat-timing6-$(grade)-%))
flat-timing6:
	$(call flat_timing_all,$(FLAT6_RUNS),$(CHECK_OUT)/flat_timing6,6)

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

# The first case held to the six-slice part's slice count, which its two
# blocks miss
flat-timing6-bad: kit
	$(call expect_fail,flat-timing6-bad,env FLAT_SLICES=$(FLAT6_SLICES) $(FLAT_TIMING_BAD),case_top holds 2 instances of case_block,not $(FLAT6_SLICES))

# Hold buffer census
# The hold buffers of each level's final database, classed by their paths at
# the fast corner (scripts/hold_census.tcl). A report, not a judgement.
# The six-slice part's reports go to $(CHECK_OUT)/final6, beside its own
# cell counts and release figures.
.PHONY: hold-census hold-census-tcpnorm_slice hold-census-tcpnorm hold-census6 hold-census-tcpnorm6_slice \
  hold-census-tcpnorm6 hold-census6-bad
hold-census: hold-census-tcpnorm_slice hold-census-tcpnorm
hold-census6: hold-census-tcpnorm6_slice hold-census-tcpnorm6

# Run one level: $(call hold_census,LEVEL,SLICE VIEW,slice or top,SLICE CELL,FOLDER)
# The report goes to FOLDER, by default $(CHECK_OUT)/final.
hold_census_env = CENSUS_FREE_PORTS='scan_en test_mode' CENSUS_LIBS='$(abspath $(call kit_libs,FF) $(SRAM_LIB)) $(1)' \
  CENSUS_SRAM=$(SRAM_CELL)
hold_census = @mkdir -p $(CHECK_OUT)/$(CHECK_STAGE) $(or $(5),$(CHECK_OUT)/final); \
  env CENSUS_DB=build/$(1)/final.odb CENSUS_SPEF=build/$(1)/final.spef CENSUS_SDC=$(call check_sdc,$(1)) \
  $(call hold_census_env,$(2)) CENSUS_LEVEL=$(3) $(if $(4),CENSUS_SLICE=$(4)) \
  CENSUS_OUT=$(or $(5),$(CHECK_OUT)/final)/hold_census_$(1).txt \
  $(CHECK_TIMER) scripts/hold_census.tcl > $(or $(5),$(CHECK_OUT)/final)/hold_census_$(1).log 2>&1 \
  && grep -q '^PASS hold census' $(or $(5),$(CHECK_OUT)/final)/hold_census_$(1).log \
  && cat $(or $(5),$(CHECK_OUT)/final)/hold_census_$(1).txt \
  || { tail -5 $(or $(5),$(CHECK_OUT)/final)/hold_census_$(1).log; exit 1; }

hold-census-tcpnorm_slice: kit
	$(call hold_census,tcpnorm_slice,,slice)

hold-census-tcpnorm: kit
	$(call hold_census,tcpnorm,$(abspath build/tcpnorm_slice/tcpnorm_slice_fast.lib),top)

hold-census-tcpnorm6_slice: kit
	$(call hold_census,tcpnorm6_slice,,slice,,$(CHECK6_FINAL))

hold-census-tcpnorm6: kit
	$(call hold_census,tcpnorm6,$(abspath build/tcpnorm6_slice/tcpnorm6_slice_fast.lib),top,tcpnorm6_slice,$(CHECK6_FINAL))

# The eight-slice top censused as the six-slice one, which it does not place
HOLD_CENSUS6_BAD = env CENSUS_DB=build/tcpnorm/final.odb CENSUS_SPEF=build/tcpnorm/final.spef \
  CENSUS_SDC=$(call check_sdc,tcpnorm) $(call hold_census_env,$(abspath build/tcpnorm_slice/tcpnorm_slice_fast.lib)) \
  CENSUS_LEVEL=top CENSUS_SLICE=tcpnorm6_slice CENSUS_OUT=$(CHECK_OUT)/bad/hold_census6.txt \
  $(CHECK_TIMER) scripts/hold_census.tcl
hold-census6-bad: kit
	$(call expect_fail,hold-census6-bad,$(HOLD_CENSUS6_BAD),holds no instance of tcpnorm6_slice,FAIL hold census)

# Cell counts of both levels at placement and at the final stage
# Count one part: $(call cell_counts,LEVELS,SLICE CELL,FOLDER)
define cell_counts
	@mkdir -p $(3)
	@python3 scripts/cell_counts.py \
	  $(foreach level,$(1),$(level)_place=build/$(level)/5_place.def $(level)_final=build/$(level)/final.def) \
	  --macros $(SRAM_CELL) $(2) --taps $(FLOW.TAP_CELL) --fill 'FILLER*' | tee $(3)/cell_counts.txt
endef

.PHONY: cell-counts cell-counts6
cell-counts:
	$(call cell_counts,$(CHECK_LEVELS),tcpnorm_slice,$(CHECK_OUT)/final)

cell-counts6:
	$(call cell_counts,$(CHECK6_LEVELS),tcpnorm6_slice,$(CHECK6_FINAL))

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
#   $(call clock_census,LEVEL,CORNER,slice or top,SLICE VIEW,SLICE LEF,FOLDER)
# The report goes to FOLDER, by default $(CHECK_OUT)/final.
clock_census = @mkdir -p $(or $(6),$(CHECK_OUT)/final); \
  env CENSUS_DB=$(call census_run,$(1))/layout/final.def CENSUS_LEFS='$(abspath $(CENSUS_LEFS) $(5))' \
  CENSUS_SPEF=$(call census_run,$(1))/parasitics/$(2).spef CENSUS_SDC=$(call check_sdc,$(1)) \
  CENSUS_LIBS='$(abspath $(call kit_libs,$(2)) $(SRAM_LIB) $(4))' CENSUS_SRAM=$(SRAM_CELL) CENSUS_CLOCK=clk_core \
  CENSUS_LEVEL=$(3) CENSUS_CORNER=$(2) CENSUS_OUT=$(or $(6),$(CHECK_OUT)/final)/clock_census_$(1)_$(2).txt \
  $(CHECK_TIMER) scripts/clock_census.tcl > $(or $(6),$(CHECK_OUT)/final)/clock_census_$(1)_$(2).log 2>&1 \
  && grep -q '^PASS clock census' $(or $(6),$(CHECK_OUT)/final)/clock_census_$(1)_$(2).log \
  && cat $(or $(6),$(CHECK_OUT)/final)/clock_census_$(1)_$(2).txt \
  || { tail -5 $(or $(6),$(CHECK_OUT)/final)/clock_census_$(1)_$(2).log; exit 1; }

# Rules of one part at one corner: $(call clock_census_rules,SLICE,TOP,CORNER,VIEW CORNER,FOLDER)
define clock_census_rules
.PHONY: clock-census-$(1)-$(3) clock-census-$(2)-$(3)
clock-census-$(1)-$(3): kit
	$$(call clock_census,$(1),$(3),slice,,,$(5))

clock-census-$(2)-$(3): kit
	$$(call clock_census,$(2),$(3),top,build/$(1)/$(1)_$(4).lib,build/$(1)/$(1).lef,$(5))
endef
$(eval $(call clock_census_rules,tcpnorm_slice,tcpnorm,SS,slow))
$(eval $(call clock_census_rules,tcpnorm_slice,tcpnorm,FF,fast))
$(eval $(call clock_census_rules,tcpnorm6_slice,tcpnorm6,SS,slow,$$(CHECK6_FINAL)))
$(eval $(call clock_census_rules,tcpnorm6_slice,tcpnorm6,FF,fast,$$(CHECK6_FINAL)))

.PHONY: clock-census clock-census6
clock-census: $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CENSUS_CORNERS),clock-census-$(level)-$(corner)))
clock-census6: $(foreach level,$(CHECK6_LEVELS),$(foreach corner,$(CENSUS_CORNERS),clock-census-$(level)-$(corner)))

# Release figures
# The census reports, cell counts and each level's sign-off report go into
# one folder, so that two releases can be compared later with
# scripts/release_figures.py --before DIR --after DIR.
# Tabulate one part: $(call release_figures,LEVELS,FOLDER)
define release_figures
	@python3 scripts/release_figures.py --dir $(2) --levels $(1) \
	  $(foreach level,$(1),--report $(level)=$(call census_run,$(level))/report.json) \
	  | tee $(2)/release_figures.rst
	@for level in $(1); do cp $(CENSUS_SIGNOFF)/$$level.full/report.json $(2)/signoff_$$level.json; done
endef

.PHONY: release-figures release-figures6
release-figures: clock-census hold-census cell-counts
	$(call release_figures,$(CHECK_LEVELS),$(CHECK_OUT)/final)

release-figures6: clock-census6 hold-census6 cell-counts6
	$(call release_figures,$(CHECK6_LEVELS),$(CHECK6_FINAL))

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
# Run one slice at one corner: $(call sram_clock_slew,SLICE,CORNER,FOLDER)
define sram_clock_slew
	@mkdir -p $(3)
	@env SLEW_CORNER=$(2) SLEW_LIBS='$(abspath $(call kit_libs,$(2)) $(SRAM_LIB))' SLEW_LEFS='$(abspath $(CENSUS_LEFS))' \
	  SLEW_DEF=$(call census_run,$(1))/layout/final.def SLEW_SDC=$(call check_sdc,$(1)) \
	  SLEW_SPEF=$(call census_run,$(1))/parasitics/$(2).spef SLEW_SRAM=$(SRAM_CELL) \
	  $(CHECK_TIMER) scripts/sram_clock_slew.tcl > $(3)/sram_clock_slew_$(2).log 2>&1 \
	  && grep -q '^PASS sram clock slew' $(3)/sram_clock_slew_$(2).log \
	  && grep ' slew \|^PASS' $(3)/sram_clock_slew_$(2).log \
	  || { tail -5 $(3)/sram_clock_slew_$(2).log; exit 1; }
endef

.PHONY: sram-clock-slew sram-clock-slew6
sram-clock-slew: $(foreach corner,SS TT FF,sram-clock-slew-$(corner))
sram-clock-slew6: $(foreach corner,SS TT FF,sram-clock-slew6-$(corner))

sram-clock-slew6-%: kit
	$(call sram_clock_slew,tcpnorm6_slice,$*,$(CHECK6_FINAL))

sram-clock-slew-%: kit
	$(call sram_clock_slew,tcpnorm_slice,$*,$(CHECK_OUT)/final)
