# Top repair options

# Repair slews to a margin below their limits
# The sign-off's extraction read one net of the eight-slice top 0.9% over
# the 320 ps limit at SS where the flow's read it within. The stages from
# the timing repair on take the margin, placement does not.
if {[info exists ::env(REPAIR_SLEW_MARGIN)]} {
  lappend ::repair_options -slew_margin $::env(REPAIR_SLEW_MARGIN)
}
