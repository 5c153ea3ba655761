source flow/kit.tcl

# CONSTRAINTS
set FUNC_SDC constraints/cpr_lane_func.sdc
set SHIFT_SDC constraints/cpr_lane_shift.sdc
set CLOCK_PORTS {clk}

# SYNTHESIS
set BLACKBOXES {}
set SYNTH_MACRO_LIBS [list $kit/lib/NLDM/fakeregfile_64x64.lib]

# LAYOUT VIEWS
# The register file has a typical view alone, which serves both corners.
set MACRO_LEFS [list $kit/lef/fakeregfile_64x64.lef]
set SLOW_MACRO_LIBS $SYNTH_MACRO_LIBS
set TYPICAL_MACRO_LIBS $SYNTH_MACRO_LIBS
set FAST_MACRO_LIBS $SYNTH_MACRO_LIBS
set ABSTRACT_BLOCKED_LAYERS {M1 M2 M3 M4 M5 M6}

# FLOORPLAN
# The outline is fixed from the routed area of the first full pass: placement,
# the clock tree, hold repair and routing add 10.0% to the area of the scan
# netlist (2,075 to 2,282 um2), and the core is sized for the routed cells.
# The width over height of the lane puts four lanes (4,530 um2 each), the
# column (about 9,200 um2), the 6 um strips and the 10 um channel in a die of
# 1.5:1.
set CORE_UTILIZATION 0.56
set PLACEMENT_GROWTH 1.100
set LANE_ASPECT 1.03
set MEMORY_HALO 2.0
set PIN_BLOCKAGE_DEPTH 3.0
set TAP_DISTANCE 25

# ROUTING LAYERS
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# PLACEMENT
set PLACE_DENSITY 0.65

# SCAN
set SCAN_CHAINS {clk {0 1 2 3}}
set SCAN_MAX_LENGTH 500
set ASYNC_INPUTS {}

# REPAIR
# Setup is repaired to 30 ps of slack, the margin that the specification sets
# for the kit update. The update's trial needed no SLVT, and the flow keeps
# its own limit 3 points under the 28% cap.
set SETUP_MARGIN 30
set SLVT_LIMIT_PCT 25

# Hold is repaired to 10 ps inside the partition, because flat timing across
# both levels reads hold in a block a few ps worse than the block alone.
set HOLD_MARGIN 10
set ROUTED_HOLD_MARGIN 5

# KIT-UPDATE ECO
# The ECO repairs only what the updated kit breaks. Its setup margin covers
# the 6 to 7 ps by which the flow's timing reads worse than sign-off's, and
# the hold margin covers flat timing, which reads hold in a block a few ps
# worse than the block alone.
set ECO_SETUP_MARGIN 10
set ECO_HOLD_MARGIN 5

# CLOCK TREE
# LVT buffers, the flow's first flavour. The slew aim leaves room under the
# 60 ps that sign-off allows at the typical corner, and the skew bound is
# under the 30 ps that port registers may stand from the mean.
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_L
set CTS_MAX_SLEW 50
set CTS_MAX_SKEW 20
set BALANCED_CLOCKS {}

# ROUTING AND FILL
set MIN_CLOCK_LAYER M4

# Global routing keeps a quarter of every layer's tracks for pin access and
# detailed rules.
set ROUTING_ADJUSTMENT {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

set FILLER_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

if {$GRADE ne ""} {
  source flow/cpr_lane_$GRADE.tcl
}
