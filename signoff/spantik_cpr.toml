include = ["signoff/spantik_cpr.limits.toml", "signoff/spantik_cpr_common.toml", "signoff/spantik_cpr_gates.toml", "signoff/spantik_cpr_modes.toml"]

[files]
synth = "build/spantik_cpr/synth.v"
def = "build/spantik_cpr/6_final.def"
gds = "build/spantik_cpr/6_final.gds"

# LANE PARTITION
[[macro]]
name = "cpr_lane"
lef = "build/cpr_lane/views/cpr_lane.lef"
gds = "build/cpr_lane/6_final.gds"
lib = { slow = "build/cpr_lane/views/cpr_lane_slow.lib", typical = "build/cpr_lane/views/cpr_lane_typical.lib", fast = "build/cpr_lane/views/cpr_lane_fast.lib" }

# PLANTED FAULTS
# Each breaks one rule of the design review in the RTL, and the main bench
# must fail on it.
[[fault]]
patch = "tests/faults/quadrant_link_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_moves_in_bubbles.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/core_reset_ignores_slave.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stopped_before_tap_update.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_enable_without_reset.patch"
fails = "bench"
