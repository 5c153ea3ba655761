set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/6_final.odb
source flow/setup.tcl
source flow/checks.tcl

# One mode a session, since a second mode would drop the first one's
# constraints.
set mode $env(MODE)
set ::clock_tree_built 1
read_sdc [dict get [list func $FUNC_SDC shift $SHIFT_SDC] $mode]
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final_$corner.spef
}

# REPORTS
set report $results/6_final_$mode.timing.rpt
file delete $report
foreach corner {slow fast} {
  puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $mode $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  report_checks -path_delay max -scene $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scene $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
}
report_clock_tree_figures
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_sdc $results/6_final_$mode.sdc
