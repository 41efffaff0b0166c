include = ["signoff/lupus_eft.limits.toml", "signoff/lupus_eft.common.toml"]
name = "lupus_eft-eco"
design = "build/eco/src/design.json"

# The patched RTL and its synthesis; the layout is the final database of release 1.1 with
# the change made by the ECO stages.
[files]
synth = "build/eco/synth/lupus_eft.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# FROZEN AGAINST RELEASE 1.1
[frozen]
start = "build/pnr/final.def"
keep = ["placement", "pins", "pin_order", "outline"]

# GOALS OF THE ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 99

# FAULTS
[[fault]]
patch = "tests/faults/held_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_patch_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_ring_reset.patch"
fails = "bench"
