# TCP option normalizer: implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help
THREADS ?= 4

# Speed grades
# Both grades sign off the same layouts. Each has its clk_core period in ps,
# and its sign-off configurations carry its suffix.
GRADES := 850 950
GRADE_PERIOD.850 := 1176
GRADE_PERIOD.950 := 1052
GRADE_SUFFIX.850 :=
GRADE_SUFFIX.950 := _950

# Run every step in turn, and fail at the end if any of them failed:
#   $(call run_steps,NAME,STEPS)
# Make sees no $(MAKE) in a recipe line that calls this, so the + marks it
# as a recursive make for make -n and the job server.
define run_steps
	+@failed=""; \
	for step in $(2); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
	echo "$(1): every step passed"
endef

include tools/tools.mk
include flow/kit.mk
include flow/common/stages.mk
include flow/common/eco.mk
include flow/slice/slice.mk
include flow/slice6/slice6.mk
-include flow/top/top.mk
-include flow/top6/top6.mk
include flow/eco_rehearsal.mk

# Sign-off configurations of the 950 MHz grade, one for each level. Their
# whole runs take GRADE_SIGNOFF_FLAGS, which follow SIGNOFF_FLAGS unless
# given.
GRADE_CONFIGS := $(foreach level,tcpnorm_slice tcpnorm,$(level)_950)
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
$(foreach level,tcpnorm_slice tcpnorm,$(eval $(call signoff_targets,$(level)_950,signoff/$(level)_950.toml,$(level),GRADE_SIGNOFF_FLAGS)))

.PHONY: help slice slice-final slice-picture check-floorplan check-floorplan-bad ci

help:
	@echo "make kit                   run-time copy of the ASAP7 platform in build/kit"
	@echo "make slice                 tcpnorm_slice through global placement, and its abstract"
	@echo "make slice-final           tcpnorm_slice routed, its GDS, abstract and timing views"
	@echo "make slice-picture         picture of the routed tcpnorm_slice for the documents"
	@echo "make LEVEL-STAGE           one stage: synth floorplan pdn scan place abstract equiv picture"
	@echo "                           and for the slice: cts repair grt route fill final gds views"
	@echo "make LEVEL-static          sign-off of the sources (lock, design, bench, coverage, mutants)"
	@echo "make LEVEL-early           sign-off of the constraints on the placed design"
	@echo "make LEVEL-design          sign-off of the configuration and design description (lock, design)"
	@echo "make LEVEL-signoff         whole sign-off of the routed design (long)"
	@echo "make LEVEL-timing          sign-off of slack and limits on the routed design"
	@echo "                           LEVEL_950 in place of LEVEL signs off the 950 MHz grade"
	@echo "make check-floorplan       floorplan and scan targets on the placed slice"
	@echo "make check-scan-order      chain rules of both levels after the chains are ordered along the tree"
	@echo "make ci                    the continuous-integration checks"
	@echo "make signoff               both levels rebuilt to GDS, the whole sign-off of both grades and the"
	@echo "                           own checks (long); GRADE_RELEASE=no runs the 950 MHz grade without --release"
	@echo "make signoff-record        both levels rebuilt to GDS and runs/signoff.csv renewed for both grades (long)"
	@echo "make handoff               GDS, LEF, Liberty, netlist, SPEF, SDC of both grades, pin order and Vt census"
	@echo "                           in build/handoff"
	@echo "make view-check            each level's Liberty timed against its routed netlist and SPEF"
	@echo "make checks                the own checks on the final netlists; checks-bad shows each failing"
	@echo "make survivor-tests        clock gating and counter bench of the top on the RTL"
	@echo "make survivor-tests-bad    the same bench on two faulty copies of the RTL, each of which must fail"
	@echo "make hold-census           hold buffers of both final databases by path class"
	@echo "make cell-counts           cells, taps and fill of both levels at placement and final"
	@echo "make clock-census          clock trees, clock arrivals and Vt of both sign-off layouts"
	@echo "make release-figures       the census tables of both levels for a run record"
	@echo "make sram-clock-slew       the edge at the slice's SRAM clock pins at SS, TT and FF"
	@echo "make eco-rehearsal         the slice's metal-only ECO rehearsal of release 1.4; run it at commit e0fc91d"
	@echo "make slice6, top6          the six-slice part's slice and top through placement (top6 with its band route)"
	@echo "make top-final             the top routed and its GDS, after slice-final and tcpnorm_slice-register-clock"
	@echo "                           in make calls of their own"
	@echo "make top6-final            the six-slice top routed and its GDS, after tcpnorm6_slice-gds tcpnorm6_slice-views"
	@echo "                           and tcpnorm6_slice-register-clock in make calls of their own"
	@echo "make checks6               the own checks on the six-slice part; checks6-bad its bad cases"
	@echo "make check-floorplan6      floorplan targets on the placed six-slice slice, check-floorplan6-bad its bad cases"
	@echo "make NAME6                 the six-slice part's check-scan-order6, hold-census6, cell-counts6, clock-census6,"
	@echo "                           release-figures6, sram-clock-slew6, view-check6, pin-order6, slice-input-budgets6,"
	@echo "                           boundary-paths6"

