# Slice tcpnorm6_slice: the slice of the six-slice part
#
# The same RTL as tcpnorm_slice under a module of its own, hardened in the
# outline that gives the six-slice top 2.2:1 (specification, Six-slice
# part): wider and shorter, with the SRAM row against one side edge. Every
# setting that is not named below is the slice's own, so that both parts
# are built alike.

tcpnorm6_slice.DESIGN ?= designs/tcpnorm6_slice.json
tcpnorm6_slice.SIGNOFF := signoff/tcpnorm6_slice.toml
tcpnorm6_slice.SDC := constraints/tcpnorm_slice.sdc

SLICE6_SHARED := CLOCKS SYNTH_OVERRIDES MACRO_CELLS MACRO_LEFS MACRO_LIBS FLOORPLAN_TCL UTILIZATION CORE_MARGIN \
  SRAM_CELL SRAM_CHANNEL SRAM_HALO MACRO_ORIENTS PIN_LAYER PIN_TRACKS SPARE_GRID PDN_TCL SCAN_EXCLUDE \
  SCAN_ASYNC_PORTS SCAN_CHAINS SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY CTS_MAX_SKEW MACRO_CLOCK_PINS \
  MACRO_CLOCK_BUFFER MACRO_CLOCK_LEAF_BUFFERS MACRO_CLOCK_TRUNK_BUFFERS MACRO_CLOCK_SLEW MACRO_CLOCK_PIN_SLEW \
  MACRO_CLOCK_REACH MACRO_CLOCK_LEAD HOLD_MARGIN ECO_HOLD_MARGIN FIRST_NET_MACROS GDS_ALLOW_EMPTY
$(foreach name,$(SLICE6_SHARED),$(eval tcpnorm6_slice.$(name) = $$(tcpnorm_slice.$(name))))

# Floorplan
# Three columns of 154.5 um slices with two 10 um channels come to the
# six-slice top's 2.2:1. The 297 rows of the released outline are kept
# (80.190 um of core), so the slice and the top keep their die areas.
tcpnorm6_slice.DIE_WIDTH := 154.5
tcpnorm6_slice.CORE_ROWS := 297
# The SRAM row stands against the west edge, so that the 25 um beside it is
# one strip of rows with taps (design review, S3). It keeps the released
# slice's 1.468 um from the core edge, so that every SRAM stands on the same
# M3 and M5 track phase and supply straps as there. Flush with the edge, the
# router left 1,702 markers on M4 at the SRAMs' pin edges, where signal
# wires met their supply pins.
tcpnorm6_slice.SRAM_ALIGN := west
tcpnorm6_slice.SRAM_WEST := 1.468
build/tcpnorm6_slice/2_floorplan.odb: STAGE_SETTINGS.floorplan += SRAM_ALIGN SRAM_WEST

# Sign-off of the constraints on the placed design
tcpnorm6_slice.EARLY_INPUT := build/tcpnorm6_slice/5_place.def

# Abstract for the top: from the routed block once it exists
tcpnorm6_slice.ABSTRACT_SOURCE = $(or $(wildcard build/tcpnorm6_slice/final.odb),build/tcpnorm6_slice/5_place.odb)

# Scan input ports
# A buffer between each scan input port and its chain's first flop, which
# the sign-off's electrical check asks of every port
tcpnorm6_slice.SCAN_IN_BUFFER := BUFx4_ASAP7_75t_R
build/tcpnorm6_slice/5_place.odb: STAGE_SETTINGS.place += SCAN_IN_BUFFER

$(eval $(call level_flow,tcpnorm6_slice))
$(eval $(call level_back,tcpnorm6_slice))

# Register clock of the routed slice, which the six-slice top's boundary
# constraints and clock tree take (design review, S2)
$(eval $(call slice_register_clock,tcpnorm6_slice))
