set results $env(RESULTS)
set design $env(DESIGN)
source flow/$design.tcl
read_db build/${design}_eco/6_final.odb
source flow/setup.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_sdc $FUNC_SDC

source_hook eco

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/eco_round.tcl

set start [snapshot]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Walks a clock net back through buffers, inverters and clock gates to its
# port, and says whether a gate lies on the way.
proc clock_source {net} {
  set gated 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list NULL $gated]
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [list [$driver getName] $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list NULL $gated]
    }
  }
  return [list NULL $gated]
}

# The scan flop behind a net, through the buffers and inverter pairs of a
# scan link.
proc scan_driver {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# CHAINS
# Each chain is followed from its scan input through the top's own flops,
# buffers, inverters and the lanes' chains to its scan output. The flops of the top are
# listed in chain order.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend found [list lane [[$inst findITerm "scan_out\[$bit\]"] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] && $pin eq "A"} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# Functional loads of a flop's QN, buffered or not, are left out.
proc next_element {net} {
  set found [scan_loads $net]
  if {[llength $found] != 1} {
    error "the scan chain through [$net getName] has [llength $found] next elements"
  }
  return [lindex $found 0]
}

proc trace_chain {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while {1} {
    lassign [next_element $net] kind target
    switch $kind {
      port {
        if {$target ne "scan_out\[$bit\]"} {
          error "chain $bit ends on $target"
        }
        return $flops
      }
      flop {
        lappend flops $target
        set net [[$target findITerm QN] getNet]
      }
      default {
        set net $target
      }
    }
    if {[llength $flops] > 5000} {
      error "chain $bit does not end"
    }
  }
}

set chain_of [dict create]
set chain_length [dict create]
dict for {clock bits} $SCAN_CHAINS {
  foreach bit $bits {
    set flops [trace_chain $bit]
    dict set chain_length $bit [llength $flops]
    foreach flop $flops {
      dict set chain_of [$flop getName] [list $bit $clock]
    }
  }
}

# SCAN LINKS
# A spare flop goes between two neighbours of a clk chain that share one
# clock leaf, and takes that leaf. The link is named by its second flop,
# whose SI the spare takes over.
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $chain_of [$inst getName]]} continue
  lassign [dict get $chain_of [$inst getName]] bit clock
  if {$clock ne "clk"} continue
  set previous [scan_driver [[$inst findITerm SI] getNet]]
  if {$previous eq "NULL"} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {[[$previous findITerm CLK] getNet] ne $leaf} continue
  lassign [clock_source $leaf] port gated
  if {$port ne "clk"} continue
  set here [centre $inst]
  set there [centre $previous]
  lappend links [list $inst $bit $gated \
    [list [expr {([lindex $here 0] + [lindex $there 0]) / 2}] [expr {([lindex $here 1] + [lindex $there 1]) / 2}]]]
}
puts "scan links on one clk leaf: [llength $links]"

# CLUSTER PLACES
# Each target is {x y ungated}. Grid points are taken at the centres of equal
# cells, and one that falls on a macro or its halo moves to the nearest edge
# of the blocked box, 2 um clear.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] xMin]}]
  lappend blocked [list [microns [expr {[$box xMin] - $halo}]] [microns [expr {[$box yMin] - $halo}]] \
    [microns [expr {[$box xMax] + $halo}]] [microns [expr {[$box yMax] + $halo}]] [$inst getName]]
}

