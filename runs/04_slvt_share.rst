SLVT share after placement
==========================

The lane left synthesis with 14.2% SLVT cells and came out of placement with
24.1%, although no path missed by much::

  cells 8161, SLVT 1968 (24.1%), utilization 57.5%
  worst slack max 47.2

Cause
-----

Timing-driven global placement and repair_timing both size cells for slack
and may change their threshold voltage to do it. They took SLVT on paths
that met, because ASAP7 gives the SLVT twin the same footprint, so the swap
costs them no area. That spends the share that the kit update will need:
the specification keeps the frozen design at most at 25% SLVT until the
update has been tried.

Fix
---

Global placement now keeps every cell at the threshold voltage that
synthesis chose. Detailed placement repairs setup by sizing and buffering
first, and only a miss left after that pass may move cells to SLVT. The SLVT
share is checked after global and detailed placement, and a stage fails above
25%.

================= ================= =================
                  before            after
================= ================= =================
lane SLVT share   24.1%             10.7%
lane worst slack  +47.2 ps          +52.3 ps
top SLVT share    12.2%             8.8%
top worst slack   +48.9 ps          +54.9 ps
================= ================= =================

Sizing alone reached more slack on both levels. The second, SLVT pass has not
been needed since. The shares in this record count the taps among the cells.
Later records leave them out, which reads about 0.7 points higher on the lane
and 1.2 on the top.
