DRC over every window and a proof of top mutant 111
===================================================

Record 25 left two things open that a hand-off would ask about: the
sign-off's DRC had checked 48 of the lane's 49 windows and 187 of the top's
330 across all runs, and top mutant 111 was called unobservable by
reasoning alone. This record closes both, and repeats the release run at
the commit that adds the proof.

DRC over every window
---------------------

The sign-off's draw of windows is weighted by the signal wires that each
window holds, so windows with few of the level's own wires are rarely
taken: the lane's south-west corner and, at the top, the windows over the
lanes and the table memories, whose wiring is drawn in the lane's layout
or the memory rather than in the top's database. The further seeds of
record 25 (13 at the lane, 14 at the top) had left one lane window and
143 top windows unchecked in that way. Rather than
draw blindly, we evaluated the sign-off command's own draw for seeds up to
1.5 million in a scratch session, reading its window ranking from the
installed command, and kept a small set of seeds that together take the
missing windows. That session's script is not part of the project; the
chosen seeds are, in ``make drc-review``.

We then ran the DRC alone with those seeds on the levels built at commit
df12e8b (``scripts/drc_review.sh``), two top runs side by side on six
cores each. Every run passed with no violation:

=============== ================================ ========== ================
level           new runs                         union      time a run
=============== ================================ ========== ================
``cpr_lane``    seed 34                          49 of 49   393 s, 4 cores
``spantik_cpr`` 15 seeds, 1593 to 1213827        330 of 330 621 to 792 s,
                                                            6 cores
=============== ================================ ========== ================

At the top the union grew by 18, 15, 14, 13, 13, 11, 10, 9, 8, 8, 6, 6,
5, 5 and 2 windows in turn, as the draw had predicted for each seed. The
release draw (seed 0) was run once more through the review script, into
the review folder, on both levels (253 s on 6 cores and 604 s on 7), and
took the same windows as the release run's own DRC (36 and 66). ``scripts/drc_windows.py --all`` over
the seeds that ``make drc-review`` lists, which are the release draw with
seeds 4, 6 and 34 at the lane and the release draw with all 29 others at
the top, reports every window checked and exits 0; over the lane's
release draw alone it fails with 13 windows not checked.

The ECO levels' GDS files hold the same layout as the frozen levels': a
comparison of each pair with KLayout's layout diff (smart cell mapping, in
a scratch session) found no difference, and their final DEFs are
byte-identical. So the review covers the ECO levels too. The stock markers
(15,099 at the lane, 50,035 at the top in each window set) are not judged
by the sign-off and were not read here.

With this review every 10 um window of both dies has passed the kit's
deck in at least one run. The sign-off's own DRC at a release still runs
on its drawn sample, and the review is no sign-off item: it is a separate
target that takes about five hours at the top.

Proof of top mutant 111
-----------------------

Record 23 argued, without a proof, that top mutant 111 cannot be seen. The
sign-off's mutated netlist shows what it changes: the write of ``sum[0]``
into ``sum_delayed[0][0]`` in ``u_window`` is enabled by ``~core_reset``,
and the mutant holds that enable at 1, so the register loads the sum in
every cycle, reset or not. ``formal/window_mutant.py`` writes the same
change into a renamed copy of the window at build time
(``build/formal/cpr_window_mutant.sv``), and stops with an error if the
RTL no longer holds the lines it edits. The copy was compared once, in a
scratch session, with a netlist mutant rebuilt from the RTL the way the
sign-off builds it; the two were equal by induction from a zero start.
That comparison is not part of the project.

``formal/window_reset.sby`` puts the X window, arctangent and phase track
beside copies that hold the mutant, with the design's reset control and
the stage valids written as in the top, and every input free in every
cycle. Its tasks, as ``make formal`` ran them at commit e290f49:

================== ====================================== =====================
task               claim                                  result
================== ====================================== =====================
``taken_cycles``   under any core reset, even one edge,   proved (k-induction)
                   registers of the two copies differ
                   only where their stage valid is low,
                   the tables see the same accesses, and
                   the angle and phase are always equal
``design_reset``   with the reset control's own core      proved (k-induction)
                   reset, the window's registers are
                   equal again from the second reset edge
``one_edge_reset`` the same with a one-edge core reset    fails, as expected
``reach``          the windows differ inside a reset, and covered, 4 of 4
                   a taken cycle follows a difference
================== ====================================== =====================

The whole ``make formal``, the ready gate's proof included, took 37 s. The
first claim is stronger than record 23's reasoning: no taken cycle sees
the mutant even if the core reset lasted one edge, and the two-edge
minimum only decides how soon the registers agree again. As a one-off
check of the first claim, removing the reset clear of the stage valids
made it fail at step 3.

Three links still rest on reading the RTL: nothing else in the top reads
the window or the X estimate, the table's read data reaches the register
file unchanged, and the proof's table model (equal contents and equal
accesses give equal data) matches the table memory. The proof also
assumes that ``axi_clk`` rises with every other ``clk`` edge without skew.
Mutant 111 stays a survivor in the sign-off's count whenever it is drawn,
since the sign-off's own analysis leaves it undecided. The README's open
items cite this proof in place of the reasoning.

Release run at commit e290f49
-----------------------------

``make signoff RELEASE=1`` rebuilt everything from a clean build folder
and passed in 52.3 minutes, now with the mutant 111 proof in ``make
formal``::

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
  window_reset_taken_cycles DONE (PASS), window_reset_one_edge_reset DONE (FAIL, expected)

The final DEFs and netlists of all four levels are byte-identical to those
of the release run at commit df12e8b, which the DRC review above read, and
every figure is unchanged: setup +60.7 and +57.6 ps, hold +9.2 and +6.2 ps
at the lane and the top, and +58.0, +55.1, +9.6 and +6.1 ps at the ECO
levels. Mutant 91 survived at the frozen top this time and was set aside
at the ECO top, where 111 was drawn in its place and survived. The control
figure at a release is 90% at both tops, and the lane's survivors are the
clock-gate mutants of record 23.

Between commit df12e8b and e290f49 the build changed only in the DRC
review target and script and the new proof, none of which the layout
reads.

CI from a fresh clone of commit 1424835, which adds this record, passed
with an empty HOME in 17.9 minutes with eight jobs, alone on the machine,
and ran both proofs in its ``make formal`` step (all seven tasks ended as
expected). A first attempt with the whole environment cleared stopped at
once, as it should, because the platform's path was then unset.

The release is tagged v1.3 on the commit that records this CI run, which
changes only this record and the README.
