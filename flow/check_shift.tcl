set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/3_chains.odb
source flow/setup.tcl
source flow/checks.tcl
read_sdc $SHIFT_SDC

# The stitched chains are timed in shift mode too, with scan_en free.
check_constraints $results/3_chains.shift.check_setup.rpt
