set results $env(RESULTS)
source flow/cpr_lane.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $MACRO_LEFS {
  read_lef $lef
}
source flow/setup.tcl
source flow/checks.tcl

read_verilog $results/synth.v
link_design cpr_lane
read_sdc $FUNC_SDC

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[$db findMaster TAPCELL_ASAP7_75t_L] getLib] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# AREA
# Every flop is counted as the scan flop that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set ram [$block findInst [get_full_name [get_cells -filter "ref_name == fakeregfile_64x64"]]]

if {[info exists FROZEN_FLOORPLAN]} {
  # FROZEN OUTLINE
  # A speed grade takes the die, rows, tracks, pins and the memory's place
  # from the 1.0625 GHz lane's floorplan, and only adds the taps.
  source flow/frozen_floorplan.tcl
  read_frozen_floorplan $FROZEN_FLOORPLAN $results/2_frozen.def
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set rows [expr {int(round($height / $row_height))}]
  tapcell -distance $TAP_DISTANCE -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $MEMORY_HALO -halo_width_y $MEMORY_HALO
  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
      set tap_area [expr {$tap_area + double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
    }
  }
} else {
  # OUTLINE
  # The core is the die. Its area makes the placed cells, taps and the register
  # file 56% of the core, with the aspect that keeps the top near 1.5:1. The height is an
  # even number of rows, so that a mirrored lane has its rails where an upright
  # one has them. Taps are not known before the rows exist, so the outline is
  # drawn once without them and once more with the tap area of the first try.
  set tap_area 0.0

  for {set pass 1} {$pass <= 2} {incr pass} {
    set core_area [expr {($cell_area * $PLACEMENT_GROWTH + $macro_area + $tap_area) / $CORE_UTILIZATION}]
    set rows [expr {2 * int(ceil(sqrt($core_area / $LANE_ASPECT) / $row_height / 2))}]
    set height [expr {$rows * $row_height}]
    set sites [expr {int(ceil($core_area / $height / $site_width))}]
    set width [expr {$sites * $site_width}]

    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $tap_master} {
        odb::dbInst_destroy $inst
      }
    }
    initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
    source $kit/openRoad/make_tracks.tcl

    # DELAY-LINE MEMORY
    # The register file stands against the outer (west) edge, mirrored so that
    # its pins, all on one side, face the logic. It sits halfway up the edge, so
    # that writes from the matrix and reads into the derotation are equally long.
    set ram_master [$ram getMaster]
    set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
    set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
    set ram_y [expr {round(($height - $ram_height) / 2 / $row_height) * $row_height}]
    $ram setPlacementStatus PLACED
    place_macro -macro_name [$ram getName] -location "0 $ram_y" -orientation MY

    # TAPS
    # The rows keep clear of the memory's halo.
    tapcell -distance $TAP_DISTANCE -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
      -halo_width_x $MEMORY_HALO -halo_width_y $MEMORY_HALO
    set taps 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $tap_master} {
        incr taps
      }
    }
    set tap_area [expr {$taps * double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
  }
}

set utilization [expr {($cell_area + $macro_area + $tap_area) / ($width * $height)}]
set placed [expr {($cell_area * $PLACEMENT_GROWTH + $macro_area + $tap_area) / ($width * $height)}]
puts [format "lane outline %.3f x %.3f um, %d rows, cells %.1f, taps %.1f, memory %.1f um2, utilization %.1f%% now, %.1f%% placed" \
  $width $height $rows $cell_area $tap_area $macro_area [expr {100 * $utilization}] [expr {100 * $placed}]]

# In a frozen outline the estimate of the placed cells must stay under the
# grade's bound on routed utilization.
if {[info exists FROZEN_FLOORPLAN] && $placed > $MAX_UTILIZATION} {
  error [format "the frozen outline is too small: %.1f%% placed, over the bound of %.0f%%" \
    [expr {100 * $placed}] [expr {100 * $MAX_UTILIZATION}]]
}

# MEMORY KEEP-OUTS
# The halo keeps every cell off the memory. Only repair buffers may go into the
# soft blockage in front of the pins: the memory inputs need hold buffers
# there, and the multipliers stay clear of it.
set halo [expr {round($MEMORY_HALO * $dbu)}]
odb::dbBox_create $ram $halo $halo $halo $halo
set ram_box [$ram getBBox]
set pin_face [expr {double([$ram_box xMax]) / $dbu + $MEMORY_HALO}]
create_blockage -soft -region [list $pin_face [expr {double([$ram_box yMin]) / $dbu}] \
  [expr {$pin_face + $PIN_BLOCKAGE_DEPTH}] [expr {double([$ram_box yMax]) / $dbu}]]

# POWER GRID
source flow/cpr_lane_pdn.tcl

# PINS
# Data pins (symbols, FEC outputs and the quadrant chain) go on the north edge,
# toward the channel. Every other port serves the top's column and goes on
# the east edge.
set data_ports [get_ports {sym_* quad_* fec_*}]
set hub_ports {}
foreach port [get_ports *] {
  if {$port ni $data_ports} {
    lappend hub_ports $port
  }
}
if {[info exists FROZEN_FLOORPLAN]} {
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
} else {
  set_io_pin_constraint -pin_names $data_ports -region top:*
  set_io_pin_constraint -pin_names $hub_ports -region right:*
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1
}

# CHECKS
check_constraints $results/2_floorplan.check_setup.rpt
check_supplies
check_macros
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
