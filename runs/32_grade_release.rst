Release with the 1250 MHz grade from a clean build
==================================================

``make signoff RELEASE=1`` ran at commit 7cf00d8 from a clean build folder
in 77 minutes, with CI from a fresh clone beside it for its first
30 minutes::

  SIGNOFF PASS cpr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr: 31 passed; not applicable: frozen, antenna, rebuilt
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  SIGNOFF PASS cpr_lane_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  checks: passed
  xcheck PASS  (941 ps)
  xcheck PASS  (800 ps)

Every record check passed (17 to 19 items a level), so every main figure of
the six levels lies within 2% of ``runs/signoff.csv``. The 1.0625 GHz
levels now also judge the die-area goals of the outline fixed at RTL freeze
and the top's throughput goal of 8, which is why the lane counts 29 passed
checks where record 29 had 28. Both proofs gave their expected verdicts
(ready gate and window reset PASS, their one-cycle and one-edge resets
FAIL). The rebuilt grade lane and grade top equal, byte for byte, the DEFs
of record 31, and the base lane the DEF of the build before it.

The four-state reset check ran on the RTL at 941 ps and at 800 ps. It checks
the reset sequence in cycles, so the two runs differ only in the period that
the bench is given.

=============================== =========== =========== =========== ===========
figure (sign-off)               lane        top         lane 1250   top 1250
=============================== =========== =========== =========== ===========
setup slack, worst              +60.7 ps    +57.6 ps    +35.9 ps    +47.6 ps
hold slack, worst               +9.2 ps     +6.2 ps     +9.2 ps     +7.7 ps
power at the workload           12.59 mW    80.92 mW    14.94 mW    96.06 mW
static IR drop, worst rail      0.48%       1.81%       0.56%       2.13%
standard-cell area (um2)        2,290.6     3,736.6     2,414.7     3,815.5
mutants, main bench alone       96.7%, 70%  96.7%, 90%  96.7%, 70%  96.7%, 90%
=============================== =========== =========== =========== ===========

The mutant draw moved with the machine's load as before (README, open
items): at the frozen and grade tops mutants 91 and 96 were set aside and
111 survived, at the ECO top 111 was set aside as well, so control read 90%
at two tops and 95% at the third.

CI from a fresh clone of 7cf00d8 with an empty HOME and four jobs, beside
the release run, passed in 30 minutes (``ci: passed``, exit 0), with every
grade step (lock and design checks, both grade levels placed, their early
constraint checks and floorplan checks) passing. Run in a clone of
their own at four threads, with another proof on the machine, those grade
steps took 2 minutes 57 seconds, against 17.2 minutes for CI alone in
record 29.
