include = ["signoff/spantik_cpr.limits.toml", "signoff/spantik_cpr_common.toml", "signoff/spantik_cpr_gates.toml", "signoff/spantik_cpr_modes.toml", "signoff/kit_update.toml"]

# The ECO changes no function, so the frozen synthesis netlist stands.
[files]
synth = "build/spantik_cpr/synth.v"
def = "build/spantik_cpr_eco/6_final.def"
gds = "build/spantik_cpr_eco/6_final.gds"

# FROZEN DATABASE
# The ECO keeps every cell and connection of the frozen netlist. The start is
# that netlist rather than the frozen layout, since the ECO left the layout
# as it was and the command takes a start equal to the final layout for a
# misconfiguration.
[frozen]
start = "build/spantik_cpr/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the kit update is taken by ECO on the frozen database"

# At most 8% of the standard-cell instances change besides the banned cells' replacements.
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
