# Flow stages of a level

# Each stage writes its database under build/LEVEL/ and reruns only when the
# content of its inputs or its settings changed, whatever the file times say.
STAMP := bash flow/common/stamp.sh

# Default settings of every level
FLOW.THREADS = $(THREADS)
FLOW.KIT = $(CURDIR)/$(KIT)
FLOW.FLOW_COMMON = $(CURDIR)/flow/common
FLOW.HOOKS = $(PNR_HOOKS)
FLOW.SIGNOFF_MODE = func
# The layout serves both speed grades, so the flow times clk_core at the
# 950 MHz grade's 1.052 ns, the shorter period (specification, Speed grade)
FLOW.CORE_PERIOD = 1052
FLOW.DONT_USE = $(DONT_USE)
FLOW.PLACE_SITE = asap7sc7p5t
FLOW.TAP_CELL = TAPCELL_ASAP7_75t_R
FLOW.TAP_DISTANCE = 25
FLOW.PORT_BUFFER = BUFx4_ASAP7_75t_R
FLOW.SUPPLY_NETS = VDD VSS
FLOW.NETLIST_DROP = TAPCELL*
FLOW.SCAN_FLOPS = DFFHQNx*
FLOW.SCAN_SWAP = DFFHQN SDFH
FLOW.SCAN_ENABLE = scan_en
FLOW.SCAN_IN = scan_in
FLOW.SCAN_OUT = scan_out
FLOW.SCAN_DATA = SI
FLOW.SCAN_OUTPUT = QN
FLOW.SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
FLOW.SCAN_ROW_BIN = 5
FLOW.SCAN_MAX_LENGTH = 2500
FLOW.SCAN_SKEW_COST = 4
FLOW.SCAN_SKEW_ALLOWANCE = 5
FLOW.CLOCK_WIRE_LAYER = M5
FLOW.CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
FLOW.CTS_BUFFERS = BUFx12_ASAP7_75t_R
FLOW.SETUP_MARGIN = 0
FLOW.HOLD_MARGIN = 0
FLOW.ECO_HOLD_MARGIN = 2
FLOW.ECO_SETUP_MARGIN = 0
FLOW.CASE_FREE_PORTS =
FLOW.MAX_UTILIZATION = 80
FLOW.CORE_ROWS = sized
FLOW.ROUTE_ADJUSTMENT = 0.25
FLOW.ROUTE_BOTTOM = M2
FLOW.ROUTE_TOP = M6
FLOW.FIRST_NET_MACROS =
FLOW.SPARE_TIE = TIELOx1_ASAP7_75t_R
FLOW.SPARE_CELLS = INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 \
  AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 \
  OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2 ICGx1_ASAP7_75t_R 1
