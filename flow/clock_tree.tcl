set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/3_place.odb
source flow/setup.tcl
source flow/checks.tcl
read_sdc $FUNC_SDC

set block [ord::get_db_block]

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks are routed, in place of
# the platform's value for all layers, which is nearly three times as
# resistive. The skew bound keeps the builder from spending skew on timing.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_slew $CTS_MAX_SLEW -max_skew $CTS_MAX_SKEW
estimate_parasitics -placement

# A clock of a few registers can be left on its port net, which sign-off
# rejects, so such a clock gets one buffer after its port.
foreach port $CLOCK_PORTS {
  set net [[$block findBTerm $port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell $CTS_ROOT_BUFFER -buffer_name ${port}_root -net_name ${port}_root
    puts "clock tree: $port had no buffer, one added"
  }
}

# BALANCED CLOCKS
# axi_clk is timed against clk on one edge, so its tree must end at the mean
# latency of the clk tree. Delay buffers go in at its root, one at a time,
# until the two means at the slow corner are within half the delay that the
# last buffer added.
set ::clock_tree_built 1
foreach {clock reference} $BALANCED_CLOCKS {
  set root [[$block findBTerm $clock] getNet]
  set added 0
  set step $BALANCE_STEP
  set gap [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $clock slow]}]
  while {$gap > $step / 2.0} {
    if {$added >= 40} {
      error [format "%s stays %.1f ps ahead of %s" $clock $gap $reference]
    }
    insert_buffer -net [$root getName] -buffer_cell $BALANCE_BUFFER \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    estimate_parasitics -placement
    incr added
    set previous $gap
    set gap [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $clock slow]}]
    set step [expr {$previous - $gap}]
  }
  puts [format "clock tree: %d buffers at the root of %s, %.1f ps from %s at the slow corner" \
    $added $clock $gap $reference]
}

# MACRO CLOCK PINS
# The memories and, at the top, the lanes hang on the register tree. Their
# arrival, with a lane's own latency from its view, is listed against the
# registers of their clock.
report_clock_latency -include_internal_latency -digits 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      report_arrival -scene slow [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# PORT BUDGETS AFTER THE TREE
# The constraints are read again, now that the tree is built, so that port
# delays count from the mean arrival at the registers.
read_sdc $FUNC_SDC
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner to the kit-update margin and hold at both corners,
# in one call, so that hold buffers are weighed against setup as they go in.
repair_design
repair_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN

# LEGALIZATION
detailed_placement
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
report_cell_share
report_clock_tree_figures
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/4_cts.paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $results/4_cts.paths.rpt

write_db $results/4_1_cts.odb
write_def $results/4_1_cts.def
write_verilog $results/4_1_cts.v
