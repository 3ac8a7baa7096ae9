# Abstract of the placed block

source $::env(FLOW_COMMON)/open.tcl

write_abstract_lef -bloat_occupied_layers [setting STAGE_OUT]
