# Slice input budgets at the top

# The earliest arrival of every slice input bus of every slice at the fast
# corner, on the final top database and its parasitics, against the budget
# in the slice's constraints. The slice's mean register clock comes from the
# slice's own final database first.
.PHONY: slice-input-budgets slice-input-budgets-bad
BUDGET_OUT := $(CHECK_OUT)/final
BUDGET_RAISE ?= 0
BUDGET_TOP_DB ?= build/tcpnorm/final.odb
BUDGET_TOP_SPEF ?= build/tcpnorm/final.spef
BUDGET_ENV = BUDGET_SLICE_SDC=constraints/tcpnorm_slice.sdc BUDGET_RAISE=$(BUDGET_RAISE) BUDGET_RC=$(KIT)/setRC.tcl \
  BOUNDARY_RC=$(KIT)/setRC.tcl
BUDGET_SLICE = env $(BUDGET_ENV) BUDGET_MEASURE_SLICE=1 BUDGET_LIBS='$(abspath $(call kit_libs,FF) $(SRAM_LIB))' \
  BUDGET_DB=build/tcpnorm_slice/final.odb BUDGET_SPEF=build/tcpnorm_slice/final.spef \
  BUDGET_SDC=constraints/tcpnorm_slice.sdc $(CHECK_TIMER) scripts/slice_input_budgets.tcl
BUDGET_TOP = env $(BUDGET_ENV) BUDGET_SLICE_MEAN=$$mean \
  BUDGET_LIBS='$(abspath $(call kit_libs,FF) $(SRAM_LIB) build/tcpnorm_slice/tcpnorm_slice_fast.lib)' \
  BUDGET_DB=$(BUDGET_TOP_DB) BUDGET_SPEF=$(BUDGET_TOP_SPEF) \
  BUDGET_SDC=constraints/tcpnorm.sdc $(CHECK_TIMER) scripts/slice_input_budgets.tcl

# Run the check: $(call budget_check,LOG,SLICE RUN,TOP RUN,FOLDER)
# SLICE RUN and TOP RUN name the variables that hold the two runs, by
# default BUDGET_SLICE and BUDGET_TOP, and FOLDER is by default BUDGET_OUT.
define budget_check
	@mkdir -p $(or $(4),$(BUDGET_OUT))
	@echo "slice input budgets: measuring the slice's mean register clock"
	@$($(or $(2),BUDGET_SLICE)) > $(1)_slice.log 2>&1 || { tail -5 $(1)_slice.log; exit 1; }
	@mean=$$(sed -n 's/^PASS slice input budgets: slice mean register clock \([0-9.]*\) ps$$/\1/p' $(1)_slice.log); \
	  test -n "$$mean" || { tail -5 $(1)_slice.log; echo "FAIL slice input budgets: no slice mean"; exit 1; }; \
	  echo "slice input budgets: timing the top against a slice mean of $$mean ps"; \
	  status=0; $($(or $(3),BUDGET_TOP)) > $(1).log 2>&1 || status=$$?; \
	  grep -E '^(slice input budgets|  [a-z_]+ +-?[0-9.]+ ps|  bus|PASS|FAIL)' $(1).log; \
	  test $$status -eq 0 && grep -q '^PASS slice input budgets' $(1).log
endef

slice-input-budgets: kit
	$(call budget_check,$(BUDGET_OUT)/slice_input_budgets)

# Budgets raised by 40 ps, above what any layout of the top gives, must fail
slice-input-budgets-bad: kit
	$(call expect_fail,slice-input-budgets-bad,$(MAKE) --no-print-directory slice-input-budgets BUDGET_RAISE=40 \
	  BUDGET_OUT=$(CHECK_OUT)/bad,BELOW,classes arrive before their budget)

# Setup shares that the top's paths take of the slice boundary at SS,
# against the shares of the slice's constraints. The slice's mean register
# clock at SS is measured from its own final database first.
.PHONY: boundary-paths boundary-paths-bad
BOUNDARY_PERIOD ?= 1052
BOUNDARY_INPUT_SHARE ?= 0.5
BOUNDARY_OUTPUT_SHARE ?= 0.5
BOUNDARY_OUT ?= $(BUDGET_OUT)

