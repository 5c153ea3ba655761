set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/5_1_grt.odb
source flow/setup.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_sdc $FUNC_SDC

# DETAILED ROUTE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $results/5_2_route.drc.rpt -verbose 1
puts "antennas: [check_antennas -report_file $results/5_2_route.antenna.rpt] violations"

# CHECKS
check_placement -verbose
check_supplies

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
