set design $env(DESIGN)
set results $env(RESULTS)
source flow/$design.tcl

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops, SLVT follows for
# the critical paths, and the macros come last because their views are in ns.
# The cells come from the kit that the level is built on: the installed one,
# or the updated one for a speed grade, whose Liberty leaves the banned cells
# out.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $LIBERTY_DIR/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $SYNTH_MACRO_LIBS {
  read_liberty $macro
}

# CELL CHOICE
# Every flop must have a scan twin, so only DFFHQN (swapped for SDFH after the
# floorplan) is left. DFFHQx4, the falling-edge flops and the flops with set or
# clear have none. Scan cells and latches are never mapped, and the sub-x1
# sizes stay out as in the platform's own list.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASR* SDF* DHL* DLL*
  *xp*_ASAP7_* *x1p*_ASAP7_*
}

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal ones stay,
# so that the sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every constant output gets a tie cell of its own, so that the scan stitching
# can take each scan_out off its tie alone.
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# DESIGN
set boxes {}
foreach module $BLACKBOXES {
  lappend boxes -blackbox $module
}
read_rtl -top $design -unit_per_file {*}$boxes {*}$env(RTL_FILES)
set_thread_count $env(THREADS)

read_sdc -read_dir /opt/signoff $FUNC_SDC

# The ICG cells of the clock gate wrapper stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical *.u_icg]

# SYNTHESIS
# A level's settings may add options of synthesis and figures of the layout
# estimate (SYNTH_OPTIONS, SYNTH_ESTIMATE); the 1.0625 GHz levels set none.
if {[info exists SYNTH_ESTIMATE]} {
  set_layout_estimate -figures $SYNTH_ESTIMATE
}
set options [expr {[info exists SYNTH_OPTIONS] ? $SYNTH_OPTIONS : {}}]
synthesize -stages $results/synth_stages {*}$options
report_results > $results/synth_results.txt
report_estimate -path_count 4 > $results/synth_paths.txt
report_cell_usage -flat > $results/synth_usage.txt
write_netlist $results/synth.v

# CELL COUNT AND SLVT SHARE
set cells 0
set slvt 0
set usage [open $results/synth_usage.txt]
foreach line [split [read $usage] \n] {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(L|SL))$} $line -> count cell vt]} {
    incr cells $count
    if {$vt eq "SL"} {
      incr slvt $count
    }
  }
}
close $usage

set counts [open $results/synth_cells.txt w]
puts $counts "standard_cells $cells"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $counts
puts [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