slice: tcpnorm_slice-place tcpnorm_slice-abstract

.PHONY: slice6 slice6-picture
slice6: tcpnorm6_slice-place tcpnorm6_slice-abstract

slice6-picture: build/tcpnorm6_slice/final.png
	@mkdir -p doc/images
	cp $< doc/images/tcpnorm6_slice.png

slice-final: tcpnorm_slice-gds tcpnorm_slice-views

slice-picture: build/tcpnorm_slice/final.png
	@mkdir -p doc/images
	cp $< doc/images/tcpnorm_slice.png

# Floorplan and scan targets
SLICE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

FLOORPLAN_SETTINGS := UTILIZATION CORE_MARGIN SRAM_CHANNEL SRAM_CELL MACRO_ORIENTS PIN_LAYER SIGNAL_LAYERS \
  CLOCK_LAYERS SCAN_CHAINS SCAN_MAX_LENGTH SCAN_IN SCAN_OUT SCAN_DATA SCAN_OUTPUT SCAN_SWAP

build/tcpnorm_slice/settings.json: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print(json.dumps(dict(word.split("=", 1) for word in sys.argv[1:]), indent=1))' \
	  LEVEL=tcpnorm_slice $(foreach name,$(FLOORPLAN_SETTINGS),$(name)='$(call setting,tcpnorm_slice,$(name))') > $@

check-floorplan: tcpnorm_slice-place build/tcpnorm_slice/settings.json
	python3 scripts/check_floorplan.py --settings build/tcpnorm_slice/settings.json \
	  --start build/tcpnorm_slice/4_scan.def --placed build/tcpnorm_slice/5_place.def \
	  --lef $(SLICE_LEFS)

# The six-slice slice, with its SRAM row against the west edge
.PHONY: check-floorplan6
build/tcpnorm6_slice/settings.json: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print(json.dumps(dict(word.split("=", 1) for word in sys.argv[1:]), indent=1))' \
	  LEVEL=tcpnorm6_slice $(foreach name,$(FLOORPLAN_SETTINGS) SRAM_ALIGN SRAM_WEST,$(name)='$(call setting,tcpnorm6_slice,$(name))') > $@

check-floorplan6: tcpnorm6_slice-place build/tcpnorm6_slice/settings.json
	python3 scripts/check_floorplan.py --settings build/tcpnorm6_slice/settings.json \
	  --start build/tcpnorm6_slice/4_scan.def --placed build/tcpnorm6_slice/5_place.def \
	  --lef $(SLICE_LEFS)

