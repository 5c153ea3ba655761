# 1250 MHZ GRADE, FUNCTIONAL MODE
# The 1.0625 GHz design's functional constraints with an 800 ps core clock,
# axi_clk at twice that and the resets bounded to one core cycle. The port
# budgets stay as they are in absolute terms. Every other constraint is
# shared through that file.
set ::clk_period 800
source [file join [file dirname [info script]] spantik_cpr_func.sdc]
