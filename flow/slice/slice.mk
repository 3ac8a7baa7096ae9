# Slice tcpnorm_slice

tcpnorm_slice.DESIGN ?= designs/tcpnorm_slice.json
tcpnorm_slice.SIGNOFF := signoff/tcpnorm_slice.toml
tcpnorm_slice.SDC := constraints/tcpnorm_slice.sdc
tcpnorm_slice.CLOCKS := clk_core
tcpnorm_slice.SYNTH_OVERRIDES := flow/common/tcpnorm_clock_gate.v
tcpnorm_slice.MACRO_CELLS := $(SRAM_CELL)
tcpnorm_slice.MACRO_LEFS := $(SRAM_LEF)
tcpnorm_slice.MACRO_LIBS := $(SRAM_LIB)

# Floorplan
tcpnorm_slice.FLOORPLAN_TCL := flow/slice/floorplan.tcl
tcpnorm_slice.UTILIZATION := 54
tcpnorm_slice.CORE_MARGIN := 1.08
# Four slices and three 10 um channels across the top's die come to 2.2:1
tcpnorm_slice.DIE_WIDTH := 132
# Rows of the outline frozen with the RTL, 93.690 um of core
tcpnorm_slice.CORE_ROWS := 347
tcpnorm_slice.SRAM_CELL := $(SRAM_CELL)
tcpnorm_slice.SRAM_CHANNEL := 15
tcpnorm_slice.SRAM_HALO := 2
tcpnorm_slice.MACRO_ORIENTS := R180 MX
tcpnorm_slice.PIN_LAYER := M5
tcpnorm_slice.PIN_TRACKS := 2
tcpnorm_slice.SPARE_GRID := 5 4

# Power grid
tcpnorm_slice.PDN_TCL := flow/slice/pdn.tcl

# Scan
tcpnorm_slice.SCAN_EXCLUDE :=
tcpnorm_slice.SCAN_ASYNC_PORTS :=
tcpnorm_slice.SCAN_CHAINS := clk_core 4 0

# Placement
tcpnorm_slice.SIGNAL_LAYERS := M2-M6
tcpnorm_slice.CLOCK_LAYERS := M4-M6
tcpnorm_slice.PLACE_DENSITY := 0.65

# Sign-off of the constraints on the placed design
tcpnorm_slice.EARLY_INPUT := build/tcpnorm_slice/5_place.def

# Abstract for the top: from the routed block once it exists
tcpnorm_slice.ABSTRACT_SOURCE = $(or $(wildcard build/tcpnorm_slice/final.odb),build/tcpnorm_slice/5_place.odb)

$(eval $(call level_flow,tcpnorm_slice))

# Clock tree
# Each SRAM hangs on the register tree through a leaf buffer of its own. Its
# clock aims 50 ps ahead of the registers' mean arrival, because every SRAM
# path has over 600 ps of setup slack and each SRAM input needs 50 ps of hold.
tcpnorm_slice.CTS_MAX_SKEW := 60
tcpnorm_slice.MACRO_CLOCK_PINS := rclk wclk
tcpnorm_slice.MACRO_CLOCK_BUFFER := BUFx24_ASAP7_75t_R
tcpnorm_slice.MACRO_CLOCK_LEAF_BUFFERS := $(foreach size,24 16f 12 10 8 6f,BUFx$(size)_ASAP7_75t_R)
tcpnorm_slice.MACRO_CLOCK_TRUNK_BUFFERS := $(foreach size,24 16f 12 8 6f 4f 3 2,BUFx$(size)_ASAP7_75t_R)
tcpnorm_slice.MACRO_CLOCK_SLEW := 60
# Each SRAM's leaf buffer is trimmed from MACRO_CLOCK_LEAF_BUFFERS so that
# its clock pins come nearest the aim. Only BUFx24 and BUFx12 lie near it
# (BUFx16f is as fast as BUFx24), and BUFx12 leaves a 62 ps edge at SS. The
# sign-off holds clock pins to 60 ps at the typical corner, where the same
# edge is faster, so the estimate at SS may reach 70 ps at the SRAM pins.
tcpnorm_slice.MACRO_CLOCK_PIN_SLEW := 70
tcpnorm_slice.MACRO_CLOCK_REACH := 90
tcpnorm_slice.MACRO_CLOCK_LEAD := 50

# Repair
tcpnorm_slice.HOLD_MARGIN := 5
tcpnorm_slice.ECO_HOLD_MARGIN := 5

# Route the SRAM pins' nets first
tcpnorm_slice.FIRST_NET_MACROS := $(SRAM_CELL)

# GDS: the SRAM has no layout and stays a black box
tcpnorm_slice.GDS_ALLOW_EMPTY := $(SRAM_CELL)

$(eval $(call level_back,tcpnorm_slice))

# Register clock of the routed slice, which the top's boundary constraints
# and clock tree take (design review, S2)
$(eval $(call slice_register_clock,tcpnorm_slice))
