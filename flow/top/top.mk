# Dispatch top tcpnorm
#
# The rules of a top are written once, for a top level and the slice level
# that it places: $(call top_part,TOP,SLICE). This file sets the eight-slice
# top tcpnorm with tcpnorm_slice; flow/top6/top6.mk sets the six-slice top
# with its own slice. A setting given as TOP.NAME before the call is kept.

tcpnorm.DESIGN ?= designs/tcpnorm.json
tcpnorm.SIGNOFF := signoff/tcpnorm.toml
tcpnorm.SDC := constraints/tcpnorm.sdc
tcpnorm.CLOCKS := clk_core clk_ring
tcpnorm.NUM_SLICES := 8
# The slice's register clock at each view corner, in ps after its clk_core
# pin, and the span of its registers' late arrivals at SS, from the routed
# slice in use (tcpnorm_slice-register-clock, design review, S2)
TOP_REGISTER_CLOCK := build/tcpnorm_slice/register_clock.txt
tcpnorm.SLICE_MEAN_CLOCK = $(shell awk '{ printf "%s%s %s", (NR > 1 ? " " : ""), $$1, $$3 }' $(TOP_REGISTER_CLOCK) 2>/dev/null)
tcpnorm.SLICE_REGISTER_SPAN = $(shell awk '$$1 == "slow" { printf "%.0f", $$5 }' $(TOP_REGISTER_CLOCK) 2>/dev/null)
# Placeholder slice before the slice's abstract exists, of the planned size
tcpnorm.PLACEHOLDER_SIZE := --width 132 --height 98
# Core clock entry: the channel between the middle columns
tcpnorm.CLOCK_ENTRY := channel
tcpnorm.SOURCES := signoff/tcpnorm.sources.toml

define top_part
# Slice views
# The layout takes the slice flow's abstract once it exists, and else a
# placeholder of the planned size with its pins on the south edge. Timing
# takes the routed slice's Liberty of each corner once those exist, and else
# the placeholder Liberty, which gives every slice pin the slice's 50% share
# of the period as setup or clock-to-output at every corner.
$(1).VIEWS := build/$(1)/views
$(1).SLICE_BUILD := build/$(2)
$(1).SLICE_CELL := $(2)
$(1).SLICE_VIEWS_KIND := $$(or $$(TOP_SLICE_VIEWS),$$(if $$(wildcard build/$(2)/$(2).lef),abstract,placeholder))
$(1).SLICE_TIMING_KIND := $$(or $$(TOP_SLICE_TIMING),$$(if $$(wildcard $$(foreach corner,slow typical fast,build/$(2)/$(2)_$$(corner).lib)),views,budget))
$(1).SLICE_LEF := $$(if $$(filter abstract,$$($(1).SLICE_VIEWS_KIND)),build/$(2)/$(2).lef,$$($(1).VIEWS)/$(2).lef)
$(1).slice_lib = $$(if $$(filter views,$$($(1).SLICE_TIMING_KIND)),build/$(2)/$(2)_$$(1).lib,$$($(1).VIEWS)/$(2).lib)
$(1).MACRO_CELLS := $(2)
$(1).MACRO_LEFS := $$($(1).SLICE_LEF)
$(1).MACRO_LIBS := $$(call $(1).slice_lib,slow)
$(1).TYPICAL_LIBS := $$(abspath $$(call kit_libs,TT) $$(call $(1).slice_lib,typical))
$(1).FAST_LIBS := $$(abspath $$(call kit_libs,FF) $$(call $(1).slice_lib,fast))
$(1).SYNTH_OVERRIDES := flow/common/tcpnorm_clock_gate.v $$($(1).VIEWS)/$(2).v
$(1).PLACEHOLDER_SETTINGS := --name $(2) $$($(1).PLACEHOLDER_SIZE) --period $$(FLOW.CORE_PERIOD) --input-share 0.5 --output-share 0.5

