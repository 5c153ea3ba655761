# Every input and output has a delay, every endpoint is timed, no clock is
# missing and there is no loop. A pattern that matches nothing stops the
# session where the constraints are read.
proc check_constraints {report} {
  check_setup -verbose > $report
  set file [open $report]
  set findings [read $file]
  close $file
  puts -nonewline $findings
  if {[regexp -line {^Warning: } $findings]} {
    error "constraints are incomplete, see $report"
  }
  puts "constraints: check_setup clean"
}

# Every supply pin of every instance is on VDD or VSS.
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  puts "supplies: every supply pin connected"
}

# Macros lie inside the core, on the manufacturing grid, and overlap nothing.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      puts "macro [$macro getName] is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro [$macro getName] leaves the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "macro [$macro getName] is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $macro || ![$other isPlaced]} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        puts "macro [$macro getName] overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# SLVT share of the standard cells without taps, and utilization as sign-off
# counts it: cells, taps and macros over the core, without fillers.
proc report_cell_share {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $size}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$master getType] eq "CORE_SPACER"} {
      set area [expr {$area - $size}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "cells %d, cell area %.1f um2, SLVT %d (%.1f%%), utilization %.1f%%" \
    $cells $cell_area $slvt $share [expr {100 * $area / $core_area}]]
  if {$share > $::SLVT_LIMIT_PCT} {
    error [format "SLVT share %.1f%% is over %s%%" $share $::SLVT_LIMIT_PCT]
  }
}

# Latency, skew and the largest slew at register clock pins, clock by clock.
# Macros are left out of the slew, since their clock pins have limits of
# their own.
proc report_clock_tree_figures {} {
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_property $pin instance] is_macro]} continue
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts [format "clock %s: mean latency %.1f ps slow, %.1f ps fast, largest register clock slew %.1f ps" \
      $name [mean_clock_arrival $name slow] [mean_clock_arrival $name fast] $slew]
  }
}

# Settings that only the installed router knows are kept with the tools, a
# file a stage. A stage without one runs on OpenROAD's commands alone.
proc source_hook {stage} {
  set hook tools/hooks/$stage.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
