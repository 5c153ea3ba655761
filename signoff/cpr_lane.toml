include = ["signoff/cpr_lane.limits.toml", "signoff/cpr_lane_common.toml", "signoff/cpr_lane_modes.toml"]

[files]
synth = "build/cpr_lane/synth.v"
def = "build/cpr_lane/6_final.def"
gds = "build/cpr_lane/6_final.gds"
