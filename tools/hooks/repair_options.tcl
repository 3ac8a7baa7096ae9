# Repair options

# Buffer the nets of ports under case analysis too. The functional mode holds
# scan_en and test_mode at 0, and the router's repair leaves such nets with
# all their loads (RSZ-9702) unless told, so scan_en lost its tree after
# the first repair and broke the slew limit in shift at the top.
lappend ::repair_options -case_ports
