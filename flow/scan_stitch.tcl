set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/3_gpl.odb
source flow/setup.tcl
source flow/checks.tcl
read_sdc $FUNC_SDC

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Follows a net back through buffers and clock gates to the port that drives
# it, or returns NULL at any other cell. An inverted clock is another domain.
proc source_port {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# SCAN FLOPS BY CLOCK DOMAIN
# A synchronizer's first stage samples an asynchronous port, and no chain may
# end on it.
set flops [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock eq "NULL"} {
    error "[$inst getName] has a clock from no port"
  }
  dict lappend flops $clock $inst
  if {[source_port [[$inst findITerm D] getNet]] in $::ASYNC_INPUTS} {
    lappend first_stages $inst
  }
}
dict for {clock members} $flops {
  if {![dict exists $SCAN_CHAINS $clock]} {
    error "no chain is planned for the [llength $members] flops on $clock"
  }
}

proc center {inst axis} {
  set box [$inst getBBox]
  expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

# CHAIN ORDER
# The flops of a domain are cut into as many columns as it has chains, equal
# in count, and each column is walked in 5 um bands, left to right and back.
set band [expr {5 * $dbu}]
set width [[$block getDieArea] dx]
set summary [list "chain clock flops first last"]
dict for {clock bits} $SCAN_CHAINS {
  set members {}
  foreach entry [lsort -integer -index 0 [lmap inst [dict get $flops $clock] {list [center $inst x] $inst}]] {
    lappend members [lindex $entry 1]
  }
  set chains [llength $bits]
  set length [expr {int(ceil(double([llength $members]) / $chains))}]
  if {$length > $SCAN_MAX_LENGTH} {
    error "$clock has [llength $members] flops, over $chains chains of at most $SCAN_MAX_LENGTH"
  }

  foreach bit $bits {
    set column [lrange $members 0 [expr {$length - 1}]]
    set members [lrange $members $length end]
    set keyed {}
    foreach inst $column {
      set row [expr {int([center $inst y] / $band)}]
      set x [center $inst x]
      if {$row % 2} {
        set x [expr {$width - $x}]
      }
      lappend keyed [list [expr {$row * $width + $x}] $inst]
    }
    set chain {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend chain [lindex $entry 1]
    }

    # The chain must not end on a synchronizer's first stage.
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {[lindex $chain $index] ni $first_stages} break
    }
    if {$index < 0} {
      error "chain $bit holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

    # STITCHING
    # SI of each flop takes QN of the one before, so the data inverts at every
    # stage. scan_out leaves its tie cell for the last QN.
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set previous [$scan_in getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }
    set tie_net [$scan_out getNet]
    set tie [driver_of $tie_net]
    if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
      error "scan_out\[$bit\] is not tied low in the netlist"
    }
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
    lappend summary "$bit $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  }
}
set report [open $results/scan_chains.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

# CHECKS
check_constraints $results/3_chains.check_setup.rpt
check_supplies

write_db $results/3_chains.odb
write_def $results/3_chains.def
write_verilog $results/3_chains.v
