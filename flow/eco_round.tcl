# Every instance's master and place, fillers aside.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# PARASITICS
# Extracted with the rules of the session's kit.
proc read_parasitics {spef} {
  extract_parasitics -ext_model_file $::RCX_RULES
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  report_checks -path_delay max -scene slow -group_path_count 5 -format end
  report_checks -path_delay min -scene fast -group_path_count 5 -format end
}

# ECO ROUND
# Opened ahead of the edits, so that the router follows them. Unchanged cells
# are locked while the placer legalizes new and resized cells, the nets on
# changed cells lose their wires, and the router takes them again.
proc open_round {} {
  remove_fillers
  global_route -start_incremental
}

proc close_round {before round} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$round: [dict size $nets] nets rerouted"

  # Markers of an earlier route would be written again as this one's.
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -end_incremental -congestion_report_file $::results/$round.congestion.rpt
  detailed_route -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER \
    -output_drc $::results/$round.drc.rpt -verbose 1
}
