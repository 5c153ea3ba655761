# GRADE WITH THE AXI RESET MEND
# The 1250 MHz grade's top with the gated response valids. It holds the
# grade's lane and takes the grade's settings.
source flow/spantik_cpr_1250.tcl

set lane_views build/cpr_lane_1250/views
set MACRO_LEFS [list $kit/lef/fakeram7_256x32.lef $lane_views/cpr_lane.lef]
set SLOW_MACRO_LIBS [list $kit/lib/NLDM/fakeram7_256x32.lib $lane_views/cpr_lane_slow.lib]
set TYPICAL_MACRO_LIBS [list $kit/lib/NLDM/fakeram7_256x32.lib $lane_views/cpr_lane_typical.lib]
set FAST_MACRO_LIBS [list $kit/lib/NLDM/fakeram7_256x32.lib $lane_views/cpr_lane_fast.lib]

set FUNC_SDC constraints/spantik_cpr_1250_a1_func.sdc
set SHIFT_SDC constraints/spantik_cpr_1250_a1_shift.sdc
