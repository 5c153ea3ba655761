Routed netlist proofs and a DRC review over more windows
========================================================

Until this record the equivalence proof ran on each level's placed netlist
alone (``make equiv``, and the lane's in CI). Clock trees, repair, routing,
fill and the ECO all came after it, and only the sign-off's gate-level
benches stood between the routed netlist and the RTL. The sign-off's DRC,
for its part, runs the kit's deck on a drawn sample of the die's 10 um
windows, and no run had counted which windows were left out. This record
closes the first gap and measures the second.

Routed netlists against the RTL
-------------------------------

``make checks`` now writes each level's routed netlist from its final
database (``flow/equiv_netlist.tcl`` with ``FROM=6_final``) and proves it
equal to the level's RTL with ``scan_en`` held low, as the placed proof
does; ``make checks ECO=1`` does the same for the ECO levels under the
updated kit. Only a proof that ends with an EQUIVALENT verdict and exit 0
passes. The step is part of ``make signoff``.

In the release run at commit df12e8b (below) all four passed, each in 5 to
11 seconds after its netlist was written, the reference synthesis
included:

=================== =========== ============ ===================================
level               verdict     macro boxes  cells the netlist drops
=================== =========== ============ ===================================
``cpr_lane``        EQUIVALENT  1            67,674 (66,932 fillers, 742 taps)
``spantik_cpr``     EQUIVALENT  8            159,914 (155,875 fillers, 4,039 taps)
``cpr_lane`` ECO    EQUIVALENT  1            67,674
``spantik_cpr`` ECO EQUIVALENT  8            159,914
=================== =========== ============ ===================================

The dropped cells equal the filler and tap counts of each final DEF,
counted from its components, so no logic cell is left out of the proof.
The top's eight boxes are the four lanes, compared at their pins, and the
four table memories; the lanes' own netlists are proved at their level.

Seen to fail: in a copy of the lane's routed netlist from that run, one
``AO21x1`` (instance ``_17018_``, line 87,551) was changed to an
``OA21x2`` with the same pins, and the same proof was run by hand on it at
commit df12e8b. It failed as not equivalent, with exit status 1, and named
the lane output ``err_out[1]`` as the first point that differs (the log
lines are in ``tools/``, log excerpts).

On the machine before this one, the first proof of an ECO level had ended
without an answer, as a setup error, since the updated kit's Liberty path was relative to
the project and the proof runs in its own folder. The paths are now made
absolute (commit 64a4b6b), and that run is not repeated here.

DRC over more windows
---------------------

Each sign-off run's DRC notes how many windows its deck ran on: 36 of the
lane's 49 and 66 of the top's 330 at the release draw, the same windows for
the frozen and the ECO levels. ``--seed`` draws others. We ran the DRC
alone with further seeds on the built levels at commit df12e8b
(``scripts/drc_review.sh``), and counted the windows that each run checked
with ``scripts/drc_windows.py``, which places each clip that the run keeps
on the die's window grid. That script exits with an error on a folder
without clips, as it did on ``build/checks`` on the machine before this
one. Every run passed with no
violation; the markers of the rules that stock blocks break too (15,099 at
the lane, 50,035 at the top) are not judged by the sign-off and were not
read here.

=============== ========================= ============ ========== ============================
level           runs                      windows each union      time a run
=============== ========================= ============ ========== ============================
``cpr_lane``    release draw, seeds 2-14  36 of 49     48 of 49   323 to 371 s on 4 cores
``spantik_cpr`` release draw, seeds 2-15  66 of 330    187 of 330 556 to 634 s on 7 cores,
                                                                  917 to 944 s on 4
=============== ========================= ============ ========== ============================

The union at the top grew by 33, 20, 13, 8, 11, 6, 7, 4, 3, 2, 4, 2, 3
and 5 windows with seeds 2 to 15 in turn; at the lane it reached 48 with
seed 6 and stayed there through seed 14. The ECO levels' release draws are
the same windows as the frozen levels', and add nothing.

Windows that no run checked, as ``scripts/drc_windows.py`` places them
against the final DEF (``--def`` with the lane's abstract and the memory's
LEF):

- Lane: one window, (0, 0) at the south-west corner, which is the lane's
  own area alone. None of the fourteen draws took it, so the draw may
  exclude it; we have not found out why.
- Top: 143 windows. 95 lie wholly inside a lane (29, 22, 21 and 23 in
  ``u_lane0`` to ``u_lane3``), 41 reach into a lane across its edge or the
  port strips (8, 13, 14 and 6), and 7 reach into a table memory. None is
  the top's own area alone: every window of the top's logic between the
  lanes was checked by at least one run.

Inside a lane, the lane's own layout is the one that the lane's runs
checked in 48 of its 49 windows, but the top's wires and grid above it
(M7 to M9) and the lane's edge against the top's cells were checked only
where a top run drew the window. Those 143 windows stay unchecked by the
deck, and the README lists them as open. The runs' folders are
``build/drc_review/NAME_sSEED``; they are not committed.

Runs at commit df12e8b
----------------------

This checkout was on a new machine with an empty build folder. ``make
signoff RELEASE=1`` rebuilt everything from a clean build folder and passed
in 48.3 minutes, with the routed-netlist proofs in both ``make checks``
steps::

  SIGNOFF PASS cpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS spantik_cpr: 31 passed; not applicable: frozen, antenna, rebuilt
  final-equiv cpr_lane PASS
  final-equiv spantik_cpr PASS
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
  final-equiv cpr_lane_eco PASS
  final-equiv spantik_cpr_eco PASS
  checks: passed
  xcheck PASS

Every figure equals the record (the record check passed at all four, and
``runs.csv`` repeats record 24's rows), and the five planted faults were
caught again. Mutant 91 was set aside at both tops this time, and the
draw took mutant 111 in its place, so 104 and 111 survived at both, and
the control figure at a release stays 90% at the top. The lane's survivors
are the clock-gate mutants of record 23.

CI from a fresh clone with an empty HOME then passed in 16.1 minutes with
eight jobs, while the first top DRC review run used seven cores beside it.

The release is tagged v1.2 on the commit that adds this record, which
changes only this record, ``runs.csv`` and the README. Between the release
run and that commit, commits 00bc480 and b9e851b changed only the two DRC
review scripts, and 68ee6fb only the tools' log excerpts; the build uses
none of them.
