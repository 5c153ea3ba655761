set level $env(LEVEL)
set def_file $env(DEF)
set settings_file flow/$level.tcl
set platform $env(FLOW_HOME)/platforms/asap7

# A speed grade (GRADE set, as for its flow) is held to its own settings and
# compared with the base level's floorplan, whose outline, pins and macro
# places it must keep.
set grade [expr {[info exists env(GRADE)] ? $env(GRADE) : ""}]
set lane_lef [expr {$grade eq "" ? "build/cpr_lane/views/cpr_lane.lef" : "build/cpr_lane_$grade/views/cpr_lane.lef"}]
set base_def [expr {[info exists env(BASE_DEF)] ? $env(BASE_DEF) : "build/$level/2_floorplan.def"}]

set results {}

proc judge {item passed value target} {
  global results
  lappend results [list $item [expr {$passed ? "pass" : "miss"}] $value $target]
}

proc unreadable {what} {
  puts "FAIL check_floorplan: $what"
  exit 1
}

proc microns {dbu} {
  global block
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

proc shortlist {names} {
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
  }
  return [join $names {, }]
}

# INPUTS
set inputs [list $def_file $settings_file rtl/spantik_pkg.sv]
if {$grade ne ""} {
  lappend inputs $base_def
}
foreach file $inputs {
  if {![file readable $file]} {
    unreadable "$file is missing"
  }
}

set package [read [open rtl/spantik_pkg.sv]]
foreach name {LANE_SCAN_CHAINS TOP_CLK_CHAINS TOP_AXI_CHAINS LANES} {
  if {![regexp "localparam int $name = (\\d+);" $package -> count]} {
    unreadable "rtl/spantik_pkg.sv gives no $name"
  }
  set expected($name) $count
}

source $settings_file
set settings {MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
if {$level eq "cpr_lane"} {
  lappend settings MEMORY_HALO PIN_BLOCKAGE_DEPTH
}
if {$grade ne ""} {
  lappend settings MAX_UTILIZATION
} elseif {$level eq "cpr_lane"} {
  lappend settings CORE_UTILIZATION
}
foreach name $settings {
  if {![info exists $name]} {
    unreadable "$settings_file sets no $name"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "spantik_cpr"} {
  if {![file readable $lane_lef]} {
    unreadable "$lane_lef is missing"
  }
  read_lef $lane_lef
}
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  unreadable "$def_file does not hold $level"
}
set die [$block getDieArea]
set core [$block getCoreArea]
if {[area $core] <= 0} {
  unreadable "$def_file has no rows, so no core"
}

# INSTANCES BY KIND
set cells {}
set memories {}
set lanes {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    if {$name eq "cpr_lane"} {
      lappend lanes $inst
    } else {
      lappend memories $inst
    }
  } else {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
    lappend cells $inst
  }
}

