# Hand-off files and their checks

# Both levels' results are read from HANDOFF_FROM and the hand-off is
# written to HANDOFF_OUT. Set both to work on a copy of the results.
HANDOFF_FROM ?= build
HANDOFF_OUT ?= build/handoff
HANDOFF_CHECKS = $(CHECK_OUT)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

.PHONY: handoff-files handoff-parasitics handoff-constraints handoff-census handoff-spares pin-order pin-order-doc \
  pin-order-bad view-check view-check-bad

handoff-files: handoff-parasitics handoff-constraints handoff-census handoff-spares pin-order

# Six-slice part
# Its levels go to HANDOFF_OUT/tcpnorm6_slice and HANDOFF_OUT/tcpnorm6 at the
# 850 MHz grade alone. handoff-files6 also copies the views that the
# Makefile's handoff copies for the eight-slice part.
HANDOFF6_LEVELS := tcpnorm6_slice tcpnorm6
HANDOFF6_GRADES := 850

.PHONY: handoff-files6 handoff-views6 handoff-parasitics6 handoff-constraints6 handoff-census6 handoff-spares6 \
  pin-order6 pin-order6-doc pin-order6-bad view-check6 view-check6-bad mode-sdc6-bad handoff-checks6-bad

handoff-files6: handoff-views6 handoff-parasitics6 handoff-constraints6 handoff-census6 handoff-spares6 pin-order6

# Copy the layout, abstract, timing views, netlist and constraints
# Every file is looked for first, so that a level not yet built is named.
handoff_views = $(foreach level,$(1),$(HANDOFF_FROM)/$(level)/final.gds $(HANDOFF_FROM)/$(level)/final.v \
  $(HANDOFF_FROM)/$(level)/final.spef $(HANDOFF_FROM)/$(level)/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FROM)/$(level)/$(level)_$(corner).lib))

handoff-views6:
	@missing=""; \
	for file in $(call handoff_views,$(HANDOFF6_LEVELS)); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL handoff: not built:$$missing"; exit 1; fi
	@$(foreach level,$(HANDOFF6_LEVELS),mkdir -p $(HANDOFF_OUT)/$(level) && \
	  cp $(call handoff_views,$(level)) $(call check_sdc,$(level)) $(HANDOFF_OUT)/$(level)/ &&) true
	@echo "handoff: GDS, netlist, parasitics, abstract, Liberty and constraints of $(HANDOFF6_LEVELS)"

# Spare cells of each level, with their places in the routed layout
#   $(call handoff_spares,LEVELS)
define handoff_spares
	@for level in $(1); do \
	  mkdir -p $(HANDOFF_OUT)/$$level; \
	  python3 scripts/spare_list.py $(HANDOFF_FROM)/$$level/final.def --out $(HANDOFF_OUT)/$$level/$${level}_spares.csv \
	    || exit 1; \
	done
endef

handoff-spares:
	$(call handoff_spares,$(HANDOFF_LEVELS))

handoff-spares6:
	$(call handoff_spares,$(HANDOFF6_LEVELS))

# The checks of the views on their bad cases, which need the routed levels
.PHONY: handoff-checks-bad
handoff-checks-bad: pin-order-bad view-check-bad mode-sdc-bad
handoff-checks6-bad: pin-order6-bad view-check6-bad mode-sdc6-bad

# Libraries of a level at a corner: $(call handoff_libs,LEVEL,CORNER)
# The top reads the slice's own view of the corner, the slice its SRAM's
# typical view.
kit_corner = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
handoff_macro_libs.tcpnorm_slice = $(SRAM_LIB)
handoff_macro_libs.tcpnorm = $(HANDOFF_FROM)/tcpnorm_slice/tcpnorm_slice_$(1).lib
handoff_macro_libs.tcpnorm6_slice = $(SRAM_LIB)
handoff_macro_libs.tcpnorm6 = $(HANDOFF_FROM)/tcpnorm6_slice/tcpnorm6_slice_$(1).lib
handoff_libs = $(abspath $(call kit_libs,$(call kit_corner,$(2))) $(call handoff_macro_libs.$(1),$(2)))

