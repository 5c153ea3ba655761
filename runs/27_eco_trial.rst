ECO trial and the ECO's layout comparison
=========================================

Two points of the kit-update ECO rested on less than a check. Its
replacement and repair rounds had run only once, on a scratch copy of the
flow outside the tree (record 15), because the frozen levels hold no banned
cell. And that outlines, pins and memory positions are unchanged, as the
specification asks of the ECO, followed only from the identical final DEFs,
which no check compared. This record adds a repeatable trial of both rounds
and our own comparison of the ECO layouts with the frozen ones.

Layout comparison
-----------------

Under the updated kit the target check (``scripts/check_targets.tcl``) now
reads the frozen level's DEF beside the ECO's and compares the die area
and rows, every pin with its shapes, and the place and orientation of
every macro. The sign-off's [frozen] table cannot do this for the real ECO,
since its start would be the final layout itself, which the command takes
for a misconfiguration. The check fails without a frozen DEF, and it was
seen to fail on four patched copies of the ECO DEFs made in a scratch
folder::

  MISS   eco/outline    247 die and row lines, differing from build/cpr_lane/6_final.def (die and rows unchanged)
  MISS   eco/pins       430 pins, 1 of 2546 lines differing (pins and their shapes unchanged)
  MISS   eco/macros     1 macros (fakeregfile_64x64), changed: u_delay_line.u_ram (memories and partitions in place)
  MISS   eco/macros     8 macros (cpr_lane, fakeram7_256x32), changed: u_lane2 (memories and partitions in place)
  FAIL check_targets: FROZEN_DEF names no readable frozen layout

The copies had the die 0.54 um taller, one signal pin 0.216 um to the east,
the delay-line memory one row higher, and ``u_lane2`` turned from S to FN.
The macro line's wording has since become "macros: 1". On the ECO levels
of the release run below, all three items pass::

  PASS   eco/outline    247 die and row lines, as build/cpr_lane/6_final.def (die and rows unchanged)
  PASS   eco/pins       430 pins, 0 of 2546 lines differing (pins and their shapes unchanged)
  PASS   eco/macros     macros: 1 (fakeregfile_64x64), none changed (memories and partitions in place)
  PASS   eco/outline    1889 die and row lines, as build/spantik_cpr/6_final.def (die and rows unchanged)
  PASS   eco/pins       683 pins, 0 of 5101 lines differing (pins and their shapes unchanged)
  PASS   eco/macros     macros: 8 (cpr_lane, fakeram7_256x32), none changed (memories and partitions in place)

ECO trial
---------

``make eco-trial`` runs the ECO stage of the tree on the frozen lane with
the settings of ``flow/eco_trial.tcl``: the AOI22x1 and OAI22x1 cells of
both Vts are banned as well, and the hold margin is 12 ps instead of 5. The
four-input cells stand in for the update's five-input ones, which the lane
does not hold, and are replaced the same way, by the AND-OR or OR-AND twin
and an inverter. The updated Liberty keeps them, so the ECO now bars every
banned cell that its Liberty still holds from repair. The trial's result is
built in ``build/cpr_lane_trial`` through the final stages and GDS, then
checked by our scan shift, target check and equivalence proof, and by the
sign-off command with ``signoff/cpr_lane_trial.toml``. From the ECO's log::

  banned cells found: 51
  5_eco_replace: 240 nets rerouted
  eco start slow: setup WNS 32.7 TNS 0.0, hold WNS 24.6 TNS 0.0
  eco start fast: setup WNS 292.1 TNS 0.0, hold WNS 9.5 TNS 0.0
  repair: needed (setup 32.7 ps against 10, hold 9.5 ps against 12)
  5_eco_repair: 647 nets rerouted
  eco end slow: setup WNS 32.8 TNS 0.0, hold WNS 30.9 TNS 0.0
  eco end fast: setup WNS 292.1 TNS 0.0, hold WNS 12.9 TNS 0.0
  changes: 393 added, 51 removed, 33 resized, 0 moved, of 17196 cells; 51 banned cells replaced
  antennas: 0 violations

Both detailed routes wrote empty violation reports, and the shift round
needed no repair (hold 12.9 ps against 5). Our checks passed: all four
chains shifted, the target check found none of the 30 banned kinds and the
outline, pins and memory unchanged, and the routed netlist was proved equal
to the RTL with scan_en low. The sign-off::

  SIGNOFF PASS cpr_lane_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults

The trial's [frozen] table starts from the frozen DEF and keeps ports, the
clock tree, logic, pins and outline. A scratch run of that check with the
netlist and placement items as well failed them, as it must, on the
removed cells (801 and 51 changes, no cell moved), and passed the logic
item. The trial's figures were first written with ``--record``, and the
second trial below compared all 18 of them.

======================== ========== ========== ===================
figure (sign-off)        lane       lane ECO   lane trial
======================== ========== ========== ===================
setup slack, worst       +60.7 ps   +58.0 ps   +40.5 ps
hold slack, worst        +9.2 ps    +9.6 ps    +12.6 ps
power at the workload    12.59 mW   12.61 mW   12.64 mW
cell area                2290.6 um2 2290.6 um2 2314.4 um2
SLVT share (own check)   13.1%      13.1%      12.9%
changed cells (goal)     none       none       2.59% (at most 8%)
======================== ========== ========== ===================

The replacements cost 17.5 ps of setup beyond the wire change, and 20.2 ps
from the frozen lane, inside the 30 ps margin. The SLVT count grew by four,
the number of SLVT replacements, each of which adds an SLVT inverter. The
trial took 9.1 minutes from the frozen database, most of it in the
sign-off run.

Not covered: the trial runs on the lane only, since a top trial would need
the trial lane's views and a top whose cells are banned the same way. The
stand-in cells have four inputs, so the cost of the real five-input cells
is estimated by theirs.

Release run and CI
------------------

``make signoff RELEASE=1`` at commit bdfd30b rebuilt everything from a
clean build folder in 52.5 minutes::

  SIGNOFF PASS cpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS spantik_cpr: 31 passed; not applicable: frozen, antenna, rebuilt
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  xcheck PASS

Both proofs gave their expected verdicts. The final DEFs equal those of
record 26 byte for byte (lane 4393a851..., top f21cbb89..., the ECO levels
the same), and every figure is unchanged. Mutant 91 survived at both tops
this time, so both read 90% for control with the main bench, with 104 as
the other survivor. ``make eco-trial`` then ran on these levels in 10.2
minutes, and the sign-off's record check compared the trial's figures with
the committed ones::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cpr_lane_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI from a fresh clone of bdfd30b with an empty HOME passed in 30.0 minutes
with four jobs while the sign-off ran beside it, the trial configuration's
lock and design checks included.
