Two positions per partition
===========================

The first global placement at P = 1 (05_first_placement) counted 53,109
cells in all, far from the planned 95,000. We built the same flow at P = 2
and compared the placed totals of four partitions and the top.

===== ================ ============= ============= ============
P     level            synthesis     global place  4 lanes + top
===== ================ ============= ============= ============
1     cpr_lane         7,289         7,546         53,109
1     spantik_cpr      16,470        22,925
2     cpr_lane         13,818        14,458        80,088
2     spantik_cpr      17,592        22,256
===== ================ ============= ============= ============

P = 2 comes nearest 95,000 (15,000 short against 42,000), so the package
now sets ``LANE_POSITIONS`` to 2. Throughput rises to 8 symbols per
polarization per cycle, and the partition uses the whole 64-bit word of its
register file.

What changed with it:

- Scan chains: a lane has 1,563 flops and takes 4 chains of 390 to 391, the
  top has 4,278 clk flops in 10 chains of 426 to 428 and 156 axi_clk flops in
  one chain, so the block has 27 scan ports.
- Outline: the lane's area doubled while the top's column grew by 6%, so the
  lane aspect that gives a 1.5:1 die went from 0.86 to 1.02. Lanes are
  66.10 x 65.34 um, the column 65.23 um and the die 209.41 x 140.67 um
  (1.49:1).
- Functional-mode scan budgets: the first SDC kept the 2,000 ps shift budgets
  on the scan ports in functional mode with an 11-cycle multicycle path. We
  replaced that with the data ports' budgets, which need no exception.

Slack after detailed placement with repair, ideal clocks, slow corner::

  build/cpr_lane/3_place.log     cells 14511, SLVT 2142 (14.8%), utilization 56.0%   worst slack max 85.0
  build/spantik_cpr/3_place.log  cells 22545, SLVT 1636 (7.3%),  utilization 75.6%   worst slack max 89.3

Not run here: clock trees, routing and every sign-off check but the
constraints check of the flow stages.
