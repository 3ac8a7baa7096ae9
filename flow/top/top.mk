# Dispatch top tcpnorm

tcpnorm.DESIGN ?= designs/tcpnorm.json
tcpnorm.SIGNOFF := signoff/tcpnorm.toml
tcpnorm.SDC := constraints/tcpnorm.sdc
tcpnorm.CLOCKS := clk_core clk_ring
tcpnorm.NUM_SLICES := 8

# Slice views
# The layout takes the slice flow's abstract once it exists, and else a
# placeholder of the planned size with its pins on the south edge. Timing
# takes the routed slice's Liberty of each corner once those exist, and else
# the placeholder Liberty, which gives every slice pin the slice's 50% share
# of the period as setup or clock-to-output at every corner.
TOP_VIEWS := build/tcpnorm/views
SLICE_BUILD := build/tcpnorm_slice
TOP_SLICE_VIEWS ?= $(if $(wildcard $(SLICE_BUILD)/tcpnorm_slice.lef),abstract,placeholder)
TOP_SLICE_TIMING ?= $(if $(wildcard $(foreach corner,slow typical fast,$(SLICE_BUILD)/tcpnorm_slice_$(corner).lib)),views,budget)
tcpnorm.SLICE_LEF := $(if $(filter abstract,$(TOP_SLICE_VIEWS)),$(SLICE_BUILD)/tcpnorm_slice.lef,$(TOP_VIEWS)/tcpnorm_slice.lef)
slice_lib = $(if $(filter views,$(TOP_SLICE_TIMING)),$(SLICE_BUILD)/tcpnorm_slice_$(1).lib,$(TOP_VIEWS)/tcpnorm_slice.lib)
tcpnorm.MACRO_CELLS := tcpnorm_slice
tcpnorm.MACRO_LEFS := $(tcpnorm.SLICE_LEF)
tcpnorm.MACRO_LIBS := $(call slice_lib,slow)
tcpnorm.TYPICAL_LIBS := $(abspath $(call kit_libs,TT) $(call slice_lib,typical))
tcpnorm.FAST_LIBS := $(abspath $(call kit_libs,FF) $(call slice_lib,fast))
tcpnorm.SYNTH_OVERRIDES := flow/common/tcpnorm_clock_gate.v $(TOP_VIEWS)/tcpnorm_slice.v
TOP_PLACEHOLDER_SETTINGS := --width 132 --height 98 --period $(FLOW.CORE_PERIOD) --input-share 0.5 --output-share 0.5

$(TOP_VIEWS)/tcpnorm_slice.lib: FORCE
	@mkdir -p $(@D)
	@$(STAMP) check $@ "$(TOP_PLACEHOLDER_SETTINGS)" flow/top/slice_placeholder.py doc/interface.rst \
	  && echo "tcpnorm views: up to date" || { \
	  $(STAMP) begin $@ "$(TOP_PLACEHOLDER_SETTINGS)" flow/top/slice_placeholder.py doc/interface.rst; \
	  python3 flow/top/slice_placeholder.py $(TOP_PLACEHOLDER_SETTINGS) --out $(@D); \
	  $(STAMP) commit $@; }
$(TOP_VIEWS)/tcpnorm_slice.lef $(TOP_VIEWS)/tcpnorm_slice.v: $(TOP_VIEWS)/tcpnorm_slice.lib ;

# The stage stamps hold the view paths, so the contents go in as settings.
# A new abstract or Liberty of any corner redoes the floorplan and all after it.
tcpnorm.SLICE_VIEWS_SHA = $(shell cat $(tcpnorm.SLICE_LEF) $(foreach corner,slow typical fast,$(call slice_lib,$(corner))) \
  2>/dev/null | sha256sum | cut -c1-16)

# Synthesis
# The reset synchronizers need the flops with an asynchronous clear, which
# the slice leaves out.
tcpnorm.DONT_USE := $(filter-out DFFASR*,$(DONT_USE))
build/tcpnorm/1_synth.v: SYNTH_DONT_USE = $(tcpnorm.DONT_USE) SDF*
build/tcpnorm/1_synth.v: $(TOP_VIEWS)/tcpnorm_slice.lib

# Floorplan
# The band between the slice rows carries every broadcast and return bit
# once, on a share of the M4 and M6 tracks, and holds the top's cells.
tcpnorm.FLOORPLAN_TCL := flow/top/floorplan.tcl
tcpnorm.DIE_MARGIN := 5
tcpnorm.COLUMN_GAP := 10
tcpnorm.SPARE_GRID := 10 2
tcpnorm.BAND_TRACK_SHARE := 0.6
tcpnorm.ROW_HALO := 3.24
tcpnorm.MACRO_ORIENTS := R0 MX
build/tcpnorm/2_floorplan.odb: STAGE_SETTINGS.floorplan = PLACE_SITE TAP_CELL TAP_DISTANCE DIE_MARGIN \
  COLUMN_GAP BAND_TRACK_SHARE ROW_HALO SLICE_VIEWS_SHA SPARE_TIE SPARE_CELLS SPARE_GRID

