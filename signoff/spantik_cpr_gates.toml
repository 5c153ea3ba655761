# CLOCK-GATE BENCH
# A second bench binds a pulse counter to every gate cell and checks when the
# gated clocks may and must pulse. The main bench must stay at the design's
# ports, and no port shows a gate's pulses, so this one counts for coverage
# and mutants only, and gate-level runs leave it out.
[[extra_bench]]
top = "clock_gate_tb"
files = ["tb/clock_gate_tb.sv"]
plusargs = ["+test=gates", "+test=gates +verilator+rand+reset+2 +verilator+seed+3"]
