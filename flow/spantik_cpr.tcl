source flow/kit.tcl

# The ECO of the top is built on the lane's ECO, and a speed grade's top on
# that grade's lane.
if {$GRADE ne ""} {
  set lane_views build/cpr_lane_$GRADE/views
} elseif {$KIT_UPDATE} {
  set lane_views build/cpr_lane_eco/views
} else {
  set lane_views build/cpr_lane/views
}

# CONSTRAINTS
set FUNC_SDC constraints/spantik_cpr_func.sdc
set SHIFT_SDC constraints/spantik_cpr_shift.sdc
set CLOCK_PORTS {clk axi_clk}

# SYNTHESIS
# The lanes are hardened apart and stay black boxes here.
set BLACKBOXES {cpr_lane}
set SYNTH_MACRO_LIBS [list $kit/lib/NLDM/fakeram7_256x32.lib]

# LAYOUT VIEWS
set MACRO_LEFS [list $kit/lef/fakeram7_256x32.lef $lane_views/cpr_lane.lef]
set SLOW_MACRO_LIBS [list $kit/lib/NLDM/fakeram7_256x32.lib $lane_views/cpr_lane_slow.lib]
set TYPICAL_MACRO_LIBS [list $kit/lib/NLDM/fakeram7_256x32.lib $lane_views/cpr_lane_typical.lib]
set FAST_MACRO_LIBS [list $kit/lib/NLDM/fakeram7_256x32.lib $lane_views/cpr_lane_fast.lib]
set ABSTRACT_BLOCKED_LAYERS {}

# FLOORPLAN
# Lanes in a 2x2 array with the top's column between the lane columns, port
# strips on the west and east edges and a channel between the lane rows.
# Placement and repair add 25.4% to the area of the top's scan netlist, as
# measured on the first full placement, most of it repeaters on long nets.
set CORE_UTILIZATION 0.56
set PLACEMENT_GROWTH 1.254
set PORT_STRIP 6.0
set CHANNEL 10.0
set MACRO_HALO 2.0
set PIN_BLOCKAGE_DEPTH 3.0
set TAP_DISTANCE 25

# ROUTING LAYERS
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# PLACEMENT
set PLACE_DENSITY 0.65

# SCAN
set SCAN_CHAINS {clk {0 1 2 3 4 5 6 7 8 9} axi_clk {10}}
set SCAN_MAX_LENGTH 500
set ASYNC_INPUTS {rst_n axi_rst_n}

# REPAIR
# Setup is repaired to 30 ps of slack, the margin that the specification sets
# for the kit update. The update's trial needed no SLVT, and the flow keeps
# its own limit 3 points under the 28% cap.
set SETUP_MARGIN 30
set SLVT_LIMIT_PCT 25
set HOLD_MARGIN 5
set ROUTED_HOLD_MARGIN 5

# KIT-UPDATE ECO
# As in the lane. Hold at the top is what flat timing reads, so it needs no
# margin beyond the flow's own.
set ECO_SETUP_MARGIN 10
set ECO_HOLD_MARGIN 2

# CLOCK TREE
# As in the lane. axi_clk is then delayed at its root to the mean latency of
# clk with a chain of BUFx2, which adds about 20 ps a stage at the slow corner.
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_L
set CTS_MAX_SLEW 50
set CTS_MAX_SKEW 20
set BALANCED_CLOCKS {axi_clk clk}
set BALANCE_BUFFER BUFx2_ASAP7_75t_L
set BALANCE_STEP 20

# ROUTING AND FILL
set MIN_CLOCK_LAYER M4

# Global routing keeps a quarter of every layer's tracks for pin access and
# detailed rules.
set ROUTING_ADJUSTMENT {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

set FILLER_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

if {$GRADE ne ""} {
  source flow/spantik_cpr_$GRADE.tcl
}
