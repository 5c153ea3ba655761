set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/2_scan.odb
source flow/setup.tcl
source flow/checks.tcl
read_sdc $FUNC_SDC

# GLOBAL PLACEMENT
# Timing-driven placement sizes and buffers, and every cell keeps the
# threshold voltage that synthesis chose. SLVT is kept for what repair cannot
# close otherwise.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_opt_config -keep_sizing_vt 1
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# REPORTS
# The cell count leaves out taps and macros, as sign-off's placed_cells does.
estimate_parasitics -placement
report_cell_share
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $results/3_gpl.odb
write_def $results/3_gpl.def