proc clear_of_macros {x y} {
  foreach pass {1 2} {
    foreach box $::blocked {
      lassign $box left bottom right top
      if {$x > $left - 1.0 && $x < $right + 1.0 && $y > $bottom - 1.0 && $y < $top + 1.0} {
        set moves [list [list [expr {$x - $left + 2.0}] [expr {$left - 2.0}] $y] \
          [list [expr {$right + 2.0 - $x}] [expr {$right + 2.0}] $y] \
          [list [expr {$y - $bottom + 2.0}] $x [expr {$bottom - 2.0}]] \
          [list [expr {$top + 2.0 - $y}] $x [expr {$top + 2.0}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] step x y
      }
    }
  }
  return [list $x $y]
}

proc grid {left bottom right top columns rows} {
  set points {}
  set width [expr {($right - $left) / $columns}]
  set height [expr {($top - $bottom) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * $width}]
      set y [expr {$bottom + ($row + 0.5) * $height}]
      lappend points [list {*}[clear_of_macros $x $y] 0]
    }
  }
  return $points
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
if {$design eq "cpr_lane"} {
  set targets [grid {*}$core_box $SPARE_COLUMNS $SPARE_ROWS]
} else {
  # TOP
  # The column runs between the lane columns and the strips outside them,
  # each from the south edge to the north edge. The channel lies beside the
  # lanes, so no grid point falls in it.
  set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "cpr_lane" ? [$inst getBBox] : [continue]}}]
  lassign $core_box left bottom right top
  set west [microns [tcl::mathfunc::min {*}[lmap box $lanes {$box xMin}]]]
  set east [microns [tcl::mathfunc::max {*}[lmap box $lanes {$box xMax}]]]
  set column_west [microns [tcl::mathfunc::max {*}[lmap box $lanes {expr {[$box xMax] < [$core xMax] / 2 ? [$box xMax] : [continue]}}]]]
  set column_east [microns [tcl::mathfunc::min {*}[lmap box $lanes {expr {[$box xMin] > [$core xMax] / 2 ? [$box xMin] : [continue]}}]]]
  set height [expr {$top - $bottom}]
  set columns [expr {int(ceil(($column_east - $column_west) / $SPARE_PITCH))}]
  set rows [expr {int(ceil($height / $SPARE_PITCH))}]
  set strip_rows [expr {int(ceil($height / $SPARE_STRIP_PITCH))}]
  set targets [concat \
    [grid $left $bottom $west $top 1 $strip_rows] \
    [grid $column_west $bottom $column_east $top $columns $rows] \
    [grid $east $bottom $right $top 1 $strip_rows]]

  # REGISTER FILE
  # Clusters within reach of the register file's centre take ungated leaves,
  # and more are added around the centre for revision B's patch.
  set registers [lmap inst [$block getInsts] {expr {[string match $SPARE_REGISTER_FILE.* [$inst getName]] ? [centre $inst] : [continue]}}]
  if {![llength $registers]} {
    error "no cell of $SPARE_REGISTER_FILE"
  }
  set register_centre [list [expr {[tcl::mathop::+ {*}[lmap point $registers {lindex $point 0}]] / [llength $registers]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $registers {lindex $point 1}]] / [llength $registers]}]]
  foreach {dx dy} $SPARE_REGISTER_OFFSETS {
    lappend targets [list [expr {[lindex $register_centre 0] + $dx}] [expr {[lindex $register_centre 1] + $dy}] 1]
  }
  set near 0
  set targets [lmap target $targets {
    lassign $target x y
    if {[distance [list $x $y] $register_centre] <= $SPARE_NEAR_DISTANCE} {
      incr near
      list $x $y 1
    } else {
      set target
    }
  }]
  puts [format "register file centre %.1f %.1f, %d clusters within %.1f um" {*}$register_centre $near $SPARE_NEAR_DISTANCE]
  if {$near < $SPARE_NEAR_REGISTERS} {
    error "only $near clusters lie within $SPARE_NEAR_DISTANCE um of the register file"
  }
}

