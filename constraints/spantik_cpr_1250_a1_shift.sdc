# GRADE WITH THE AXI RESET MEND
# The grade's constraints with the bound of the gated response valids.
source [file join [file dirname [info script]] spantik_cpr_1250_shift.sdc]
source [file join [file dirname [info script]] axi_reset.sdc]