# UTILIZATION
# Standard cells, taps and macros over the core, without fill or decap, as
# the sign-off counts it.
set utilization [expr {100.0 * ($cell_area + $macro_area) / [area $core]}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set stage [expr {$routed ? "routed" : "placed"}]
set lane_area 0.0
foreach lane $lanes {
  set lane_area [expr {$lane_area + [area [$lane getBBox]]}]
}
set own [expr {100.0 * ($macro_area - $lane_area + $cell_area) / ([area $core] - $lane_area)}]

# A grade keeps the base outline, so its cells take what they need up to the
# bound in its settings. At the top the bound holds for the top's own cells
# and tables in the core outside the lanes.
if {$grade ne ""} {
  set bound [expr {100.0 * $MAX_UTILIZATION}]
  if {$level eq "cpr_lane"} {
    judge utilization [expr {$utilization <= $bound}] [format "%.1f%% %s" $utilization $stage] [format "at most %g%%" $bound]
  } else {
    judge utilization [expr {$own <= $bound}] [format "%.1f%% %s outside the lanes" $own $stage] [format "at most %g%%" $bound]
    puts [format "NOTE  utilization %.1f%% with the lanes as macros" $utilization]
  }
} elseif {$level eq "cpr_lane"} {
  # The outline is sized for the routed area, so a placed layout, before the
  # clock tree, hold repair and routing, reads up to 4 points less.
  set target [expr {100.0 * $CORE_UTILIZATION}]
  judge sizing [expr {abs($CORE_UTILIZATION - 0.56) < 1e-6}] $CORE_UTILIZATION "the flow sizes the core at 0.56"
  if {$routed} {
    judge utilization [expr {abs($utilization - $target) <= 1.0}] [format "%.1f%% routed" $utilization] [format "%g +- 1%%" $target]
  } else {
    judge utilization [expr {$utilization >= $target - 4.0 && $utilization <= $target + 1.0}] [format "%.1f%% placed" $utilization] \
      [format "%g to %g%% before the tree and routing, %g +- 1%% routed" [expr {$target - 4.0}] [expr {$target + 1.0}] $target]
  }
} else {
  puts [format "NOTE  utilization %.1f%% with the lanes as macros, %.1f%% of the core outside them (no target at the top)" $utilization $own]
}

# PIN SIDES
proc side_of {rect} {
  global die
  set gaps [list \
    west [expr {[$rect xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$rect xMax]}] \
    south [expr {[$rect yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$rect yMax]}]]
  set side none
  set nearest [expr {[$die dx] + [$die dy]}]
  foreach {edge gap} $gaps {
    if {$gap < $nearest} {
      set side $edge
      set nearest $gap
    }
  }
  if {$nearest > 0} {
    return none
  }
  return $side
}

if {$level eq "cpr_lane"} {
  set sides {{sym_* fec_* quad_*} north * east}
} else {
  set sides {eq_* west fec_* east * south}
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base [regsub {\[.*} $name {}]
  set wanted none
  foreach {patterns edge} $sides {
    foreach pattern $patterns {
      if {$wanted eq "none" && [string match $pattern $base]} {
        set wanted $edge
      }
    }
  }
  dict set pins $name $wanted
  dict set pin_boxes $name [$bterm getBBox]
}
if {[dict size $pins] == 0} {
  unreadable "$def_file has no signal pins"
}

foreach {patterns wanted} $sides {
  set total 0
  set wrong {}
  dict for {name side} $pins {
    if {$side ne $wanted} {
      continue
    }
    incr total
    set found [side_of [dict get $pin_boxes $name]]
    if {$found ne $wanted} {
      lappend wrong "$name ($found)"
    }
  }
  set value "[expr {$total - [llength $wrong]}] of $total"
  if {[llength $wrong]} {
    append value ", elsewhere: [shortlist $wrong]"
  }
  judge "pins/$wanted" [expr {$total > 0 && [llength $wrong] == 0}] $value "[join $patterns { }] on the $wanted edge"
}

# A top pin may face a lane only across a port strip. A lane within half a
# strip (3 um) of a die edge borders it, and no pin may lie along it.
if {$level eq "spantik_cpr"} {
  set border [expr {3.0 * [$block getDbUnitsPerMicron]}]
  set blocked {}
  dict for {name side} $pins {
    set rect [dict get $pin_boxes $name]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    foreach lane $lanes {
      set box [$lane getBBox]
      switch [side_of $rect] {
        west {set gap [expr {[$box xMin] - [$die xMin]}]; set along [expr {$y >= [$box yMin] && $y <= [$box yMax]}]}
        east {set gap [expr {[$die xMax] - [$box xMax]}]; set along [expr {$y >= [$box yMin] && $y <= [$box yMax]}]}
        south {set gap [expr {[$box yMin] - [$die yMin]}]; set along [expr {$x >= [$box xMin] && $x <= [$box xMax]}]}
        north {set gap [expr {[$die yMax] - [$box yMax]}]; set along [expr {$x >= [$box xMin] && $x <= [$box xMax]}]}
        default {set gap $border; set along 0}
      }
      if {$along && $gap < $border} {
        lappend blocked "$name ([$lane getName])"
      }
    }
  }
  judge pins/lane_edges [expr {[llength $blocked] == 0}] \
    [expr {[llength $blocked] ? [shortlist $blocked] : "none"}] "no pin on a lane's edge"
}

# MACRO PLACEMENT
proc pins_face {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set rect [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$rect xMin] + [$rect xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$rect yMin] + [$rect yMax]) / 2.0}]
    incr count
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

