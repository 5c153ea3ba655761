set kit $::env(FLOW_HOME)/platforms/asap7

# KIT UPDATE
# ECO sessions take the updated kit, which scripts/kit_update.py builds from
# the installed one: wire capacitance raised in the layer RC and in the
# extraction rules, and Liberty without the banned cells.
set KIT_UPDATE [expr {[info exists ::env(KIT)] && $::env(KIT) eq "update"}]
if {$KIT_UPDATE} {
  set LIBERTY_DIR build/kit_update/lib
  set RC_SCRIPT build/kit_update/setRC.tcl
  set RCX_RULES build/kit_update/rcx_patterns.rules
  set banned_file [open build/kit_update/banned.txt]
  set BANNED_CELLS [split [string trim [read $banned_file]] \n]
  close $banned_file
} else {
  set LIBERTY_DIR $kit/lib/NLDM
  set RC_SCRIPT $kit/setRC.tcl
  set RCX_RULES $kit/rcx_patterns.rules
  set BANNED_CELLS {}
}

# SPEED GRADE
# A speed grade builds a level with its own settings, flow/LEVEL_GRADE.tcl,
# which the level's settings read last, so that they change only what the
# grade needs. GRADE names it (1250 for the 1250 MHz grade).
set GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
