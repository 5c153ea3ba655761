# CLOCK
# Only the core period differs from the 1.0625 GHz design's constraints.
set ::clk_period 800
source [file join [file dirname [info script]] spantik_cpr_shift.sdc]