if {$level eq "cpr_lane"} {
  if {[llength $memories] != 1} {
    unreadable "the lane holds [llength $memories] macros, not the one delay-line register file"
  }
  set memory [lindex $memories 0]
  set box [$memory getBBox]
  set gap [microns [expr {[$box xMin] - [$core xMin]}]]
  judge macro/west_edge [expr {$gap <= 0.5}] [format "%.2f um from the core's west edge" $gap] "flush, within 0.5 um"
  set facing [pins_face $memory]
  judge macro/pins [expr {$facing eq "east"}] "pins face $facing, [$memory getOrient]" "pins face the logic (east)"
} else {
  set quadrants {u_lane0 {R0 west south} u_lane1 {MX west north} u_lane2 {R180 east north} u_lane3 {MY east south}}
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  dict for {name wanted} $quadrants {
    set lane [$block findInst $name]
    if {$lane eq "NULL"} {
      judge macro/$name 0 "not placed" "[lindex $wanted 0] in the [lindex $wanted 2]-[lindex $wanted 1]"
      continue
    }
    set box [$lane getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 < $middle_x ? "west" : "east"}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 < $middle_y ? "south" : "north"}]
    set found [list [$lane getOrient] $x $y]
    judge macro/$name [expr {$found eq $wanted}] "[lindex $found 0] in the $y-$x" "[lindex $wanted 0] in the [lindex $wanted 2]-[lindex $wanted 1]"
  }

  # PORT STRIPS AND CHANNEL
  # The strips are 6 um wide, to within one placement site.
  foreach {side name} {west u_lane0 west u_lane1 east u_lane2 east u_lane3} {
    set lane [$block findInst $name]
    if {$lane eq "NULL"} {
      continue
    }
    set box [$lane getBBox]
    set width [microns [expr {$side eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]]
    judge strip/$name [expr {abs($width - 6.0) <= 0.06}] [format "%.3f um on the %s" $width $side] "6 um"
  }

  foreach {south north} {u_lane0 u_lane1 u_lane3 u_lane2} {
    set lower [$block findInst $south]
    set upper [$block findInst $north]
    if {$lower eq "NULL" || $upper eq "NULL"} {
      continue
    }
    set width [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    judge channel/$south-$north [expr {$width > 0 && $width <= 10.0}] [format "%.2f um" $width] "at most 10 um"
  }
}

# KEEP-OUTS
# Only the lane's delay-line register file has a halo and a soft blockage in
# front of its pins. The halo is measured as the gap to the nearest standard
# cell on each side that faces the core.
if {$level eq "cpr_lane"} {
  set gaps {}
  foreach {side edge} [list west [$core xMin] south [$core yMin] east [$core xMax] north [$core yMax]] {
    set coordinate [expr {$side in {west east} ? "x" : "y"}]
    set face [expr {$side in {west south} ? [$box ${coordinate}Min] : [$box ${coordinate}Max]}]
    if {$face == $edge} {
      continue
    }
    set nearest {}
    foreach inst $cells {
      set cell [$inst getBBox]
      switch $side {
        west {set gap [expr {[$box xMin] - [$cell xMax]}]; set beside [expr {[$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}]}
        east {set gap [expr {[$cell xMin] - [$box xMax]}]; set beside [expr {[$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}]}
        south {set gap [expr {[$box yMin] - [$cell yMax]}]; set beside [expr {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]}]}
        north {set gap [expr {[$cell yMin] - [$box yMax]}]; set beside [expr {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]}]}
      }
      if {$beside && $gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
        set nearest $gap
      }
    }
    if {$nearest ne ""} {
      dict set gaps $side [microns $nearest]
    }
  }
  set least [expr {[dict size $gaps] ? [tcl::mathfunc::min {*}[dict values $gaps]] : 0}]
  set value [join [lmap {side gap} $gaps {format "%s %.2f um" $side $gap}] {, }]
  judge keepout/halo [expr {$MEMORY_HALO > 0 && [dict size $gaps] > 0 && $least >= $MEMORY_HALO - 0.001}] \
    [expr {$value eq "" ? "no cell beside it" : $value}] "at least $MEMORY_HALO um to the nearest cell"

  # The blockage must cover the whole run of pins and start where the halo ends.
  set pin_low [$box yMax]
  set pin_high [$box yMin]
  foreach iterm [$memory getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set rect [$iterm getBBox]
    set pin_low [expr {min($pin_low, [$rect yMin])}]
    set pin_high [expr {max($pin_high, [$rect yMax])}]
  }
  set halo_end [expr {[$box xMax] + ([dict exists $gaps east] ? [dict get $gaps east] : 0) * [$block getDbUnitsPerMicron]}]
  set covering {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] >= 100.0} {
      continue
    }
    if {[$area xMin] >= [$box xMax] && [$area xMin] <= $halo_end && [$area yMin] <= $pin_low && [$area yMax] >= $pin_high} {
      lappend covering [microns [expr {[$area xMax] - [$area xMin]}]]
    }
  }
  set deepest [expr {[llength $covering] ? [tcl::mathfunc::max {*}$covering] : 0}]
  judge keepout/blockage [expr {$PIN_BLOCKAGE_DEPTH > 0 && $deepest >= $PIN_BLOCKAGE_DEPTH - 0.001}] \
    [expr {[llength $covering] ? [format "%.2f um deep" $deepest] : "none"}] \
    "a soft blockage $PIN_BLOCKAGE_DEPTH um deep over the pin side"
}

