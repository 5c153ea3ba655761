#!/usr/bin/env tclsh

lassign $argv level folder
if {$level ni {cpr_lane spantik_cpr} || $folder eq ""} {
  puts stderr "usage: tclsh scripts/scan_shift.tcl cpr_lane|spantik_cpr FOLDER"
  exit 2
}
set folder [file normalize $folder]

# INPUTS
# Each can be pointed elsewhere from the environment, so that the bench can be
# tried on a damaged copy without touching the flow's results.
proc input {name default} {
  global env
  set path [expr {[info exists env($name)] ? $env($name) : $default}]
  if {![file readable $path]} {
    puts stderr "FAIL scan shift: $path is missing"
    exit 1
  }
  return [file normalize $path]
}

set netlist [input NETLIST build/$level/6_final.v]
set chain_list [input CHAIN_LIST build/$level/scan_chains.txt]
if {$level eq "spantik_cpr"} {
  set lane_netlist [input LANE_NETLIST build/cpr_lane/6_final.v]
  set lane_chain_list [input LANE_CHAIN_LIST build/cpr_lane/scan_chains.txt]
}
set cell_models $env(FLOW_HOME)/platforms/asap7/verilog/stdcell

proc fail {message} {
  puts stderr "FAIL scan shift: $message"
  exit 1
}

# CHAIN LISTS
# {bit clock length} for each chain, in the order of the flow's list.
proc read_chains {path} {
  set file [open $path]
  set chains {}
  foreach line [lrange [split [read $file] \n] 1 end] {
    if {[regexp {^(\d+) (\S+) (\d+) } $line -> bit clock length]} {
      lappend chains [list $bit $clock $length]
    }
  }
  close $file
  if {![llength $chains]} {
    fail "$path lists no chain"
  }
  return $chains
}

# NETLIST
# A module of the routed netlist as three tables: the cell and the pin
# connections of each instance, the loads of each net, and the output ports.
# Buses on a pin are split into bits, the rightmost being bit 0.
proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[regexp {\\[^\s]*;} $text]} {
    fail "$path has a name with a semicolon, which this reader cannot split"
  }
  set cells {}
  set pins {}
  set loads {}
  set outputs {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regexp {^(?:endmodule )?output (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> high low name]} {
      if {$high eq ""} {
        dict set outputs $name 1
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set outputs "$name\[$bit\]" 1
        }
      }
      continue
    }
    if {[regexp {^assign (\S+) = (\S+)$} $statement -> target source]} {
      dict lappend loads $source [list = $target]
      continue
    }
    if {![regexp {^(\w+) (\\\S+|\S+) ?\((.*)\)$} $statement -> cell inst connections]} {
      continue
    }
    if {$cell in {module input output wire}} {
      continue
    }
    dict set cells $inst $cell
    foreach {- pin value} [regexp -all -inline {\.(\w+)\(((?:\{[^\}]*\})|(?:\\\S+ )|[^\)]*)\)} $connections] {
      set value [string trim $value]
      if {[string index $value 0] eq "\{"} {
        set bits [lreverse [lmap bit [split [string range $value 1 end-1] ,] {string trim $bit}]]
        for {set index 0} {$index < [llength $bits]} {incr index} {
          dict set pins $inst "$pin\[$index\]" [lindex $bits $index]
          dict lappend loads [lindex $bits $index] [list $inst "$pin\[$index\]"]
        }
      } elseif {$value ne ""} {
        dict set pins $inst $pin $value
        dict lappend loads $value [list $inst $pin]
      }
    }
  }
  return [dict create cells $cells pins $pins loads $loads outputs $outputs]
}

