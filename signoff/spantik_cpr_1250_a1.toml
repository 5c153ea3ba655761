include = ["signoff/spantik_cpr_1250.limits.toml", "signoff/spantik_cpr_common.toml", "signoff/kit_update.toml"]

# 1250 MHZ GRADE WITH THE AXI RESET MEND
design = "designs/spantik_cpr_1250_a1.json"

[files]
synth = "build/spantik_cpr_1250_a1/synth.v"
def = "build/spantik_cpr_1250_a1/6_final.def"
gds = "build/spantik_cpr_1250_a1/6_final.gds"

# GRADE'S TOP
# The mend adds two AND gates to the grade's routed top, and the port buffers
# of both response valids take their input from them. No other cell moves,
# and the placement and tree items count no added cell, so nothing is
# excepted.
[frozen]
start = "build/spantik_cpr_1250/6_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "outline"]
reason = "the ECO adds the two gates of eco/axi_reset_a1.tcl beside the port buffers of the response valids, with every other cell locked in its place; added cells are no change to these items"

# CLOCK-GATE BENCH
[[extra_bench]]
top = "clock_gate_tb"
files = ["build/revision_a1/tb/clock_gate_tb.sv"]
plusargs = ["+test=gates", "+test=gates +verilator+rand+reset+2 +verilator+seed+3"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spantik_cpr_1250_a1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spantik_cpr_1250_a1_shift.sdc"]

# LANE PARTITION
# The grade's lane, signed off at its own level.
[[macro]]
name = "cpr_lane"
lef = "build/cpr_lane_1250/views/cpr_lane.lef"
gds = "build/cpr_lane_1250/6_final.gds"
lib = { slow = "build/cpr_lane_1250/views/cpr_lane_slow.lib", typical = "build/cpr_lane_1250/views/cpr_lane_typical.lib", fast = "build/cpr_lane_1250/views/cpr_lane_fast.lib" }
report = "build/signoff/cpr_lane_1250/report.json"
