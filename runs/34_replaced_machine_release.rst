Release run on a replaced machine
=================================

The build folder of records 31 to 33 was lost with its machine. On the
machine that replaced it, with an empty build folder, ``make signoff
RELEASE=1`` ran at commit b615d14 in 75 minutes, with CI from a fresh clone
beside it for its first 30 minutes::

  SIGNOFF PASS cpr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr: 31 passed; not applicable: frozen, antenna, rebuilt
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  SIGNOFF PASS cpr_lane_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  checks: passed
  xcheck PASS  (frozen RTL at 941 ps)
  xcheck PASS  (frozen RTL at 800 ps)

The tool versions were those of the tools' README. Every record check
passed, and every one of the 95 figures that ``runs/signoff.csv`` holds for
the six levels equals the figure of this run's reports to the digits
recorded, so the layouts of records 31 and 32 were rebuilt with the same
figures: setup +60.7 and +57.6 ps, hold +9.2 and +6.2 ps at 941 ps; the
ECO +58.0 and +55.1 ps, hold +9.6 and +6.1 ps; the grade +35.9 and
+47.6 ps, hold +9.2 and +7.7 ps at 800 ps, 14.94 and 96.06 mW, IR drop
0.56% and 2.13%. The old layouts were not on this machine, so they were not
compared byte for byte. For the next such comparison, the SHA-256 sums of
the routed DEFs of this run are::

  89eed43a6d39fd83ff2257a8884f4cb085099c6e28b37711bbcfab11f7ec974e  cpr_lane, cpr_lane_eco
  bcd99e74ef71b362b5d8d63c21e7dfbe04060ce3ed5de01ddb4cefbf57fb7e29  spantik_cpr, spantik_cpr_eco
  fed603cb1c20d7d16fab54ba042ef0bd702171489c106ef51e13247a2fb5cff4  cpr_lane_1250
  bb2876493051d66409210984c0761260541ea87558488ebfb889125457e32762  spantik_cpr_1250

The ECO DEFs equal the frozen ones, as the ECO changes no cell.

Items of the grade top's report (``build/signoff/spantik_cpr_1250``)::

  slack pass setup/func/SS | 0.047635 ns (at least 0), u_tap_update.back_real[0][1]$_DFF_P_/QN to u_tap_update.real_by_real[1][15]$_DFF_P_/D
  slack pass hold/func/SS | 0.022527 ns (at least 0), u_arctangent_x.divisor[1][1]$_DFF_P_/QN to u_arctangent_x.divide_octant[4][2]$_DFF_P_/SI
  ir pass drop/VSS | 2.1306 % (at most 2.25), 14.9 mV at u_arctangent_y.u_table.u_ram (112.641, 43.248)
  power pass total | 96.06 mW on the run test=workload, mode func, corner TT
  goals pass die_area_um2/max | 30412 (at most 30412)
  levels pass cpr_lane | build/signoff/cpr_lane_1250/report.json says PASS

This is the first release run with the floorplan check on the routed DEFs
in ``make checks`` (record 33). It passed in each of the three rounds
(14 and 21 items frozen and ECO, 16 and 25 for the grade), as did scan
shift at both levels and flat timing in both modes at both corners in each
round, and the target check (5, 8 and 12 or 13 items). Each routed netlist
was proved equal to its RTL (``EQUIVALENT`` at all six levels, and the
placed netlists of the four built levels as well). Both proofs
gave their expected verdicts: the ready gate's and the window reset's
proofs and covers PASS, and the ready gate with a one-cycle AXI reset and
the window with a one-edge core reset FAIL, as they must.

Mutants with the main bench alone: 96.7% at every level; control 70% at
each lane, 95% at the frozen and ECO tops, where 91, 96 and 111 were set
aside and 104 survived, and 90% at the grade top, where 96 was set aside
and 91 and 104 survived. This is the load-dependent draw of the README's
open items.

CI from a fresh clone of b615d14 with an empty HOME and four jobs, beside
the release run, passed in 29.9 minutes (``ci: passed``, exit 0), every
grade step included.

ECO trial
---------

``make eco-trial`` then ran at commit 576bd9f, which changed only this
record, the runs table and the README, on the layouts of this build in
19.5 minutes.
Our checks passed on both trial levels (scan shift, flat timing in both
modes at both corners, the target check with 8 items and the floorplan
check with 14 and 21), and both sign-off runs gave SIGNOFF PASS with their
record checks passing (18 and 19 items)::

  SIGNOFF PASS cpr_lane_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_trial: 31 passed; not applicable: antenna, rebuilt, faults

All 33 recorded figures of the two trials are equal: setup +40.5 and
+55.1 ps, hold +12.6 and +10.0 ps, 2.59% of cells changed at each level,
as in records 27 and 28. The SHA-256 sums of the trial DEFs::

  279bf80f0a86f6b90026f45d60bd476deb4a46677ddb0ee0c40ae33c15a87bde  cpr_lane_trial
  9672e7add6d3e6f66e8607ee5a659fcdd28427a3ec7a5a2ee5b4b168e3e15f0d  spantik_cpr_trial

The DRC review of ``make results`` (about five hours) was not run on this
machine; its figures stay those of records 25 and 26.
