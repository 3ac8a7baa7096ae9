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

# Spare cells of each level, with their places in the routed layout
handoff-spares:
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_OUT)/$$level; \
	  python3 scripts/spare_list.py $(HANDOFF_FROM)/$$level/final.def --out $(HANDOFF_OUT)/$$level/$${level}_spares.csv \
	    || exit 1; \
	done

# The checks of the views on their bad cases, which need the routed levels
.PHONY: handoff-checks-bad
handoff-checks-bad: pin-order-bad view-check-bad mode-sdc-bad

# Libraries of a level at a corner: $(call handoff_libs,LEVEL,CORNER)
# The top reads the slice's own view of the corner, the slice its SRAM's
# typical view.
kit_corner = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
handoff_macro_libs.tcpnorm_slice = $(SRAM_LIB)
handoff_macro_libs.tcpnorm = $(HANDOFF_FROM)/tcpnorm_slice/tcpnorm_slice_$(1).lib
handoff_libs = $(abspath $(call kit_libs,$(call kit_corner,$(2))) $(call handoff_macro_libs.$(1),$(2)))

# Parasitics of each corner, as the timing views were made from them
handoff-parasitics:
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_OUT)/$$level; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_FROM)/$$level/views/$$corner.spef $(HANDOFF_OUT)/$$level/$${level}_$$corner.spef; \
	  done; \
	done
	@echo "handoff: parasitics of $(HANDOFF_CORNERS) for $(HANDOFF_LEVELS)"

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

define handoff_sdc_rule
.PHONY: handoff-sdc-$(1)-$(3)-$(2)
handoff-constraints: handoff-sdc-$(1)-$(3)-$(2)
handoff-sdc-$(1)-$(3)-$(2): kit
	@mkdir -p $$(HANDOFF_CHECKS) $$(HANDOFF_OUT)/$(1)
	@$$(call mode_sdc,$(1),$(2),$(3),$$($(1).SDC),$$(HANDOFF_OUT)/$(1)/$$(call mode_sdc_name,$(1),$(2),$(3)).sdc) \
	  > $$(HANDOFF_CHECKS)/$$(call mode_sdc_name,$(1),$(2),$(3))_sdc.log 2>&1 \
	  && grep '^mode constraints: $(2) clocks' $$(HANDOFF_CHECKS)/$$(call mode_sdc_name,$(1),$(2),$(3))_sdc.log \
	  && grep -q '^PASS mode constraints' $$(HANDOFF_CHECKS)/$$(call mode_sdc_name,$(1),$(2),$(3))_sdc.log \
	  || { tail -5 $$(HANDOFF_CHECKS)/$$(call mode_sdc_name,$(1),$(2),$(3))_sdc.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(grade))))))

# Slice constraints that fix clk_core at 1.176 ns, whatever CORE_PERIOD says
MODE_SDC_BAD = $(HANDOFF_CHECKS)/mode_sdc_bad

.PHONY: mode-sdc-bad
mode-sdc-bad: kit
	@mkdir -p $(MODE_SDC_BAD)
	@printf '%s\n' '# tcpnorm_slice constraints at a fixed period' 'set ::CORE_PERIOD 1176' \
	  'source $(tcpnorm_slice.SDC)' > $(MODE_SDC_BAD)/fixed.sdc
	$(call expect_fail,mode-sdc-bad,$(call mode_sdc,tcpnorm_slice,func,950,$(MODE_SDC_BAD)/fixed.sdc,$(MODE_SDC_BAD)/fixed_func.sdc),clk_core has the period 1176,not CORE_PERIOD 1052)

# Vt census of each level's final netlist and GDS, with the area of each
# class from the cells' LEF sizes
HANDOFF_CENSUS_LEFS = $(CELL_LEFS) $(SRAM_LEF) $(HANDOFF_FROM)/tcpnorm_slice/tcpnorm_slice.lef
handoff-census:
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_OUT)/$$level; \
	  $(CENSUS_PYTHON) scripts/vt_census.py --netlist $$level=$(HANDOFF_FROM)/$$level/final.v \
	    --gds $$level=$(HANDOFF_FROM)/$$level/final.gds $(foreach lef,$(HANDOFF_CENSUS_LEFS),--lef $(lef)) \
	    > $(HANDOFF_OUT)/$$level/vt_census.txt \
	    || { cat $(HANDOFF_OUT)/$$level/vt_census.txt; exit 1; }; \
	  grep -E "^vt census: (level|area|$$level) |^PASS" $(HANDOFF_OUT)/$$level/vt_census.txt; \
	done

# Pin order of the top
# The table goes beside the views, and the bottom edge must follow the
# section Pin order of doc/interface.rst. pin-order-doc writes the committed
# copy in doc/.
PIN_ORDER = python3 scripts/pin_order.py --check doc/interface.rst

