# REVISION B1
# Revision B's constraints with the bound of the gated response valids.
source [file join [file dirname [info script]] spantik_cpr_shift.sdc]
source [file join [file dirname [info script]] axi_reset.sdc]
