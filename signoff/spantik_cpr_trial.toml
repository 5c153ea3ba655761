include = ["signoff/spantik_cpr.limits.toml", "signoff/spantik_cpr_common.toml", "signoff/spantik_cpr_gates.toml", "signoff/spantik_cpr_modes.toml", "signoff/kit_update.toml"]

# ECO TRIAL
# The top's ECO with the extra bans and hold margin of the trial settings,
# holding the lane's real ECO. It is no deliverable, and the function is the
# frozen RTL's.
[files]
synth = "build/spantik_cpr/synth.v"
def = "build/spantik_cpr_trial/6_final.def"
gds = "build/spantik_cpr_trial/6_final.gds"

# The replaced cells are removed, which the netlist and placement items
# refuse. The start is the frozen layout.
[frozen]
start = "build/spantik_cpr/6_final.def"
keep = ["ports", "clock_tree", "logic", "pins", "outline"]
reason = "the trial takes the kit update by ECO on the frozen database"

# At most 8% of the standard-cell instances change. The figure counts the
# replacements' cells too.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_resized) / placed_cells"
max = 8.0

# LANE PARTITION
# The lane's ECO, signed off at its own level under the updated kit.
[[macro]]
name = "cpr_lane"
lef = "build/cpr_lane_eco/views/cpr_lane.lef"
gds = "build/cpr_lane_eco/6_final.gds"
lib = { slow = "build/cpr_lane_eco/views/cpr_lane_slow.lib", typical = "build/cpr_lane_eco/views/cpr_lane_typical.lib", fast = "build/cpr_lane_eco/views/cpr_lane_fast.lib" }
