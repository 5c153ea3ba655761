# CONSTRAINTS
set FUNC_SDC constraints/cpr_lane_1250_func.sdc
set SHIFT_SDC constraints/cpr_lane_1250_shift.sdc

# FLOORPLAN
# The outline is an input: the die, rows, tracks, every pin with its layer and
# place, and the memory's place and orientation are read from the 1.0625 GHz
# lane's floorplan, which the flow sizes from its own netlist. The grade's
# cells take what they need inside it, up to 60% routed utilization, a bound
# kept for routability.
set FROZEN_FLOORPLAN build/cpr_lane/2_floorplan.def
set MAX_UTILIZATION 0.60

# REPAIR
# The grade is built on the updated kit and needs no ECO margin. 10 ps covers
# the few ps by which the flow's timing reads better than sign-off's.
set SETUP_MARGIN 10

# SYNTHESIS
# Synthesis at 800 ps with its own choice of threshold took SLVT for 29.6% of
# the lane's cells, over the 28% cap before any repair. A leakage price of
# 0.2 on the leakiest twin of each cell (the estimate's default is 0.04)
# brought that to 10.2% for 0.3% more area. A late derate of 5% between
# registers, over the constraints' own, keeps room for what layout loses to
# the clock tree's variation and the wires.
set SYNTH_ESTIMATE {leak_price 0.2 derate 0.05}

# CLOCK TREE
# SLVT buffers. With the LVT tree the top's registers sat about 270 ps
# behind the root, and the 5% OCV on either side of the uncommon part of the
# tree took about 25 ps from every path between them and brought hold
# buffers onto setup-critical ends. SLVT cuts the top's insertion by about
# 35 ps and the lane's by 20 ps.
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_SL
