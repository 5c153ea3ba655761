First routed pass of both levels
================================

Both levels now go from the placed databases through clock tree, global and
detailed route, fill and extraction to GDS and hand-off views, by ``make
all`` from a clean tree in about four minutes on 8 threads. The lane is
routed first, and the top is placed and routed against the views of the
routed lane. The thread count went from 6 to 8 with this pass, which left
the lane's placement unchanged and moved the top's by a few cells.

Clock trees
-----------

- Both trees are LVT buffers (BUFx4, BUFx8, BUFx12) estimated on M5, with a
  skew bound of 20 ps and a slew aim of 50 ps. The delay-line memory gets
  its own leaf of the register tree and is clocked at 148 to 176 ps at the
  slow corner, inside the registers' spread, so no separate macro tree
  forms.
- At the top the lanes are sinks with the latency of their views (119 to
  190 ps at the slow corner), and the top's registers follow them. The
  tree's own report counts the lane pins too::

    Latency 110.7 - 269.8 ps, skew 159.1 ps, largest slew at a register 50.3 ps
    By the timer the registers of clk lie 53.2 ps apart, over all ways and edges, derates included.

- axi_clk gets 10 BUFx2 at its root, which leave it 7.3 ps behind clk at the
  slow corner after the tree. After routing it reads 24.6 ps behind.
- Hold in shift mode is repaired in a session of its own, since that mode
  frees scan_en at the SE pins. It added 10 buffers in the lane and 25 at
  the top.

Results
-------

Figures after extraction, from the flow's own reports. Hold uncertainty
(8 ps) and 5% OCV are in every figure, setup uncertainty (30 ps) in setup.

================================== =============== ===============
figure                             cpr_lane        spantik_cpr
================================== =============== ===============
cells (without taps and fillers)   15,725          25,339
cell area                          2,281.0 um²     3,711.6 um²
utilization (sign-off)             58.7%           76.4%
SLVT share                         13.4%           6.3%
hold buffers, tree to route        1,199           2,816
global route overflow              0               5 tracks
router violations                  0               0
antenna violations                 0               0
func setup WNS, slow / fast        +62.4 / +298.3  +58.3 / +244.6
func hold WNS, slow / fast         +26.8 / +10.0   +19.8 / +5.7
shift setup WNS, slow / fast       +7535 / +7717   +916.2 / +927.9
shift hold WNS, slow / fast        +26.8 / +10.0   +19.8 / +5.7
TNS, setup and hold                0               0
clk mean latency, slow / fast      149.2 / 87.1    244.8 / 141.4
axi_clk mean latency, slow / fast                  269.4 / 151.0
largest register clock slew, slow  39.2 ps         53.5 ps
================================== =============== ===============

Open points
-----------

- The top's global route ends with 5 tracks of overflow on 5 gcell edges,
  all horizontal, where the channel crosses the column (x 94 to 115 um).
  The detailed route closes them with no violation. A trial with 15% in
  place of 25% of M4 to M7 held back reported one track, but the tightest
  gcell rose from 98% to 105%, so we kept 25%.
- The lane reads 58.7% utilization, against 56% at placement, from 1,199
  hold buffers and the clock tree. The outline is sized with the growth
  measured at placement, so it must be sized again from this routed area
  at RTL freeze.
- The clock slew is read at the slow corner. The limit of 60 ps applies at
  the typical corner, which the flow does not load.
- The three SPEF files per level come from the platform's one set of
  extraction rules and are the same.

Not run
-------

Sign-off itself (timing, clocks, layout, DRC and LVS on the merged GDS,
IR drop), flat timing across both levels, and the equivalence of the
routed netlists. The memories have a typical timing view only, so every
path through them is an estimate.
