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
reason = "revision B is a metal-only change of the spare top: the spares that eco/revision_b_fix.tcl takes leave their tie nets for its gates, and the two read-data flops of bits 0 and 1 take their D from those gates"
except = [
  # core start and access kind
  "spare_c13_inv1",
  "spare_c09_nor0",
  "spare_c09_nand0",
  "spare_c50_inv1",
  "spare_c51_nor1",
  "spare_c51_nor0",
  # word 0 or 2 from the held address
  "spare_c52_nand0",
  "spare_c52_nand1",
  "spare_c17_nand0",
  "spare_c17_nand1",
  "spare_c50_nand0",
  "spare_c52_nor0",
  "spare_c17_nor0",
  "spare_c50_nand1",
  "spare_c50_nor0",
  "spare_c50_inv0",
  "spare_c51_nand0",
  # read data bits 0 and 1, and the flops whose D they replace
  "spare_c14_ao22",
  "spare_c50_ao22",
  "spare_c51_ao22",
  "u_registers.register_read_data[0]$_DFFE_PP_", "u_registers.register_read_data[1]$_DFFE_PP_",
  # DROPPED: its flop, set, clear and reset
  "spare_c13_inv0",
  "spare_c13_nor0",
  "spare_c13_nor1",
  "spare_c13_ao22",
  "spare_c13_nand0",
  "spare_c13_nand1",
  "spare_c13_aoi22",
  "spare_c13_dff",
]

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
