include = ["signoff/lupus_eft.limits.toml", "signoff/lupus_eft.common.toml"]
name = "lupus_eft-eco"
design = "build/eco/src/design.json"

# The patched RTL and its synthesis; the layout is the final database of release 1.3 with
# the change made in metal alone by the ECO stages (CONTROL.SPAWN_OFF, from release 1.4).
[files]
synth = "build/eco/synth/lupus_eft.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# MODES
# The ECO's constraints are the patched copy, which adds the core copy's spare flop to the
# held-data exceptions.
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

# CROSSINGS
# The ECO's own: the load copy of CONTROL.SPAWN_OFF sits in a spare flop, which the qualified
# crossing of the load words (u_config_ring.u_node.load_data*) does not name.
[[crossing]]
scheme = "qualified"
from = ["spare_hub_04_sdfh_0"]
to = ["spare_hub_07_sdfh_0"]
reason = "the spare flop spare_hub_04_sdfh_0 is load_data[80], the ring's held copy of SPAWN_OFF, and the core's copy in spare_hub_07_sdfh_0 loads it only behind the synchronized acknowledge, as it loads the other configuration words"

# FROZEN AGAINST RELEASE 1.3
# The change is made in metal alone: the cells, their places and the fill stay those of 1.3,
# and so does the supply mesh on M8 and M9.
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "release 1.4 changes only metal and via layers of the final database of release 1.3"

# GOALS OF THE ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# FAULTS
# CONTROL.SPAWN_OFF: each broken copy must fail the bench.
[[fault]]
patch = "tests/faults/spawn_off_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spawn_off_not_loaded.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spawn_off_ring_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spawn_off_late.patch"
fails = "bench"