# The placement read with the row expected further east must fail the west
# edge, and the eight-slice slice's centred row must fail the strip
.PHONY: check-floorplan6-bad
check-floorplan6-bad: tcpnorm6_slice-place tcpnorm_slice-place build/tcpnorm6_slice/settings.json
	@python3 -c 'import json, sys; s = json.load(open(sys.argv[1])); s["SRAM_WEST"] = "13.7"; print(json.dumps(s))' \
	  build/tcpnorm6_slice/settings.json > build/tcpnorm6_slice/settings_bad.json
	$(call expect_fail,check-floorplan6-bad,python3 scripts/check_floorplan.py --settings build/tcpnorm6_slice/settings_bad.json \
	  --start build/tcpnorm6_slice/4_scan.def --placed build/tcpnorm6_slice/5_place.def --lef $(SLICE_LEFS),FAIL west edge,13.7 expected)
	$(call expect_fail,check-floorplan6-bad-strip,python3 scripts/check_floorplan.py --settings build/tcpnorm6_slice/settings.json \
	  --start build/tcpnorm_slice/4_scan.def --placed build/tcpnorm_slice/5_place.def --lef $(SLICE_LEFS),FAIL east strip,1.468 um of core east)

# Chain rules on the chains as the clock tree ordered them, with the flops
# and both ends of each chain as placement stitched them
SCAN_CHECK_SETTINGS := SCAN_CHAINS SCAN_MAX_LENGTH SCAN_IN SCAN_OUT SCAN_DATA SCAN_OUTPUT SCAN_SWAP SCAN_EXCLUDE

.PHONY: check-scan-order check-scan-order6
check-scan-order: check-scan-order-tcpnorm_slice check-scan-order-tcpnorm
check-scan-order6: check-scan-order-tcpnorm6_slice check-scan-order-tcpnorm6

build/%/scan_settings.json: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print(json.dumps(dict(word.split("=", 1) for word in sys.argv[1:]), indent=1))' \
	  LEVEL=$* $(foreach name,$(SCAN_CHECK_SETTINGS),$(name)='$(call setting,$*,$(name))') > $@

check-scan-order-%: build/%/6_order.odb build/%/scan_settings.json
	python3 scripts/check_floorplan.py --chains-only --settings build/$*/scan_settings.json \
	  --placed build/$*/6_order.def --ends-from build/$*/5_place.def --lef $($*.LEFS)

# The check must fail on a floorplan that breaks its targets
check-floorplan-bad: kit
	@if python3 scripts/check_floorplan.py --settings tests/cases/bad_floorplan/settings.json \
	  --start tests/cases/bad_floorplan/placed.def --placed tests/cases/bad_floorplan/placed.def \
	  --lef $(SLICE_LEFS) > build/check_floorplan_bad.log 2>&1; then \
	  cat build/check_floorplan_bad.log; echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	else \
	  grep '^FAIL' build/check_floorplan_bad.log; echo "check-floorplan-bad: failed as expected"; fi

# Continuous integration
CI_STEPS := tools kit $(foreach level,$(LEVELS),$(if $(wildcard $($(level).DESIGN)),$(level)-static)) \
  tcpnorm_slice-place tcpnorm_slice-equiv tcpnorm_slice-abstract tcpnorm6_slice-place tcpnorm6_slice-abstract \
  $(GRADE_CONFIGS:%=%-design) \
  $(foreach level,$(LEVELS),$(if $(wildcard $($(level).DESIGN)),$(level)-early)) \
  check-floorplan check-floorplan-bad scan-shift-tcpnorm_slice xcheck-tcpnorm_slice checks-bad \
  check-floorplan6 check-floorplan6-bad tcpnorm6-check-floorplan tcpnorm6-check-floorplan-bad \
  scan-shift-tcpnorm6_slice xcheck-tcpnorm6_slice checks6-bad survivor-tests survivor-tests-bad \
  top-smoke slice-bench repair-tests-bad

# CI checks the placed slice, since it stops before routing
ci: export CHECK_STAGE := place

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off
# Both levels are built to GDS, and each configuration is signed off in
# turn, the slice ahead of its top, since the top's IR check takes the
# slice's power from the slice's own run. The mission's runs apply the
# release bars, so each figure must equal its record. The 950 MHz grade's
# runs apply them too, unless GRADE_RELEASE=no is given for a grade that is
# not met yet. Every step runs, and the target fails at the end if any of
# them failed.
SIGNOFF_RUNS := slice-final tcpnorm_slice-register-clock tcpnorm_slice-signoff top-final tcpnorm-views tcpnorm-sources-check tcpnorm-signoff \
  tcpnorm_slice_950-signoff tcpnorm_950-signoff
