# SCAN BUDGETS
# In shift mode the scan ports take 2 ns of the 10 ns cycle; in functional
# mode they take the data ports' budgets below.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

# PORT BUDGETS
# Every port is registered here and in the top, and the top's side of the net
# takes 500 ps of the cycle, as the Spantik-CPR specification (Partition and
# scan budgets) sets it. Shift mode keeps the same budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]      # the kit's model has other port names

# The lane is simulated inside the top's testbench, whose RTL holds the tables.
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# CLOCK-GATE BENCH
# The top's clock-gate bench, with the rest of the top's RTL as the main bench
# has it. It counts for coverage and mutants only.
[[extra_bench]]
top = "clock_gate_tb"
files = [
  "rtl/cpr_arctangent.sv",
  "rtl/cpr_axi_slave.sv",
  "rtl/cpr_phase_track.sv",
  "rtl/cpr_registers.sv",
  "rtl/cpr_reset_control.sv",
  "rtl/cpr_rotation.sv",
  "rtl/cpr_sync.sv",
  "rtl/cpr_table_ram.sv",
  "rtl/cpr_tap_update.sv",
  "rtl/cpr_window.sv",
  "rtl/spantik_cpr.sv",
  "tb/clock_gate_tb.sv",
]
plusargs = ["+test=gates", "+test=gates +verilator+rand+reset+2 +verilator+seed+3"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
