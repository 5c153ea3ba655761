# Each response valid reaches its port through a new AND gate that takes the
# valid and the buffered axi_rst_n. The gates start on their port buffers
# and the placer takes them to the nearest free sites.
#
# ECO_CELLS: new cell, master, the cell whose place it starts from, the new
# net on its output, and its inputs. An input names an existing cell's pin
# (the net on that pin before the ECO).
# ECO_CUTS: an existing cell's input, cut from its net and joined to a new
# net of this list.

# VALIDS GATED BY THE RESET PIN
set ECO_CELLS {
  a1_rvalid_gate AND2x2_ASAP7_75t_L s_axi_rvalid_port_buffer a1_rvalid_port
    {A s_axi_rvalid_port_buffer/A B {u_reset_control.u_axi_sync.first_stage$_DFF_P_/D}}
  a1_bvalid_gate AND2x2_ASAP7_75t_L s_axi_bvalid_port_buffer a1_bvalid_port
    {A s_axi_bvalid_port_buffer/A B {u_reset_control.u_axi_sync.first_stage$_DFF_P_/D}}
}

set ECO_CUTS {
  s_axi_rvalid_port_buffer A a1_rvalid_port
  s_axi_bvalid_port_buffer A a1_bvalid_port
}