SIGNOFF_STEPS := $(SIGNOFF_RUNS) check-scan-order scan-shift xcheck vt-census flat-timing view-check pin-order \
  slice-input-budgets slice-input-budgets-bad boundary-paths boundary-paths-bad release-figures checks-bad handoff-checks-bad
# The six-slice part at 850 MHz, after the eight-slice part
SIGNOFF6_RUNS := tcpnorm6_slice-gds tcpnorm6_slice-views tcpnorm6_slice-register-clock tcpnorm6_slice-signoff \
  top6-final tcpnorm6-views tcpnorm6-sources-check tcpnorm6-signoff
SIGNOFF6_STEPS := $(SIGNOFF6_RUNS) check-scan-order6 scan-shift6 xcheck6 vt-census6 flat-timing6 view-check6 pin-order6 \
  slice-input-budgets6 slice-input-budgets6-bad boundary-paths6 boundary-paths6-bad release-figures6 checks6-bad \
  hold-census6-bad handoff-checks6-bad
SIGNOFF_STEPS += $(SIGNOFF6_STEPS)
GRADE_RELEASE ?= yes

.PHONY: signoff signoff-record
signoff: export CHECK_STAGE := final
signoff: export SIGNOFF_FLAGS := --release
signoff: export GRADE_SIGNOFF_FLAGS := $(if $(filter no,$(GRADE_RELEASE)),,--release)
signoff:
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

# The runs' figures written to runs/signoff.csv for both grades. The
# sign-off takes --record only without --release, so these are runs of
# their own.
signoff-record: export SIGNOFF_FLAGS := --record
signoff-record: export GRADE_SIGNOFF_FLAGS := --record
signoff-record:
	$(call run_steps,signoff-record,$(SIGNOFF_RUNS) $(SIGNOFF6_RUNS))

# Hand-off views of both levels of both parts: GDS, abstract, Liberty of each
# corner, netlist, parasitics and constraints, copied to build/handoff/LEVEL/. The
# rules of scripts/handoff.mk add the parasitics of each corner, the
# constraints of each mode at each grade, a Vt census and the top's pin
# order. The slices are built in makes of their own first, so that the tops'
# rules, read after them, take their views and not the placeholders.
HANDOFF_LEVELS := tcpnorm_slice tcpnorm

.PHONY: handoff
handoff:
	+@$(MAKE) --no-print-directory slice-final
	+@$(MAKE) --no-print-directory tcpnorm_slice-register-clock
	+@$(MAKE) --no-print-directory tcpnorm6_slice-gds tcpnorm6_slice-views
	+@$(MAKE) --no-print-directory tcpnorm6_slice-register-clock
	+@$(MAKE) --no-print-directory top-final tcpnorm-views
	+@$(MAKE) --no-print-directory top6-final tcpnorm6-views
	@rm -rf build/handoff
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p build/handoff/$$level; \
	  cp build/$$level/final.gds build/$$level/final.v build/$$level/final.spef build/$$level/$$level.lef \
	    build/$$level/$${level}_slow.lib build/$$level/$${level}_typical.lib build/$$level/$${level}_fast.lib \
	    constraints/$$level.sdc build/handoff/$$level/; \
	done
	@$(MAKE) --no-print-directory handoff-files HANDOFF_FROM=build HANDOFF_OUT=build/handoff
	@$(MAKE) --no-print-directory handoff-files6 HANDOFF_FROM=build HANDOFF_OUT=build/handoff
	@ls -l build/handoff/*

# Layout picture of the README, small enough to commit
.PHONY: pictures
pictures: build/tcpnorm/5_place.odb
	@mkdir -p doc/images
	env LEFS='$(tcpnorm.LEFS)' STAGE_IN=build/tcpnorm/5_place.def STAGE_OUT=doc/images/tcpnorm_place.png RESOLUTION=0.65 \
	  $(VIEWER_RUN) flow/common/picture.tcl > build/tcpnorm/picture_doc.log 2>&1
-include scripts/checks.mk
include scripts/handoff.mk
-include scripts/budgets.mk
-include scripts/grade.mk
-include scripts/survivors.mk
-include scripts/repairs.mk
