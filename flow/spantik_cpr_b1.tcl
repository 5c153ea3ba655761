# REVISION B1
# Revision B's fixed top with the AXI reset mend. It holds the spare lane,
# takes the spare levels' settings, and adds the constraint of the gated
# response valids.
source flow/spantik_cpr_spare.tcl

set lane_views build/cpr_lane_spare/views
set MACRO_LEFS [list $kit/lef/fakeram7_256x32.lef $lane_views/cpr_lane.lef]
set SLOW_MACRO_LIBS [list $kit/lib/NLDM/fakeram7_256x32.lib $lane_views/cpr_lane_slow.lib]
set TYPICAL_MACRO_LIBS [list $kit/lib/NLDM/fakeram7_256x32.lib $lane_views/cpr_lane_typical.lib]
set FAST_MACRO_LIBS [list $kit/lib/NLDM/fakeram7_256x32.lib $lane_views/cpr_lane_fast.lib]

set FUNC_SDC constraints/spantik_cpr_b1_func.sdc
set SHIFT_SDC constraints/spantik_cpr_b1_shift.sdc