# Parasitics of each corner, as the timing views were made from them
#   $(call handoff_parasitics,LEVELS)
define handoff_parasitics
	@for level in $(1); do \
	  mkdir -p $(HANDOFF_OUT)/$$level; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_FROM)/$$level/views/$$corner.spef $(HANDOFF_OUT)/$$level/$${level}_$$corner.spef; \
	  done; \
	done
	@echo "handoff: parasitics of $(HANDOFF_CORNERS) for $(1)"
endef

handoff-parasitics:
	$(call handoff_parasitics,$(HANDOFF_LEVELS))

handoff-parasitics6:
	$(call handoff_parasitics,$(HANDOFF6_LEVELS))

# Constraints of each mode at each grade
# The level's constraints are read in the mode on the routed database at the
# slow corner, behind the clock tree, with the grade's clk_core period, and
# written out with every value resolved. The port delays then hang on the
# register that the sign-off's mean clock arrival chooses in this layout.
#   $(call mode_sdc,LEVEL,MODE,GRADE,CONSTRAINTS,OUTPUT)
mode_sdc = env SIGNOFF_MODE=$(2) CORE_PERIOD=$(GRADE_PERIOD.$(3)) MODE_LIBS='$(call handoff_libs,$(1),slow)' \
  MODE_DB=$(HANDOFF_FROM)/$(1)/final.odb MODE_SPEF=$(HANDOFF_FROM)/$(1)/views/slow.spef MODE_SDC=$(4) MODE_OUT=$(5) \
  $(CHECK_TIMER) scripts/mode_sdc.tcl
mode_sdc_name = $(1)$(GRADE_SUFFIX.$(3))_$(2)

#   $(call handoff_sdc_rule,LEVEL,MODE,GRADE,GROUP TARGET)
define handoff_sdc_rule
.PHONY: handoff-sdc-$(1)-$(3)-$(2)
$(4): handoff-sdc-$(1)-$(3)-$(2)
handoff-sdc-$(1)-$(3)-$(2): kit
	@mkdir -p $$(HANDOFF_CHECKS) $$(HANDOFF_OUT)/$(1)
	@$$(call mode_sdc,$(1),$(2),$(3),$$($(1).SDC),$$(HANDOFF_OUT)/$(1)/$$(call mode_sdc_name,$(1),$(2),$(3)).sdc) \
	  > $$(HANDOFF_CHECKS)/$$(call mode_sdc_name,$(1),$(2),$(3))_sdc.log 2>&1 \
	  && grep '^mode constraints: $(2) clocks' $$(HANDOFF_CHECKS)/$$(call mode_sdc_name,$(1),$(2),$(3))_sdc.log \
	  && grep -q '^PASS mode constraints' $$(HANDOFF_CHECKS)/$$(call mode_sdc_name,$(1),$(2),$(3))_sdc.log \
	  || { tail -5 $$(HANDOFF_CHECKS)/$$(call mode_sdc_name,$(1),$(2),$(3))_sdc.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(grade),handoff-constraints)))))
$(foreach level,$(HANDOFF6_LEVELS),$(foreach grade,$(HANDOFF6_GRADES),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(grade),handoff-constraints6)))))

# Slice constraints that fix clk_core at 1.176 ns, whatever CORE_PERIOD says
MODE_SDC_BAD = $(HANDOFF_CHECKS)/mode_sdc_bad

.PHONY: mode-sdc-bad
mode-sdc-bad: kit
	@mkdir -p $(MODE_SDC_BAD)
	@printf '%s\n' '# tcpnorm_slice constraints at a fixed period' 'set ::CORE_PERIOD 1176' \
	  'source $(tcpnorm_slice.SDC)' > $(MODE_SDC_BAD)/fixed.sdc
	$(call expect_fail,mode-sdc-bad,$(call mode_sdc,tcpnorm_slice,func,950,$(MODE_SDC_BAD)/fixed.sdc,$(MODE_SDC_BAD)/fixed_func.sdc),clk_core has the period 1176,not CORE_PERIOD 1052)

