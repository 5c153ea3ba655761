Outline sized for the placed cells
==================================

In 05_first_placement the lane's floorplan read 56.0% utilization, but the
placed lane read 57.9%, outside the 56 +- 1% that the floorplan check holds
it to::

  MISS  utilization            57.9% (target: 56 +- 1%)

Cause
-----

The outline was sized from the synthesized area with the scan flops. Timing-
driven placement and repair then add buffers and larger cells: 4.2% of the
cell area on the lane, and 25.4% on the top, where 6,589 buffers drive the
long nets between the strips, the column and the lanes.

Fix
---

Both floorplans now size for the placed cells. The cell area of the scan
netlist is multiplied by the growth measured on the first full placement
(PLACEMENT_GROWTH, 1.042 for the lane and 1.254 for the top), before the 56%
is applied to the lane core and to the top's column. The lane aspect was
solved again for the new areas, lane 2,480 um² and column 8,682 um², and is
now 0.86.

=========================== ==================== ====================
                            before               after
=========================== ==================== ====================
lane outline                46.278 x 51.840 um   45.954 x 54.000 um
lane utilization, placed    57.9%                56.0%
top outline                 169.938 x 113.670 um 177.498 x 117.990 um
die aspect                  1.50:1               1.50:1
column                      65.394 um            73.602 um
top utilization outside     not recorded         45.2%
lanes (strips included)
lane worst slack            +92.6 ps             +86.4 ps
top worst slack             +65.2 ps             +69.3 ps
top worst slack, global pl. -106.1 ps            -41.4 ps
=========================== ==================== ====================

Worst paths at the slow corner::

  cpr_lane     delayed_z[4] -> g_back[0].u_derotate_x.rounded_i[5]           arrival 788.4 ps  slack +86.4 ps
  cpr_lane     taps[24] -> g_front[0].u_matrix.xy_re[18]                       arrival 794.9 ps  slack +88.1 ps
  spantik_cpr  u_tap_update.increment[3][0] -> u_tap_update.accumulator[3][6]  arrival 813.1 ps  slack +69.3 ps
  spantik_cpr  u_registers.table_read_select[1] -> u_axi_slave.s_axi_rdata[31] (axi_clk)         slack +431.8 ps

The placed cells at global placement are 7,546 per lane and 22,925 at the
top, 53,109 for the block. The growth came out at 1.041 on the lane and 1.238
on the top in the new layout, so the sizing has settled. The floorplan check passes on both placed
levels, and both pass ``signoff run --early``.

Open points
-----------

- The growth factors are settings measured on a layout, and they are only as
  good as the last full pass. Clock trees, hold buffers and routing repair
  will add more, and the outline is fixed at RTL freeze from the routed area.
- The top's column now holds 56% of the top's placed cells, but part of those
  cells stand in the strips and the channel, so the column itself is less
  full than that.
