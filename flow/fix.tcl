set results $env(RESULTS)
set design $env(DESIGN)
set start_results $env(FIX_START)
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
source $env(FIX_LIST)

# Every instance, fillers included, with its master and place.
proc placement {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start [placement]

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

# NETS BEFORE THE FIX
# Each input is read as it stands before any change: an existing pin's net,
# a tie net, or a net that this fix makes.
set new_nets {}
foreach {cell output inputs} $FIX_GATES {
  if {$output ne ""} {
    lappend new_nets $output
  }
}
set source_net [dict create]
foreach {cell output inputs} $FIX_GATES {
  foreach {pin source} $inputs {
    if {$source in $new_nets || [dict exists $source_net $source]} continue
    if {[regexp {^(.*)/(\w+)$} $source -> name source_pin]} {
      set net [[find_iterm [find_inst $name] $source_pin] getNet]
    } else {
      set net [$block findNet $source]
    }
    if {$net eq "NULL"} {
      error "$source has no net"
    }
    dict set source_net $source $net
  }
}

# SPARES TAKEN
# A spare must still have every input on its cluster's tie nets.
global_route -start_incremental
set touched [dict create]
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  dict set touched $name [odb::dbNet_create $block $name]
}
proc join_net {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

foreach {cell output inputs} $FIX_GATES {
  if {![string match spare_c* $cell]} {
    error "$cell is not a spare cell"
  }
  set inst [find_inst $cell]
  regexp {^(spare_c\d+)_} $cell -> cluster
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in {SI SE CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [list ${cluster}_high ${cluster}_low]} {
      error "$cell is taken already: [$mterm getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
  foreach {pin source} $inputs {
    set net [expr {$source in $new_nets ? [dict get $touched $source] : [dict get $source_net $source]}]
    join_net [find_iterm $inst $pin] $net
    puts "join $cell/$pin to [$net getName]"
  }
  if {$output ne ""} {
    set pins [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $pins] != 1} {
      error "$cell has [llength $pins] outputs"
    }
    join_net [lindex $pins 0] [dict get $touched $output]
    puts "join $cell/[[[lindex $pins 0] getMTerm] getName] to $output"
  }
}

# CUTS
foreach {cell pin net_name} $FIX_CUTS {
  set iterm [find_iterm [find_inst $cell] $pin]
  set old [$iterm getNet]
  if {![dict exists $touched $net_name] || $net_name ni $new_nets} {
    error "$net_name is no net of the fix"
  }
  join_net $iterm [dict get $touched $net_name]
  puts "cut $cell/$pin from [$old getName] and join it to $net_name"
}

# ROUTES
# Only the nets that the fix touched lose their wires and are routed again,
# on the level's layers. No cell or filler moves.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix: [expr {[llength $FIX_GATES] / 3}] spares taken, [expr {[llength $FIX_CUTS] / 3}] pins cut, [dict size $touched] nets routed again"
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -end_incremental -congestion_report_file $results/5_fix.congestion.rpt
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $results/5_fix.drc.rpt -verbose 1

if {[placement] ne $start} {
  error "a cell was added, removed, resized or moved"
}

# TIMING
read_parasitics $results/5_fix.spef
report_slack "fix"
foreach net [lsort [dict keys $touched]] {
  puts "routed $net"
}

# CHECKS
check_placement -verbose
check_supplies
puts "antennas: [check_antennas -report_file $results/5_fix.antenna.rpt] violations"
report_cell_share

file copy -force $start_results/scan_chains.txt $results/scan_chains.txt
write_db $results/5_3_fill.odb
write_def $results/5_3_fill.def
