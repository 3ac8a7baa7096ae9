# Dispatch top tcpnorm6: the top of the six-slice part
#
# The top's RTL at six slices under the module tcpnorm6, which places six
# tcpnorm6_slice blocks in two rows of three around the band
# (specification, Six-slice part). The rules are those of the eight-slice
# top (flow/top/top.mk); the settings below are the six-slice part's own.

tcpnorm6.DESIGN ?= designs/tcpnorm6.json
tcpnorm6.SIGNOFF := signoff/tcpnorm6.toml
tcpnorm6.SDC := constraints/tcpnorm.sdc
tcpnorm6.CLOCKS := clk_core clk_ring
tcpnorm6.NUM_SLICES := 6
# The slice's register clock and register span come from the slice build in
# use (design review, S2), measured on its routed layout
TOP6_REGISTER_CLOCK := build/tcpnorm6_slice/register_clock.txt
tcpnorm6.SLICE_MEAN_CLOCK = $(shell awk '{ printf "%s%s %s", (NR > 1 ? " " : ""), $$1, $$3 }' $(TOP6_REGISTER_CLOCK) 2>/dev/null)
tcpnorm6.SLICE_REGISTER_SPAN = $(shell awk '$$1 == "slow" { printf "%.0f", $$5 }' $(TOP6_REGISTER_CLOCK) 2>/dev/null)
# Placeholder slice of the planned outline, before the slice's abstract exists
tcpnorm6.PLACEHOLDER_SIZE := --width 154.5 --height 82.35
# With three columns there is no middle channel: the core clock enters
# above the middle column at the die's centre
tcpnorm6.CLOCK_ENTRY := centre
tcpnorm6.SOURCES := signoff/tcpnorm6.sources.toml
# The bump pad rows stand symmetric about the die, as the eight-slice top's
# do: five rows 50 um apart from y = 12.6 um. Started at 25 um as there, the
# 225 um die holds four, and the first whole run read 2.24% on VSS in the
# middle column's top slice against the 2.2% share.
tcpnorm6.SOURCES_OPTIONS := --centred
# The third column's left edge lies 38 nm past the end of the M6 straps in
# the channel beside it, which the router marked as 19 spacing faults on
# the first route. The straps stop 0.3 um short of every slice side.
tcpnorm6.SLICE_PDN_HALO := 0.3 0 0.3 0
tcpnorm6.STAGE_MORE := SLICE_CELL SLICE_MEAN_CLOCK

# Scan input ports
# A buffer between each scan input port and its chain's first flop, which
# the sign-off's electrical check asks of every port
tcpnorm6.SCAN_IN_BUFFER := BUFx4_ASAP7_75t_R
build/tcpnorm6/5_place.odb: STAGE_SETTINGS.place += SCAN_IN_BUFFER

$(eval $(call top_part,tcpnorm6,tcpnorm6_slice))

# The register clock is measured in a make call of its own after the slice's
# views (tcpnorm6_slice-register-clock), as a prerequisite here would hand
# the top's stage settings to the slice's stages. Its figures enter every
# stage's settings, and the constraints stop where they are missing.

.PHONY: top6 top6-final top6-picture
top6: build/tcpnorm6/5_band.odb tcpnorm6-check-floorplan
top6-final: tcpnorm6-gds

top6-picture: build/tcpnorm6/final.png
	@mkdir -p doc/images
	cp $< doc/images/tcpnorm6.png
