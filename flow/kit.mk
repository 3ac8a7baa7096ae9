# ASAP7 kit

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT := build/kit
LIB_DIR := $(KIT)/lib/NLDM

KIT_STAMP := $(KIT).copied

.PHONY: kit
kit: $(KIT_STAMP)

$(KIT_STAMP): FORCE
	@test -d "$(PLATFORM_DIR)" || { echo "kit: no platform at '$(PLATFORM_DIR)' (set FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	@$(STAMP) check $@ "$(PLATFORM_DIR)" flow/kit.sh || { \
	  $(STAMP) begin $@ "$(PLATFORM_DIR)" flow/kit.sh; \
	  flow/kit.sh $(PLATFORM_DIR) $(KIT) && touch $@ && $(STAMP) commit $@; }

# Flavours in use: RVT first (flops and clock buffers), then LVT
KIT_VTS := R L

TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(KIT_VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty by corner (SS, TT, FF)
kit_libs = $(foreach vt,$(KIT_VTS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)

# SRAM views, which have a typical corner only
SRAM_CELL := fakeregfile_128x64
SRAM_LEF := $(KIT)/lef/$(SRAM_CELL).lef
SRAM_LIB := $(LIB_DIR)/$(SRAM_CELL).lib

# Cells kept out of every netlist
# The platform bars the smallest drives, which crowd the pins. Flops without a
# scan twin (DFFHQx4, the negative-edge and set/reset flops) and latches stay
# out, so that the scan swap finds a twin for every flop; SLVT is forbidden.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL* *SL*
SYNTH_DONT_USE := $(DONT_USE) SDF*
FORBIDDEN_CELLS := *SL*
