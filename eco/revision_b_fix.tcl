# Every register of the frozen netlist drives its QN, so the patch reads the
# inverted request, address, data, strobe, acknowledge, reset and drop
# registers. DROPPED is stored in the spare flop of cluster 13, next to the
# core reset and the strobe and data registers, in its own polarity, and an
# inverter gives the flag from its QN.
#
# FIX_GATES: spare cell, the new net on its output (none for the flop), and
# its inputs. An input names a new net of this list, an existing cell's pin
# (the net on that pin before the fix), or the cluster's tie net.
# FIX_CUTS: an existing cell's input, cut from its net and joined to a new
# net of this list.

# CORE START
# start = request & ~acknowledge & ~core_reset, as the register file sees it.
set FIX_GATES {
  spare_c13_inv1  revb_reset        {A {u_reset_control.core_reset$_DFF_P_/QN}}
  spare_c09_nor0  revb_request_live {A {u_axi_slave.request$_DFFE_PP_/QN} B revb_reset}
  spare_c09_nand0 revb_start_n      {A revb_request_live B {u_registers.acknowledge$_DFF_P_/QN}}
  spare_c50_inv1  revb_write        {A {u_axi_slave.request_write$_DFFE_PP_/QN}}
  spare_c51_nor1  revb_read_start   {A revb_start_n B revb_write}
  spare_c51_nor0  revb_write_start  {A {u_axi_slave.request_write$_DFFE_PP_/QN} B revb_start_n}
}

# WORD 0 OR 2
# Address bits 12 to 4 and 2 all low; bit 3 then picks STATUS over ID.
lappend FIX_GATES {*}{
  spare_c52_nand0 revb_pair_12_11   {A {u_axi_slave.request_address\[12\]$_DFFE_PP_/QN} B {u_axi_slave.request_address\[11\]$_DFFE_PP_/QN}}
  spare_c52_nand1 revb_pair_10_9    {A {u_axi_slave.request_address\[10\]$_DFFE_PP_/QN} B {u_axi_slave.request_address\[9\]$_DFFE_PP_/QN}}
  spare_c17_nand0 revb_pair_8_7     {A {u_axi_slave.request_address\[8\]$_DFFE_PP_/QN} B {u_axi_slave.request_address\[7\]$_DFFE_PP_/QN}}
  spare_c17_nand1 revb_pair_6_5     {A {u_axi_slave.request_address\[6\]$_DFFE_PP_/QN} B {u_axi_slave.request_address\[5\]$_DFFE_PP_/QN}}
  spare_c50_nand0 revb_pair_4_2     {A {u_axi_slave.request_address\[4\]$_DFFE_PP_/QN} B {u_axi_slave.request_address\[2\]$_DFFE_PP_/QN}}
  spare_c52_nor0  revb_upper_zero   {A revb_pair_12_11 B revb_pair_10_9}
  spare_c17_nor0  revb_middle_zero  {A revb_pair_8_7 B revb_pair_6_5}
  spare_c50_nand1 revb_high_set     {A revb_upper_zero B revb_middle_zero}
  spare_c50_nor0  revb_word_0_or_2  {A revb_high_set B revb_pair_4_2}
  spare_c50_inv0  revb_word_0_or_2_n {A revb_word_0_or_2}
  spare_c51_nand0 revb_word_0_n     {A revb_word_0_or_2 B {u_axi_slave.request_address\[3\]$_DFFE_PP_/QN}}
}

# READ DATA BITS 0 AND 1
# An access to ID clears bit 0 and a read of ID sets bit 1. A read of STATUS
# sets bit 1 to DROPPED.
lappend FIX_GATES {*}{
  spare_c14_ao22  revb_read_data_0_next {A1 {u_registers.register_read_data\[0\]$_DFFE_PP_/D} A2 revb_start_n
                                         B1 {u_registers.register_read_data\[0\]$_DFFE_PP_/D} B2 revb_word_0_n}
  spare_c50_ao22  revb_read_value_1 {A1 revb_word_0_or_2 A2 {u_axi_slave.request_address\[3\]$_DFFE_PP_/QN}
                                     B1 revb_word_0_or_2 B2 revb_dropped}
  spare_c51_ao22  revb_read_data_1_next {A1 {u_registers.register_read_data\[1\]$_DFFE_PP_/D} A2 spare_c51_high
                                         B1 revb_read_start B2 revb_read_value_1}
}

# DROPPED
# Cleared by a write to STATUS with strobe 0 and data bit 1, set by a drop,
# which wins, and cleared by the core reset.
lappend FIX_GATES {*}{
  spare_c13_inv0  revb_dropped      {A {spare_c13_dff/QN}}
  spare_c13_nor0  revb_status_strobe {A {u_axi_slave.request_address\[3\]$_DFFE_PP_/QN} B {u_axi_slave.request_strobe\[0\]$_DFFE_PP_/QN}}
  spare_c13_nor1  revb_clear_data   {A {u_axi_slave.request_data\[1\]$_DFFE_PP_/QN} B revb_word_0_or_2_n}
  spare_c13_ao22  revb_clear_write  {A1 revb_write_start A2 revb_status_strobe}
  spare_c13_nand0 revb_clear_n      {A revb_clear_write B revb_clear_data}
  spare_c13_nand1 revb_kept_n       {A revb_dropped B revb_clear_n}
  spare_c13_aoi22 revb_dropped_next {A1 {dropped$_SDFF_PP0_/QN} A2 revb_kept_n B1 revb_reset B2 spare_c13_high}
  spare_c13_dff   {}                {D revb_dropped_next}
}

set FIX_CUTS {
  {u_registers.register_read_data\[0\]$_DFFE_PP_} D revb_read_data_0_next
  {u_registers.register_read_data\[1\]$_DFFE_PP_} D revb_read_data_1_next
}
