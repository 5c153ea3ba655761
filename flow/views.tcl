set results $env(RESULTS)
set design $env(DESIGN)
source flow/$design.tcl
read_db $results/6_final.odb
file mkdir $results/views

# LIBERTY OF ONE CORNER
# Each view is written in a session of its own corner, since with several
# corners loaded every view takes the slow clock-to-output.
set corner $env(CORNER)
set pvt [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $LIBERTY_DIR/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_*.lib*]
  }
}
foreach lib [set [string toupper $corner]_MACRO_LIBS] {
  read_liberty $lib
}

# CONSTRAINTS
# The shift-mode constraints hold no case analysis, so the scan_en arcs stay
# in the view. The input drivers are left out, because the timing model
# would count the driving cell into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $SHIFT_SDC
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $results/6_final_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib

# ABSTRACT
# A partition keeps its routing layers for itself, so its abstract blocks
# them over the whole outline and the top crosses it on the layers above.
# The blockages stop at the outline. With -bloat_occupied_layers they would
# reach as far as the grid's via stubs past the edge and cover the pins, and
# the top's router then reaches every pin through the blockage (812 shorts in
# the channel).
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach layer $ABSTRACT_BLOCKED_LAYERS {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef $results/views/$design.lef
}