# CHAIN TRACING
# The next element of a chain behind a net: a scan flop's SI, a lane's scan
# input or a scan output port, reached through buffers and inverters. Each
# result carries the number of inversions on the way, modulo two.
proc next_elements {design net} {
  set found {}
  set seen {}
  set waiting [list [list $net 0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict exists $design outputs $net] && [string match scan_out* $net]} {
      lappend found [list port $net $inverted]
    }
    if {![dict exists $design loads $net]} {
      continue
    }
    foreach load [dict get $design loads $net] {
      lassign $load inst pin
      if {$inst eq "="} {
        lappend waiting [list $pin $inverted]
        continue
      }
      set cell [dict get $design cells $inst]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {$cell eq "cpr_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend found [list lane [list $inst $chain] $inverted]
      } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        lappend waiting [list [dict get $design pins $inst Y] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "A"} {
        lappend waiting [list [dict get $design pins $inst Y] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# Follows the chain from scan_in[BIT] to its scan output, and gives the number
# of flops, the inversion from end to end and the lane chains passed. An SDFH
# has only QN, so every flop inverts.
proc trace_chain {design bit {lane_chains {}}} {
  set net "scan_in\[$bit\]"
  set flops 0
  set inverted 0
  set passed {}
  while {1} {
    set next [next_elements $design $net]
    if {[llength $next] != 1} {
      fail "chain $bit splits or stops after $flops flops ([llength $next] elements behind $net)"
    }
    lassign [lindex $next 0] kind target on_the_way
    set inverted [expr {$inverted ^ $on_the_way}]
    switch $kind {
      port {
        if {$target ne "scan_out\[$bit\]"} {
          fail "chain $bit ends on $target"
        }
        return [list $flops $inverted $passed]
      }
      flop {
        incr flops
        set inverted [expr {!$inverted}]
        if {![dict exists $design pins $target QN]} {
          fail "chain $bit stops at $target, whose QN is open"
        }
        set net [dict get $design pins $target QN]
      }
      lane {
        lassign $target inst chain
        lassign [dict get $lane_chains $chain] lane_flops lane_inverted
        incr flops $lane_flops
        set inverted [expr {$inverted ^ $lane_inverted}]
        lappend passed "$inst/$chain"
        set net [dict get $design pins $inst "scan_out\[$chain\]"]
      }
    }
    if {$flops > 5000} {
      fail "chain $bit does not end"
    }
  }
}

set chains [read_chains $chain_list]
set design [read_netlist $netlist]

# At the top the lane chains follow the top's own on the scan ports, lane by
# lane, in the order that the interface specification gives.
set expected {}
foreach entry $chains {
  lassign $entry bit clock length
  lappend expected [list $bit $clock $length ""]
}
set lane_traces {}
if {$level eq "spantik_cpr"} {
  set lane_list [read_chains $lane_chain_list]
  set lane_design [read_netlist $lane_netlist]
  foreach entry $lane_list {
    lassign $entry chain
    dict set lane_traces $chain [trace_chain $lane_design $chain]
  }
  set lanes [lsort [lmap {inst cell} [dict get $design cells] {expr {$cell eq "cpr_lane" ? $inst : [continue]}}]]
  if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    fail "the top holds the lanes [join $lanes {, }], not u_lane0 to u_lane3"
  }
  set base [llength $chains]
  foreach lane $lanes {
    regexp {(\d+)$} $lane -> index
    foreach entry $lane_list {
      lassign $entry chain clock length
      lappend expected [list [expr {$base + [llength $lane_list] * $index + $chain}] $clock $length "$lane/$chain"]
    }
  }
}

# EXPECTED CHAINS
# The length comes from the flow's list, the inversion from the netlist.
set rows {}
foreach entry $expected {
  lassign $entry bit clock length lane
  lassign [trace_chain $design $bit $lane_traces] flops inverted passed
  if {[join $passed] ne $lane} {
    fail "scan_in\[$bit\] passes [expr {[llength $passed] ? [join $passed {, }] : "no lane"}], not [expr {$lane eq "" ? "the top alone" : $lane}]"
  }
  lappend rows [list $bit $clock $length $inverted $lane]
  puts [format "chain %2d %-7s listed %3d flops, traced %3d, %s%s" $bit $clock $length $flops \
    [expr {$inverted ? "inverted" : "upright"}] [expr {$lane eq "" ? "" : ", through $lane"}]]
}

file mkdir $folder
set file [open $folder/chains.svh w]
puts $file "localparam int CHAINS = [llength $rows];"
puts $file "localparam int PORTS = [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]] + 1}];"
puts $file "localparam int BIT \[CHAINS\] = '{[join [lmap row $rows {lindex $row 0}] {, }]};"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join [lmap row $rows {lindex $row 2}] {, }]};"
puts $file "localparam bit INVERTED \[CHAINS\] = '{[join [lmap row $rows {lindex $row 3}] {, }]};"
set names [lmap row $rows {
  lassign $row bit clock length inverted lane
  expr {$lane eq "" ? "\"$clock\"" : "\"$clock, [regsub {/} $lane { chain }]\""}
}]
puts $file "localparam string NAME \[CHAINS\] = '{[join $names {, }]};"
close $file

# CELL MODELS
# The kit's models are named for RVT. Each is copied here under the LVT and
# SLVT names of the netlist, without the cells that the project models
# itself. Flop outputs get 10 ps of delay, because in zero-delay simulation a
# flop behind a deeper clock tree can take its neighbour's new value. The
# models' time precision of 10 ps still holds that delay.
set own_models [lsort [glob sim/*.v]]
set own_cells {}
foreach path $own_models {
  set file [open $path]
  lappend own_cells {*}[lmap {- name} [regexp -all -inline -line {^module (\w+)} [read $file]] {set name}]
  close $file
}
set models {}
foreach path [lsort [glob $cell_models/asap7sc7p5t_*_RVT_*.v]] {
  set file [open $path]
  set text [read $file]
  close $file
  set text [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.01 (\1, \2);}]
  foreach vt {L SL} {
    set copy [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt"]
    foreach cell $own_cells {
      if {[regexp "module $cell\\M" $copy]} {
        regsub "module $cell\\M.*?endmodule" $copy "" copy
      }
    }
    set target $folder/[file rootname [file tail $path]]_$vt.v
    set file [open $target w]
    puts -nonewline $file $copy
    close $file
    lappend models $target
  }
}

# Tap cells have no function and no model of their own.
set file [open $folder/physical_cells.v w]
puts $file "module TAPCELL_ASAP7_75t_L;\nendmodule"
close $file

# FILE LIST
set file [open $folder/files.f w]
if {$level eq "spantik_cpr"} {
  puts $file "+define+SCAN_TOP"
}
puts $file "+incdir+$folder"
foreach path [concat $models [list $folder/physical_cells.v] [lmap path $own_models {file normalize $path}]] {
  puts $file $path
}
if {$level eq "spantik_cpr"} {
  puts $file $lane_netlist
}
puts $file $netlist
puts $file [file normalize tb/scan_shift_tb.sv]
close $file
puts "wrote $folder/chains.svh and $folder/files.f"
