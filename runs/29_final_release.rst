Release and ECO trial from a clean build
========================================

After the trial gained the top (record 28), ``make signoff RELEASE=1`` and
then ``make eco-trial`` ran at commit 1342804 from a clean build folder,
one after the other, in 80.3 minutes together::

  SIGNOFF PASS cpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS spantik_cpr: 31 passed; not applicable: frozen, antenna, rebuilt
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  xcheck PASS
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cpr_lane_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spantik_cpr_trial: 31 passed; not applicable: antenna, rebuilt, faults

Both proofs gave their expected verdicts (ready gate and window reset
PASS, their one-cycle and one-edge resets FAIL, all covers reached). The
final DEFs of all four levels equal those of records 26 and 27 byte for
byte, every sign-off figure is unchanged, and the trials rebuilt from the
fresh layouts matched every recorded figure.

The mutant draw at the tops moved with the machine's load once more. At the
frozen top mutants 91 and 111 were both set aside and 104 survived, so
control read 95% with the main bench alone. At the ECO top 91 was set aside,
111 and 104 survived, and control read 90%. The lane read 96.7% and 70% at
both stages, as before.

CI from a fresh clone of 3ac6f75 (a change of the design review's
introduction alone), with an empty HOME and eight jobs alone on the
machine, passed in 17.2 minutes (``ci: passed``, exit 0).
