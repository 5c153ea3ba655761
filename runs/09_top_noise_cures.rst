Buffers on nets over the lanes
==============================

With the abstract fixed (08_lane_abstract_pins), the top's global route stage
grew from 23,835 cells after the clock tree to 31,693. Electrical repair on
the global routes found 6,559 nets into or over the lanes that it treated
as needing sharper edges, and inserted 6,074 buffers in 5,929 of them (the
log lines are in tools/).

No slew, capacitance or fanout limit was broken on those nets. At placement
the same repair had found 27 of them.

Cause
-----

The router's repair buffers every net that runs over or into a hardened
block against crosstalk. Once the nets are routed, most of the top's nets
cross a lane on M7 or end at a lane pin. No limit of the design asks for
these buffers, and sign-off does not time crosstalk.

Fix
---

That cure is turned off at global route by a hook of the router, kept in
tools/ with the tools' notes. Electrical repair keeps every Liberty and SDC
limit.

=========================== ============== ==============
top at global route         before         after
=========================== ============== ==============
cells                       31,693         25,339
cell area                   4,204.2 um²    3,711.6 um²
utilization (sign-off)      78.1%          76.4%
worst setup slack, slow     +29.4 ps       +44.9 ps
worst hold slack            +5.3 ps        +5.4 ps
=========================== ============== ==============

The 6,074 buffers cost 15 ps of setup, as they stood on the long nets
between the strips, the column and the lanes.
