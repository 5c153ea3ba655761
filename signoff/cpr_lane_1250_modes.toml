design = "designs/cpr_lane_1250.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cpr_lane_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_lane_1250_shift.sdc"]
