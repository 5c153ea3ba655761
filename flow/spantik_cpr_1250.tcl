# CONSTRAINTS
set FUNC_SDC constraints/spantik_cpr_1250_func.sdc
set SHIFT_SDC constraints/spantik_cpr_1250_shift.sdc

# FLOORPLAN
# The die, rows, tracks, pins, the lanes' and the tables' places and
# orientations come from the 1.0625 GHz top's floorplan. The top's cells take
# what they need in its column and strips, up to 60% routed utilization.
set FROZEN_FLOORPLAN build/spantik_cpr/2_floorplan.def
set MAX_UTILIZATION 0.60

# REPAIR
set SETUP_MARGIN 10

# SYNTHESIS
# As in the lane. Without them the top met 800 ps by 3.5 ps at the flow's
# final timing, on a ripple-carry tap accumulator with two hold buffers on
# its D pin.
set SYNTH_ESTIMATE {leak_price 0.2 derate 0.05}
