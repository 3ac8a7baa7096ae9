# Hold repair options

# Pad only the ends that miss the hold margin. By default the router's hold
# repair also pads ends that meet the margin narrowly, and at the top it took
# paths from the slices with 25 to 30 ps of slack to 64 ps.
lappend ::hold_options -hold_missed_only
