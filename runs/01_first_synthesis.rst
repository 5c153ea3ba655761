First synthesis
===============

Both levels were synthesized at full size (P = 1) from the RTL of the first
landing, at the slow corner with LVT and SLVT and the functional constraints.
Every flop maps to DFFHQN, the register names of the RTL stay, and the 14
lane clock gates and the top's gates are kept as instantiated.

=========== ============== ========= =============== ========== ===============
level       standard cells registers cell area (um²) SLVT share slack (estimate)
=========== ============== ========= =============== ========== ===============
cpr_lane    7,289          911       1,028.4         14.2%      +3 ps
spantik_cpr 16,470         4,004     2,463.4         13.2%      0 ps
=========== ============== ========= =============== ========== ===============

The slack is synthesis' own estimate of the layout. Its plain report, with
wires by fan-out alone and no repair, reads -87.7 ps at the top, which the
layout runs do not confirm (see 05_first_placement). The flow's cell counts::

  build/cpr_lane/synth_cells.txt     standard_cells 7289   slvt_cells 1036   slvt_share_pct 14.2
  build/spantik_cpr/synth_cells.txt  standard_cells 16470  slvt_cells 2167   slvt_share_pct 13.2

Findings
--------

- A lane is about 7,300 cells against the estimate of 20,000, and the top about
  16,500 against 15,000. The block at P = 1 is therefore far from 95,000 cells.
  The first global placement gives the figure that P is chosen by (see
  05_first_placement).
- The top has 4,004 flops, 3,848 on clk and 156 on axi_clk. Eight clk chains
  then hold 481 flops each, close to the limit of 500. Any growth of the top's
  clk registers by more than 152 needs a ninth clk chain.
- The lane's synthesized area sets its outline (see 02_lane_aspect).
