design = "designs/cpr_lane.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cpr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_lane_shift.sdc"]
