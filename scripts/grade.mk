# Where the period goes

# Time a build folder's final layouts at one period, by path class: each
# level alone and both flat, setup at SS and hold at FF.
#   make grade-paths GRADE_FROM=/var/cache/tcpnorm/r12 GRADE_PERIOD=1052
# GRADE_PART=6 times the six-slice part instead, and GRADE_STAGE=place or
# cts a level's placed or clock-tree database with wires estimated from
# the placement.
#   make grade-paths GRADE_PART=6 GRADE_STAGE=cts GRADE_PERIOD=1176
# A report, not a judgement: negative slack passes, while a missing input,
# a net without parasitics, a line that can't be read or an endpoint that
# no class takes fails.
GRADE_FROM ?= build
GRADE_PERIOD ?= 1052
GRADE_PART ?= 8
GRADE_STAGE ?= final
GRADE_LEVELS ?= slice top$(if $(filter final,$(GRADE_STAGE)), flat)
GRADE_CORNERS ?= SS FF
GRADE_OUT ?= build/grade/$(notdir $(abspath $(GRADE_FROM)))$(if $(filter 6,$(GRADE_PART)),_tcpnorm6)_$(GRADE_PERIOD)$(if $(filter-out final,$(GRADE_STAGE)),_$(GRADE_STAGE))
# 1 adds the LVT cells by the class of their worst path (slice and top at SS)
GRADE_LVT ?= 0

# Cell names of the part
grade_slice = $(if $(filter 6,$(GRADE_PART)),tcpnorm6_slice,tcpnorm_slice)
grade_top = $(if $(filter 6,$(GRADE_PART)),tcpnorm6,tcpnorm)

grade_libs = $(abspath $(call kit_libs,$(1)) $(SRAM_LIB))
grade_slice_view = $(GRADE_FROM)/$(grade_slice)/$(grade_slice)_$(if $(filter SS,$(1)),slow,fast).lib

# Database and parasitics of a level's stage
grade_db.final := final.odb
grade_db.place := 5_place.odb
grade_db.cts := 6_cts.odb
grade_parasitics = $(if $(filter final,$(GRADE_STAGE)),GRADE_SPEF=$(GRADE_FROM)/$(1)/final.spef,\
  GRADE_RC=$(KIT)/setRC.tcl GRADE_CLOCK_LAYER=$(FLOW.CLOCK_WIRE_LAYER))

grade_env_part = GRADE_PART=$(GRADE_PART) GRADE_STAGE=$(GRADE_STAGE) GRADE_BLOCK=$(grade_slice) GRADE_TOP=$(grade_top)
grade_env_slice = $(grade_env_part) GRADE_DB=$(GRADE_FROM)/$(grade_slice)/$(grade_db.$(GRADE_STAGE)) \
  $(call grade_parasitics,$(grade_slice)) GRADE_SDC=constraints/tcpnorm_slice.sdc GRADE_LIBS='$(call grade_libs,$(1))'
grade_env_top = $(grade_env_part) GRADE_DB=$(GRADE_FROM)/$(grade_top)/$(grade_db.$(GRADE_STAGE)) \
  $(call grade_parasitics,$(grade_top)) GRADE_SDC=constraints/tcpnorm.sdc \
  GRADE_LIBS='$(call grade_libs,$(1)) $(abspath $(call grade_slice_view,$(1)))'
grade_env_flat = $(grade_env_part) GRADE_TOP_NETLIST=$(GRADE_FROM)/$(grade_top)/final.v \
  GRADE_BLOCK_NETLIST=$(GRADE_FROM)/$(grade_slice)/final.v \
  GRADE_TOP_SPEF=$(GRADE_FROM)/$(grade_top)/final.spef GRADE_BLOCK_SPEF=$(GRADE_FROM)/$(grade_slice)/final.spef \
  GRADE_SDC=constraints/tcpnorm.sdc GRADE_LIBS='$(call grade_libs,$(1))'

# Run one level at one corner: $(call grade_run,LEVEL,CORNER,OUT,ENVIRONMENT)
# The run passes only with a clean exit and its PASS line.
define grade_run
	@mkdir -p $(3)
	@echo "grade paths: $(1) of $(grade_top) at $(2), $(GRADE_STAGE) layout, $(GRADE_PERIOD) ps, log in $(3)/$(1)_$(2).log"
	@status=0; \
	  env GRADE_LEVEL=$(1) GRADE_CORNER=$(2) GRADE_PERIOD=$(GRADE_PERIOD) GRADE_LVT=$(GRADE_LVT) GRADE_OUT=$(3)/$(1)_$(2).txt $(4) \
	    $(CHECK_TIMER) scripts/grade_paths.tcl 2>&1 | tee $(3)/$(1)_$(2).log \
	    | grep --line-buffered -E '^(grade paths|PASS|FAIL)' || status=$$?; \
	  test $$status -eq 0 && grep -q '^PASS grade paths' $(3)/$(1)_$(2).log
endef

define grade_target
.PHONY: grade-paths-$(1)-$(2)
grade-paths-$(1)-$(2): kit
	$$(call grade_run,$(1),$(2),$$(GRADE_OUT),$$(call grade_env_$(1),$(2)))
endef
$(foreach level,slice top flat,$(foreach corner,SS FF,$(eval $(call grade_target,$(level),$(corner)))))

.PHONY: grade-paths grade-paths-bad
grade-paths:
	@failed=""; \
	for level in $(GRADE_LEVELS); do for corner in $(GRADE_CORNERS); do \
	  $(MAKE) --no-print-directory grade-paths-$$level-$$corner || failed="$$failed $$level-$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "FAIL grade paths:$$failed"; exit 1; fi; \
	echo "PASS grade paths: $(GRADE_LEVELS) of $(grade_top) at $(GRADE_CORNERS), $(GRADE_STAGE) layout, reports in $(GRADE_OUT)"

# Bad inputs
# A slice whose parasitics hold its first net alone, and a class table
# without the class of the slice's register paths. Both must fail.
GRADE_BAD := build/grade/bad
grade-paths-bad: override GRADE_STAGE = final
grade-paths-bad: kit
	@mkdir -p $(GRADE_BAD)
	@sed -n '1,/^\*END/p' $(GRADE_FROM)/$(grade_slice)/final.spef > $(GRADE_BAD)/one_net.spef
	$(call expect_fail,grade-paths-no-parasitics,env GRADE_LEVEL=slice GRADE_CORNER=SS GRADE_PERIOD=$(GRADE_PERIOD) \
	  GRADE_OUT=$(GRADE_BAD)/no_parasitics.txt $(call grade_env_slice,SS) GRADE_SPEF=$(GRADE_BAD)/one_net.spef \
	  $(CHECK_TIMER) scripts/grade_paths.tcl,loaded drivers without parasitics,FAIL grade paths slice SS)
	$(call expect_fail,grade-paths-no-class,env GRADE_LEVEL=slice GRADE_CORNER=SS GRADE_PERIOD=$(GRADE_PERIOD) \
	  GRADE_OUT=$(GRADE_BAD)/no_class.txt $(call grade_env_slice,SS) GRADE_DROP_CLASS='other register paths' \
	  $(CHECK_TIMER) scripts/grade_paths.tcl,endpoints fall in no class,no class for register:)
