set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/5_2_route.odb

# FILLER CELLS
# Every gap in the rows is filled with plain fillers after routing. They
# hold only the rails, so the routed wires stay clean.
filler_placement $FILLER_CELLS
global_connect
check_placement -verbose

write_db $results/5_3_fill.odb
write_def $results/5_3_fill.def
