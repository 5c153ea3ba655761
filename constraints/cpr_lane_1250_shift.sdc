# 1250 MHZ GRADE, SHIFT MODE
# The chains shift at 10 ns as in the 1.0625 GHz design, whose shift
# constraints hold nothing that follows the core clock.
set ::clk_period 800
source [file join [file dirname [info script]] cpr_lane_shift.sdc]