# The six-slice slice's constraints fixed at the layout flow's 1.052 ns,
# read at its only grade
mode-sdc6-bad: kit
	@mkdir -p $(MODE_SDC_BAD)
	@printf '%s\n' '# tcpnorm6_slice constraints at a fixed period' 'set ::CORE_PERIOD 1052' \
	  'source $(tcpnorm6_slice.SDC)' > $(MODE_SDC_BAD)/fixed6.sdc
	$(call expect_fail,mode-sdc6-bad,$(call mode_sdc,tcpnorm6_slice,func,850,$(MODE_SDC_BAD)/fixed6.sdc,$(MODE_SDC_BAD)/fixed6_func.sdc),clk_core has the period 1052,not CORE_PERIOD 1176)

# Vt census of each level's final netlist and GDS, with the area of each
# class from the cells' LEF sizes
#   $(call handoff_census,LEVELS,LEFS)
HANDOFF_CENSUS_LEFS = $(CELL_LEFS) $(SRAM_LEF) $(HANDOFF_FROM)/tcpnorm_slice/tcpnorm_slice.lef
HANDOFF6_CENSUS_LEFS = $(CELL_LEFS) $(SRAM_LEF) $(HANDOFF_FROM)/tcpnorm6_slice/tcpnorm6_slice.lef
define handoff_census
	@for level in $(1); do \
	  mkdir -p $(HANDOFF_OUT)/$$level; \
	  $(CENSUS_PYTHON) scripts/vt_census.py --netlist $$level=$(HANDOFF_FROM)/$$level/final.v \
	    --gds $$level=$(HANDOFF_FROM)/$$level/final.gds $(foreach lef,$(2),--lef $(lef)) \
	    > $(HANDOFF_OUT)/$$level/vt_census.txt \
	    || { cat $(HANDOFF_OUT)/$$level/vt_census.txt; exit 1; }; \
	  grep -E "^vt census: (level|area|$$level) |^PASS" $(HANDOFF_OUT)/$$level/vt_census.txt; \
	done
endef

handoff-census:
	$(call handoff_census,$(HANDOFF_LEVELS),$(HANDOFF_CENSUS_LEFS))

handoff-census6:
	$(call handoff_census,$(HANDOFF6_LEVELS),$(HANDOFF6_CENSUS_LEFS))

# Pin order of the top
# The table goes beside the views, and the bottom edge must follow the
# section Pin order of doc/interface.rst, which both parts keep.
# pin-order-doc writes the committed copy in doc/, pin_order.rst for the
# eight-slice top and pin_order6.rst for the six-slice one.
PIN_ORDER = python3 scripts/pin_order.py --check doc/interface.rst

pin-order:
	@mkdir -p $(HANDOFF_OUT)/tcpnorm
	@$(PIN_ORDER) --def $(HANDOFF_FROM)/tcpnorm/final.def --out $(HANDOFF_OUT)/tcpnorm/pin_order.rst

pin-order-doc:
	@$(PIN_ORDER) --def $(HANDOFF_FROM)/tcpnorm/final.def --out doc/pin_order.rst

pin-order6:
	@mkdir -p $(HANDOFF_OUT)/tcpnorm6
	@$(PIN_ORDER) --def $(HANDOFF_FROM)/tcpnorm6/final.def --out $(HANDOFF_OUT)/tcpnorm6/pin_order.rst

pin-order6-doc:
	@$(PIN_ORDER) --def $(HANDOFF_FROM)/tcpnorm6/final.def --out doc/pin_order6.rst

# A copy of the top's DEF with the two valid pins swapped
PIN_ORDER_SWAP := s/^( *- )hdr_in_valid \+ NET hdr_in_valid /\1SWAP + NET SWAP /; \
  s/^( *- )hdr_out_valid \+ NET hdr_out_valid /\1hdr_in_valid + NET hdr_in_valid /; \
  s/^( *- )SWAP \+ NET SWAP /\1hdr_out_valid + NET hdr_out_valid /

pin-order-bad:
	@mkdir -p $(HANDOFF_CHECKS)
	@sed -E '/^PINS /,/^END PINS/{$(PIN_ORDER_SWAP)}' $(HANDOFF_FROM)/tcpnorm/final.def > $(HANDOFF_CHECKS)/swapped.def
	$(call expect_fail,pin-order-bad,$(PIN_ORDER) --def $(HANDOFF_CHECKS)/swapped.def,position 0: the document gives hdr_in_valid,the layout has hdr_out_valid)

