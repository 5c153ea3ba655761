Table placement and hold on the routes
======================================

The top's global route ended with 51 tracks of overflow (records 13 to 16).
Its congestion report put the worst entries at the tables' pin faces and in
the western channel. The four tables block M1 to M4, and the two pairs stood
only their halos apart (4 um) on the column's centre line, so the channel's
buses met them where they cross the column and had to squeeze into that gap
on M2 and M4.

The floorplan now places one pair south of the channel and one north of it,
with the channel's full height free between their halos. The outline, the
lanes, the pins and the tables' orientations are unchanged. The global
route's overflow fell from 51 tracks on 51 gcell edges to 8 tracks on 8
edges, all against the adjusted capacity with free tracks left on each (the
log lines are in tools/).

The eight edges that remain are all on M2 and M4, and each lies in a gcell
that an M5 strap of the top's grid crosses: one in the western channel, two
in the column 6 um inside the west mouth and five 7 um inside the east
mouth. The strap's via stacks from M2 to M5 take the horizontal tracks
there. None is in a port strip. Two ideas were tried and dropped at global
route: a half-density area at each mouth could not be placed over the rows'
taps, and soft blockages 8 um deep at the mouths pushed the cells aside and
raised the overflow to 27 tracks.

The new placement moved the top's shortest paths. Hold at FF fell from
6.9 ps at global route to 1.6 ps after routing, on a scan path between two
neighbouring flops of the tap update with no logic between them. Repairing
hold to 10 ps at global route instead ended at -1.0 ps after routing on
another such path, because routing moves the clock arrivals. The routing
stage therefore extracts the routed design and runs one hold-only round with
the kit-update ECO's procedures when hold is under ``ROUTED_HOLD_MARGIN``
(5 ps at both levels). At the top it added 169 hold buffers and resized 26
cells, rerouted 382 nets with no violation left, and gave +7.2 ps. The lane
needs no round (9.2 ps).

``make signoff`` then rebuilt everything from a clean build folder at commit
a81dae9 and passed in 44 minutes::

  SIGNOFF PASS cpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS spantik_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  xcheck PASS

The lane's layout is the one of record 16, byte for byte in its final DEF.
The record check passed in all four runs, since every main figure stayed
within its tolerance of runs/signoff.csv.

================================ ============== ============== ============== ==============
figure (sign-off)                top, record 16 top            top ECO, 16    top ECO
================================ ============== ============== ============== ==============
global-route overflow            51 tracks      8 tracks       51 tracks      8 tracks
setup slack, worst               +55.3 ps       +52.2 ps       +52.2 ps       +49.6 ps
hold slack, worst                +6.4 ps        +7.4 ps        +6.6 ps        +7.5 ps
placed cells                     25,267         26,017         25,267         26,017
cell area                        3,678.1 um²    3,751.3 um²    3,678.1 um²    3,751.3 um²
power at the workload            80.90 mW       81.01 mW       81.08 mW       81.19 mW
static drop, worst rail          1.81%          1.81%          1.81%          1.81%
cells changed by the ECO         none           none           none           none
================================ ============== ============== ============== ==============

The flow's own slack moved the same way: setup at SS from +48.5 to +40.0 ps
and hold at FF from +6.4 to +7.2 ps, and flat timing across both levels
reads +40.0 and +7.2 ps. The kit update costs the top 6.2 ps of setup in
the flow's timing (+40.0 to +33.8 ps) and 2.6 ps in sign-off's, inside the
30 ps margin, and again needs neither replacement nor repair. Of the 750
cells more at the top, 534 came from repair at detailed placement, 47 from
the clock tree and global route, and 169 from the hold round. All levels now
place 90,461 cells against the planned 95,000, and the top's SLVT share is
6.8%.

The ECO's replacement and repair rounds still run on the real design only
when they are needed. The procedures that they share with the routing
stage's hold round (the incremental route, the locked legalization and the
rerouting of changed nets) did run on the top's routed database here.