# Run the check:
#   $(call boundary_check,SLICE,FOLDER,PERIOD,TOP DATABASE,TOP PARASITICS,MORE ENVIRONMENT)
define boundary_check
	@mkdir -p $(2)
	@echo "boundary paths: measuring the slice's mean register clock at SS"
	@env $(BUDGET_ENV) BUDGET_MEASURE_SLICE=1 BUDGET_LIBS='$(abspath $(call kit_libs,SS) $(SRAM_LIB))' \
	  BUDGET_DB=build/$(1)/final.odb BUDGET_SPEF=build/$(1)/final.spef \
	  BUDGET_SDC=constraints/tcpnorm_slice.sdc CORE_PERIOD=$(3) $(CHECK_TIMER) scripts/slice_input_budgets.tcl \
	  > $(2)/boundary_slice.log 2>&1 || { tail -5 $(2)/boundary_slice.log; exit 1; }
	@mean=$$(sed -n 's/^PASS slice input budgets: slice mean register clock \([0-9.]*\) ps$$/\1/p' $(2)/boundary_slice.log); \
	  test -n "$$mean" || { tail -5 $(2)/boundary_slice.log; echo "FAIL boundary paths: no slice mean"; exit 1; }; \
	  status=0; env $(BUDGET_ENV) CORE_PERIOD=$(3) BOUNDARY_SLICE_MEAN=$$mean $(6) \
	  BOUNDARY_INPUT_SHARE=$(BOUNDARY_INPUT_SHARE) BOUNDARY_OUTPUT_SHARE=$(BOUNDARY_OUTPUT_SHARE) \
	  BOUNDARY_LIBS='$(abspath $(call kit_libs,SS) $(SRAM_LIB) build/$(1)/$(1)_slow.lib)' \
	  BOUNDARY_DB=$(4) BOUNDARY_SPEF=$(5) BOUNDARY_SDC=constraints/tcpnorm.sdc \
	  $(CHECK_TIMER) scripts/boundary_paths.tcl > $(2)/boundary_paths.log 2>&1 || status=$$?; \
	  grep -E '^(boundary paths|PASS|FAIL)' $(2)/boundary_paths.log; \
	  test $$status -eq 0 && grep -q '^PASS boundary paths' $(2)/boundary_paths.log
endef

boundary-paths: kit
	$(call boundary_check,tcpnorm_slice,$(BOUNDARY_OUT),$(BOUNDARY_PERIOD),$(BUDGET_TOP_DB),$(BUDGET_TOP_SPEF))

# Shares of 30%, which the top's paths exceed, must fail
boundary-paths-bad: kit
	$(call expect_fail,boundary-paths-bad,$(MAKE) --no-print-directory boundary-paths BOUNDARY_INPUT_SHARE=0.3 \
	  BOUNDARY_OUTPUT_SHARE=0.3 BOUNDARY_OUT=$(CHECK_OUT)/bad,OVER,exceed their shares)

# Six-slice part
# Both checks on tcpnorm6 and tcpnorm6_slice, at the 850 MHz period that is
# the part's only grade. The top must place exactly six slices of
# tcpnorm6_slice. Reports go to $(CHECK_OUT)/final6.
.PHONY: slice-input-budgets6 slice-input-budgets6-bad boundary-paths6 boundary-paths6-bad
BUDGET6_OUT ?= $(CHECK6_FINAL)
BUDGET6_PERIOD := $(GRADE_PERIOD.850)
BUDGET6_TOP_DB ?= build/tcpnorm6/final.odb
BUDGET6_TOP_SPEF ?= build/tcpnorm6/final.spef
BUDGET6_SLICES = $(tcpnorm6.NUM_SLICES)
BUDGET6_ENV = $(BUDGET_ENV) CORE_PERIOD=$(BUDGET6_PERIOD)
BUDGET6_SLICE = env $(BUDGET6_ENV) BUDGET_MEASURE_SLICE=1 BUDGET_LIBS='$(abspath $(call kit_libs,FF) $(SRAM_LIB))' \
  BUDGET_DB=build/tcpnorm6_slice/final.odb BUDGET_SPEF=build/tcpnorm6_slice/final.spef \
  BUDGET_SDC=constraints/tcpnorm_slice.sdc $(CHECK_TIMER) scripts/slice_input_budgets.tcl