# ROUTING LAYERS
if {$level eq "cpr_lane"} {
  set top_layer M6
} else {
  set top_layer M7
}
judge layers [expr {$MAX_ROUTING_LAYER eq $top_layer}] "$MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER in the flow" "signals up to $top_layer"

# SCAN CHAINS
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan inputs and block pins that a net reaches through buffers.
proc scan_loads {net} {
  set found {}
  set seen {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block "[$inst getName]/$pin"]
      } elseif {[is_buffer $inst]} {
        lappend waiting [output_net $inst]
      }
    }
  }
  return $found
}

# The clock port behind a register, through buffers and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

# The block pin that drives a register's D, through buffers.
proc data_root {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set net [$iterm getNet]
      }
    }
  }
  return none
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    lappend plain_flops [$inst getName]
  }
}
judge chains/full_scan [expr {[llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] others[expr {[llength $plain_flops] ? ": [shortlist $plain_flops]" : ""}]" "every flop a scan flop"

if {$level eq "cpr_lane"} {
  set own_chains $expected(LANE_SCAN_CHAINS)
  set domains {}
  for {set chain 0} {$chain < $own_chains} {incr chain} {
    lappend domains clk
  }
} else {
  set own_chains [expr {$expected(TOP_CLK_CHAINS) + $expected(TOP_AXI_CHAINS)}]
  set domains {}
  for {set chain 0} {$chain < $own_chains} {incr chain} {
    lappend domains [expr {$chain < $expected(TOP_CLK_CHAINS) ? "clk" : "axi_clk"}]
  }
}

set stitched 0
set problems {}
set lengths {}
set ends {}
for {set chain 0} {$chain < $own_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    lappend problems "scan_in\[$chain\] is not a pin"
    continue
  }
  set net [$start getNet]
  set flops {}
  set last NULL
  set clocks {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain splits or stops after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $target"
      }
      break
    }
    if {$kind ne "flop" || [llength $flops] > 2000} {
      lappend problems "chain $chain reaches $target"
      break
    }
    lappend flops [$target getName]
    dict set clocks [clock_root $target] 1
    set last $target
    set net [output_net $target]
  }
  incr stitched [llength $flops]
  lappend lengths [llength $flops]
  if {[dict keys $clocks] ne [list [lindex $domains $chain]]} {
    lappend problems "chain $chain is clocked by [join [dict keys $clocks] { and }], not [lindex $domains $chain]"
  }
  if {$last ne "NULL" && [data_root $last] in {rst_n axi_rst_n}} {
    lappend ends "chain $chain ends on [$last getName]"
  }
}

