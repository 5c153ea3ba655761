set level [lindex $argv 0]
set netlist [lindex $argv 1]
set rtl [lrange $argv 2 end]
# An ECO, trial, grade, spare, fixed or mended level takes its level's
# settings, the updated kit when KIT says so, and a grade's or revision's
# settings when GRADE says so.
regsub {_(eco|trial|spare|fix|b1|[0-9]+|[0-9]+_a1)$} $level {} design
source flow/$design.tcl

# FOLDER
# eqcheck refuses a path through a link and inputs beside its job file, so it
# runs in the real build folder with its inputs one level down, in
# build/LEVEL/equiv unless EQUIV_DIR names another.
if {[info exists env(EQUIV_DIR)]} {
  set folder [file normalize $env(EQUIV_DIR)]
} else {
  set folder [file normalize build/$level]/equiv
}
file delete -force $folder
file mkdir $folder/in

set liberty {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty [file normalize [glob $LIBERTY_DIR/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
lappend liberty {*}$SYNTH_MACRO_LIBS

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so they are compared on neither side.
set options {}
foreach lib $liberty {
  lappend options --lib $lib
}
foreach module $BLACKBOXES {
  lappend options --blackbox $module
}
exec gatesyn ref --top $design {*}$options --remove-port scan_out --findings $folder/in/findings.txt \
  -o $folder/in/ref.v {*}$rtl >@ stdout 2>@ stderr
file copy $netlist $folder/in/net.v
# The hints come from the synthesis that made the netlist: a grade's own, or
# the frozen level's for an ECO, trial or spare level, which has none of its
# own. The fixed top is the frozen netlist rewired by hand, which neither
# synthesis describes, and revision B's hints stop the proof with no answer
# (INCONCLUSIVE), so it is proved without hints. So are the two tops that
# take the AXI reset mend by ECO.
set hints [expr {![regexp {_(fix|b1|a1)$} $level]}]
if {$hints} {
  set stages build/$level/synth_stages
  if {![file isdirectory $stages]} {
    set stages build/$design/synth_stages
  }
  file copy $stages $folder/in/stages
}

# JOB
# scan_en is held low, as in functional mode. With two clocks the control
# rule is off, so glitches and crossings are left to the sign-off.
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap lib $liberty {format '%s' $lib}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $CLOCK_PORTS {format '%s' $clock}] {, }]\]"
if {[llength $CLOCK_PORTS] > 1} {
  puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0}"
if {$hints} {
  puts $job "hints: \['in/stages'\]"
}
puts $job "threads: $env(THREADS)"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# CHECK
# Only exit 0 is a pass. A fault can also end as 2, no answer.
cd $folder
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  puts stderr "equivalence of $level failed: $message"
  exit 1
}
