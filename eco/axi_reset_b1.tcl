# Each response valid reaches its port through an AND-OR spare whose first
# pair takes the valid and the buffered axi_rst_n, with the second pair left
# on the cluster's low tie. Clusters 9 and 10 stand by the AXI ports on the
# south edge, and neither gate was taken by revision B.
#
# FIX_GATES and FIX_CUTS are read as in eco/revision_b_fix.tcl.

# VALIDS GATED BY THE RESET PIN
set FIX_GATES {
  spare_c09_ao22 b1_rvalid_port {A1 s_axi_rvalid_port_buffer/A A2 {u_reset_control.u_axi_sync.first_stage$_DFF_P_/D}}
  spare_c10_ao22 b1_bvalid_port {A1 s_axi_bvalid_port_buffer/A A2 {u_reset_control.u_axi_sync.first_stage$_DFF_P_/D}}
}

set FIX_CUTS {
  s_axi_rvalid_port_buffer A b1_rvalid_port
  s_axi_bvalid_port_buffer A b1_bvalid_port
}
