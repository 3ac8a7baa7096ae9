# Rehearsal of a metal-only ECO on the slice

# The rehearsal's patches are written against the RTL, model and bench of
# release 1.4, and the released layouts it changes are those of that
# release. Run it in a checkout of commit e0fc91d; it stays out of CI.

# The rehearsal's changes of the RTL, model and bench are patches, applied to
# a copy of the sources in build/eco_rehearsal/src. The variant slice
# tcpnorm_slice_eco starts from the released slice's routed database, and
# the variant top tcpnorm_eco is the released top's layout with that slice
# merged in. The released sources stay unpatched.
ECO_CASE := tests/cases/eco_rehearsal
ECO_BUILD := build/eco_rehearsal
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_CASE)/rtl.patch $(ECO_CASE)/model.patch $(ECO_CASE)/bench.patch

# The sign-off takes at most twelve bench runs, so the variant's strike test
# runs inside +test=paws_window there, and on its own in the bench script.
ECO_PLUSARGS :=

# Patch a copy of the sources, and describe each level's variant at both
# grades
ECO_DESIGNS := $(foreach level,tcpnorm_slice tcpnorm,$(foreach grade,$(GRADES),$(level)$(GRADE_SUFFIX.$(grade))))

.PHONY: eco-rehearsal-sources
eco-rehearsal-sources $(ECO_DESIGNS:%=$(ECO_BUILD)/%.json) &: FORCE
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl model tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco rehearsal: applying $$patch"; \
	  patch --quiet -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	@for design in $(ECO_DESIGNS); do \
	  python3 scripts/variant_design.py designs/$$design.json --sources $(ECO_SOURCES) \
	    $(foreach arg,$(ECO_PLUSARGS),--plusarg $(arg)) --out $(ECO_BUILD)/$$design.json || exit 1; done

# Variant slice
$(call variant_settings,tcpnorm_slice_eco,tcpnorm_slice)
tcpnorm_slice_eco.DESIGN := $(ECO_BUILD)/tcpnorm_slice.json
tcpnorm_slice_eco.SIGNOFF := signoff/tcpnorm_slice_eco.toml
tcpnorm_slice_eco.FINAL_INPUT := build/tcpnorm_slice_eco/10_metal_eco.odb
tcpnorm_slice_eco.ABSTRACT_SOURCE := build/tcpnorm_slice_eco/final.odb
tcpnorm_slice_eco.ECO_NETLIST = $(CURDIR)/build/tcpnorm_slice_eco/1_synth.v

# Guide the changed nets onto M2 to M4. The detailed router keeps its top
# layer, since the released wires above M4 would else count as faults, and
# it still takes M5 and M6 where a pin needs them.
tcpnorm_slice_eco.SIGNAL_LAYERS := M2-M4
$(eval $(call level_flow,tcpnorm_slice_eco))
$(eval $(call level_back,tcpnorm_slice_eco))
$(eval $(call metal_eco_stage,tcpnorm_slice_eco,tcpnorm_slice))
LEVELS := $(filter-out tcpnorm_slice_eco,$(LEVELS))
build/tcpnorm_slice_eco/1_synth.v: $(ECO_BUILD)/tcpnorm_slice.json

# Variant top: the released top's layout, streamed with the variant slice's
# GDS
build/tcpnorm_eco/final.gds: build/tcpnorm/final.def build/tcpnorm_slice_eco/final.gds FORCE
	@mkdir -p $(@D)
	@$(STAMP) check $@ "$(tcpnorm.GDS_ALLOW_EMPTY)" $(tcpnorm.GDS_SCRIPT) $(filter-out FORCE,$^) $(CELL_GDS) $(CELL_LYT) \
	  && echo "tcpnorm_eco gds: up to date" || { \
	  echo "tcpnorm_eco gds: running $(tcpnorm.GDS_SCRIPT)"; \
	  $(STAMP) begin $@ "$(tcpnorm.GDS_ALLOW_EMPTY)" $(tcpnorm.GDS_SCRIPT) $(filter-out FORCE,$^) $(CELL_GDS) $(CELL_LYT); \
	  $(STREAM_RUN) $(tcpnorm.GDS_SCRIPT) -rd routed=$< -rd out=$@ -rd top=tcpnorm \
	    -rd lefs='$(tcpnorm.LEFS)' -rd cells='$(abspath $(CELL_GDS))' -rd allow_empty='$(tcpnorm.GDS_ALLOW_EMPTY)' \
	    -rd macros='$(abspath build/tcpnorm_slice_eco/final.gds)' -rd tech=$(abspath $(CELL_LYT)) > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; echo "tcpnorm_eco gds: failed, see $(@D)/gds.log"; exit 1; }; \
	  $(STAMP) commit $@; }

$(eval $(call signoff_targets,tcpnorm_eco,signoff/tcpnorm_eco.toml,tcpnorm,SIGNOFF_FLAGS))

# Both variants signed off at the 950 MHz grade too, each with the grade's
# limits and modes. The grade's variant top reads the grade's variant slice
# run.
$(eval $(call signoff_targets,tcpnorm_slice_eco_950,signoff/tcpnorm_slice_eco_950.toml,tcpnorm_slice,SIGNOFF_FLAGS))
$(eval $(call signoff_targets,tcpnorm_eco_950,signoff/tcpnorm_eco_950.toml,tcpnorm,SIGNOFF_FLAGS))

# The whole rehearsal: the bench on both RTLs, the ECO, and both levels'
# sign-off of the variant at each grade, slice ahead of top. Every step
# runs, and the target fails at the end if any of them failed. The slice is
# built in a make of its own ahead of the top, because the top's rules pick
# the slice's views or the placeholder when the makefiles are read.
ECO_SIGNOFFS := tcpnorm_slice_eco tcpnorm_eco tcpnorm_slice_eco_950 tcpnorm_eco_950
ECO_REHEARSAL_STEPS := eco-rehearsal-bench tcpnorm_slice_eco-gds tcpnorm_slice_eco-views build/tcpnorm_eco/final.gds \
  $(ECO_SIGNOFFS:%=%-signoff) eco-rehearsal-summary

.PHONY: eco-rehearsal eco-rehearsal-bench eco-rehearsal-summary
eco-rehearsal:
	+@$(MAKE) --no-print-directory slice-final
	+@$(MAKE) --no-print-directory top-final tcpnorm-views
	$(call run_steps,eco rehearsal,$(ECO_REHEARSAL_STEPS))

eco-rehearsal-bench:
	bash $(ECO_CASE)/bench.sh

eco-rehearsal-summary:
	@cat build/tcpnorm_slice_eco/reports/eco_patch.txt | sed -n '1,/^Spare cells given/p'
	@grep -h "worst slack" build/tcpnorm_slice_eco/metal_eco.log | sed 's/^/eco rehearsal: /'
	@for level in $(ECO_SIGNOFFS); do \
	  python3 -c 'import json, sys; print("eco rehearsal: %s: SIGNOFF %s" % (sys.argv[2], json.load(open(sys.argv[1]))["verdict"]))' \
	    build/signoff/$$level.full/report.json $$level || echo "eco rehearsal: $$level: no sign-off report"; done
