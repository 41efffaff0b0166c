# The router's hold repair also pads ends that meet the margin narrowly; this
# keeps it to the ends that miss the margin.
lappend hold_options -hold_missed_only
