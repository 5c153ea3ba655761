set results $env(RESULTS)
set design $env(DESIGN)
set start_results $env(ECO_START)
source flow/$design.tcl
read_db $start_results/6_final.odb
source flow/setup.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_sdc $FUNC_SDC

source_hook eco

set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/eco_round.tcl
source $env(ECO_LIST)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# NETS BEFORE THE ECO
set source_net [dict create]
foreach {cell master near output inputs} $ECO_CELLS {
  foreach {pin source} $inputs {
    if {![regexp {^(.*)/(\w+)$} $source -> name source_pin]} {
      error "$source names no pin"
    }
    set net [[find_iterm [find_inst $name] $source_pin] getNet]
    if {$net eq "NULL"} {
      error "$source has no net"
    }
    dict set source_net $source $net
  }
}

# NEW CELLS
# Each starts on the cell named beside it. Every other cell is locked while
# the placer legalizes them, and the nets on them are routed again.
set start [snapshot]
open_round
set new_nets [dict create]
foreach {cell master near output inputs} $ECO_CELLS {
  if {[$block findInst $cell] ne "NULL"} {
    error "instance $cell exists already"
  }
  if {[$block findNet $output] ne "NULL"} {
    error "net $output exists already"
  }
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $library_cell $cell]
  $inst setLocation {*}[[find_inst $near] getLocation]
  $inst setPlacementStatus PLACED
  foreach {pin source} $inputs {
    [find_iterm $inst $pin] connect [dict get $source_net $source]
  }
  set net [odb::dbNet_create $block $output]
  [find_iterm $inst Y] connect $net
  dict set new_nets $output $net
  puts "add $cell ($master) at [[find_inst $near] getName], output $output"
}

# CUTS
foreach {cell pin net_name} $ECO_CUTS {
  if {![dict exists $new_nets $net_name]} {
    error "$net_name is no net of the ECO"
  }
  set iterm [find_iterm [find_inst $cell] $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets $net_name]
  puts "cut $cell/$pin from [$old getName] and join it to $net_name"
}

global_connect
close_round $start 5_eco_cells
filler_placement $FILLER_CELLS
global_connect

# CHANGES
# Only the new cells may differ from the start.
set end [snapshot]
set changed {}
dict for {name cell} $start {
  if {![dict exists $end $name] || [dict get $end $name] ne $cell} {
    lappend changed $name
  }
}
set added [lmap name [dict keys $end] {expr {[dict exists $start $name] ? [continue] : $name}}]
set eco_names [lmap {cell master near output inputs} $ECO_CELLS {set cell}]
if {[llength $changed] || [lsort $added] ne [lsort $eco_names]} {
  error "cells changed beyond the ECO's own: [lrange $changed 0 9], added [lrange $added 0 9]"
}
puts "changes: [llength $added] added, none removed, resized or moved, of [dict size $end] cells"
foreach name [lsort $added] {
  set inst [find_inst $name]
  puts [format "placed %s at %.3f %.3f" $name {*}[lmap value [$inst getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]]
}

# TIMING
read_parasitics $results/5_eco_cells.spef
report_slack "eco cells"

# CHECKS
check_placement -verbose
check_supplies
puts "antennas: [check_antennas -report_file $results/5_eco_cells.antenna.rpt] violations"
report_cell_share

file copy -force $start_results/scan_chains.txt $results/scan_chains.txt
write_db $results/5_3_fill.odb
write_def $results/5_3_fill.def
