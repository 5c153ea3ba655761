set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/4_cts.odb
source flow/setup.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_sdc $FUNC_SDC

source_hook global_route

# LAYERS
# Clock nets keep to M4 and above, where the tree was estimated.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $results/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR ON THE ROUTES
set block [ord::get_db_block]
global_route -start_incremental
repair_design
repair_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
detailed_placement
# The route's congestion markers from the first pass stay in the database,
# and an overflow-free route would write them again as its own report. They
# and the first report go, so the report holds this route's overflow alone,
# and none stands if there is none.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
file delete $results/5_1_grt.congestion.rpt
global_route -end_incremental -congestion_report_file $results/5_1_grt.congestion.rpt

# ANTENNAS
# The ASAP7 technology file holds no antenna rules, so the repair is expected
# to find nothing. It stays in the flow, so that a kit with rules gets it.
estimate_parasitics -global_routing
repair_antennas
puts "antennas: [check_antennas -report_file $results/5_1_grt.antenna.rpt] violations"

# CHECKS
check_placement -verbose
check_supplies

# REPORTS
report_cell_share
report_clock_tree_figures
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/5_1_grt.paths.rpt

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
write_guides $results/5_1_grt.guide