$$($(1).VIEWS)/$(2).lib: FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) check $$@ "$$($(1).PLACEHOLDER_SETTINGS)" flow/top/slice_placeholder.py doc/interface.rst \
	  && echo "$(1) views: up to date" || { \
	  $$(STAMP) begin $$@ "$$($(1).PLACEHOLDER_SETTINGS)" flow/top/slice_placeholder.py doc/interface.rst; \
	  python3 flow/top/slice_placeholder.py $$($(1).PLACEHOLDER_SETTINGS) --out $$(@D); \
	  $$(STAMP) commit $$@; }
$$($(1).VIEWS)/$(2).lef $$($(1).VIEWS)/$(2).v: $$($(1).VIEWS)/$(2).lib ;

# The stage stamps hold the view paths, so the contents go in as settings.
# A new abstract or Liberty of any corner redoes the floorplan and all after it.
$(1).SLICE_VIEWS_SHA = $$(shell cat $$($(1).SLICE_LEF) $$(foreach corner,slow typical fast,$$(call $(1).slice_lib,$$(corner))) \
  2>/dev/null | sha256sum | cut -c1-16)

# Synthesis
# The reset synchronizers need the flops with an asynchronous clear, which
# the slice leaves out.
$(1).DONT_USE := $$(filter-out DFFASR*,$$(DONT_USE))
build/$(1)/1_synth.v: SYNTH_DONT_USE = $$($(1).DONT_USE) SDF*
build/$(1)/1_synth.v: $$($(1).VIEWS)/$(2).lib

# Floorplan
# The band between the slice rows carries every broadcast and return bit
# once, on a share of the M4 and M6 tracks, and holds the top's cells.
$(1).FLOORPLAN_TCL := flow/top/floorplan.tcl
$(1).DIE_MARGIN := 5
$(1).COLUMN_GAP := 10
$(1).SPARE_GRID ?= 10 2
$(1).BAND_TRACK_SHARE := 0.6
$(1).ROW_HALO := 3.24
$(1).MACRO_ORIENTS := R0 MX
build/$(1)/2_floorplan.odb: STAGE_SETTINGS.floorplan = PLACE_SITE TAP_CELL TAP_DISTANCE DIE_MARGIN \
  COLUMN_GAP BAND_TRACK_SHARE ROW_HALO SLICE_VIEWS_SHA SPARE_TIE SPARE_CELLS SPARE_GRID

# Power grid and pins
# Pins go on after the grid, so that none sits under an M7 strap.
$(1).PDN_TCL := flow/top/pdn.tcl
$(1).PIN_LAYER := M7
$(1).PIN_LENGTH := 0.5
$(1).PIN_TRACKS := 8
build/$(1)/3_pdn.odb: STAGE_SETTINGS.pdn = DIE_MARGIN PIN_LAYER PIN_LENGTH PIN_TRACKS $$(if $$(filter-out channel,$$($(1).CLOCK_ENTRY)),CLOCK_ENTRY) \
  $$(if $$($(1).SLICE_PDN_HALO),SLICE_PDN_HALO)

# Scan
# The first stage of each synchronizer stays a plain flop, so that no chain
# can end on it.
$(1).SCAN_EXCLUDE := *.u_*_sync.first_stage*
$(1).SCAN_ASYNC_PORTS :=
$(1).SCAN_CHAINS := clk_core 4 $$(shell expr 4 \* $$($(1).NUM_SLICES)) \
  clk_ring 1 $$(shell expr 4 \* $$($(1).NUM_SLICES) + 4)

# Placement
# The column regions are made in the placement hook, after the scan swap
# has replaced the flops. The router's own settings for the top come first.
$(1).HOOKS := $$(PNR_HOOKS) $$(PNR_HOOKS)/top $$(CURDIR)/flow/top/hooks
$(1).SIGNAL_LAYERS := M2-M7
$(1).CLOCK_LAYERS := M4-M7
$(1).PLACE_DENSITY := 0.2
$(1).REGION_SHARE := 0.5
build/$(1)/5_place.odb: STAGE_SETTINGS.place += REGION_SHARE

# Band track use at global route
$(1).ROUTE_ADJUSTMENT := 0.25
$(1).BAND_LAYERS := M4 M6

.PHONY: $(1)-band
$(1)-band: build/$(1)/5_band.odb
build/$(1)/5_band.odb: build/$(1)/5_place.odb FORCE
	$$(call pnr_stage,$(1),band_route,flow/top/band_route.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl)

