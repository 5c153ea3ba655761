# CORE CLOCK PERIOD
# 941 ps for the 1.0625 GHz design. A speed grade's own SDC sets clk_period
# first and then reads this file, so that both share every other constraint.
if {![info exists ::clk_period]} {
  set ::clk_period 941
}

# CLOCK
create_clock -name clk -period $::clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The delay-line register file has only a typical view, so it takes a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# MODE
# Functional mode holds scan_en low. The shift mode leaves it free, so shift
# paths and the registers behind the clock gates are timed there too.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PARTITION PORTS
# Every port is registered here and in the top, and the top's side takes
# 500 ps of the cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set hub_inputs [get_ports {rst_in tap_in* rot_in* level_in*}]
set_input_delay {*}$core -max 500 $hub_inputs
set_input_delay {*}$core -min 0 $hub_inputs

set hub_outputs [get_ports {psum_out* err_out*}]
set_output_delay {*}$core -max 500 $hub_outputs
set_output_delay {*}$core -min 0 $hub_outputs

set data_inputs [get_ports {sym_* quad_in*}]
set_input_delay {*}$core -max 500 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs

set data_outputs [get_ports {quad_out* fec_*}]
set_output_delay {*}$core -max 500 $data_outputs
set_output_delay {*}$core -min 0 $data_outputs

# SCAN PORTS
# The chains carry no functional data, but their ends stay timed in this mode
# with the budgets of the data ports, so nothing is left unconstrained.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
