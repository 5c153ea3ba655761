set results $env(RESULTS)
source flow/$env(DESIGN).tcl

# The stage whose database is written out, the placed one unless FROM names
# another, and the netlist's path, beside that database unless NETLIST names
# another.
set stage [expr {[info exists env(FROM)] ? $env(FROM) : "3_place"}]
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "$results/$stage.equiv.v"}]
read_db $results/$stage.odb

# The equivalence check holds scan_en low, where the RTL ties scan_out low
# and the stitched chains drive it, so that port is left out of the copy.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    # The flow holds every port net against repair, which also stops the
    # port from being taken off, so the hold is released in this copy.
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $netlist
