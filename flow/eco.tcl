set results $env(RESULTS)
set design $env(DESIGN)
source flow/$design.tcl
read_db build/$design/6_final.odb
source flow/setup.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_sdc $FUNC_SDC

source_hook eco

# TRIAL
if {[info exists ::env(ECO_TRIAL)]} {
  source flow/eco_trial.tcl
  lappend BANNED_CELLS {*}$ECO_TRIAL_BANNED
  set ECO_HOLD_MARGIN $ECO_TRIAL_HOLD_MARGIN
}
foreach name $BANNED_CELLS {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/eco_round.tcl

set start [snapshot]

# BANNED CELLS
# An inverter or buffer below x1 becomes the smallest whole-x cell of its
# kind and Vt. A banned AOI or OAI cell becomes its AND-OR or OR-AND twin and
# an inverter. A banned cell without such a twin stops the ECO. The updated
# Liberty has no banned cell, so the replacements are routed before timing.
proc vt_of {master} {
  regsub {^.*_ASAP7_75t_} $master {}
}

proc smallest_master {pattern vt} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${pattern}x(\\d+)_ASAP7_75t_${vt}\$" [$master getName] -> size]} {
        lappend names [list $size [$master getName]]
      }
    }
  }
  if {![llength $names]} {
    return ""
  }
  return [lindex [lsort -integer -index 0 $names] 0 1]
}

set banned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $BANNED_CELLS} {
    lappend banned $inst
  }
}
puts "banned cells found: [llength $banned]"

if {[llength $banned]} {
  set before [snapshot]
  open_round
  foreach inst $banned {
    set master [[$inst getMaster] getName]
    set vt [vt_of $master]
    set base [regsub {_ASAP7_75t_\w+$} $master {}]
    if {[regexp {^(INV|BUF)xp} $base -> kind]} {
      $inst swapMaster [[ord::get_db] findMaster [smallest_master $kind $vt]]
      continue
    }
    if {[regexp {^HB\dxp} $base]} {
      $inst swapMaster [[ord::get_db] findMaster [smallest_master BUF $vt]]
      continue
    }
    if {![regexp {^(AO|OA)I(\d+)x} $base -> kind digits]} {
      error "banned cell [$inst getName] ($master) has no replacement"
    }
    set twin [smallest_master $kind$digits $vt]
    if {$twin eq ""} {
      error "banned cell [$inst getName] ($master) has no $kind$digits twin"
    }
    set name [$inst getName]
    set output_net [[$inst findITerm Y] getNet]
    set location [$inst getLocation]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $twin] ${name}_twin]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster [smallest_master INV $vt]] ${name}_inv]
    set middle [odb::dbNet_create $block ${name}_twin_y]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$pin eq "Y" || $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      [$gate findITerm $pin] connect $net
    }
    [$gate findITerm Y] connect $middle
    [$inverter findITerm A] connect $middle
    odb::dbInst_destroy $inst
    [$inverter findITerm Y] connect $output_net
    foreach cell [list $gate $inverter] {
      $cell setLocation {*}$location
      $cell setPlacementStatus PLACED
    }
  }
  close_round $before 5_eco_replace
  filler_placement $FILLER_CELLS
  global_connect
}

read_parasitics $results/5_eco_start.spef
report_slack "eco start"

# REPAIR
# Only what the update breaks is repaired: setup below the ECO's setup
# margin at the slow corner, or hold below its hold margin at either corner.
set setup_wns [sta::worst_slack -max -scene slow]
set hold_wns [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
set repair [expr {$setup_wns < $ECO_SETUP_MARGIN || $hold_wns < $ECO_HOLD_MARGIN}]
puts [format "repair: %s (setup %.1f ps against %s, hold %.1f ps against %s)" \
  [expr {$repair ? "needed" : "not needed"}] $setup_wns $ECO_SETUP_MARGIN $hold_wns $ECO_HOLD_MARGIN]

if {$repair} {
  set before [snapshot]
  open_round
  repair_timing -setup_margin $ECO_SETUP_MARGIN -hold_margin $ECO_HOLD_MARGIN
  close_round $before 5_eco_repair
  filler_placement $FILLER_CELLS
  global_connect
  read_parasitics $results/5_eco_end.spef
  report_slack "eco end"
}

# CHANGES
# Replacements apart, the specification allows changes to 8% of the
# standard-cell instances.
set added 0
set resized 0
set moved 0
set end [snapshot]
dict for {name cell} $end {
  if {![dict exists $start $name]} {
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $cell 0]} {
    incr resized
  } elseif {[lindex [dict get $start $name] 1] ne [lindex $cell 1]} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $start] {expr {[dict exists $end $name] ? [continue] : $name}}]]
puts [format "changes: %d added, %d removed, %d resized, %d moved, of %d cells; %d banned cells replaced" \
  $added $removed $resized $moved [dict size $end] [llength $banned]]

# CHECKS
check_placement -verbose
check_supplies
puts "antennas: [check_antennas -report_file $results/5_eco.antenna.rpt] violations"
report_cell_share

write_db $results/5_eco.odb
