include = ["signoff/spantik_cpr.limits.toml", "signoff/spantik_cpr_common.toml", "signoff/kit_update.toml"]

# REVISION B1
# Revision B with the AXI reset mend. The fixed netlist is proved against
# revision B1's own synthesis and RTL.
design = "designs/spantik_cpr_b1.json"

[files]
synth = "build/spantik_cpr_b1/synth.v"
def = "build/spantik_cpr_b1/6_final.def"
gds = "build/spantik_cpr_b1/6_final.gds"

# FIXED TOP
# The mend is a metal-only change of revision B's top: two spare AND-OR gates
# leave their tie nets, and the port buffers of both response valids take
# their input from them.
[frozen]
start = "build/spantik_cpr_fix/6_final.def"
keep = ["base_layers", "netlist", "ports", "pins", "outline"]
reason = "revision B1 is a metal-only change of revision B's top: the spares that eco/axi_reset_b1.tcl takes leave their tie nets for the gated valids, and the two port buffers take their input from them"
except = [
  "spare_c09_ao22", "spare_c10_ao22",
  "s_axi_rvalid_port_buffer", "s_axi_bvalid_port_buffer",
]

# CLOCK-GATE BENCH
# Revision B1's copy of the bench that checks when the gated clocks pulse.
[[extra_bench]]
top = "clock_gate_tb"
files = ["build/revision_b1/tb/clock_gate_tb.sv"]
plusargs = ["+test=gates", "+test=gates +verilator+rand+reset+2 +verilator+seed+3"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spantik_cpr_b1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spantik_cpr_b1_shift.sdc"]

# LANE PARTITION
# The lane takes no change, so the top holds the spare lane.
[[macro]]
name = "cpr_lane"
lef = "build/cpr_lane_spare/views/cpr_lane.lef"
gds = "build/cpr_lane_spare/6_final.gds"
lib = { slow = "build/cpr_lane_spare/views/cpr_lane_slow.lib", typical = "build/cpr_lane_spare/views/cpr_lane_typical.lib", fast = "build/cpr_lane_spare/views/cpr_lane_fast.lib" }
report = "build/signoff/cpr_lane_spare/report.json"
