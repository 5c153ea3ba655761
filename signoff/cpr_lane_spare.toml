include = ["signoff/cpr_lane.limits.toml", "signoff/cpr_lane_common.toml", "signoff/cpr_lane_modes.toml", "signoff/kit_update.toml"]

# Spare cells change no function, so the frozen synthesis netlist stands.
[files]
synth = "build/cpr_lane/synth.v"
def = "build/cpr_lane_spare/6_final.def"
gds = "build/cpr_lane_spare/6_final.gds"

# KIT-UPDATE DATABASE
# Spare clusters, their tie nets and scan links, hold buffers and fill are
# added to the kit-update ECO database. No start cell moves or goes.
[frozen]
start = "build/cpr_lane_eco/6_final.def"
keep = ["placement", "ports", "pins", "outline"]
reason = "spare cells are added by ECO to the kit-update database"
