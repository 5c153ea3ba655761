design = "designs/spantik_cpr.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spantik_cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spantik_cpr_shift.sdc"]
