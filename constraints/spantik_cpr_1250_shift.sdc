# 1250 MHZ GRADE, SHIFT MODE
# The chains shift at 10 ns as in the 1.0625 GHz design. The core period
# bounds only the reset inputs. Every other constraint is shared through that
# file.
set ::clk_period 800
source [file join [file dirname [info script]] spantik_cpr_shift.sdc]
