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

# CLOCK TREE
# SLVT buffers. With the LVT tree the top's registers sat about 270 ps
# behind the root, and the 5% OCV on either side of the uncommon part of the
# tree took about 25 ps from every path between them and brought hold
# buffers onto setup-critical ends. SLVT cuts the top's insertion by about
# 35 ps and the lane's by 20 ps.
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_SL
