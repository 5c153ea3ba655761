set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/5_3_fill.odb
source flow/setup.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_sdc $FUNC_SDC

# CHECKS
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
puts "antennas: [check_antennas -report_file $results/6_final.antenna.rpt] violations"
report_cell_share

# DATABASE AND NETLIST
# They are written ahead of extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $FILLER_CELLS $results/6_final.v
write_pin_placement $results/6_final.pins

# EXTRACTION
# The platform has one set of extraction rules. Each corner gets its own file
# from it, so that the views name the corner that they serve.
extract_parasitics -ext_model_file $RCX_RULES
foreach corner {slow typical fast} {
  write_spef $results/6_final_$corner.spef
}