# REACH
# A grid alone leaves the cells between clusters that legalization has
# pushed apart, and those beside the memories, just over 12 um away. Each
# cluster off the register file therefore moves toward the farthest cell
# that it serves, in shrinking steps, and the places with the smallest
# largest distance are kept. Cells are taken on a 1 um raster, and the
# channel's repeaters are left out, as no cluster may stand there.
set channels {}
if {$design ne "cpr_lane"} {
  foreach low $lanes {
    foreach high $lanes {
      set x0 [expr {max([$low xMin], [$high xMin])}]
      set x1 [expr {min([$low xMax], [$high xMax])}]
      if {$x1 > $x0 && [$high yMin] > [$low yMax]} {
        lappend channels [list [microns $x0] [microns [$low yMax]] [microns $x1] [microns [$high yMin]]]
      }
    }
  }
}
proc in_channel {x y} {
  foreach box $::channels {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

set raster [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  lassign [centre $inst] x y
  if {[in_channel $x $y]} continue
  dict set raster "[expr {int(floor($x)) + 0.5}] [expr {int(floor($y)) + 0.5}]" 1
}
set raster [dict keys $raster]

# Returns the largest distance and, for each target, its farthest cell.
proc reach_of {targets} {
  set farthest [lrepeat [llength $targets] {0.0 {}}]
  set largest 0.0
  foreach point $::raster {
    lassign $point x y
    set nearest 1e18
    set index 0
    set owner 0
    foreach target $targets {
      set dx [expr {[lindex $target 0] - $x}]
      set dy [expr {[lindex $target 1] - $y}]
      set square [expr {$dx * $dx + $dy * $dy}]
      if {$square < $nearest} {
        set nearest $square
        set owner $index
      }
      incr index
    }
    if {$nearest > [lindex $farthest $owner 0]} {
      lset farthest $owner [list $nearest $point]
    }
    set largest [expr {max($largest, $nearest)}]
  }
  return [list [expr {sqrt($largest)}] $farthest]
}

set best_targets $targets
set best_reach 1e9
for {set step 0} {$step < $SPARE_REACH_STEPS} {incr step} {
  lassign [reach_of $targets] reach farthest
  if {$reach < $best_reach} {
    set best_reach $reach
    set best_targets $targets
  }
  set fraction [expr {1.0 / ($step + 3)}]
  set moved {}
  foreach target $targets far $farthest {
    lassign $target x y ungated
    lassign [lindex $far 1] far_x far_y
    if {$ungated || $far_x eq ""} {
      lappend moved $target
      continue
    }
    lassign [clear_of_macros [expr {$x + ($far_x - $x) * $fraction}] [expr {$y + ($far_y - $y) * $fraction}]] new_x new_y
    if {[in_channel $new_x $new_y]} {
      lappend moved $target
    } else {
      lappend moved [list $new_x $new_y 0]
    }
  }
  set targets $moved
}
set targets $best_targets
puts [format "spare clusters: %d, reach %.2f um over %d raster points of 1 um" [llength $targets] $best_reach [llength $raster]]

# CLUSTERS
# Gate inputs go to the cluster's own tie cells, NAND inputs high and the
# rest low, and outputs stay open. The spare flop's D is tied low.
proc master_of {kind} {
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$::SPARE_VT]
  if {$master eq "NULL"} {
    error "no master ${kind}_ASAP7_75t_$::SPARE_VT"
  }
  return $master
}

open_round
set taken_links {}
set spares_on [dict map {bit length} $chain_length {expr 0}]
set index 0
foreach target $targets {
  lassign $target x y ungated
  set cluster [format spare_c%02d $index]
  incr index

  # The nearest free link, on an ungated leaf where the cluster must have one.
  # Each spare already on a chain counts 4 um against its links, so that the
  # chains grow evenly.
  set best {}
  set best_score 1e9
  foreach link $links {
    lassign $link inst bit gated middle
    if {$ungated && $gated} continue
    if {[$inst getName] in $taken_links} continue
    if {[dict get $chain_length $bit] >= $SCAN_MAX_LENGTH} continue
    set gap [distance [list $x $y] $middle]
    set score [expr {$gap + 4.0 * [dict get $spares_on $bit]}]
    if {$score < $best_score} {
      set best $link
      set best_score $score
      set best_distance $gap
    }
  }
  if {$best eq {}} {
    error "no free scan link for $cluster"
  }
  lassign $best next bit gated middle
  lappend taken_links [$next getName]
  dict incr chain_length $bit
  dict incr spares_on $bit

  set cells [dict create]
  foreach {role kind} $SPARE_CELLS {
    set inst [odb::dbInst_create $block [master_of $kind] ${cluster}_$role]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set cells $role $inst
  }
  set high [odb::dbNet_create $block ${cluster}_high]
  set low [odb::dbNet_create $block ${cluster}_low]
  [[dict get $cells tiehi] findITerm H] connect $high
  [[dict get $cells tielo] findITerm L] connect $low
  dict for {role inst} $cells {
    if {$role in {tiehi tielo}} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$role eq "dff" && $pin in {SI SE CLK}} continue
      $iterm connect [expr {[string match nand* $role] ? $high : $low}]
    }
  }

  # SCAN LINK
  set flop [dict get $cells dff]
  set link_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link_net
  set spare_qn [odb::dbNet_create $block ${cluster}_scan_qn]
  [$flop findITerm QN] connect $spare_qn
  [$next findITerm SI] connect $spare_qn
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  [$flop findITerm CLK] connect [[$next findITerm CLK] getNet]
  puts [format "%s at %.1f %.1f: chain %d before %s, %s leaf %s, link %.1f um away" $cluster $x $y $bit \
    [$next getName] [expr {$gated ? "gated" : "ungated"}] [[[$next findITerm CLK] getNet] getName] $best_distance]
}
global_connect
close_round $start 5_spare_insert
puts [format "spares: %d cells in %d clusters" [expr {[llength $targets] * [dict size $SPARE_CELLS]}] [llength $targets]]

