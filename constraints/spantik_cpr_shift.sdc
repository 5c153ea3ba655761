# CORE CLOCK PERIOD
# The functional period of clk, 941 ps for the 1.0625 GHz design, bounds the
# reset inputs below. A speed grade's own SDC sets clk_period first and then
# reads this file, so that both share every other constraint.
if {![info exists ::clk_period]} {
  set ::clk_period 941
}

# CLOCKS
# Both clocks shift at 10 ns with rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The table memories have only a typical view, so they take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# EQUALIZER INPUTS
set_input_delay {*}$core -max 425 [get_ports eq_*]
set_input_delay {*}$core -min 0 [get_ports eq_*]

# FEC OUTPUTS
set_output_delay {*}$core -max 375 [get_ports fec_*]
set_output_delay {*}$core -min 0 [get_ports fec_*]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max 940 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 940 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers.
# The first stage is bounded to one clk cycle of functional mode and has no
# hold check, since it may sample either value.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# SCAN PORTS
# scan_en is an ordinary input here, so the chains and the clock gates get
# hold repair with it free.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
