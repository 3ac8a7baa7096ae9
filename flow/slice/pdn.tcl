# Slice power grid

source $::env(FLOW_COMMON)/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give the via arrays the cut spacing of the deck (33 nm on V4 and V5, with
# square cuts on V4 and bars on V5), as for the vias above M6, rather than the
# tightest array that the LEF allows.
set v4_pitch {0.058 0.058}
set v5_pitch {0.058 0.322}

# Core grid with its pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $v5_pitch

# SRAM grid
# M5 straps over each SRAM reach its horizontal M4 supply pins, which repeat
# every 0.768 um, and the M6 straps of the core grid cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [setting SRAM_CELL] -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5} -cut_pitch $v4_pitch
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch $v5_pitch

pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

hook pdn

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
