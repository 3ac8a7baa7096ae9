# Open a stage at the slow and fast corners

define_corners slow fast
foreach lib $::env(LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }

# The libraries are in, so the common opening reads only the database and
# the constraints.
set ::env(LIBS) {}
source $::env(FLOW_COMMON)/open.tcl
