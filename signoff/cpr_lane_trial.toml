include = ["signoff/cpr_lane.limits.toml", "signoff/cpr_lane_common.toml", "signoff/cpr_lane_modes.toml", "signoff/kit_update.toml"]

# ECO TRIAL
# The lane's ECO with the extra bans and hold margin of the trial settings.
# It is no deliverable, and the function is the frozen RTL's.
[files]
synth = "build/cpr_lane/synth.v"
def = "build/cpr_lane_trial/6_final.def"
gds = "build/cpr_lane_trial/6_final.gds"

# The replaced cells are removed, which the netlist and placement items
# refuse. The start is the frozen layout.
[frozen]
start = "build/cpr_lane/6_final.def"
keep = ["ports", "clock_tree", "logic", "pins", "outline"]
reason = "the trial takes the kit update by ECO on the frozen database"

# At most 8% of the standard-cell instances change. The figure counts the
# replacements' cells too.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_resized) / placed_cells"
max = 8.0
