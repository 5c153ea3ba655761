set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/5_1_grt.odb
source flow/setup.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_sdc $FUNC_SDC

source_hook detail_route

# DETAILED ROUTE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $results/5_2_route.drc.rpt -verbose 1
puts "antennas: [check_antennas -report_file $results/5_2_route.antenna.rpt] violations"

# HOLD ON THE ROUTES
# Routing moves the clock arrivals, and a scan path with no logic between two
# flops can then fall below the hold margin. One round as in the kit-update
# ECO repairs hold on the extracted routes, and only when it is needed.
source flow/eco_round.tcl
foreach {layer adjustment} $ROUTING_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_parasitics $results/5_2_route.spef
report_slack routed
set hold_wns [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
puts [format "hold repair: %s (hold %.1f ps against %s)" \
  [expr {$hold_wns < $ROUTED_HOLD_MARGIN ? "needed" : "not needed"}] $hold_wns $ROUTED_HOLD_MARGIN]
if {$hold_wns < $ROUTED_HOLD_MARGIN} {
  set before [snapshot]
  open_round
  repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN
  close_round $before 5_2_hold
  read_parasitics $results/5_2_route.spef
  report_slack "hold repaired"
  puts "antennas: [check_antennas -report_file $results/5_2_route.antenna.rpt] violations"
}

# CHECKS
check_placement -verbose
check_supplies

write_db $results/5_2_func.odb