# Check that the six-slice top's DEF exists first, since sed would write an
# empty copy of a missing one
pin-order6-bad:
	@mkdir -p $(HANDOFF_CHECKS)
	@test -f $(HANDOFF_FROM)/tcpnorm6/final.def || { echo "FAIL pin order: no file $(HANDOFF_FROM)/tcpnorm6/final.def"; exit 1; }
	@sed -E '/^PINS /,/^END PINS/{$(PIN_ORDER_SWAP)}' $(HANDOFF_FROM)/tcpnorm6/final.def > $(HANDOFF_CHECKS)/swapped6.def
	$(call expect_fail,pin-order6-bad,$(PIN_ORDER) --def $(HANDOFF_CHECKS)/swapped6.def,position 0: the document gives hdr_in_valid,the layout has hdr_out_valid)

# Timing views against the layout
# Each level's Liberty is timed in a netlist of its own beside the level's
# routed netlist and parasitics, at the slow and fast corner, under the
# constraints that the views were written with. The ports take the median
# slew that they see in use (clock, then data), the slices' pins as the top
# drives them and the top's ports behind the BUFx4 that its constraints name.
VIEW_SLEWS.tcpnorm_slice.slow := 30 100
VIEW_SLEWS.tcpnorm_slice.fast := 15 50
VIEW_SLEWS.tcpnorm.slow := 65 65
VIEW_SLEWS.tcpnorm.fast := 30 30
# The six-slice levels take the eight-slice figures until their own layouts
# give theirs
VIEW_SLEWS.tcpnorm6_slice.slow := $(VIEW_SLEWS.tcpnorm_slice.slow)
VIEW_SLEWS.tcpnorm6_slice.fast := $(VIEW_SLEWS.tcpnorm_slice.fast)
VIEW_SLEWS.tcpnorm6.slow := $(VIEW_SLEWS.tcpnorm.slow)
VIEW_SLEWS.tcpnorm6.fast := $(VIEW_SLEWS.tcpnorm.fast)

# Limits of the difference of each kind of arc, in ps
# At the slews above, each level's own port timing differs by up to 0.8 ps
# from a bilinear interpolation between the tables' neighbouring slews. The
# clock to output tables of the top start at up to 13.3 fF and are read below
# that, at the 10 fF load of the constraints, which adds up to 1.2 ps. The
# router's timer also gives the late edge on a port net that an ideal slew
# drives more delay than the model writer does. At the tables' own slews this
# leaves the model's setup up to 7.5 ps short (hdr_in_data of the top at the
# slow corner, 4.8 ps on the 14 fF net of scan_in[3] of the slice), where
# OpenSTA agrees with the model to 0.5 ps. The limits are these sums, rounded
# up.
VIEW_TOLERANCE := setup 9 hold 1 late 2 early 2 insertion 1

# The resets of the top have no input delay, only a set_max_delay that
# ignores clock latency. The check times them on their synchronizers' clocks.
VIEW_CLOCKED.tcpnorm := rst_core_n:clk_core rst_core_n:clk_ring rst_ring_n:clk_ring
VIEW_CLOCKED.tcpnorm6 := $(VIEW_CLOCKED.tcpnorm)

# Run one side: $(call view_side,LEVEL,CORNER,SIDE,FOLDER,MODEL)
view_side = env VIEW_SIDE=$(3) VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_LIBS='$(call handoff_libs,$(1),$(2))' \
  VIEW_SDC=$(HANDOFF_FROM)/$(1)/views/$(basename $(notdir $($(1).SDC)))_view.sdc VIEW_MODE=$(call setting,$(1),SIGNOFF_MODE) \
  CORE_PERIOD=$(call setting,$(1),CORE_PERIOD) \
  VIEW_CLOCK_SLEW=$(word 1,$(VIEW_SLEWS.$(1).$(2))) VIEW_DATA_SLEW=$(word 2,$(VIEW_SLEWS.$(1).$(2))) VIEW_OUT=$(4) \
  VIEW_NETLIST=$(HANDOFF_FROM)/$(1)/final.v VIEW_SPEF=$(HANDOFF_FROM)/$(1)/final.spef \
  VIEW_CLOCKED='$(VIEW_CLOCKED.$(1))' VIEW_MODEL=$(5) VIEW_AGAINST=$(4)/layout.txt VIEW_TOLERANCE='$(VIEW_TOLERANCE)' \
  $(CHECK_TIMER) scripts/view_check.tcl