# Sign-off of the constraints on the placed design
$(1).EARLY_INPUT := build/$(1)/5_place.def

# Abstract for chip integration: from the routed top once it exists
$(1).ABSTRACT_SOURCE = $$(or $$(wildcard build/$(1)/final.odb),build/$(1)/5_place.odb)

$$(eval $$(call level_flow,$(1)))

# Clock trees
# The core tree is built for the top's registers alone. Each slice clock
# pin then gets a spine of its own from a root cell beside the tree's root,
# a SLICE_SPINE_CELL every SLICE_SPINE_STEP um along the band and one at
# the pin. The ring clock gets a tree of its own. A clock gate whose
# registers spread over more than GATE_SPAN (the column pitch: the slice's
# width and the channel, rounded to 1 um) is split into a copy for each
# column's registers. A skew target of 76 ps made the registers 47 ps later
# than 30 ps did.
$(1).CTS_TCL := flow/top/cts.tcl
$(1).CTS_MAX_SKEW := 30
# Leaves of at most 32 registers. Left to itself the builder made leaves of
# 20 to 25 registers on one placement and of 25 to 37 on another, 360 and
# 264 leaf buffers for the same 5,970 registers; at 32 it makes 322, the
# largest slew at a register staying near 53 ps at SS.
$(1).CTS_TREE_ARGS := -sink_clustering_size 32
$(1).GATE_SPAN = $$(shell awk '/^MACRO $(2)$$$$/ { found = 1 } found && $$$$1 == "SIZE" { printf "%.0f", $$$$2 + $$($(1).COLUMN_GAP); exit }' $$($(1).SLICE_LEF))
# Each slice clock pin is delayed to the middle of the top's registers by
# cells chosen from SLICE_CLOCK_CELLS, and where a spine comes late the
# tree's root buffer takes the size of that list that waits for it.
$(1).SLICE_CLOCK_CELLS := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
$(1).SLICE_CLOCK_BUFFERS := 4
$(1).SLICE_SPINE_CELL := BUFx16f_ASAP7_75t_R
$(1).SLICE_SPINE_WEAKER := $$(foreach size,4 5 6f 8 10 12,BUFx$$(size)_ASAP7_75t_R)
$(1).SLICE_SPINE_STEP := 110
$(1).SLICE_CLOCK_TOLERANCE := 2
build/$(1)/6_cts.odb: STAGE_SETTINGS.cts += CTS_TREE_ARGS GATE_SPAN SLICE_CLOCK_CELLS SLICE_CLOCK_BUFFERS SLICE_CLOCK_TOLERANCE \
  SLICE_REGISTER_SPAN SLICE_SPINE_CELL SLICE_SPINE_WEAKER SLICE_SPINE_STEP

# The ECO stage tries the delay cells again on the extracted wires
$(1).SLICE_SLOW_VIEW := $$(CURDIR)/build/$(2)/$(2)_slow.lib
build/$(1)/9_eco.odb: STAGE_SETTINGS.eco += SLICE_CLOCK_CELLS SLICE_REGISTER_SPAN SLICE_SLOW_VIEW

# Repair with a hold margin
# The header inputs go straight to T0, and with 5 ps they missed hold at
# the fast corner by up to 7.4 ps after routing.
$(1).HOLD_MARGIN := 15

# Repair setup on the routed wires up to the slack that release 1.1 signed
# off. Routing took one ring-to-core read path from +62.6 ps at global
# route to -92.9 ps (a detour of an eight-load net).
$(1).ECO_SETUP_MARGIN := 45

# Repair slews to 5% below their limits in every repair of the top
$(1).REPAIR_SLEW_MARGIN := 5
build/$(1)/7_repair.odb: STAGE_SETTINGS.repair += REPAIR_SLEW_MARGIN
build/$(1)/8_grt.odb: STAGE_SETTINGS.grt += REPAIR_SLEW_MARGIN
build/$(1)/9_eco.odb: STAGE_SETTINGS.eco += REPAIR_SLEW_MARGIN

