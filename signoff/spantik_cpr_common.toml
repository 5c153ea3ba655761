# axi_clk is clk divided by two outside the block, with rising edges aligned at the pins.
related_clocks = [["clk", "axi_clk"]]

# PORT BUDGETS IN SHIFT MODE
# Data ports keep their functional budgets while the chains shift.
[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# SCAN BUDGETS
# In shift mode the scan ports take 2 ns of the 10 ns cycle; in functional
# mode they take the budgets of the equalizer inputs and the FEC outputs.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]      # the kit's model has other port names

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned, so the byte lanes of the address are ignored as the interface specification states"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each taken through a two-flop synchronizer in its own domain"

# The synchronizer flops are scan cells and shift with the rest of their chain.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "resets are held inactive while the chains shift, and the synchronizer flops are scan cells"

# POWER
# Feed points on the M9 straps under each 16 um bump pad, one bump per rail
# every 50 um, written by scripts/bump_sources.tcl from the routed top
# (212.9 x 142.8 um).
[power]
sources.VDD = [
  ["M9", 24.600, 33.915],
  ["M9", 14.600, 33.915],
  ["M9", 24.600, 83.915],
  ["M9", 14.600, 83.915],
  ["M9", 24.600, 133.915],
  ["M9", 14.600, 133.915],
  ["M9", 44.600, 8.915],
  ["M9", 44.600, 58.915],
  ["M9", 44.600, 108.915],
  ["M9", 74.600, 33.915],
  ["M9", 64.600, 33.915],
  ["M9", 74.600, 83.915],
  ["M9", 64.600, 83.915],
  ["M9", 74.600, 133.915],
  ["M9", 64.600, 133.915],
  ["M9", 94.600, 8.915],
  ["M9", 94.600, 58.915],
  ["M9", 94.600, 108.915],
  ["M9", 124.600, 33.915],
  ["M9", 114.600, 33.915],
  ["M9", 124.600, 83.915],
  ["M9", 114.600, 83.915],
  ["M9", 124.600, 133.915],
  ["M9", 114.600, 133.915],
  ["M9", 144.600, 8.915],
  ["M9", 144.600, 58.915],
  ["M9", 144.600, 108.915],
  ["M9", 174.600, 33.915],
  ["M9", 164.600, 33.915],
  ["M9", 174.600, 83.915],
  ["M9", 164.600, 83.915],
  ["M9", 174.600, 133.915],
  ["M9", 164.600, 133.915],
  ["M9", 194.600, 8.915],
  ["M9", 194.600, 58.915],
  ["M9", 194.600, 108.915],
]
sources.VSS = [
  ["M9", 22.000, 8.915],
  ["M9", 12.000, 8.915],
  ["M9", 22.000, 58.915],
  ["M9", 12.000, 58.915],
  ["M9", 22.000, 108.915],
  ["M9", 12.000, 108.915],
  ["M9", 52.000, 33.915],
  ["M9", 42.000, 33.915],
  ["M9", 52.000, 83.915],
  ["M9", 42.000, 83.915],
  ["M9", 52.000, 133.915],
  ["M9", 42.000, 133.915],
  ["M9", 72.000, 8.915],
  ["M9", 62.000, 8.915],
  ["M9", 72.000, 58.915],
  ["M9", 62.000, 58.915],
  ["M9", 72.000, 108.915],
  ["M9", 62.000, 108.915],
  ["M9", 102.000, 33.915],
  ["M9", 92.000, 33.915],
  ["M9", 102.000, 83.915],
  ["M9", 92.000, 83.915],
  ["M9", 102.000, 133.915],
  ["M9", 92.000, 133.915],
  ["M9", 122.000, 8.915],
  ["M9", 112.000, 8.915],
  ["M9", 122.000, 58.915],
  ["M9", 112.000, 58.915],
  ["M9", 122.000, 108.915],
  ["M9", 112.000, 108.915],
  ["M9", 152.000, 33.915],
  ["M9", 142.000, 33.915],
  ["M9", 152.000, 83.915],
  ["M9", 142.000, 83.915],
  ["M9", 152.000, 133.915],
  ["M9", 142.000, 133.915],
  ["M9", 172.000, 8.915],
  ["M9", 162.000, 8.915],
  ["M9", 172.000, 58.915],
  ["M9", 162.000, 58.915],
  ["M9", 172.000, 108.915],
  ["M9", 162.000, 108.915],
  ["M9", 202.000, 33.915],
  ["M9", 192.000, 33.915],
  ["M9", 202.000, 83.915],
  ["M9", 192.000, 83.915],
  ["M9", 202.000, 133.915],
  ["M9", 192.000, 133.915],
]