# Power grid and pins
# Pins go on after the grid, so that none sits under an M7 strap.
tcpnorm.PDN_TCL := flow/top/pdn.tcl
tcpnorm.PIN_LAYER := M7
tcpnorm.PIN_LENGTH := 0.5
tcpnorm.PIN_TRACKS := 8
build/tcpnorm/3_pdn.odb: STAGE_SETTINGS.pdn = DIE_MARGIN PIN_LAYER PIN_LENGTH PIN_TRACKS

# Scan
# The first stage of each synchronizer stays a plain flop, so that no chain
# can end on it.
tcpnorm.SCAN_EXCLUDE := *.u_*_sync.first_stage*
tcpnorm.SCAN_ASYNC_PORTS :=
tcpnorm.SCAN_CHAINS := clk_core 4 $(shell expr 4 \* $(tcpnorm.NUM_SLICES)) \
  clk_ring 1 $(shell expr 4 \* $(tcpnorm.NUM_SLICES) + 4)

# Placement
# The column regions are made in the placement hook, after the scan swap
# has replaced the flops. The router's own settings for the top come first.
tcpnorm.HOOKS := $(PNR_HOOKS) $(PNR_HOOKS)/top $(CURDIR)/flow/top/hooks
tcpnorm.SIGNAL_LAYERS := M2-M7
tcpnorm.CLOCK_LAYERS := M4-M7
tcpnorm.PLACE_DENSITY := 0.2
tcpnorm.REGION_SHARE := 0.5
build/tcpnorm/5_place.odb: STAGE_SETTINGS.place += REGION_SHARE

# Band track use at global route
tcpnorm.ROUTE_ADJUSTMENT := 0.25
tcpnorm.BAND_LAYERS := M4 M6
STAGE_SETTINGS.band_route := SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT BAND_LAYERS BAND_TRACK_SHARE

.PHONY: tcpnorm-band top
tcpnorm-band: build/tcpnorm/5_band.odb
build/tcpnorm/5_band.odb: build/tcpnorm/5_place.odb FORCE
	$(call pnr_stage,tcpnorm,band_route,flow/top/band_route.tcl,$<,$@,$(tcpnorm.SDC) flow/common/open.tcl)

# Sign-off of the constraints on the placed design
tcpnorm.EARLY_INPUT := build/tcpnorm/5_place.def

# Abstract for chip integration: from the routed top once it exists
tcpnorm.ABSTRACT_SOURCE = $(or $(wildcard build/tcpnorm/final.odb),build/tcpnorm/5_place.odb)

$(eval $(call level_flow,tcpnorm))

# Clock trees
# The core tree is built for the top's registers alone. Each slice clock
# pin then gets a spine of its own from a root cell beside the tree's root,
# a SLICE_SPINE_CELL every SLICE_SPINE_STEP um along the band and one at
# the pin. The ring clock gets a tree of its own. A clock gate whose
# registers spread over more than GATE_SPAN (the column pitch) is split into
# a copy for each column's registers. A skew target of 76 ps made the
# registers 47 ps later than 30 ps did.
tcpnorm.CTS_TCL := flow/top/cts.tcl
tcpnorm.CTS_MAX_SKEW := 30
# Leaves of at most 32 registers. Left to itself the builder made leaves of
# 20 to 25 registers on one placement and of 25 to 37 on another, 360 and
# 264 leaf buffers for the same 5,970 registers; at 32 it makes 322, the
# largest slew at a register staying near 53 ps at SS.
tcpnorm.CTS_TREE_ARGS := -sink_clustering_size 32
tcpnorm.GATE_SPAN := 142
# Each slice clock pin is delayed to the middle of the top's registers by
# cells chosen from SLICE_CLOCK_CELLS, and where a spine comes late the
# tree's root buffer takes the size of that list that waits for it. A
# slice's registers span 27 ps of late arrivals at SS (run slice-signoff-3).
tcpnorm.SLICE_CLOCK_CELLS := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
tcpnorm.SLICE_CLOCK_BUFFERS := 4
tcpnorm.SLICE_SPINE_CELL := BUFx16f_ASAP7_75t_R
tcpnorm.SLICE_SPINE_WEAKER := $(foreach size,4 5 6f 8 10 12,BUFx$(size)_ASAP7_75t_R)
tcpnorm.SLICE_SPINE_STEP := 110
tcpnorm.SLICE_CLOCK_TOLERANCE := 2
tcpnorm.SLICE_REGISTER_SPAN := 27
build/tcpnorm/6_cts.odb: STAGE_SETTINGS.cts += CTS_TREE_ARGS GATE_SPAN SLICE_CLOCK_CELLS SLICE_CLOCK_BUFFERS SLICE_CLOCK_TOLERANCE \
  SLICE_REGISTER_SPAN SLICE_SPINE_CELL SLICE_SPINE_WEAKER SLICE_SPINE_STEP