# Repair the scan enable and test mode nets to the slew limit as well. The
# functional constraints hold them constant, and with 6,300 flops their trees
# broke the limit at sign-off (263 pins up to 398 ps against 320 ps).
$(1).CASE_FREE_PORTS := scan_en test_mode

# Routing on M2 to M7, since M8 and M9 carry the supply alone
$(1).ROUTE_TOP := M7

# GDS: the slices' own layouts go into their cells. Their SRAMs have none.
$(1).MACRO_GDS := build/$(2)/final.gds
$(1).GDS_ALLOW_EMPTY := $$(SRAM_CELL)

$$(eval $$(call level_back,$(1)))

build/$(1)/final.png: PICTURE_RESOLUTION = 0.8
$(1).PICTURE_HIDE := Nets/Power Nets/Ground

# Floorplan checks of the top
.PHONY: $(1)-check-floorplan $(1)-check-floorplan-bad
$(1).CHECK_FLOORPLAN = python3 scripts/check_top_floorplan.py --lef $$(TECH_LEF) $$($(1).SLICE_LEF) \
  --slice $(2) --slices $$($(1).NUM_SLICES) --margin $$($(1).DIE_MARGIN) --column-gap $$($(1).COLUMN_GAP) \
  --pin-layer $$($(1).PIN_LAYER)

$(1)-check-floorplan: build/$(1)/5_place.odb
	$$($(1).CHECK_FLOORPLAN) --def build/$(1)/5_place.def | tee build/$(1)/reports/floorplan_check.txt

# The check must fail on a copy of the placement with known faults
$(1)-check-floorplan-bad: build/$(1)/5_place.odb
	@python3 flow/top/break_floorplan.py --slice $(2) build/$(1)/5_place.def build/$(1)/broken.def
	@if $$($(1).CHECK_FLOORPLAN) --def build/$(1)/broken.def > build/$(1)/check_floorplan_bad.log 2>&1; then \
	  cat build/$(1)/check_floorplan_bad.log; echo "$(1)-check-floorplan-bad: the broken floorplan passed"; exit 1; \
	else \
	  grep '^FAIL' build/$(1)/check_floorplan_bad.log; \
	  test $$$$(grep -c '^FAIL' build/$(1)/check_floorplan_bad.log) -ge 3 \
	    || { echo "$(1)-check-floorplan-bad: a fault went unseen"; exit 1; }; \
	  echo "$(1)-check-floorplan-bad: failed as expected"; fi

# Supply feed points for the sign-off's drop analysis, from the routed DEF
# The file is committed. LEVEL-sources-check fails when it no longer
# matches the layout.
.PHONY: $(1)-sources $(1)-sources-check
$(1)-sources: build/$(1)/final.def
	python3 scripts/power_sources.py --def $$< $$($(1).SOURCES_OPTIONS) --out $$($(1).SOURCES)

$(1)-sources-check: build/$(1)/final.def
	@python3 scripts/power_sources.py --def $$< $$($(1).SOURCES_OPTIONS) --out build/$(1)/$(1).sources.toml
	@cmp -s build/$(1)/$(1).sources.toml $$($(1).SOURCES) \
	  || { echo "$(1)-sources-check: $$($(1).SOURCES) does not match the layout, run make $(1)-sources"; exit 1; }
	@echo "$(1)-sources-check: the feed points match the layout"
endef

# Settings that every stage of a top reads: the slice's cell name and
# register clock, which its boundary constraints take
tcpnorm.STAGE_MORE := SLICE_CELL SLICE_MEAN_CLOCK

$(eval $(call top_part,tcpnorm,tcpnorm_slice))
STAGE_SETTINGS.band_route := SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT BAND_LAYERS BAND_TRACK_SHARE

# Routed top and its picture for the documents, coarse enough to commit
.PHONY: top-final top-picture top tcpnorm-band
top-final: tcpnorm-gds

top-picture: build/tcpnorm/final.png
	@mkdir -p doc/images
	cp $< doc/images/tcpnorm.png

top: build/tcpnorm/5_band.odb tcpnorm-check-floorplan
TOP_CHECK_FLOORPLAN = $(tcpnorm.CHECK_FLOORPLAN)
