Shift-mode hold round after the ECO
===================================

The kit-update ECO repaired timing in functional mode alone, so an ECO that
changed cells would have left shift-mode hold to be read by final timing and
the sign-off, with no repair. The shift-mode session that follows routing
(record 20) now also follows the ECO, with the ECO's hold margin (5 ps in
the lane, 2 ps at the top), and puts the fill back when it changes cells.
With the present design it finds nothing to repair: shift-mode hold after
the ECO reads +9.5 ps in the lane and +5.8 ps at the top in the flow's
timing. All four final DEFs are byte for byte those of record 20.

``make signoff RECORD=1`` rebuilt everything from a clean build folder at
commit 83b122f and passed in 50 minutes, with the same figures as record 20
(runs/signoff.csv did not change)::

  SIGNOFF PASS cpr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS spantik_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spantik_cpr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  checks: passed
  xcheck PASS

CI (``.ci/run`` with an empty HOME and four jobs) ran at the same commit
beside it and passed in 30.5 minutes. Mutant 91 of the top survived
there again.