# The ECO stage tries the delay cells again on the extracted wires
tcpnorm.SLICE_SLOW_VIEW := $(CURDIR)/build/tcpnorm_slice/tcpnorm_slice_slow.lib
build/tcpnorm/9_eco.odb: STAGE_SETTINGS.eco += SLICE_CLOCK_CELLS SLICE_REGISTER_SPAN SLICE_SLOW_VIEW

# Repair with a hold margin
# The header inputs go straight to T0, and with 5 ps they missed hold at
# the fast corner by up to 7.4 ps after routing.
tcpnorm.HOLD_MARGIN := 15

# Repair setup on the routed wires up to the slack that release 1.1 signed
# off. Routing took one ring-to-core read path from +62.6 ps at global
# route to -92.9 ps (a detour of an eight-load net).
tcpnorm.ECO_SETUP_MARGIN := 45

# Repair the scan enable and test mode nets to the slew limit as well. The
# functional constraints hold them constant, and with 6,300 flops their trees
# broke the limit at sign-off (263 pins up to 398 ps against 320 ps).
tcpnorm.CASE_FREE_PORTS := scan_en test_mode

# Routing on M2 to M7, since M8 and M9 carry the supply alone
tcpnorm.ROUTE_TOP := M7

# GDS: the slices' own layouts go into their cells. Their SRAMs have none.
tcpnorm.MACRO_GDS := $(SLICE_BUILD)/final.gds
tcpnorm.GDS_ALLOW_EMPTY := $(SRAM_CELL)

$(eval $(call level_back,tcpnorm))

# Routed top and its picture for the documents, coarse enough to commit
.PHONY: top-final top-picture
top-final: tcpnorm-gds

build/tcpnorm/final.png: PICTURE_RESOLUTION = 0.8
tcpnorm.PICTURE_HIDE := Nets/Power Nets/Ground
top-picture: build/tcpnorm/final.png
	@mkdir -p doc/images
	cp $< doc/images/tcpnorm.png

# Floorplan checks of the top
.PHONY: tcpnorm-check-floorplan tcpnorm-check-floorplan-bad
TOP_CHECK_FLOORPLAN = python3 scripts/check_top_floorplan.py --lef $(TECH_LEF) $(tcpnorm.SLICE_LEF) \
  --margin $(tcpnorm.DIE_MARGIN) --column-gap $(tcpnorm.COLUMN_GAP) --pin-layer $(tcpnorm.PIN_LAYER)

tcpnorm-check-floorplan: build/tcpnorm/5_place.odb
	$(TOP_CHECK_FLOORPLAN) --def build/tcpnorm/5_place.def | tee build/tcpnorm/reports/floorplan_check.txt

# The check must fail on a copy of the placement with known faults
tcpnorm-check-floorplan-bad: build/tcpnorm/5_place.odb
	@python3 flow/top/break_floorplan.py build/tcpnorm/5_place.def build/tcpnorm/broken.def
	@if $(TOP_CHECK_FLOORPLAN) --def build/tcpnorm/broken.def > build/tcpnorm/check_floorplan_bad.log 2>&1; then \
	  cat build/tcpnorm/check_floorplan_bad.log; echo "tcpnorm-check-floorplan-bad: the broken floorplan passed"; exit 1; \
	else \
	  grep '^FAIL' build/tcpnorm/check_floorplan_bad.log; \
	  test $$(grep -c '^FAIL' build/tcpnorm/check_floorplan_bad.log) -ge 3 \
	    || { echo "tcpnorm-check-floorplan-bad: a fault went unseen"; exit 1; }; \
	  echo "tcpnorm-check-floorplan-bad: failed as expected"; fi

top: build/tcpnorm/5_band.odb tcpnorm-check-floorplan

# Supply feed points for the sign-off's drop analysis, from the routed DEF
# The file is committed. tcpnorm-sources-check fails when it no longer
# matches the layout.
.PHONY: tcpnorm-sources tcpnorm-sources-check
TOP_SOURCES := signoff/tcpnorm.sources.toml
tcpnorm-sources: build/tcpnorm/final.def
	python3 scripts/power_sources.py --def $< --out $(TOP_SOURCES)

tcpnorm-sources-check: build/tcpnorm/final.def
	@python3 scripts/power_sources.py --def $< --out build/tcpnorm/sources.toml
	@cmp -s build/tcpnorm/sources.toml $(TOP_SOURCES) \
	  || { echo "tcpnorm-sources-check: $(TOP_SOURCES) does not match the layout, run make tcpnorm-sources"; exit 1; }
	@echo "tcpnorm-sources-check: the feed points match the layout"