pin-order:
	@mkdir -p $(HANDOFF_OUT)/tcpnorm
	@$(PIN_ORDER) --def $(HANDOFF_FROM)/tcpnorm/final.def --out $(HANDOFF_OUT)/tcpnorm/pin_order.rst

pin-order-doc:
	@$(PIN_ORDER) --def $(HANDOFF_FROM)/tcpnorm/final.def --out doc/pin_order.rst

# A copy of the top's DEF with the two valid pins swapped
PIN_ORDER_SWAP := s/^( *- )hdr_in_valid \+ NET hdr_in_valid /\1SWAP + NET SWAP /; \
  s/^( *- )hdr_out_valid \+ NET hdr_out_valid /\1hdr_in_valid + NET hdr_in_valid /; \
  s/^( *- )SWAP \+ NET SWAP /\1hdr_out_valid + NET hdr_out_valid /

pin-order-bad:
	@mkdir -p $(HANDOFF_CHECKS)
	@sed -E '/^PINS /,/^END PINS/{$(PIN_ORDER_SWAP)}' $(HANDOFF_FROM)/tcpnorm/final.def > $(HANDOFF_CHECKS)/swapped.def
	$(call expect_fail,pin-order-bad,$(PIN_ORDER) --def $(HANDOFF_CHECKS)/swapped.def,position 0: the document gives hdr_in_valid,the layout has hdr_out_valid)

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
VIEW_CLOCKED.tcpnorm := rst_core_n:clk_core rst_ring_n:clk_ring

# Run one side: $(call view_side,LEVEL,CORNER,SIDE,FOLDER,MODEL)
view_side = env VIEW_SIDE=$(3) VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_LIBS='$(call handoff_libs,$(1),$(2))' \
  VIEW_SDC=$(HANDOFF_FROM)/$(1)/views/$(1)_view.sdc VIEW_MODE=$(call setting,$(1),SIGNOFF_MODE) \
  CORE_PERIOD=$(call setting,$(1),CORE_PERIOD) \
  VIEW_CLOCK_SLEW=$(word 1,$(VIEW_SLEWS.$(1).$(2))) VIEW_DATA_SLEW=$(word 2,$(VIEW_SLEWS.$(1).$(2))) VIEW_OUT=$(4) \
  VIEW_NETLIST=$(HANDOFF_FROM)/$(1)/final.v VIEW_SPEF=$(HANDOFF_FROM)/$(1)/final.spef \
  VIEW_CLOCKED='$(VIEW_CLOCKED.$(1))' VIEW_MODEL=$(5) VIEW_AGAINST=$(4)/layout.txt VIEW_TOLERANCE='$(VIEW_TOLERANCE)' \
  $(CHECK_TIMER) scripts/view_check.tcl

# Check one level at one corner; it passes only with the model's PASS line
define view_check_rule
.PHONY: view-check-$(1)-$(2)
view-check: view-check-$(1)-$(2)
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
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow fast,$(eval $(call view_check_rule,$(level),$(corner)))))

# A slow view of the slice written with ideal clocks
# The flow's view script sets the clock tree flag before it reads the
# constraints. Here it reads a file that clears the flag and then sources the
# slice's constraints, so no clock is propagated, as in a view written before
# the tree.
VIEW_BAD = $(HANDOFF_CHECKS)/view_bad

view-check-bad: kit
	@mkdir -p $(VIEW_BAD)
	@printf '%s\n' '# tcpnorm_slice constraints with ideal clocks' 'set ::clock_tree_built 0' \
	  'source $(tcpnorm_slice.SDC)' > $(VIEW_BAD)/ideal.sdc
	@echo "view-check-bad: writing $(VIEW_BAD)/tcpnorm_slice_slow.lib"
	@env $(call stage_env,tcpnorm_slice,views_slow) SDC=$(abspath $(VIEW_BAD)/ideal.sdc) \
	  STAGE_IN=$(abspath $(HANDOFF_FROM)/tcpnorm_slice/final.odb) STAGE_OUT=$(abspath $(VIEW_BAD)/tcpnorm_slice_slow.lib) \
	  $(PNR_RUN) flow/common/views.tcl > $(VIEW_BAD)/views.log 2>&1 || { tail -5 $(VIEW_BAD)/views.log; exit 1; }
	@$(call view_side,tcpnorm_slice,slow,layout,$(VIEW_BAD)) > $(VIEW_BAD)/layout.log 2>&1 \
	  || { tail -5 $(VIEW_BAD)/layout.log; exit 1; }
	$(call expect_fail,view-check-bad,$(call view_side,tcpnorm_slice,slow,model,$(VIEW_BAD),$(VIEW_BAD)/tcpnorm_slice_slow.lib),input setup of,clock insertion delay of)
