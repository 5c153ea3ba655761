set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/$env(FROM).odb
source flow/setup.tcl
source flow/checks.tcl

# SHIFT MODE
# scan_en is free in this mode and reaches the scan flops' SE pins, which
# functional mode holds constant. Hold is repaired on those paths at both
# corners in a session of this mode alone, because a second mode would drop
# the first one's constraints.
set ::clock_tree_built 1
read_sdc $SHIFT_SDC
estimate_parasitics -placement
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end

write_db $results/$env(TO).odb
write_def $results/$env(TO).def
write_verilog $results/$env(TO).v
