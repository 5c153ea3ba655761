Rebuild on a replaced machine, and the gate rules at the ports
==============================================================

The build machine was replaced, with an empty build folder. ``make signoff
RECORD=1`` rebuilt everything at commit 4df97b9 and passed in 45.5 minutes,
and runs/signoff.csv came out byte for byte as committed, so every figure of
records 20 and 21 stands::

  SIGNOFF PASS cpr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS spantik_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spantik_cpr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  checks: passed
  xcheck PASS

CI (``.ci/run`` from a fresh clone, empty HOME, four jobs) ran beside it at
the same commit and passed in 26.6 minutes. Outside the project's own
folder tree the lock check reads not applicable, as in every earlier CI run
from a clone.

Mutant 91 of the top, which records 20 and 21 list as a survivor, was set
aside by the sign-off's analysis this time in all three top runs (frozen,
ECO and CI), so the top's control mutants read 100% with all benches::

  note: control: set aside by rule, without proof, and redrawn: 91. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  note: control: 90.0% by the design's own bench alone, which is what binds at a release

Whether that analysis finishes depends on the machine's load. CI alone on
the machine with fifteen jobs at commit 38a5de2 passed in 11.4 minutes, and
there mutant 91 survived again (top control mutants 85.0% by the main bench
alone)::

  note: survivor 91 (control): rtl/cpr_rotation.sv:74: stage_valid[22] stuck at 1 as the condition of 'rotation <= {rotation_sine, rotation_cosine};', in the logic of u_rotation_x.rotation

Gate mutants and the main bench
-------------------------------

The lane's control figure at a release stays at 70% because six of its
twenty control mutants (93, 97, 99, 102, 104 and 110) act on clock-gate
enables, and only the clock-gate bench, an extra bench, catches them. Two
ways to bring them into the main bench were tried on a scratch copy and
dropped:

- A watcher bound at the partition's ports, checking that the data outputs
  change only at an edge that registers a taken cycle, caught none of the
  six. The registers behind those gates hold data without a reset, so an
  extra edge reloads the value they already hold, and no port changes.
  The mutants change power alone.
- The clock-gate bench's pulse and table-input counters, moved into the
  main bench as a twelfth run, caught all six lane mutants and top mutant
  2 in the mutant build, and passed on the synthesized and final netlists
  of both levels. The sign-off's design check refuses it, because the
  main bench may not reach inside the design::

    fail bench/inside: 31 places where the bench reaches inside the design: tb/spantik_cpr_tb.sv:37 bind ICGx1_ASAP7_75t_L, ...

The clock-gate bench therefore stays an extra bench, and the lane's control
figure at a release stays exactly at its bar.

Simulator target
----------------

``make sim`` did not run what the sign-off configurations list: the main
bench's phases run was missing, and the clock-gate bench was not run at
all. It now runs the eleven main runs and both clock-gate runs, the second
from random register values, in either simulator (13 passed in each).
Each simulator's verdict was seen to fail on an unknown test name for both
benches.
