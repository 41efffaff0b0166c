# The router's repair keeps nothing in hand at ends that meet the hold margin, and moves no
# cell to make room, so only the hold cells that it adds are placed.
set repair_options {-hold_missed_only -skip_cell_moves}
