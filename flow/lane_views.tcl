set results $env(RESULTS)
source flow/cpr_lane.tcl
read_db $results/3_place.odb
file mkdir $results/views

# LIBERTY OF ONE CORNER
# Each view is written in a session of its own corner, since with several
# corners loaded every view takes the slow clock-to-output.
set corner $env(CORNER)
set pvt [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_*.lib*]
  }
}
foreach lib $SLOW_MACRO_LIBS {
  read_liberty $lib
}
source $kit/setRC.tcl

# CONSTRAINTS
# The shift-mode constraints hold no case analysis, so the scan_en arcs stay
# in the view. The input drivers are left out, because the timing model
# would count the driving cell into every arc.
set sdc [open $SHIFT_SDC]
set lines [split [read $sdc] \n]
close $sdc
set view_sdc [open $results/views/cpr_lane_views.sdc w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $view_sdc
read_sdc $results/views/cpr_lane_views.sdc
estimate_parasitics -placement

write_timing_model -library_name cpr_lane_$corner -cell_name cpr_lane $results/views/cpr_lane_$corner.lib

# ABSTRACT
# The partition keeps M1 to M6 for itself, so the abstract blocks them over
# the whole outline, routed or not. The top crosses it on M7 alone.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $results/views/cpr_lane.lef
}
