ECO trial at the top
====================

Record 27 ran the ECO trial on the lane only. The top's ECO places and
routes its own replacements around four hardened lanes and eight table
memories, which the lane's trial does not exercise, so the trial now runs
at the top too. The top's trial holds the lane's real ECO and its views,
as the top's ECO does, and bans the same four-input AOI and OAI cells. Its
hold margin is 7 ps above the top's ECO margin of 2 ps, 9 ps in all, and
the lane's stays at 12 ps, since ``flow/eco_trial.tcl`` now sets the
margin per level in that way.

From the top's ECO log::

  banned cells found: 35
  5_eco_replace: 180 nets rerouted
  eco start slow: setup WNS 44.2 TNS 0.0, hold WNS 25.3 TNS 0.0
  eco start fast: setup WNS 252.3 TNS 0.0, hold WNS 5.8 TNS 0.0
  repair: needed (setup 44.2 ps against 10, hold 5.8 ps against 9)
  5_eco_repair: 1235 nets rerouted
  eco end slow: setup WNS 44.2 TNS 0.0, hold WNS 31.8 TNS 0.0
  eco end fast: setup WNS 252.2 TNS 0.0, hold WNS 10.1 TNS 0.0
  changes: 613 added, 35 removed, 75 resized, 2 moved, of 30586 cells; 35 banned cells replaced
  antennas: 0 violations

Both detailed routes wrote empty violation reports. The two moved cells
were moved by the legalizer, and the sign-off's [frozen] table, which keeps
ports, the clock tree, logic, pins and outline, passed. Our checks on
both trial levels (``make checks TRIAL=1``) passed: every chain of both
levels shifted, the target check found no banned cell and the outline,
pins and macros unchanged, both routed netlists were proved equal to the
RTL, and flat timing across the top's trial and the lane's ECO read::

  flat func slow: setup WNS 44.2 TNS 0.0, hold WNS 24.6 TNS 0.0
  flat func fast: setup WNS 252.2 TNS 0.0, hold WNS 9.5 TNS 0.0
  flat shift slow: setup WNS 898.3 TNS 0.0, hold WNS 24.6 TNS 0.0
  flat shift fast: setup WNS 917.5 TNS 0.0, hold WNS 9.5 TNS 0.0

The top trial's figures were written once with ``--record``. ``make
eco-trial`` at commit 35ca0c8 then ran the checks and both sign-off runs
on the trial layouts already built in 25.0 minutes, and the record check
compared every figure::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cpr_lane_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spantik_cpr_trial: 31 passed; not applicable: antenna, rebuilt, faults

======================== ========== ========== ===================
figure (sign-off)        top        top ECO    top trial
======================== ========== ========== ===================
setup slack, worst       +57.6 ps   +55.1 ps   +55.1 ps
hold slack, worst        +6.2 ps    +6.1 ps    +10.0 ps
power at the workload    80.90 mW   81.09 mW   81.14 mW
cell area                3736.6 um2 3736.6 um2 3779.6 um2
SLVT share (own check)   7.8%       7.8%       7.7%
changed cells (goal)     none       none       2.59% (at most 8%)
======================== ========== ========== ===================

The replacements lie off the top's worst paths, so setup stays where the
ECO left it. In the trial's mutant run all twenty control mutants but 91
were caught with both benches, and 85% with the main bench alone, since the
clock-gate mutants drawn there count only with the clock-gate bench. The
trial is no release, so its bars are the ordinary ones.

The lane's trial was redone for the new margin setting and gave the
figures of record 27 again. CI from a fresh clone of 7180e0f with an
empty HOME passed in 29.1 minutes with four jobs beside ``make
eco-trial``, with both trial configurations' lock and design checks.

Not covered: the stand-in cells have four inputs, as in record 27, and
the layouts of both levels' trials were built once and reused by the
second ``make eco-trial``.
