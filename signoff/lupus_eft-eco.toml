include = ["signoff/lupus_eft.limits.toml", "signoff/lupus_eft.common.toml"]
name = "lupus_eft-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/lupus_eft.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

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