BUDGET6_TOP = env $(BUDGET6_ENV) BUDGET_SLICE_MEAN=$$mean BUDGET_SLICE_CELL=tcpnorm6_slice BUDGET_SLICES=$(BUDGET6_SLICES) \
  BUDGET_LIBS='$(abspath $(call kit_libs,FF) $(SRAM_LIB) build/tcpnorm6_slice/tcpnorm6_slice_fast.lib)' \
  BUDGET_DB=$(BUDGET6_TOP_DB) BUDGET_SPEF=$(BUDGET6_TOP_SPEF) \
  BUDGET_SDC=constraints/tcpnorm.sdc $(CHECK_TIMER) scripts/slice_input_budgets.tcl

slice-input-budgets6: kit
	$(call budget_check,$(BUDGET6_OUT)/slice_input_budgets,BUDGET6_SLICE,BUDGET6_TOP,$(BUDGET6_OUT))

slice-input-budgets6-bad: kit
	$(call expect_fail,slice-input-budgets6-bad,$(MAKE) --no-print-directory slice-input-budgets6 BUDGET_RAISE=40 \
	  BUDGET6_OUT=$(CHECK_OUT)/bad6,BELOW,classes arrive before their budget)

BOUNDARY6_OUT ?= $(BUDGET6_OUT)
boundary-paths6: kit
	$(call boundary_check,tcpnorm6_slice,$(BOUNDARY6_OUT),$(BUDGET6_PERIOD),$(BUDGET6_TOP_DB),$(BUDGET6_TOP_SPEF),\
	  BOUNDARY_SLICE_CELL=tcpnorm6_slice BOUNDARY_SLICES=$(BUDGET6_SLICES))

# At 1.176 ns the six-slice top's paths fit even the former 40% shares
# (470 ps), so the bad case asks for 30% (353 ps)
boundary-paths6-bad: kit
	$(call expect_fail,boundary-paths6-bad,$(MAKE) --no-print-directory boundary-paths6 BOUNDARY_INPUT_SHARE=0.3 \
	  BOUNDARY_OUTPUT_SHARE=0.3 BOUNDARY6_OUT=$(CHECK_OUT)/bad6,OVER,exceed their shares)

# Both checks of both parts on the top's database after the clock tree and
# its repair, with parasitics from placement, into $(CHECK_OUT)/cts
.PHONY: boundary-checks-cts
BOUNDARY_CTS_OUT := $(CHECK_OUT)/cts
boundary-checks-cts: kit
	$(call run_steps,boundary-checks-cts,slice-input-budgets-cts boundary-paths-cts slice-input-budgets6-cts \
	  boundary-paths6-cts)

.PHONY: slice-input-budgets-cts boundary-paths-cts slice-input-budgets6-cts boundary-paths6-cts
slice-input-budgets-cts boundary-paths-cts: %-cts:
	+@$(MAKE) --no-print-directory $* BUDGET_TOP_DB=build/tcpnorm/7_repair.odb BUDGET_TOP_SPEF=placement \
	  BUDGET_OUT=$(BOUNDARY_CTS_OUT)
slice-input-budgets6-cts boundary-paths6-cts: %-cts:
	+@$(MAKE) --no-print-directory $* BUDGET6_TOP_DB=build/tcpnorm6/7_repair.odb BUDGET6_TOP_SPEF=placement \
	  BUDGET6_OUT=$(BOUNDARY_CTS_OUT)6
