include = ["signoff/cpr_lane_1250.limits.toml", "signoff/cpr_lane_common.toml", "signoff/cpr_lane_1250_modes.toml", "signoff/kit_update.toml"]

# 1250 MHZ GRADE
# The frozen RTL built again at 800 ps on the updated kit, in the outline of
# the 1.0625 GHz lane.
[files]
synth = "build/cpr_lane_1250/synth.v"
def = "build/cpr_lane_1250/6_final.def"
gds = "build/cpr_lane_1250/6_final.gds"
