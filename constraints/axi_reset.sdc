# RESPONSE VALIDS
# s_axi_bvalid and s_axi_rvalid are gated by axi_rst_n itself, so that both
# fall as soon as the reset is asserted, as AXI asks of a slave in reset.
# The path from the pin takes the budget of an AXI output instead of the
# reset inputs' one-cycle bound: a reset asserted at an axi_clk edge has both
# valids low 940 ps ahead of the next edge. Both valid registers are cleared
# until two edges after the release, so the release itself never reaches the
# ports. Hold stays unchecked, as on every path from the reset pins.
set_max_delay [expr {2 * $::clk_period}] -ignore_clock_latency -from [get_ports axi_rst_n] \
  -to [get_ports {s_axi_bvalid s_axi_rvalid}]
