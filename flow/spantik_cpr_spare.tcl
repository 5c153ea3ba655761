# SPARE CELLS
# Revision B's spare levels and the fixed top read this file last, through
# the hook of the level's settings, so the top reads the spare lane's views.
# The clusters are those of the lane. The top places them on a grid of at
# most 17 um over the column and of 21 um along each 6 um port strip, so
# about 12 um reach, none in the channel. Four more stand around the centre
# of the register file, where revision B's patch takes its gates, and every
# cluster within 15 um of that centre takes an ungated clock leaf.
set SPARE_CELLS {
  inv0 INVx2 inv1 INVx2 buf0 BUFx2 buf1 BUFx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 xor XOR2x1 dff SDFHx1 tiehi TIEHIx1 tielo TIELOx1
}
set SPARE_VT L
set SPARE_PITCH 17.0
set SPARE_STRIP_PITCH 21.0
set SPARE_REACH 12.0
set SPARE_REACH_STEPS 40
set SPARE_REGISTER_FILE u_registers
set SPARE_NEAR_REGISTERS 6
set SPARE_NEAR_DISTANCE 15.0
set SPARE_REGISTER_OFFSETS {-4.0 -4.0 4.0 -4.0 -4.0 4.0 4.0 4.0}
