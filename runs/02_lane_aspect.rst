Lane aspect
===========

The lane outline is drawn from its synthesized area: standard cells counted as
their scan twins, taps and the register file make 56% of the core, and the
core is the die. The first floorplans kept the plan's lane aspect of 84:69
(1.217). At the lane's real size that gave a lane of 53.5 x 44.8 um, and the
top, with its column sized from its own area at 56%, came out far too wide::

  lane outline 53.568 x 44.820 um, 166 rows, cells 1097.1, taps 12.9, memory 234.1 um2, utilization 56.0%
  top outline 193.482 x 99.630 um (1.94:1), lanes 53.460 x 44.820 um, column 74.574 um, channel 9.99 um, strips 5.994 um

Cause
-----

The top holds about three times the area of a lane (its column is 7,430 um²
at 56%, a lane 2,396 um²), far more than in the plan's estimate. A wide column
between two lane columns of the plan's aspect makes the die wide and low.

Fix
---

We solved the die equation of the specification (Sizes and margins) for the
lane height, with the column, the strips and the channel as they are:

    2A/h + 2s + C(h) = 1.5 (2h + c), C(h) = A_T / (2h + c)

with A = 2,396 um², A_T = 7,430 um², s = 6 um and c = 10 um. This gives
h = 51.7 um and a width of 46.3 um, an aspect of 0.90, which is now the lane
setting (LANE_ASPECT in the lane's flow settings).

======================= ===================== =====================
                        aspect 1.217          aspect 0.90
======================= ===================== =====================
lane                    53.46 x 44.82 um      46.28 x 51.84 um
column                  74.57 um              65.39 um
die                     193.5 x 99.6 um       169.9 x 113.7 um
die aspect              1.94:1                1.50:1
lane utilization        56.0%                 56.0%
======================= ===================== =====================

The lane's worst slack after placement moved from +45.1 ps to +47.2 ps,
within the noise of placement.

Open points
-----------

- The aspect is a setting, not derived in the script, so it must be solved
  again whenever either level's area moves by more than a few percent. It was
  solved again in 06_placed_outline, for placed rather than synthesized area. The
  outline is fixed at RTL freeze from the routed area of the first full pass,
  which these runs do not have yet.
- The top's column is sized from synthesized area. After placement and repair
  the top's own cells take 3,459 um² against 2,463 um² synthesized (2,755 um²
  with the scan flops), and 6,589 buffers (572 um²) on the long nets make
  most of the growth (05_first_placement). The column is therefore fuller than
  56%.
