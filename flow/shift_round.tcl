set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/$env(FROM).odb
source flow/setup.tcl
source flow/checks.tcl

# SHIFT MODE ON THE ROUTES
# The routing stage and the kit-update ECO repair hold in functional mode,
# where scan_en is held low. Routing also moves the clock arrivals of the
# scan enable's paths and the chains, so this session of the shift mode alone
# reads the extracted routes and runs one hold-only round when hold there is
# under the margin: ROUTED_HOLD_MARGIN after routing, ECO_HOLD_MARGIN in the
# ECO. Its new buffers load only paths that functional mode holds constant,
# and final timing reports both modes.
set ::clock_tree_built 1
read_sdc $SHIFT_SDC

set eco [expr {$env(FROM) eq "5_eco"}]
source_hook [expr {$eco ? "eco" : "detail_route"}]
set margin [expr {$eco ? $ECO_HOLD_MARGIN : $ROUTED_HOLD_MARGIN}]
set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}

source flow/eco_round.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_parasitics $results/$env(TO)_shift.spef
report_slack "routed shift"
set hold_wns [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
puts [format "shift hold repair: %s (hold %.1f ps against %s)" \
  [expr {$hold_wns < $margin ? "needed" : "not needed"}] $hold_wns $margin]
if {$hold_wns < $margin} {
  set before [snapshot]
  open_round
  repair_timing -hold -hold_margin $margin
  close_round $before $env(TO)_shift_hold
  # The ECO's database is filled already, the routing stage's not yet.
  if {$fillers > 0} {
    filler_placement $FILLER_CELLS
    global_connect
  }
  read_parasitics $results/$env(TO)_shift.spef
  report_slack "shift hold repaired"
  puts "antennas: [check_antennas -report_file $results/$env(TO).antenna.rpt] violations"
  set after [snapshot]
  set added [llength [lmap name [dict keys $after] {expr {[dict exists $before $name] ? [continue] : $name}}]]
  set resized [llength [lmap name [dict keys $after] {expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0] ? $name : [continue]}}]]
  puts "shift hold changes: $added added, $resized resized"
}

# CHECKS
check_placement -verbose
check_supplies

write_db $results/$env(TO).odb
write_def $results/$env(TO).def
