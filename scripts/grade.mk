# Where the period goes

# Time a build folder's final layouts at one period, by path class: each
# level alone and both flat, setup at SS and hold at FF.
#   make grade-paths GRADE_FROM=/var/cache/tcpnorm/r12 GRADE_PERIOD=1052
# A report, not a judgement: negative slack passes, while a missing input,
# a net without parasitics, a line that can't be read or an endpoint that
# no class takes fails.
GRADE_FROM ?= build
GRADE_PERIOD ?= 1052
GRADE_LEVELS ?= slice top flat
GRADE_CORNERS ?= SS FF
GRADE_OUT ?= build/grade/$(notdir $(abspath $(GRADE_FROM)))_$(GRADE_PERIOD)
# 1 adds the LVT cells by the class of their worst path (slice and top at SS)
GRADE_LVT ?= 0

grade_libs = $(abspath $(call kit_libs,$(1)) $(SRAM_LIB))
grade_slice_view = $(GRADE_FROM)/tcpnorm_slice/tcpnorm_slice_$(if $(filter SS,$(1)),slow,fast).lib

grade_env_slice = GRADE_DB=$(GRADE_FROM)/tcpnorm_slice/final.odb GRADE_SPEF=$(GRADE_FROM)/tcpnorm_slice/final.spef \
  GRADE_SDC=constraints/tcpnorm_slice.sdc GRADE_LIBS='$(call grade_libs,$(1))'
grade_env_top = GRADE_DB=$(GRADE_FROM)/tcpnorm/final.odb GRADE_SPEF=$(GRADE_FROM)/tcpnorm/final.spef \
  GRADE_SDC=constraints/tcpnorm.sdc GRADE_LIBS='$(call grade_libs,$(1)) $(abspath $(call grade_slice_view,$(1)))'
grade_env_flat = GRADE_TOP_NETLIST=$(GRADE_FROM)/tcpnorm/final.v GRADE_BLOCK_NETLIST=$(GRADE_FROM)/tcpnorm_slice/final.v \
  GRADE_TOP_SPEF=$(GRADE_FROM)/tcpnorm/final.spef GRADE_BLOCK_SPEF=$(GRADE_FROM)/tcpnorm_slice/final.spef \
  GRADE_SDC=constraints/tcpnorm.sdc GRADE_LIBS='$(call grade_libs,$(1))'

# Run one level at one corner: $(call grade_run,LEVEL,CORNER,OUT,ENVIRONMENT)
# The run passes only with a clean exit and its PASS line.
define grade_run
	@mkdir -p $(3)
	@echo "grade paths: $(1) at $(2), $(GRADE_PERIOD) ps, log in $(3)/$(1)_$(2).log"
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
	echo "PASS grade paths: $(GRADE_LEVELS) at $(GRADE_CORNERS), reports in $(GRADE_OUT)"

# Bad inputs
# A slice whose parasitics hold its first net alone, and a class table
# without the class of the slice's register paths. Both must fail.
GRADE_BAD := build/grade/bad
grade-paths-bad: kit
	@mkdir -p $(GRADE_BAD)
	@sed -n '1,/^\*END/p' $(GRADE_FROM)/tcpnorm_slice/final.spef > $(GRADE_BAD)/one_net.spef
	$(call expect_fail,grade-paths-no-parasitics,env GRADE_LEVEL=slice GRADE_CORNER=SS GRADE_PERIOD=$(GRADE_PERIOD) \
	  GRADE_OUT=$(GRADE_BAD)/no_parasitics.txt $(call grade_env_slice,SS) GRADE_SPEF=$(GRADE_BAD)/one_net.spef \
	  $(CHECK_TIMER) scripts/grade_paths.tcl,loaded drivers without parasitics,FAIL grade paths slice SS)
	$(call expect_fail,grade-paths-no-class,env GRADE_LEVEL=slice GRADE_CORNER=SS GRADE_PERIOD=$(GRADE_PERIOD) \
	  GRADE_OUT=$(GRADE_BAD)/no_class.txt $(call grade_env_slice,SS) GRADE_DROP_CLASS='other register paths' \
	  $(CHECK_TIMER) scripts/grade_paths.tcl,endpoints fall in no class,no class for register:)
