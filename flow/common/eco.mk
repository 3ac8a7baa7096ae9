# Metal-only ECO variants of a level

# A variant takes every setting of its base level but those that name its
# own design and build folder. Its layout starts from the base's routed
# database, and the ECO stage puts the changed netlist onto the spare cells
# there. The final, GDS and view stages then run as for any level.
VARIANT_OWN := DESIGN SIGNOFF TOP RTL SNAPSHOT SYNTH_ENV REPORTS SCAN_REPORT CHECK_REPORT EARLY_INPUT \
  ABSTRACT_SOURCE LEFS LIBS FAST_LIBS TYPICAL_LIBS FINAL_INPUT
variant_settings = $(foreach var,$(filter $(2).%,$(.VARIABLES)),\
  $(if $(filter $(VARIANT_OWN),$(var:$(2).%=%)),,$(eval $(1).$(var:$(2).%=%) = $$($(var)))))

FLOW.ECO_HOLD = scan_en=0
STAGE_SETTINGS.metal_eco := FAST_LIBS EXTRACTION_RULES SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT ROUTE_BOTTOM \
  ROUTE_TOP FIRST_NET_MACROS ECO_NETLIST ECO_HOLD SCAN_OUT

# The ECO stage of a variant: $(call metal_eco_stage,VARIANT,BASE)
define metal_eco_stage
.PHONY: $(1)-metal-eco
$(1)-metal-eco: build/$(1)/10_metal_eco.odb
build/$(1)/10_metal_eco.odb: private THREADS = $$(ROUTE_THREADS)
build/$(1)/10_metal_eco.odb: private $(1).THREADS = $$(ROUTE_THREADS)
build/$(1)/10_metal_eco.odb: build/$(2)/final.odb build/$(1)/1_synth.v FORCE
	@mkdir -p build/$(1)/reports
	$$(call pnr_stage,$(1),metal_eco,flow/common/metal_eco.tcl,$$<,$$@,$$($(1).SDC) build/$(1)/1_synth.v \
	  flow/common/eco_patch.py flow/common/open.tcl flow/common/corners.tcl flow/common/timing.tcl)
endef
