Sign-off from a clean build folder
==================================

``make signoff`` ran as one command on commit 3dad1e8, in a build folder
that held only older results, which its first step removed. It rebuilt both
levels from the RTL to GDS and views at 8 threads, then ran the sign-off
command on the lane and on the top, the project's own checks and the
four-state reset check. The whole target took 18 minutes and passed::

  SIGNOFF PASS cpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS spantik_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  checks: passed
  xcheck PASS

The record check compares every main figure with runs/signoff.csv and
passed at both levels (17 and 18 items), so the figures of record 13 stand.
The final DEF of each level is the same file, byte for byte, as the one that
record 13 signed off (SHA-256 89eed43a6d39... for the lane, f2a0845c9be8...
for the top). The GDS files differ in 774 and 1,026 bytes.
The first differences lie in the date stamps of the stream's header. We did
not check that every differing byte is a date stamp.

============================ ================ ================
stage                        started          ended
============================ ================ ================
clean and make all           09:16            09:18
lane sign-off                09:18            09:25
top sign-off                 09:25            09:34
own checks and xcheck        09:34            09:35
============================ ================ ================

The surviving mutants are the same as in record 13 (seven at the lane, six
at the top), since the testbench has not changed.
