# 1250 MHZ GRADE, FUNCTIONAL MODE
# The 1.0625 GHz design's functional constraints with an 800 ps core clock.
# The partition's port budgets stay at 500 ps, since the grade keeps every
# budget in absolute terms. Every other constraint is shared through that file.
set ::clk_period 800
source [file join [file dirname [info script]] cpr_lane_func.sdc]
