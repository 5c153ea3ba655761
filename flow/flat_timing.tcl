set kit $env(FLOW_HOME)/platforms/asap7
set corner $env(CORNER)
set mode $env(MODE)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# INPUTS
# Each can be pointed elsewhere from the environment, so that the check can be
# tried on a damaged copy without touching the flow's results.
set top_netlist [expr {[info exists env(TOP_NETLIST)] ? $env(TOP_NETLIST) : "build/spantik_cpr/6_final.v"}]
set lane_netlist [expr {[info exists env(LANE_NETLIST)] ? $env(LANE_NETLIST) : "build/cpr_lane/6_final.v"}]
set top_spef [expr {[info exists env(TOP_SPEF)] ? $env(TOP_SPEF) : "build/spantik_cpr/6_final_$corner.spef"}]
set lane_spef [expr {[info exists env(LANE_SPEF)] ? $env(LANE_SPEF) : "build/cpr_lane/6_final_$corner.spef"}]
set top_sdc [expr {[info exists env(TOP_SDC)] ? $env(TOP_SDC) : "build/spantik_cpr/6_final_$mode.sdc"}]
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $top_sdc] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# LIBERTY
# One corner a session. The memories have a typical view only, which stands
# in at both corners.
set pvt [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_*.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

# NETLISTS
# The lane's own netlist stands in for each block, so the lane's abstract is
# not read. The hierarchy is kept, so that each copy takes its SPEF by path and
# its ports stay pins to time through.
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_64x64.lef
read_lef $kit/lef/fakeram7_256x32.lef
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier spantik_cpr
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    error "$lane is not in $top_netlist"
  }
}

# PARASITICS
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# CONSTRAINTS
# The top's constraints as the flow wrote them, so that the port budgets keep
# the reference register of the top's own timing. Their driving cells name the
# slow library, which a fast session does not load, so a copy without the
# library name is read and the driver comes from the corner's own library.
set file [open $top_sdc]
set constraints [regsub -all {set_driving_cell -library \S+ } [read $file] {set_driving_cell }]
close $file
set session_sdc $env(RESULTS)/flat_${mode}_$corner.sdc
set file [open $session_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $session_sdc

# The lanes' register files carry the derate that the lane's constraints give
# them. The top's constraints cannot name them, since the lane is a block there.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# WHOLE DESIGN
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "flat %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $mode $corner \
  $setup_wns [sta::total_negative_slack -max] $hold_wns [sta::total_negative_slack -min]]

# WORST ENDPOINT OF EACH LEVEL
# The worst path to every endpoint, sorted by where it ends: the top's own
# registers and ports, or the registers inside one lane.
proc level_of {pin} {
  if {[regexp {^(u_lane\d)/} [get_full_name $pin] -> lane]} {
    return $lane
  }
  return top
}

set endpoint_worst {}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set level [level_of [$path endpoint]]
    set slack [get_property $path slack]
    set key [list $level $delay]
    if {![dict exists $endpoint_worst $key] || $slack < [dict get $endpoint_worst $key]} {
      dict set endpoint_worst $key $slack
    }
  }
}

# OWN FIGURES
# Each level's final timing in its own session, as the flow logged it.
proc own_figures {level} {
  global mode corner
  set log build/$level/6_final_$mode.log
  if {![file readable $log]} {
    return {}
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {[regexp -line "^$mode $corner: setup WNS (\\S+) TNS \\S+, hold WNS (\\S+) TNS" $text -> setup hold]} {
    return [list $setup $hold]
  }
  return {}
}

puts [format "%-8s %12s %12s %12s %12s" level "flat setup" "own setup" "flat hold" "own hold"]
foreach level [concat top $lanes] {
  set own [own_figures [expr {$level eq "top" ? "spantik_cpr" : "cpr_lane"}]]
  if {$own eq ""} {
    set own {"not found" "not found"}
  }
  set flat_setup [expr {[dict exists $endpoint_worst [list $level max]] ? [format %.1f [dict get $endpoint_worst [list $level max]]] : "none"}]
  set flat_hold [expr {[dict exists $endpoint_worst [list $level min]] ? [format %.1f [dict get $endpoint_worst [list $level min]]] : "none"}]
  puts [format "%-8s %12s %12s %12s %12s" $level $flat_setup [lindex $own 0] $flat_hold [lindex $own 1]]
}

# PATHS ACROSS A LANE BOUNDARY
# Into a lane through its inputs, from the top or from the lane before on the
# quadrant link, and out of a lane through its outputs. The clock pin is left
# out, since every lane register is reached through it. Paths between
# registers and paths that run straight from or to a top port (the lanes'
# scan chains) are reported apart.
set boundary_inputs [get_pins -of_objects [get_cells $lanes] -filter "direction == input && name != clk"]
set boundary_outputs [get_pins -of_objects [get_cells $lanes] -filter "direction == output"]
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
set crossings [list \
  "into lane" [list -from $launch -through $boundary_inputs] \
  "out of lane" [list -through $boundary_outputs -to $capture] \
  "port to lane" [list -from [all_inputs] -through $boundary_inputs] \
  "lane to port" [list -through $boundary_outputs -to [all_outputs]]]

set report $env(RESULTS)/flat_${mode}_$corner.rpt
file delete $report
foreach {crossing options} $crossings {
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 3 -sort_by_slack]
    if {![llength $paths]} {
      error "no timed path runs $crossing ($check)"
    }
    foreach path [lrange $paths 0 2] {
      puts [format "crossing %-12s %-5s %8.1f  %s -> %s" $crossing $check [get_property $path slack] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    report_checks -path_delay $delay {*}$options -group_path_count 3 -fields {slew cap fanout} \
      -digits 1 >> $report
  }
}

# VERDICT
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL flat timing $mode $corner"
  exit 1
}
puts "PASS flat timing $mode $corner"
