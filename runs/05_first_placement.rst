First placement of both levels
==============================

Both levels went from the committed RTL through synthesis, floorplan, scan
swap, timing-driven global placement, scan stitching and detailed placement
with repair, by ``make all``, in 37 s on 6 threads. The lane was placed first
and the top with four copies of its abstract and timing views. Repair aims at
30 ps of setup slack at the slow corner with both corners loaded, scan flops,
clock gates, 5% OCV (10% on the memories) and 30 ps of uncertainty in, under
ideal clocks.

Floorplan
---------

=========== ======================= ==========================================
level       outline                 contents
=========== ======================= ==========================================
cpr_lane    46.278 x 51.840 um      register file MY on the west edge, halo
                                    2 um, 3 um soft blockage at its pins
spantik_cpr 169.938 x 113.670 um    lanes R0, MX, R180, MY, column 65.394 um,
            (1.50:1)                channel 9.99 um, strips 5.994 um, four
                                    tables back to back in the column
=========== ======================= ==========================================

The lane core holds 1,094.8 um² of cells (as scan flops), 14.1 um² of taps and
the 234.1 um² register file at 56.0%. The column holds the top's 2,755 um² of
cells (as scan flops) and four tables of 351 um² at 56%. The lane aspect
comes from 02_lane_aspect. The channel is 37 rows and the strips 111 sites.

Results
-------

=========================== ================ ================
figure                      cpr_lane         spantik_cpr
=========================== ================ ================
cells, first synthesis      7,289            16,470
SLVT share, synthesis       14.2%            13.2%
placed_cells, global pl.    7,534            23,187
SLVT share, global pl.      11.6%            9.3%
worst slack, global pl.     +59.2 ps         -106.1 ps
cells after repair          7,703            23,754
cell area after repair      1,141.1 um²      3,458.6 um²
SLVT share after repair     12.0%            9.9%
utilization (sign-off)      57.9%            75.3%
worst slack, slow           +92.6 ps         +65.2 ps
total negative slack        0                0
scan chains                 3 of 304 at most 8 of 481, 1 of 156
equivalence to the RTL      EQUIVALENT       EQUIVALENT
=========================== ================ ================

The placed cells of the whole block at the first global placement are
4 x 7,534 + 23,187 = 53,323. The top's growth from 16,470 cells is 6,589
buffers, most of them from timing-driven placement on the long nets between
the strips, the column and the lanes. In a trial without that repair the top
read -404.6 ps at global placement. SLVT shares count standard cells without
taps.

Worst paths at the slow corner::

  cpr_lane     delayed_z[10] -> g_back[0].u_derotate_x.rounded_i[8]        arrival 790.3 ps  slack +92.6 ps
  cpr_lane     sym_xq[2] -> g_front[0].u_matrix.yx_im[18]                    arrival 793.2 ps  slack +94.5 ps
  spantik_cpr  u_tap_update.increment[2][1] -> u_tap_update.accumulator[2][9]  arrival 822.6 ps  slack +65.2 ps
  spantik_cpr  u_rotation_x.u_table.u_ram -> u_axi_slave.s_axi_rdata[24]     (axi_clk)         slack +452.7 ps

The lane's limit is the derotation product with its rounding (edge 25) and the
matrix products (edge 2). The top's limit is the tap accumulator, a 24-bit sum
with saturation. Both meet the target of -47 ps with room, and both carry the
30 ps margin for the kit update.

Checks that ran
---------------

- check_setup in both modes on the stitched netlist: no unconstrained
  endpoint, no missing port delay. No constraint matches nothing.
- Every supply pin on VDD or VSS, check_power_grid clean on both nets, macros
  inside the core and apart.
- The placed lane and the placed top pass ``signoff run --early`` (lock,
  placement taps, sdc, constrained, exceptions). It notes that the multicycle
  paths on the scan ports in functional mode need the project's proof.

Not run
-------

Hold, clock trees, routing, extraction and every sign-off check beyond
--early. Hold is not repaired at placement, and the slack above is under
ideal clocks. The top is timed by the lanes' placed views, so it leaves out
paths inside the lanes, and the lane views carry the 5% derate as well as the
top does. Global routing congestion is not known.
