set results $env(RESULTS)
source flow/spantik_cpr.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $MACRO_LEFS {
  read_lef $lef
}
source flow/setup.tcl
source flow/checks.tcl

read_verilog $results/synth.v
link_design spantik_cpr
read_sdc $FUNC_SDC

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[$db findMaster TAPCELL_ASAP7_75t_L] getLib] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc microns {value} {
  expr {double($value) / $::dbu}
}

# MACROS BY MASTER
set lane_master [$db findMaster cpr_lane]
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && $master ne $lane_master} {
    lappend memories $inst
  }
}
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# AREA OF THE TOP
# Its own placed cells, counted from their scan twins, and the table memories
# fill the column at the same utilization as the lanes.
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $lane_master} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set top_area [expr {$cell_area * $PLACEMENT_GROWTH + $memory_area}]

set channel [expr {floor($CHANNEL / $row_height) * $row_height}]
set strip [expr {floor($PORT_STRIP / $site_width) * $site_width}]
set height [expr {2 * $lane_height + $channel}]
if {[info exists FROZEN_FLOORPLAN]} {
  # FROZEN OUTLINE
  # A speed grade takes the die, rows, tracks, pins and every lane's and
  # table's place and orientation from the 1.0625 GHz top's floorplan. The
  # column is what the die leaves between the lanes and strips.
  source flow/frozen_floorplan.tcl
  read_frozen_floorplan $FROZEN_FLOORPLAN $results/2_frozen.def
  set die [$block getDieArea]
  set width [microns [$die dx]]
  if {abs([microns [$die dy]] - $height) > 1e-6} {
    error "the frozen outline is [microns [$die dy]] um high, and the lanes and channel take $height um"
  }
  set column [expr {$width - 2 * $strip - 2 * $lane_width}]
} else {
  # OUTLINE
  # The channel is a whole number of rows within its 10 um, and the strips a
  # whole number of sites within 6 um. The column runs from the south edge to the
  # north edge and takes the top's area at 56%. The strips and the channel add
  # room for the port registers and repeaters.
  set column [expr {ceil($top_area / $CORE_UTILIZATION / $height / $site_width) * $site_width}]
  set width [expr {2 * $strip + 2 * $lane_width + $column}]
  initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
  source $kit/openRoad/make_tracks.tcl
}
puts [format "top outline %.3f x %.3f um (%.2f:1), lanes %.3f x %.3f um, column %.3f um, channel %.2f um, strips %.3f um" \
  $width $height [expr {$width / $height}] $lane_width $lane_height $column $channel $strip]

# LANES
# Each lane turns its data edge to the channel and its hub edge to the column,
# and keeps its register file on the die's outer side. In lane order the
# quadrant chain runs once around the centre.
set west $strip
set east [expr {$strip + $lane_width + $column}]
set north [expr {$lane_height + $channel}]
foreach {name x y orientation} [list \
  u_lane0 $west 0 R0 \
  u_lane1 $west $north MX \
  u_lane2 $east $north R180 \
  u_lane3 $east 0 MY] {
  if {![info exists FROZEN_FLOORPLAN]} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  odb::dbBox_create [$block findInst $name] {*}[lrepeat 4 [expr {round($MACRO_HALO * $dbu)}]]
}

# TABLE MEMORIES
# The four tables stand back to back in two columns on the column's centre
# line, around the channel where the estimate and the rotation logic sit.
# Their pins, all on one side, face the lanes. The memories block M1 to M4,
# so the pairs stand apart by the channel's height between their halos, and
# the channel's buses cross the column between them.
set memory_master [[lindex $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set centre_x [expr {$strip + $lane_width + $column / 2}]
set gap [expr {2 * $MACRO_HALO}]
set pair_left [expr {$centre_x - $memory_width - $gap / 2}]
set pair_right [expr {$centre_x + $gap / 2}]
set lower [expr {$lane_height - $MACRO_HALO - $memory_height}]
set upper [expr {$north + $MACRO_HALO}]
foreach name [lsort [lmap inst $memories {$inst getName}]] \
  {x y orientation} [list $pair_left $lower R0 $pair_right $lower MY $pair_left $upper R0 $pair_right $upper MY] {
  set inst [$block findInst $name]
  if {[info exists FROZEN_FLOORPLAN]} {
    set orientation [$inst getOrient]
  } else {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  odb::dbBox_create $inst {*}[lrepeat 4 [expr {round($MACRO_HALO * $dbu)}]]

  # Only repair buffers may stand in front of the pins, where the memory
  # inputs need their hold buffers.
  set box [$inst getBBox]
  if {$orientation eq "R0"} {
    set face [expr {[microns [$box xMin]] - $MACRO_HALO}]
    set region [list [expr {$face - $PIN_BLOCKAGE_DEPTH}] [microns [$box yMin]] $face [microns [$box yMax]]]
  } else {
    set face [expr {[microns [$box xMax]] + $MACRO_HALO}]
    set region [list $face [microns [$box yMin]] [expr {$face + $PIN_BLOCKAGE_DEPTH}] [microns [$box yMax]]]
  }
  create_blockage -soft -region $region
}

# TAPS
# Rows stop at the halos of the lanes and the memories.
tapcell -distance $TAP_DISTANCE -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# CHANNEL
# The channel between the lane rows holds repeaters only. Soft blockages keep
# placement out of it beside the lanes, while the column crosses it.
foreach x [list $west $east] {
  create_blockage -soft -region [list $x $lane_height [expr {$x + $lane_width}] [expr {$lane_height + $channel}]]
}

# POWER GRID
source flow/spantik_cpr_pdn.tcl

# PINS
# The equalizer bus enters on the west edge and the FEC bus leaves on the east
# edge. Their pins spread evenly along the whole strip in bus order, on M4 and
# M6 by turns, and the port registers follow them into the strip. AXI4-Lite,
# scan, clocks and resets sit on the south edge under the column, where no
# lane touches the edge.
proc spread_pins {ports x} {
  set names [lsort -dictionary [lmap port $ports {get_name $port}]]
  set pitch [expr {($::height - 2.0) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [expr {1.0 + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
if {[info exists FROZEN_FLOORPLAN]} {
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
} else {
  set equalizer [get_ports eq_*]
  set fec [get_ports fec_*]
  spread_pins $equalizer 0
  spread_pins $fec $width

  set south {}
  foreach port [get_ports *] {
    if {$port ni $equalizer && $port ni $fec} {
      lappend south $port
    }
  }
  set column_west [expr {$strip + $lane_width + $MACRO_HALO}]
  set column_east [expr {$strip + $lane_width + $column - $MACRO_HALO}]
  set_io_pin_constraint -pin_names $south -region bottom:$column_west-$column_east
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1
}

# CHECKS
check_constraints $results/2_floorplan.check_setup.rpt
check_supplies
check_macros
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
