Release sign-off and planted faults
===================================

The sign-off command had only been run against the ordinary bars. A release
run holds the design to the release bars: nothing may be open, the figures
are compared with the record, and only the main bench counts for coverage
and mutants, so the clock-gate bench, an extra bench, drops out. ``make
signoff RELEASE=1`` now passes ``--release`` to every run.

First release runs
------------------

All four configurations were first run with ``--release`` on the build of
record 22 (commit 4df97b9, whose design files equal those of 3ec7ba3), and
all four passed::

  SIGNOFF PASS cpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS spantik_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults

Combining ``--release`` with ``--record`` is refused, since a release
compares its figures with the record::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The Makefile therefore drops ``--record`` when ``RELEASE=1`` is given.

Planted faults
--------------

Five faults, each breaking one fix of the design review in the RTL, were
added to the top's configuration under ``[[fault]]`` (patches in
``tests/faults``). The sign-off applies each one to a copy of the project
and requires the main bench to fail on it. Each was first run through
``make sim`` on a patched copy, then by the command's faults check on its
own (all five caught, 6.3 minutes), and then in the release run below.

=============================== ===== ============================== =========================
fault                           row   first run that failed          first error
=============================== ===== ============================== =========================
quadrant_link_every_cycle       R2    offsets                        one soft value wrong
phase_moves_in_bubbles          R13   workload                       register 0030 wrong
core_reset_ignores_slave        R15   core_reset                     last output 2 edges early
stopped_before_tap_update       R17   tables                         STOPPED read high early
gate_enable_without_reset       R7    workload                       soft values wrong
=============================== ===== ============================== =========================

A sixth fault took the acknowledge out of the readys' gate after an AXI
reset (R18). All thirteen runs passed on it, through both ``make sim`` and
``make sim-verilator``. Every AXI
reset in the bench is at least the minimum length of 8 axi_clk cycles, and
the access in flight had always ended before the readys may rise, so that
term is not reached by any run. The fault is not planted, and the design
review lists the gap.

Release build
-------------

``make signoff RELEASE=1`` at commit 3eccd5a rebuilt both levels and their
ECOs from a clean build folder and ran the four release runs and the
project's own checks in 51.6 minutes::

  SIGNOFF PASS cpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS  faults       5 of 5 items passed, 204 s
  SIGNOFF PASS spantik_cpr: 31 passed; not applicable: frozen, antenna, rebuilt
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  xcheck PASS

Every figure passed the record check, so the layouts and figures of records
20 to 22 stand.

After the Makefile's sign-off target was split into one recipe line a step,
so that ``make -n signoff`` no longer starts the runs, ``make signoff
RELEASE=1`` ran again at commit 3305341 and passed in the same way in 54.7
minutes, with every figure unchanged and the five faults caught. CI passed
beside it at the same commit in 28.8 minutes with four jobs. The release is
tagged v1.0. After commit 3305341 it changes only this record, the runs
table, the design review and the README. CI from a fresh clone with an empty HOME passed at commit
c1a0149, whose design and configuration files equal 3eccd5a's, in 27.8
minutes with four jobs while the sign-off ran beside it.

Mutants at a release
--------------------

With only the main bench counting, the figures were these in the release
build:

=============== ===== ======= ==================================================
configuration   all   control survivors
=============== ===== ======= ==================================================
cpr_lane        96.7% 70%     1 (all); 93, 97, 99, 102, 104, 110 (control)
spantik_cpr     96.7% 90%     2 (all); 91, 104 (control)
cpr_lane_eco    96.7% 70%     as cpr_lane
spantik_cpr_eco 96.7% 90%     2 (all); 104, 111 (control), 91 set aside
=============== ===== ======= ==================================================

The lane's survivors and top mutants 2 and 104 change clock-gate enables or
the table inputs while idle, and are caught by the clock-gate bench (records
18 and 22). Top mutant 91 loads the rotation register in cycles whose value
nothing takes (record 18).

In the run at commit 3305341 the two tops traded places: mutant 91 was set
aside at the frozen top, where 111 then survived, and survived at the ECO
top. Both tops read 90% for control in either case.

Top mutant 111 was drawn in the ECO run in place of 91, which the analysis
set aside there. It drops the reset of the first delayed window sum of the
X real part, which then loads the sum register during a core reset. We
reasoned, without a proof, that no run can see it: the sum register is
cleared at the first edge of the reset, so the delayed sum takes zero at
the second, and the core reset always lasts at least two edges, since it
changes only at axi_clk edges. The wrong window values in between belong to
no taken cycle, and the phase state ignores them. It stays a survivor, and
the ECO top's control figure at a release is 90% with it.

Setup and hold slack, power, drop and cell counts were those of record 20
at every level (lane +60.7 and +9.2 ps, top +57.6 and +6.2 ps, ECO lane
+58.0 and +9.6 ps, ECO top +55.1 and +6.1 ps).
