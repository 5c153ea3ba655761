Channel ladders and shift-mode hold on the routes
=================================================

Record 19 showed that the rails in the channel need a feed at every M5
strap, and that the overflow sits where the straps' via stacks take M4
tracks from the buses that cross the channel. Each stack from M2 to M5 has an
M4 pad at every rail. The grid now keeps every rail's via to M3 under each
strap in the channel and 4 um either side of it, joins those vias with an M3
ladder under the strap, and takes only every fourth rail of a net on to M5
(80 ladders, 994 rails joined through M3 alone). Each rail is still fed at
every strap, no rail is more than two rails of M3 from a full stack, and
three of every four M4 pads under the straps are gone.

With the ladders, the first global route of the top ends with 8 tracks on
M2, M3 and M5 and none on M4. The repair on the routes moves cells, and the
global route that the detailed router takes has no overflow at all (the log
lines are in tools/). A probe that routed the repaired placement globally
once more from scratch ended with 2 tracks, one on M2 inside the west mouth
and one on M5 at the corner of ``u_lane0``. The tightest area, in the column
east of the tables, stands at 104% of what detailed routing can fill before
the repair. The sign-off command's grid, routing, LVS, power, drop and DRC
checks passed on the first such layout before this rebuild, with the same
drop as before (1.81%).

The new placement showed a gap in the routing stage. Its hold round runs in
functional mode, where ``scan_en`` is held low, and routing had moved the
clock arrivals of the scan enable's paths into the AXI slave's flops: hold
in shift mode read -3.7 ps at SS after routing. The routing stage now runs a
second session in shift mode alone, which reads the extracted routes and
repairs hold there when it is under ``ROUTED_HOLD_MARGIN``. At the top it
added 34 hold buffers, resized 4 cells and rerouted 67 nets with no
violation left; the functional round before it added 331 hold buffers and
resized 114 cells. The lane needed neither round, and its layout is the one
of record 16, byte for byte in its final DEF.

``make signoff RECORD=1`` then rebuilt everything from a clean build folder
at commit 519499d and passed in 46 minutes, with CI from a fresh clone
beside it::

  SIGNOFF PASS cpr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS spantik_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spantik_cpr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  checks: passed
  xcheck PASS

The record check is not applicable, because ``--record`` wrote the figures
to runs/signoff.csv. CI (``.ci/run`` with an empty HOME and four jobs)
passed at the same commit in 27.8 minutes.

================================ ============== ============== ============== ==============
figure (sign-off)                top, record 18 top            top ECO, 18    top ECO
================================ ============== ============== ============== ==============
global-route overflow (flow)     8 tracks       none           8 tracks       none
setup slack, worst               +52.2 ps       +57.6 ps       +49.6 ps       +55.1 ps
hold slack, worst                +7.4 ps        +6.2 ps        +7.5 ps        +6.1 ps
power                            81.01 mW       80.92 mW       81.19 mW       81.09 mW
static drop                      1.81%          1.81%          not recorded   1.81%
placed cells                     26,017         25,961         26,017         25,961
cell area                        3,751.3 um²    3,736.6 um²    3,751.3 um²    3,736.6 um²
SLVT share                       6.8%           7.8%           6.8%           7.8%
================================ ============== ============== ============== ==============

Coverage and mutants read as in record 18: mutant 91 of the top survives
in the frozen top's run and in CI, and the ECO run sets it aside.

The flow's own figures for the top are setup +47.4 ps at SS and hold
+5.8 ps at FF in both modes, and flat timing across the levels reads the
same. The ECO changed no cell at either level, as before. Total placed cells
are 90,405 (4 x 16,111 + 25,961).
