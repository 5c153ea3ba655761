Channel grid trials
===================

Review row R3 asks for a global route of the top with no overflow at the
strips and the mouths. Since record 17 the flow's global route ends with 8
tracks on 8 gcell edges, each on M2 or M4 in a gcell that an M5 strap of the
top's grid crosses near a mouth of the channel or in the western channel.
This record tries the two parts of the top's grid that take horizontal
tracks in the channel, on the layouts of commit d3cf908, with the lane's
layout of record 18 unchanged. The trial code stands on the branch ``r4`` at
commit e273bd9 (``flow/spantik_cpr_pdn.tcl``, selected by ``PDN_VARIANT``);
none of it is in the frozen flow.

For a like-for-like reading, each trial's repaired placement was also routed
globally once more from scratch, with the flow's layers and adjustments (the
"fresh" column). Figures are the flow's own, at SS for setup and FF for hold
after the routing stage's repair.

============================ ============== ============== ==================
grid of the top              flow's global  fresh global   note
                             route          route
============================ ============== ============== ==================
as frozen (record 18)        8 tracks       8 tracks       M4 5, M2 2, M3 1
fewer via stacks             1 track        5 tracks       fails static drop
no M6 straps across column   7 tracks       16 tracks      M4 11, M2 4
============================ ============== ============== ==================

Fewer via stacks. In the channel and 4 um either side of it, each rail kept
its M2 to M5 stack only on every second strap pair, and on none within 12 um
of the column's edges (807 stacks removed). The overflow moved to the stacks
that were kept, in the column between the tables, and to the lanes' corners.
The layout routed with no violation, with setup +57.4 ps and hold +8.3 ps
after routing. The sign-off command's power and drop checks, run alone on
this layout, failed the drop::

  fail drop/VSS: 4.2774 % (at most 2.25), 29.9 mV at hold10777 (136.377, 68.04)

That run had the lanes' power only in part (30.5 mW in all, against 81.0 mW
in record 18), so the full drop would be larger still. The rails are 18 nm
wide on M1 and M2, and where the east mouth lost its stacks a rail ran more
than 30 um between feeds under the densest cells of the column. The rails in
the channel need a stack at every strap.

No M6 straps across the column. The M6 strap pair in the middle of the
channel was cut where it crosses the column, with its vias, while the lanes'
side of it stayed to feed the channel's M5 segments there. This freed M6
tracks that were not short: the overflow rose, on M4 and M2.

Long nets on upper layers. A probe on the frozen top's repaired placement
kept the 3,211 nets longer than 30 um to M4 to M7. They then crowded the
channel beside the lanes on M4 and M6, and the fresh global route ended with
82 tracks.

Outcome: the frozen grid stays. The channel is as wide as the specification
allows (Floorplan), every bus between the strips and the far lanes crosses it
on M2, M4 and M6, and its tightest area stood at 101 to 104% of what
detailed routing can fill in every trial and probe. Detailed routing clears the 8 tracks with no
violation (record 17), and review row R3 stays open. The log lines are in
tools/.
