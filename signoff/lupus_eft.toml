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

# The corner rule's bounds ("Lupus-EFT interface", Corner test): each bound of each circle
# read one pixel narrower and one wider must fail the bench. The wider ones run in the whole
# run only, to keep CI within its aim.
[[fault]]
patch = "tests/faults/corner_inner_arc_min_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/corner_inner_arc_min_wide.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/corner_inner_arc_max_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/corner_inner_arc_max_wide.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/corner_inner_complement_min_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/corner_inner_complement_min_wide.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/corner_inner_complement_max_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/corner_inner_complement_max_wide.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/corner_outer_arc_min_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/corner_outer_arc_min_wide.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/corner_outer_arc_max_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/corner_outer_arc_max_wide.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/corner_outer_complement_min_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/corner_outer_complement_min_wide.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/corner_outer_complement_max_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/corner_outer_complement_max_wide.patch"
fails = "bench"
release = true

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

# The configuration ring's load and status copy as they were before release 1.5: each must
# fail the bench.
[[fault]]
patch = "tests/faults/load_flag_at_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_copy_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_copy_no_ring_clear.patch"
fails = "bench"