# Check one level at one corner; it passes only with the model's PASS line
#   $(call view_check_rule,LEVEL,CORNER,GROUP TARGET)
define view_check_rule
.PHONY: view-check-$(1)-$(2)
$(3): view-check-$(1)-$(2)
view-check-$(1)-$(2): kit
	@mkdir -p $$(HANDOFF_CHECKS)/view_check/$(1)_$(2)
	@echo "view check: $(1) $(2), logs in $$(HANDOFF_CHECKS)/view_check/$(1)_$(2)"
	@$$(call view_side,$(1),$(2),layout,$$(HANDOFF_CHECKS)/view_check/$(1)_$(2)) \
	  > $$(HANDOFF_CHECKS)/view_check/$(1)_$(2)/layout.log 2>&1 || { tail -5 $$(HANDOFF_CHECKS)/view_check/$(1)_$(2)/layout.log; exit 1; }
	@status=0; \
	  $$(call view_side,$(1),$(2),model,$$(HANDOFF_CHECKS)/view_check/$(1)_$(2),$$(HANDOFF_FROM)/$(1)/$(1)_$(2).lib) \
	  > $$(HANDOFF_CHECKS)/view_check/$(1)_$(2)/model.log 2>&1 || status=$$$$?; \
	  grep -E '^view check: (worst|arc|input|clock|[0-9]+ ports)|^(PASS|FAIL)' $$(HANDOFF_CHECKS)/view_check/$(1)_$(2)/model.log; \
	  test $$$$status -eq 0 && grep -q '^PASS view check' $$(HANDOFF_CHECKS)/view_check/$(1)_$(2)/model.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow fast,$(eval $(call view_check_rule,$(level),$(corner),view-check))))
$(foreach level,$(HANDOFF6_LEVELS),$(foreach corner,slow fast,$(eval $(call view_check_rule,$(level),$(corner),view-check6))))

# A slow view of the slice written with ideal clocks
# The flow's view script sets the clock tree flag before it reads the
# constraints. Here it reads a file that clears the flag and then sources the
# slice's constraints, so no clock is propagated, as in a view written before
# the tree.
VIEW_BAD = $(HANDOFF_CHECKS)/view_bad

# Write the ideal-clock view of a slice and check it:
#   $(call view_bad,NAME,SLICE,FOLDER)
define view_bad
	@mkdir -p $(3)
	@test -f $(HANDOFF_FROM)/$(2)/final.odb || { echo "FAIL view check: no file $(HANDOFF_FROM)/$(2)/final.odb"; exit 1; }
	@printf '%s\n' '# $(2) constraints with ideal clocks' 'set ::clock_tree_built 0' \
	  'source $($(2).SDC)' > $(3)/ideal.sdc
	@echo "$(1): writing $(3)/$(2)_slow.lib"
	@env $(call stage_env,$(2),views_slow) SDC=$(abspath $(3)/ideal.sdc) \
	  STAGE_IN=$(abspath $(HANDOFF_FROM)/$(2)/final.odb) STAGE_OUT=$(abspath $(3)/$(2)_slow.lib) \
	  $(PNR_RUN) flow/common/views.tcl > $(3)/views.log 2>&1 || { tail -5 $(3)/views.log; exit 1; }
	@$(call view_side,$(2),slow,layout,$(3)) > $(3)/layout.log 2>&1 \
	  || { tail -5 $(3)/layout.log; exit 1; }
	$(call expect_fail,$(1),$(call view_side,$(2),slow,model,$(3),$(3)/$(2)_slow.lib),input setup of,clock insertion delay of)
endef

view-check-bad: kit
	$(call view_bad,view-check-bad,tcpnorm_slice,$(VIEW_BAD))

view-check6-bad: kit
	$(call view_bad,view-check6-bad,tcpnorm6_slice,$(VIEW_BAD)6)
