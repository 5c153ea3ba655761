# SPARE CELLS
# Revision B's spare levels read this file last, through the hook of the
# level's settings. A cluster holds 15 LVT cells of 1.66 um2, with its own
# tie cells. The lane takes 16 on a 4 x 4 grid over the core less the
# register file and its halo, which puts every cell within about 12 um of a
# cluster and adds 0.6 points of routed utilization.
set SPARE_CELLS {
  inv0 INVx2 inv1 INVx2 buf0 BUFx2 buf1 BUFx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 xor XOR2x1 dff SDFHx1 tiehi TIEHIx1 tielo TIELOx1
}
set SPARE_VT L
set SPARE_COLUMNS 4
set SPARE_ROWS 4
set SPARE_REACH 12.0
set SPARE_REACH_STEPS 40
