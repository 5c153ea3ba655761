include = ["signoff/spantik_cpr.limits.toml", "signoff/spantik_cpr_common.toml", "signoff/kit_update.toml"]

# REVISION B
# The fixed netlist is proved against revision B's own synthesis and RTL.
design = "designs/spantik_cpr_fix.json"

[files]
synth = "build/spantik_cpr_fix/synth.v"
def = "build/spantik_cpr_fix/6_final.def"
gds = "build/spantik_cpr_fix/6_final.gds"

# SPARE TOP
# Revision B is taken on spare cells by rewiring alone: every cell and filler
# keeps its master and place, and only the spares taken and the cells rewired
# change their connections.
[frozen]
start = "build/spantik_cpr_spare/6_final.def"
keep = ["base_layers", "netlist", "ports", "pins", "outline"]
reason = "revision B is a metal-only change of the spare top"

# CLOCK-GATE BENCH
# Revision B's copy of the bench that checks when the gated clocks pulse.
[[extra_bench]]
top = "clock_gate_tb"
files = ["build/revision_b/tb/clock_gate_tb.sv"]
plusargs = ["+test=gates", "+test=gates +verilator+rand+reset+2 +verilator+seed+3"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spantik_cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spantik_cpr_shift.sdc"]

# LANE PARTITION
# The lane takes no fix, so the fixed top holds the spare lane.
[[macro]]
name = "cpr_lane"
lef = "build/cpr_lane_spare/views/cpr_lane.lef"
gds = "build/cpr_lane_spare/6_final.gds"
lib = { slow = "build/cpr_lane_spare/views/cpr_lane_slow.lib", typical = "build/cpr_lane_spare/views/cpr_lane_typical.lib", fast = "build/cpr_lane_spare/views/cpr_lane_fast.lib" }
report = "build/signoff/cpr_lane_spare/report.json"
