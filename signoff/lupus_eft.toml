include = ["signoff/lupus_eft.limits.toml", "signoff/lupus_eft.common.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/lupus_eft.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# FAULTS
# The HELD flag (STAT_FLAGS bit 1): each broken copy must fail the bench.
[[fault]]
patch = "tests/faults/held_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_patch_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_ring_reset.patch"
fails = "bench"
