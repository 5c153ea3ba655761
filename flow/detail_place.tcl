set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/3_chains.odb
source flow/setup.tcl
source flow/checks.tcl
read_sdc $FUNC_SDC
estimate_parasitics -placement

# ELECTRICAL REPAIR
# scan_en is held by case analysis in this mode, and its net still needs a
# buffer tree.
repair_design -case_ports

# PORT BUFFERS
# Every input but the clocks meets a buffer of its own, unless it already
# meets buffers alone, so that the port sees one known load. The port's net is
# then held, so that later repair cannot hang logic on it again.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set port [$bterm getName]
  if {[lsearch -exact $CLOCK_PORTS $port] >= 0} {
    continue
  }
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    # A bracket in an instance name reads as a bus bit in the parasitics.
    set name [string map {[ _ ] _} $port]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name ${name}_port_buffer -net_name ${name}_port
  }
  set_dont_touch [get_nets -of_objects [get_ports $port]]
}

# An output that is driven by anything but a buffer, or whose net also feeds
# cells inside, gets a buffer that drives the port alone. The driver and the
# inner loads move to a net of their own.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set driver [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUF* [$driver getName]]} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set inner [odb::dbNet_create $block ${name}_inner]
  foreach iterm $iterms {
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
}

# SETUP REPAIR
# Sizing and buffering first. Only a miss left after that may move cells to
# SLVT, within the share that is checked below.
repair_timing -setup -setup_margin $SETUP_MARGIN
if {[sta::worst_slack -max] < $SETUP_MARGIN} {
  set_opt_config -keep_sizing_vt 0
  repair_timing -setup -setup_margin $SETUP_MARGIN
}

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_cell_share
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/3_place.paths.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