# HOLD
# The new scan links and clock sinks are repaired in functional mode by
# buffers alone, with every cell already placed locked. Shift mode follows in
# a session of its own.
read_parasitics $results/5_spare.spef
report_slack "spare start"
set hold_wns [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
puts [format "hold repair: %s (hold %.1f ps against %s)" \
  [expr {$hold_wns < $ECO_HOLD_MARGIN ? "needed" : "not needed"}] $hold_wns $ECO_HOLD_MARGIN]
if {$hold_wns < $ECO_HOLD_MARGIN} {
  set before [snapshot]
  open_round
  set_dont_touch [get_cells spare_*]
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
  close_round $before 5_spare_hold
  read_parasitics $results/5_spare.spef
  report_slack "spare hold repaired"
}

# CHANGES
# Spares and hold buffers are added, and no start cell is moved, resized or
# removed.
set end [snapshot]
set added 0
set changed {}
dict for {name cell} $start {
  if {![dict exists $end $name] || [dict get $end $name] ne $cell} {
    lappend changed $name
  }
}
dict for {name cell} $end {
  if {![dict exists $start $name]} {
    incr added
  }
}
puts "changes: $added cells added, [llength $changed] start cells moved, resized or removed"
if {[llength $changed]} {
  error "start cells changed: [lrange $changed 0 9]"
}

# FILL
filler_placement $FILLER_CELLS
global_connect

# CHAIN LIST
# The chains are followed again, so the scan shift check reads their new
# lengths.
set summary [list "chain clock flops first last"]
dict for {clock bits} $SCAN_CHAINS {
  foreach bit $bits {
    set flops [trace_chain $bit]
    if {[llength $flops] > $SCAN_MAX_LENGTH} {
      error "chain $bit holds [llength $flops] flops"
    }
    lappend summary "$bit $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  }
}
set report [open $results/scan_chains.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

# CHECKS
check_placement -verbose
check_supplies
puts "antennas: [check_antennas -report_file $results/5_spare.antenna.rpt] violations"
report_cell_share

write_db $results/5_spare.odb