FLOW.FILL_CELLS = $(foreach vt,$(KIT_VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FLOW.EXTRACTION_RULES = $(CURDIR)/$(KIT)/rcx_patterns.rules

# Layouts of the kit's cells and the stream's layer map
CELL_GDS := $(foreach vt,$(KIT_VTS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LYT := $(KIT)/KLayout/asap7.lyt
ROUTE_THREADS ?= 8
# Jobs of a sign-off run, apart from the layout stages' THREADS
SIGNOFF_JOBS ?= $(THREADS)
PICTURE_RESOLUTION ?= 0.3

# Settings that the stages read
COMMON_SETTINGS := THREADS KIT FLOW_COMMON HOOKS SIGNOFF_MODE CORE_PERIOD TOP SDC LEFS LIBS DONT_USE REPORTS
STAGE_SETTINGS.floorplan := PLACE_SITE UTILIZATION CORE_MARGIN DIE_WIDTH CORE_ROWS SRAM_CHANNEL SRAM_HALO SRAM_CELL \
  PIN_LAYER PIN_TRACKS TAP_DISTANCE TAP_CELL SCAN_FLOPS SCAN_SWAP SCAN_EXCLUDE SCAN_ASYNC_PORTS \
  SPARE_TIE SPARE_CELLS SPARE_GRID MACRO_ORIENTS
STAGE_SETTINGS.pdn := SRAM_CELL
STAGE_SETTINGS.scan := SCAN_FLOPS SCAN_SWAP SCAN_EXCLUDE SCAN_ASYNC_PORTS SCAN_ENABLE
STAGE_SETTINGS.place := SIGNAL_LAYERS CLOCK_LAYERS PORT_BUFFER PLACE_DENSITY SCAN_SWAP SCAN_CHAINS \
  SCAN_MAX_LENGTH SCAN_OUTPUT SCAN_DATA SCAN_IN SCAN_OUT SCAN_OUT_BUFFER SCAN_ROW_BIN SCAN_REPORT \
  CHECK_REPORT MACRO_ORIENTS SUPPLY_NETS NETLIST_DROP
STAGE_SETTINGS.abstract :=
STAGE_SETTINGS.equiv_synth := SCAN_OUT NETLIST_DROP
STAGE_SETTINGS.equiv_place := SCAN_OUT NETLIST_DROP
STAGE_SETTINGS.cts := CLOCK_WIRE_LAYER MACRO_CLOCK_PINS MACRO_CLOCK_REACH MACRO_CLOCK_LEAD MACRO_CLOCK_BUFFER MACRO_CLOCK_LEAF_BUFFERS MACRO_CLOCK_TRUNK_BUFFERS MACRO_CLOCK_SLEW MACRO_CLOCK_PIN_SLEW SRAM_HALO CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW
STAGE_SETTINGS.order := FAST_LIBS CLOCK_WIRE_LAYER SCAN_SWAP SCAN_CHAINS SCAN_IN SCAN_DATA SCAN_OUTPUT SCAN_MAX_LENGTH \
  SCAN_REPORT HOLD_MARGIN SCAN_SKEW_COST SCAN_SKEW_ALLOWANCE
STAGE_SETTINGS.repair := FAST_LIBS CLOCK_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION CASE_FREE_PORTS
STAGE_SETTINGS.grt := FAST_LIBS CLOCK_WIRE_LAYER EXTRACTION_RULES SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN \
  MAX_UTILIZATION CASE_FREE_PORTS
STAGE_SETTINGS.route := FAST_LIBS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT ROUTE_BOTTOM ROUTE_TOP FIRST_NET_MACROS
STAGE_SETTINGS.eco := FAST_LIBS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT ROUTE_BOTTOM ROUTE_TOP FIRST_NET_MACROS EXTRACTION_RULES \
  ECO_HOLD_MARGIN ECO_SETUP_MARGIN MAX_UTILIZATION CASE_FREE_PORTS
STAGE_SETTINGS.fill := FILL_CELLS TAP_CELL TAP_DISTANCE SUPPLY_NETS
STAGE_SETTINGS.final := FAST_LIBS TYPICAL_LIBS EXTRACTION_RULES NETLIST_DROP
$(foreach corner,slow typical fast,$(eval STAGE_SETTINGS.views_$(corner) := TYPICAL_LIBS FAST_LIBS EXTRACTION_RULES))

hook_files = $(sort $(foreach folder,$(call setting,$(1),HOOKS),$(wildcard $(folder)/*.tcl)))
setting = $(if $(filter undefined,$(origin $(1).$(2))),$(FLOW.$(2)),$($(1).$(2)))
stage_env = $(foreach name,$(COMMON_SETTINGS) $($(1).STAGE_MORE) $(STAGE_SETTINGS.$(2)),$(name)='$(call setting,$(1),$(name))')

# Run a layout stage: $(call pnr_stage,LEVEL,STAGE,SCRIPT,INPUT,OUTPUT,MORE INPUTS)
# The hook scripts of the level's HOOKS folders count as inputs of every stage.
# The stage fails on a constraint or query that matched nothing.
define pnr_stage
	@$(STAMP) check $(5) "$(call stage_env,$(1),$(2))" $(3) $(4) $(6) $(call hook_files,$(1)) \
	  && echo "$(1) $(2): up to date" || { \
	  echo "$(1) $(2): running $(3)"; \
	  $(STAMP) begin $(5) "$(call stage_env,$(1),$(2))" $(3) $(4) $(6) $(call hook_files,$(1)); \
	  env $(call stage_env,$(1),$(2)) STAGE_IN=$(abspath $(4)) STAGE_OUT=$(abspath $(5)) \
	    $(PNR_RUN) $(3) > build/$(1)/$(2).log 2>&1 \
	    || { tail -30 build/$(1)/$(2).log; echo "$(1) $(2): failed, see build/$(1)/$(2).log"; exit 1; }; \
	  if grep -E '$(PNR_UNMATCHED)' build/$(1)/$(2).log; then \
	    echo "$(1) $(2): a constraint or query matched nothing"; exit 1; fi; \
	  $(STAMP) commit $(5); }
endef

# Stages of one level
# A level's make file sets LEVEL.NAME variables, as flow/slice/slice.mk does,
# and then calls $(eval $(call level_flow,LEVEL)).
define level_flow
LEVELS += $(1)
$(1).EARLY_INPUT ?= build/$(1)/1_synth.v
$(1).RTL = $$(shell python3 flow/common/design.py $$($(1).DESIGN) files)
$(1).TOP ?= $$(shell python3 flow/common/design.py $$($(1).DESIGN) top)
$(1).LEFS ?= $$(abspath $$(TECH_LEF) $$(CELL_LEFS) $$($(1).MACRO_LEFS))
$(1).LIBS ?= $$(abspath $$(call kit_libs,SS) $$($(1).MACRO_LIBS))
$(1).SDC := $$(abspath $$($(1).SDC))
$(1).REPORTS ?= $$(CURDIR)/build/$(1)/reports
$(1).SCAN_REPORT ?= $$(CURDIR)/build/$(1)/reports/scan_chains.txt
$(1).CHECK_REPORT ?= $$(CURDIR)/build/$(1)/reports/check_setup.txt

# Synthesis reads a copy of the RTL taken when it starts, which the
# equivalence check reads too.
$(1).SNAPSHOT = $$(addprefix build/$(1)/synth/rtl/,$$($(1).RTL))
$(1).SYNTH_ENV = SYNTH_TOP='$$($(1).TOP)' SYNTH_FILES='$$($(1).SNAPSHOT)' \
  SYNTH_OVERRIDES='$$(or $$($(1).SYNTH_OVERRIDES),none)' \
  SYNTH_LIBS='$$(call kit_libs,SS) $$($(1).MACRO_LIBS)' \
  SYNTH_LEFS='$$(TECH_LEF) $$(CELL_LEFS) $$($(1).MACRO_LEFS)' \
  SYNTH_SDC='$$($(1).SDC)' SYNTH_SDC_DIR='$$(SYNTH_SDC_DIR)' SYNTH_DONT_USE='$$(SYNTH_DONT_USE)' \
  SYNTH_NETLIST=build/$(1)/1_synth.v SYNTH_REPORTS=build/$(1)/synth SYNTH_STAGES=build/$(1)/synth/stages \
  CORE_PERIOD='$$(call setting,$(1),CORE_PERIOD)' THREADS=$$(THREADS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-abstract $(1)-equiv

# Synthesis
$(1)-synth: build/$(1)/1_synth.v
build/$(1)/1_synth.v: FORCE | $$(KIT_STAMP)
	@mkdir -p build/$(1)/reports
	@$$(STAMP) check $$@ "$$($(1).SYNTH_ENV)" tools/synth.tcl $$($(1).DESIGN) $$($(1).RTL) $$($(1).MACRO_LIBS) \
	  $$($(1).SYNTH_OVERRIDES) $$($(1).SDC) && echo "$(1) synth: up to date" || { \
	  echo "$(1) synth: running"; \
	  rm -rf build/$(1)/synth/rtl; \
	  $$(STAMP) begin $$@ "$$($(1).SYNTH_ENV)" tools/synth.tcl $$($(1).DESIGN) $$($(1).RTL) $$($(1).MACRO_LIBS) \
	    $$($(1).SYNTH_OVERRIDES) $$($(1).SDC); \
	  for file in $$($(1).RTL); do install -D -m 644 $$$$file build/$(1)/synth/rtl/$$$$file; done; \
	  env $$($(1).SYNTH_ENV) $$(SYNTH_RUN) > build/$(1)/synth.log 2>&1 \
	    || { tail -30 build/$(1)/synth.log; echo "$(1) synth: failed, see build/$(1)/synth.log"; exit 1; }; \
	  python3 flow/common/netlist_counts.py $$@ --macros $$($(1).MACRO_CELLS) --forbid '$$(FORBIDDEN_CELLS)' \
	    > build/$(1)/reports/synth_counts.txt || { cat build/$(1)/reports/synth_counts.txt; rm $$@; exit 1; }; \
	  cat build/$(1)/reports/synth_counts.txt; \
	  $$(STAMP) commit $$@; }

# Floorplan, power grid, scan swap and global placement
$(1)-floorplan: build/$(1)/2_floorplan.odb
build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v FORCE
	$$(call pnr_stage,$(1),floorplan,$$($(1).FLOORPLAN_TCL),$$<,$$@,$$($(1).SDC) flow/common/open.tcl flow/common/scan.tcl \
	  flow/common/spares.tcl)

$(1)-pdn: build/$(1)/3_pdn.odb
build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb FORCE
	$$(call pnr_stage,$(1),pdn,$$($(1).PDN_TCL),$$<,$$@,$$($(1).SDC) flow/common/open.tcl)

$(1)-scan: build/$(1)/4_scan.odb
build/$(1)/4_scan.odb: build/$(1)/3_pdn.odb FORCE
	$$(call pnr_stage,$(1),scan,flow/common/scan_swap.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl flow/common/scan.tcl)

$(1)-place: build/$(1)/5_place.odb
build/$(1)/5_place.odb: build/$(1)/4_scan.odb FORCE
	$$(call pnr_stage,$(1),place,flow/common/place.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl \
	  flow/common/scan_stitch.tcl flow/common/scan.tcl flow/common/checks.tcl)

build/$(1)/%.def: build/$(1)/%.odb ;

# Abstract for the level above
$(1).ABSTRACT_SOURCE ?= build/$(1)/5_place.odb
$(1)-abstract: build/$(1)/$(1).lef
build/$(1)/$(1).lef: $$($(1).ABSTRACT_SOURCE) FORCE
	$$(call pnr_stage,$(1),abstract,flow/common/abstract.tcl,$$<,$$@,flow/common/open.tcl)

# Equivalence of the placed netlist, scan stitched, with the RTL, in two
# proofs: the RTL against the synthesized netlist, and that against the
# placed one, both with the scan outputs taken off.
$(1)-equiv: build/$(1)/equiv/synth.v build/$(1)/equiv/placed.v
	@$$(STAMP) check build/$(1)/equiv/result "$$(EQUIV_WALL)" $$^ $$($(1).SNAPSHOT) \
	  && echo "$(1) equiv: up to date" || { \
	  $$(STAMP) begin build/$(1)/equiv/result "$$(EQUIV_WALL)" $$^ $$($(1).SNAPSHOT); \
	  $$(MAKE) --no-print-directory $(1)-equiv-run && $$(STAMP) commit build/$(1)/equiv/result; }

.PHONY: $(1)-equiv-run
$(1)-equiv-run:
	@echo "$(1) equiv: running"
	@rm -f build/$(1)/equiv/result
	$$(call equiv_run,$$(realpath build/$(1)/equiv),$$($(1).TOP),$$(abspath $$($(1).SNAPSHOT)),$$(abspath $$(call kit_libs,SS) $$($(1).MACRO_LIBS)),$$($(1).CLOCKS),$$(call setting,$(1),SCAN_ENABLE):0,$$(call setting,$(1),SCAN_OUT),$$(realpath build/$(1)/synth/stages))
	@date > build/$(1)/equiv/result

build/$(1)/equiv/synth.v: build/$(1)/1_synth.v FORCE
	@mkdir -p build/$(1)/equiv
	$$(call pnr_stage,$(1),equiv_synth,flow/common/equiv_netlist.tcl,$$<,$$@,flow/common/open.tcl)

build/$(1)/equiv/placed.v: build/$(1)/5_place.odb FORCE
	@mkdir -p build/$(1)/equiv
	$$(call pnr_stage,$(1),equiv_place,flow/common/equiv_netlist.tcl,$$<,$$@,flow/common/open.tcl)

# Picture of the placed design
.PHONY: $(1)-picture
$(1)-picture: build/$(1)/5_place.png
build/$(1)/5_place.png: build/$(1)/5_place.odb
	env LEFS='$$($(1).LEFS)' STAGE_IN=build/$(1)/5_place.def STAGE_OUT=$$@ $$(VIEWER_RUN) flow/common/picture.tcl \
	  > build/$(1)/picture.log 2>&1

# Sign-off of the level's own configuration
$(call signoff_targets,$(1),$$($(1).SIGNOFF),$(1),SIGNOFF_FLAGS)
endef

.PHONY: FORCE
FORCE:

# Back-end stages of a level: clock tree, repair, routing, fill, the final
# database, its GDS and its views. A level's make file calls
# $(eval $(call level_back,LEVEL)) after level_flow.
define level_back
$(1).FAST_LIBS ?= $$(abspath $$(call kit_libs,FF) $$($(1).MACRO_LIBS))
$(1).TYPICAL_LIBS ?= $$(abspath $$(call kit_libs,TT) $$($(1).MACRO_LIBS))
$(1).CTS_TCL ?= flow/common/cts.tcl
$(1).GDS_SCRIPT ?= flow/common/gds.py

.PHONY: $(1)-cts $(1)-order $(1)-repair $(1)-grt $(1)-route $(1)-eco $(1)-fill $(1)-final $(1)-gds $(1)-views

$(1)-cts: build/$(1)/6_cts.odb
build/$(1)/6_cts.odb: build/$(1)/5_place.odb FORCE
	$$(call pnr_stage,$(1),cts,$$($(1).CTS_TCL),$$<,$$@,$$($(1).SDC) flow/common/open.tcl)

# Scan chains ordered along the tree, their ends kept
$(1)-order: build/$(1)/6_order.odb
build/$(1)/6_order.odb: build/$(1)/6_cts.odb FORCE
	$$(call pnr_stage,$(1),order,flow/common/scan_order.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl \
	  flow/common/corners.tcl flow/common/scan.tcl flow/common/scan_order.py)

$(1)-repair: build/$(1)/7_repair.odb
build/$(1)/7_repair.odb: build/$(1)/6_order.odb FORCE
	$$(call pnr_stage,$(1),repair,flow/common/repair.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl \
	  flow/common/corners.tcl flow/common/timing.tcl)

$(1)-grt: build/$(1)/8_grt.odb
build/$(1)/8_grt.odb: build/$(1)/7_repair.odb FORCE
	$$(call pnr_stage,$(1),grt,flow/common/grt.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl \
	  flow/common/corners.tcl flow/common/timing.tcl)

# Detailed routing runs on ROUTE_THREADS, also where THREADS is given to make
$(1)-route: build/$(1)/9_route.odb
build/$(1)/9_route.odb: private THREADS = $$(ROUTE_THREADS)
build/$(1)/9_route.odb: private $(1).THREADS = $$(ROUTE_THREADS)
build/$(1)/9_route.odb: build/$(1)/8_grt.odb FORCE
	$$(call pnr_stage,$(1),route,flow/common/route.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl \
	  flow/common/corners.tcl)

# Hold repair on the extracted wires, only where routing left misses
$(1)-eco: build/$(1)/9_eco.odb
build/$(1)/9_eco.odb: private THREADS = $$(ROUTE_THREADS)
build/$(1)/9_eco.odb: private $(1).THREADS = $$(ROUTE_THREADS)
build/$(1)/9_eco.odb: build/$(1)/9_route.odb FORCE
	$$(call pnr_stage,$(1),eco,flow/common/eco.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl \
	  flow/common/corners.tcl flow/common/timing.tcl)

$(1)-fill: build/$(1)/10_fill.odb
build/$(1)/10_fill.odb: build/$(1)/9_eco.odb FORCE
	$$(call pnr_stage,$(1),fill,flow/common/fill.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl)

$(1).FINAL_INPUT ?= build/$(1)/10_fill.odb
$(1)-final: build/$(1)/final.odb
build/$(1)/final.odb: $$($(1).FINAL_INPUT) FORCE
	$$(call pnr_stage,$(1),final,flow/common/final.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl \
	  flow/common/corners.tcl flow/common/timing.tcl)
build/$(1)/final.def build/$(1)/final.v: build/$(1)/final.odb ;

# GDS: the routed DEF merged with the cell layouts, and with the layouts of
# the level's hardened blocks (MACRO_GDS)
$(1)-gds: build/$(1)/final.gds
build/$(1)/final.gds: build/$(1)/final.def FORCE
	@$$(STAMP) check $$@ "$$($(1).GDS_ALLOW_EMPTY)" $$($(1).GDS_SCRIPT) $$< $$(CELL_GDS) $$(CELL_LYT) $$($(1).MACRO_GDS) \
	  && echo "$(1) gds: up to date" || { \
	  echo "$(1) gds: running $$($(1).GDS_SCRIPT)"; \
	  $$(STAMP) begin $$@ "$$($(1).GDS_ALLOW_EMPTY)" $$($(1).GDS_SCRIPT) $$< $$(CELL_GDS) $$(CELL_LYT) $$($(1).MACRO_GDS); \
	  $$(STREAM_RUN) $$($(1).GDS_SCRIPT) -rd routed=$$< -rd out=$$@ -rd top=$$($(1).TOP) \
	    -rd lefs='$$($(1).LEFS)' -rd cells='$$(abspath $$(CELL_GDS))' -rd allow_empty='$$($(1).GDS_ALLOW_EMPTY)' \
	    -rd macros='$$(abspath $$($(1).MACRO_GDS))' -rd tech=$$(abspath $$(CELL_LYT)) > build/$(1)/gds.log 2>&1 \
	    || { tail -20 build/$(1)/gds.log; echo "$(1) gds: failed, see build/$(1)/gds.log"; exit 1; }; \
	  $$(STAMP) commit $$@; }

# Timing views, one session a corner, and the abstract of the routed block.
# The abstract rule takes the routed database once it exists, so it is made
# again after the Liberty views.
$(1)-views: $(foreach corner,slow typical fast,build/$(1)/$(1)_$(corner).lib)
	@$$(MAKE) --no-print-directory $(1)-abstract
build/$(1)/$(1)_%.lib: build/$(1)/final.odb FORCE
	$$(call pnr_stage,$(1),views_$$*,flow/common/views.tcl,$$<,$$@,$$($(1).SDC) flow/common/open.tcl)

# Layout picture of the routed block
$(1)-final-picture: build/$(1)/final.png
build/$(1)/final.png: build/$(1)/final.def
	env LEFS='$$($(1).LEFS)' STAGE_IN=$$< STAGE_OUT=$$@ RESOLUTION=$$(PICTURE_RESOLUTION) \
	  PICTURE_HIDE='$$($(1).PICTURE_HIDE)' $$(VIEWER_RUN) flow/common/picture.tcl > build/$(1)/final_picture.log 2>&1
endef

# Sign-off targets of a configuration:
#   $(call signoff_targets,NAME,CONFIGURATION,LEVEL,FLAGS)
# The runs write build/signoff/NAME.static, .design, .early, .full and
# .timing. The early run reads the placed design of LEVEL, and the whole
# run takes the options held in the make variable FLAGS, such as --release
# or --record.
define signoff_targets
.PHONY: $(1)-static $(1)-design $(1)-early $(1)-signoff $(1)-timing
$(1)-static:
	signoff run $(2) -j $$(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$(1).static

$(1)-design:
	signoff run $(2) -j $$(SIGNOFF_JOBS) --only lock,design --out build/signoff/$(1).design

$(1)-early: $$($(3).EARLY_INPUT)
	signoff run $(2) -j $$(SIGNOFF_JOBS) --early $$< --out build/signoff/$(1).early

$(1)-signoff:
	signoff run $(2) -j $$(SIGNOFF_JOBS) $$($(4)) --out build/signoff/$(1).full

$(1)-timing:
	signoff run $(2) -j $$(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/$(1).timing
endef

# Register clock of a routed slice at each view corner, in a session a
# corner: one line each for fast, typical and slow in
# build/SLICE/register_clock.txt. The top's boundary constraints and clock
# tree take it. It is made in a call of its own after the slice's views,
# since a prerequisite of the top would hand the top's stage settings to the
# slice's stages.
#   $(eval $(call slice_register_clock,SLICE))
define slice_register_clock
$(1).REGISTER_INPUTS = flow/common/register_clock.tcl build/$(1)/final.odb build/$(1)/final.spef $$($(1).SDC)

.PHONY: $(1)-register-clock
$(1)-register-clock: build/$(1)/register_clock.txt
build/$(1)/register_clock.txt: build/$(1)/final.odb FORCE
	@$$(STAMP) check $$@ "" $$($(1).REGISTER_INPUTS) && echo "$(1) register clock: up to date" || { \
	  $$(STAMP) begin $$@ "" $$($(1).REGISTER_INPUTS); \
	  for corner in fast typical slow; do \
	    case $$$$corner in fast) libs='$$(abspath $$(call kit_libs,FF) $$(SRAM_LIB))';; \
	      typical) libs='$$(abspath $$(call kit_libs,TT) $$(SRAM_LIB))';; \
	      slow) libs='$$(abspath $$(call kit_libs,SS) $$(SRAM_LIB))';; esac; \
	    env REGISTER_LIBS="$$$$libs" REGISTER_DB=build/$(1)/final.odb REGISTER_SPEF=build/$(1)/final.spef \
	      REGISTER_SDC=$$($(1).SDC) REGISTER_CORNER=$$$$corner REGISTER_OUT=build/$(1)/register_clock_$$$$corner.txt \
	      $$(PNR_RUN) flow/common/register_clock.tcl > build/$(1)/register_clock_$$$$corner.log 2>&1 \
	      || { tail -5 build/$(1)/register_clock_$$$$corner.log; exit 1; }; \
	  done; \
	  cat build/$(1)/register_clock_fast.txt build/$(1)/register_clock_typical.txt \
	    build/$(1)/register_clock_slow.txt > $$@; cat $$@; \
	  $$(STAMP) commit $$@; }
endef
