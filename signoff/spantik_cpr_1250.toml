include = ["signoff/spantik_cpr_1250.limits.toml", "signoff/spantik_cpr_common.toml", "signoff/spantik_cpr_gates.toml", "signoff/spantik_cpr_1250_modes.toml", "signoff/kit_update.toml"]

# 1250 MHZ GRADE
[files]
synth = "build/spantik_cpr_1250/synth.v"
def = "build/spantik_cpr_1250/6_final.def"
gds = "build/spantik_cpr_1250/6_final.gds"

# LANE PARTITION
# The grade's lane, signed off at its own level.
[[macro]]
name = "cpr_lane"
lef = "build/cpr_lane_1250/views/cpr_lane.lef"
gds = "build/cpr_lane_1250/6_final.gds"
lib = { slow = "build/cpr_lane_1250/views/cpr_lane_slow.lib", typical = "build/cpr_lane_1250/views/cpr_lane_typical.lib", fast = "build/cpr_lane_1250/views/cpr_lane_fast.lib" }
report = "build/signoff/cpr_lane_1250/report.json"