judge chains/count [expr {[llength $lengths] == $own_chains && [llength $problems] == 0}] \
  "[llength $lengths] traced[expr {[llength $problems] ? ", [shortlist $problems]" : ""}]" "$own_chains chains, each of one clock domain"
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
judge chains/length [expr {$longest > 0 && $longest <= 500}] "[join $lengths { }] flops" "at most 500 flops a chain"
judge chains/stitched [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops" "every scan flop on a chain"
judge chains/ends [expr {[llength $ends] == 0}] [expr {[llength $ends] ? [shortlist $ends] : "none"}] "no chain ends on a synchronizer's first stage"

# Each lane's chains go straight to the top's scan pins, lane n taking bits
# 11 + 4n to 14 + 4n.
if {$level eq "spantik_cpr"} {
  set wrong {}
  foreach lane $lanes {
    regexp {u_lane(\d+)} [$lane getName] -> index
    for {set chain 0} {$chain < $expected(LANE_SCAN_CHAINS)} {incr chain} {
      set bit [expr {$own_chains + $expected(LANE_SCAN_CHAINS) * $index + $chain}]
      set start [$block findBTerm "scan_in\[$bit\]"]
      set loads [expr {$start eq "NULL" ? {} : [scan_loads [$start getNet]]}]
      if {$loads ne [list [list block "[$lane getName]/scan_in\[$chain\]"]]} {
        lappend wrong "scan_in\[$bit\]"
      }
      set lane_out [$lane findITerm "scan_out\[$chain\]"]
      set loads [expr {$lane_out eq "NULL" ? {} : [scan_loads [$lane_out getNet]]}]
      if {$loads ne [list [list port "scan_out\[$bit\]"]]} {
        lappend wrong "scan_out\[$bit\]"
      }
    }
  }
  set total [expr {$expected(LANES) * $expected(LANE_SCAN_CHAINS)}]
  judge chains/lanes [expr {[llength $lanes] == $expected(LANES) && [llength $wrong] == 0}] \
    "[expr {[llength $lanes] * $expected(LANE_SCAN_CHAINS) - [llength $wrong] / 2}] of $total[expr {[llength $wrong] ? ", miswired: [shortlist $wrong]" : ""}]" \
    "every lane chain wired straight to its top pins"
}

# BASE FLOORPLAN
# A grade's die, rows, signal pins with their layers and shapes, and macro
# places and orientations must be those of the base floorplan. Net names
# and a macro's status and halo may differ.
proc def_section {text name file} {
  set first [string first "\n$name " $text]
  set last [string first "\nEND $name\n" $text $first]
  if {$first < 0 || $last < 0} {
    unreadable "$file has no $name section"
  }
  return [string range $text [string first "\n" $text [expr {$first + 1}]] $last]
}

proc def_signal_pins {text file} {
  set pins {}
  foreach {- name body} [regexp -all -inline {\n\s*- (\S+) ([^;]*);} [def_section $text PINS $file]] {
    if {![regexp {\+ SPECIAL\M} $body]} {
      dict set pins $name [regsub -all {\s+} [regsub {\+ NET \S+ } $body {}] { }]
    }
  }
  return $pins
}

proc def_macros {text masters file} {
  set pattern "\\n\\s*- (\\S+) ([join $masters |]) \\+ (?:SOURCE \\w+ \\+ )?(?:FIXED|FIRM|PLACED|LOCKED) \\( (-?\\d+) (-?\\d+) \\) (\\w+)"
  set places {}
  foreach {- name master x y orient} [regexp -all -inline $pattern [def_section $text COMPONENTS $file]] {
    dict set places $name "$master $x $y $orient"
  }
  return $places
}

proc differing {found wanted} {
  lmap name [lsort -unique [concat [dict keys $found] [dict keys $wanted]]] {
    if {[dict exists $found $name] && [dict exists $wanted $name] && [dict get $found $name] eq [dict get $wanted $name]} {
      continue
    }
    set name
  }
}

if {$grade ne ""} {
  set file [open $def_file]
  set text [read $file]
  close $file
  set file [open $base_def]
  set base_text [read $file]
  close $file

  set outline [regexp -all -inline -line {^(?:DIEAREA|ROW) .*$} $text]
  set base_outline [regexp -all -inline -line {^(?:DIEAREA|ROW) .*$} $base_text]
  judge base/outline [expr {[llength $base_outline] > 1 && $outline eq $base_outline}] \
    "[llength $outline] die and row lines, [expr {$outline eq $base_outline ? "as in" : "differing from"}] $base_def" \
    "the base's die and rows"

  set signal_pins [def_signal_pins $text $def_file]
  set base_pins [def_signal_pins $base_text $base_def]
  set moved [differing $signal_pins $base_pins]
  judge base/pins [expr {[dict size $base_pins] > 0 && [llength $moved] == 0}] \
    "[dict size $signal_pins] signal pins, [expr {[llength $moved] ? "differing: [shortlist $moved]" : "none differing"}]" \
    "the base's signal pins with their layers and shapes"

  set masters [lsort -unique [lmap inst [concat $lanes $memories] {[$inst getMaster] getName}]]
  set places [def_macros $text $masters $def_file]
  set base_places [def_macros $base_text $masters $base_def]
  set moved [differing $places $base_places]
  judge base/macros [expr {[dict size $places] > 0 && [dict size $places] == [llength $lanes] + [llength $memories]
      && [llength $moved] == 0}] \
    "[dict size $places] placed, [expr {[llength $moved] ? "differing: [shortlist $moved]" : "none differing"}]" \
    "the base's macro places and orientations"
}

# PENDING
# A miss listed in signoff/pending as check_floorplan/LEVEL/ITEM stays open and
# does not fail the run. A listed item that passes fails, so the row goes.
set pending {}
if {[file readable signoff/pending]} {
  foreach line [split [read [open signoff/pending]] \n] {
    if {[regexp {^check_floorplan/(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
}

set failed 0
foreach result $results {
  lassign $result item state value target
  set key $level/$item
  if {[dict exists $pending $key]} {
    if {$state eq "miss"} {
      set state open
    } else {
      set state miss
      set value "$value; nothing fails under its pending row"
    }
  }
  if {$state eq "miss"} {
    incr failed
  }
  puts [format "%-5s %-24s %s (target: %s)" [string toupper $state] $item $value $target]
  if {$state eq "open"} {
    puts "      open: [dict get $pending $key]"
  }
}

if {$failed} {
  puts "FAIL check_floorplan $level: $failed of [llength $results] items missed"
  exit 1
}
puts "PASS check_floorplan $level: [llength $results] items"
