design = "designs/spantik_cpr_1250.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spantik_cpr_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spantik_cpr_1250_shift.sdc"]
