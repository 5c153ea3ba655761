include = ["signoff/spantik_cpr.limits.toml", "signoff/spantik_cpr_common.toml", "signoff/spantik_cpr_gates.toml", "signoff/spantik_cpr_modes.toml", "signoff/kit_update.toml"]

# Spare cells change no function, so the frozen synthesis netlist stands.
[files]
synth = "build/spantik_cpr/synth.v"
def = "build/spantik_cpr_spare/6_final.def"
gds = "build/spantik_cpr_spare/6_final.gds"

# KIT-UPDATE DATABASE
# Spare clusters, their tie nets and scan links, hold buffers and fill are
# added to the kit-update ECO database. No start cell moves or goes.
[frozen]
start = "build/spantik_cpr_eco/6_final.def"
keep = ["placement", "ports", "pins", "outline"]
reason = "spare cells are added by ECO to the kit-update database"

# LANE PARTITION
# The spare lane, signed off at its own level.
[[macro]]
name = "cpr_lane"
lef = "build/cpr_lane_spare/views/cpr_lane.lef"
gds = "build/cpr_lane_spare/6_final.gds"
lib = { slow = "build/cpr_lane_spare/views/cpr_lane_slow.lib", typical = "build/cpr_lane_spare/views/cpr_lane_typical.lib", fast = "build/cpr_lane_spare/views/cpr_lane_fast.lib" }
