Kit-update trial and ECO
========================

The kit update was built by ``scripts/kit_update.py`` from the installed kit
and run as the ECO stage on the frozen databases of both levels, lane first.
This one run is also the trial that the specification asks for (Sizes and
margins, Setup margin for the kit update). The updated kit has 84 banned
cell names (28 kinds in each of three Vts), removes 168 cells from the 30
Liberty files of the flow's two Vts, and raises the coupling and fringe
capacitance of 2,005 rows of the extraction rules and of the 7 layers of the
router's layer RC.

Neither frozen level holds a banned cell, so nothing was replaced. The added
capacitance left setup above the ECO's 10 ps margin and hold above its
margin at both levels, so the ECO repaired nothing and the ECO databases
keep the frozen layouts (the same final DEF, byte for byte). From the ECO
stage's log::

  cpr_lane     eco start slow: setup WNS 50.8 TNS 0.0, hold WNS 24.6 TNS 0.0
  cpr_lane     eco start fast: setup WNS 292.1 TNS 0.0, hold WNS 9.5 TNS 0.0
  cpr_lane     repair: not needed (setup 50.8 ps against 10, hold 9.5 ps against 5)
  spantik_cpr  eco start slow: setup WNS 44.9 TNS 0.0, hold WNS 21.1 TNS 0.0
  spantik_cpr  eco start fast: setup WNS 236.2 TNS 0.0, hold WNS 6.6 TNS 0.0
  spantik_cpr  repair: not needed (setup 44.9 ps against 10, hold 6.6 ps against 2)

Sign-off under the updated kit, with the updated Liberty and extraction rules
at every corner::

  SIGNOFF PASS cpr_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spantik_cpr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

These were the first runs of both configurations, made with ``--record`` on
the files of commit aee0ce4, so
the record check wrote the figures and compared nothing.

============================ ========== ========== ========== ==========
figure (sign-off)            lane       lane ECO   top        top ECO
============================ ========== ========== ========== ==========
setup slack, worst           +60.7 ps   +58.0 ps   +55.3 ps   +52.2 ps
hold slack, worst            +9.2 ps    +9.6 ps    +6.4 ps    +6.6 ps
wire capacitance at SS       11.29 pF   12.04 pF   42.95 pF   45.53 pF
clock latency                159.2 ps   160.9 ps   287.6 ps   288.7 ps
power at the workload        12.59 mW   12.61 mW   80.90 mW   81.08 mW
static drop, worst rail      0.48%      0.48%      1.81%      1.81%
cells changed by the ECO     none       none       none       none
============================ ========== ========== ========== ==========

The frozen columns are record 14's. The trial therefore sizes the frozen
flow's figures as the specification's rule gives them. The worst setup loss
is 3.6 ps, so the setup margin stays at 30 ps, and the repair turned no cell
into SLVT, so the SLVT reserve is 0%.

The project's own checks on the ECO levels (``make checks ECO=1``) pass: scan
shift through all 4 and 27 chains, flat timing at +44.9 ps setup and +6.6 ps
hold in the functional mode, and the target check, which under the updated
kit fails on any banned cell. That check was seen to fail once, on a copy of
the lane's ECO DEF with one INVx1 changed to INVxp67::

  MISS   banned         1 cells: INVxp67_ASAP7_75t_L 1 (none of the 28 banned cells a Vt)
  FAIL check_targets cpr_lane: 2 of 5 items missed

Sign-off's frozen check compares the ECO with the frozen netlist (ports,
every cell and connection, the clock tree and the logic). The frozen layout
cannot be the start, because the command takes a start equal to the final
layout for a misconfiguration ("frozen.start is the final layout itself"),
and the router's database has a newer schema than the command reads. That
outline, pins and memory positions are unchanged follows from the identical
DEFs, which no check of the project compares.

Replacement and repair path
---------------------------

Since the real ECO replaced and repaired nothing, its replacement and repair
code was run once on a scratch copy of the flow outside the tree. There
AOI22x1_ASAP7_75t_L was added to the banned list and the lane's hold margin
was raised to 12 ps, so that both rounds had work::

  banned cells found: 39
  replace: 177 nets rerouted
  eco start slow: setup WNS 33.9 TNS 0.0, hold WNS 24.6 TNS 0.0
  repair: needed (setup 33.9 ps against 10, hold 9.5 ps against 12)
  repair: 643 nets rerouted
  eco end fast: setup WNS 292.0 TNS 0.0, hold WNS 12.9 TNS 0.0
  changes: 368 added, 39 removed, 32 resized, 0 moved, of 17183 cells; 39 banned cells replaced

Both detailed routes ended with no violation and no antenna violation. The
netlist of the patched lane, with scan_en held low, was proved equivalent to
the RTL by the flow's equivalence step. The replacements add a stage to each
path through them, and the worst setup slack fell by 16.9 ps. Nothing of this
scratch run was signed off.
