Revision B: spare cells and the metal-only fix
==============================================

Revision B adds spare clusters to the kit-update ECO databases of both
levels (``cpr_lane_spare``, ``spantik_cpr_spare``) and then takes STATUS
bit 1, DROPPED, and ID 0x53430002 into the spare top by rewiring alone
(``spantik_cpr_fix``). The layouts of this record were built by ``make
revb`` on the build of record 34, whose released DEFs still carry the sums
recorded there (``make check-released``), with the flow of commit 9f03c26
and the fix list of commit 9f03c26. The sign-off runs below were made with
``--record`` at commits fd6dd7a (both spare levels) and 9e05391 (the fixed
top), which changed no layout input.

Spare clusters
--------------

The first pass put the clusters on plain grids: 4 x 4 over the lane, and at
the top 4 x 9 over the column and files of 7 along the strips, with four
more around the register file. Grid points on a memory moved sideways out
of it. The reach check then missed at both levels::

  cpr_lane     reach 12.11 um, 3 cells beyond 12 um, near (34.5, 33.6)
  spantik_cpr  reach 14.55 um, 97 cells beyond, 74 of them south of the
               lower table pair (x 100 to 110, y 10 to 30)

In the lane, legalization had pushed the middle clusters apart (x 25.2 and
43.0 against a 17.06 um pitch), so the centre of the middle grid cell lay
just over 12 um from all four. At the top the memory rows sent every
cluster to the sides of the tables, which left no cluster above or below
them. Two changes went into the next pass: a grid point on a memory leaves
it by the nearest edge in either direction, and every cluster away from the
register file moves toward the farthest cell that it serves, in 40
shrinking steps, with the places of the smallest largest distance kept. The
channel's repeaters stay out of the measure, since no cluster may stand in
the channel.

=========== =========================== ================= =================
level       measure                     grid only         after the moves
=========== =========================== ================= =================
cpr_lane    reach (raster, flow)        not printed       10.40 um
cpr_lane    reach (check, cell centres) 12.11 um          10.70 um
spantik_cpr reach (raster, flow)        not printed       10.13 um
spantik_cpr reach (check, cell centres) 14.55 um          10.81 um
=========== =========================== ================= =================

The lane holds 16 clusters (240 cells, 26.6 um²) and routes at 56.8%, inside
the floorplan check's 56 +/- 1%. The top holds 54 (810 cells, 89.8 um²),
none in the channel, seven of them within 15 um of the register file's
centre and 22 within 15 um of one of its cells. Each spare flop joined a
``clk`` chain between two neighbours on one clock leaf and took that leaf:
the chains grew from 391 to 394 or 395 flops in the lane and from 428 to at
most 436 at the top, and the ``axi_clk`` chain kept its 156.

No start cell moved, and no hold buffer was needed. After stitching, hold
in functional mode was +9.6 ps in the lane and +5.8 ps at the top at the
fast corner, against the ECO's margins of 5 and 2 ps, and the shift round
found +9.4 and +5.8 ps against 5 ps. The worst hold on the new scan links
themselves is +10.9 ps in the lane (32 links) and +12.6 ps at the top (108),
both in shift mode at the fast corner.

The fix
-------

The patch, ``eco/revision_b_fix.tcl``, takes 28 spare cells from seven
clusters by the register file and the request registers: a start term from
the request, acknowledge and core reset registers, a zero test of address
bits 12 to 4 and 2, a gate on each of read-data bits 0 and 1, and DROPPED
with its set, clear and reset. It cuts the D pins of the two read-data
flops from their nets and joins them to the new gates. The stage routed 61
nets again on M2 to M7 and found every cell and filler where it was.

A first version stored DROPPED inverted. The own equivalence proof against
revision B's RTL then gave no answer (``INCONCLUSIVE``, "no relation
between the registers was found"), with the hints of revision B's synthesis
and with those of the frozen synthesis alike. Without hints the proof of the
same netlist passed in under a minute, so the fixed top is now proved
without them. DROPPED is now kept in its own polarity, with an inverter on
its QN. Whether the inverted version would also have passed without hints
was not tried.

New paths of the fixed top (functional mode, extracted)::

  spare_c13_dff/D                   setup +510.5 ps slow   hold +25.6 ps fast
  register_read_data[0]/D           setup +121.4 ps slow   hold +41.4 ps fast
  register_read_data[1]/D           setup +156.1 ps slow   hold +39.2 ps fast

No spare buffer was needed for hold.

Sign-off
--------

All three levels pass against the sign-off's bars, with the records of
``runs/signoff.csv`` written by these runs::

  SIGNOFF PASS cpr_lane_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spantik_cpr_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS spantik_cpr_fix: 30 passed; not applicable: antenna, rebuilt, faults, record

Items of the fixed top's report (``build/signoff/spantik_cpr_fix``)::

  frozen pass base_layers | 0 changes
  frozen pass netlist | 0 changes (frozen.except allows 30 changes)
  frozen pass listed | 0 frozen.except names that match no change
  equiv pass, rtl pass (revision B's synthesis and RTL)
  slack pass setup/func/SS | 0.055062 ns
  slack pass hold/func/FF | 0.006148 ns
  ir pass drop/VSS | 1.8114 % (at most 2.25)
  power pass total | 81.21 mW on the run test=workload, mode func, corner TT
  levels pass cpr_lane | build/signoff/cpr_lane_spare/report.json says PASS

Without the ``except`` list the frozen netlist check of the fixed top
failed, as it must, with "30 changes: spare_c09_nand0 (was NAND2x1
A=spare_c09_tiehi.H B=spare_c09_tiehi.H, is ... A=spare_c09_nor0.Y
B=u_registers.acknowledge$_DFF_P_.QN) ...". The list names the 28 spares
and the two read-data flops, grouped by purpose.

Against the ECO layouts of record 34, the spares cost nothing in setup
(lane +58.0 to +58.8 ps, top +55.1 ps both), 0.3 ps of hold in the lane
(+9.6 to +9.3 ps) and 0.3 mW at the top (80.92 to 81.21 mW, leakage and
clock pins). The top's IR drop stayed at 1.81%.

Mutants and coverage of revision B's top, with every bench: 100% of all
mutants and 95% of the control mutants caught (mutant 91 survived, the
load-dependent case of the README), lines 100% and branches 98.9%.

Own checks
----------

``make checks SPARE=1`` and ``make checks FIX=1`` passed on these layouts:
scan shift through every chain (the lane's four at 394 and 395 flops, the
top's eleven and the lanes' sixteen through the top's ports), flat timing
in both modes at both corners, the target check (8 items at each level),
the floorplan check (14 and 21 items, lane utilization 56.8%), the proof
of each routed netlist against its RTL (the fixed top's against revision
B's RTL), the spare reach (6 and 7 items) and, for the fix, the mask list::

  masks to remake: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
  PASS mask_list: 12 layers differ, all metal or via

The reach check failed on the first-pass layouts (above), and on copies of
them with one cluster removed: c05 of the lane (15 clusters, reach
15.10 um) and c01 of the top (reach 20.41 um). The mask list failed on a
copy of the spare top's GDS with one NAND2x1 moved by 0.054 um (15 base
layers listed), and passed on identical files. ``make check-released``
failed on a list whose lane DEF had one line added (``FAILED``, exit 1 from
the checker, exit 2 from make). Revision B's bench failed on revision A's
RTL (``read of 0008: 00000001 ..., expected 00000003`` and ``read of 0000:
53430001 ..., expected 53430002``).

The four-state reset check passed on revision B's RTL, and revision B's
bench passed in both simulators (14 runs each, ``make sim REVISION=B``).

CI
--

CI from a fresh clone of cca5799 with an empty HOME and four jobs passed in
38.5 minutes, beside the sign-off runs of this record. Revision B's three
function steps took about 14 minutes of it in sequence (the fixed top's
bench 9 minutes), so from commit 738f532 they run beside the other steps.
With that change CI passed from a fresh clone of 7e2f205 in 28.5 minutes
with four jobs beside the release run, and from a fresh clone of be3a148,
whose CI inputs are those of 7e2f205, in 18.0 minutes with eight jobs alone
on the machine (``ci: passed``, exit 0), against 19.2 minutes at record 33.

Release run
-----------

``make signoff RELEASE=1`` then ran at commit 7e2f205 in a fresh clone with
an empty build folder, in 123 minutes (CI from a fresh clone beside it for
its first 28 minutes)::

  SIGNOFF PASS cpr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr: 31 passed; not applicable: frozen, antenna, rebuilt
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  SIGNOFF PASS cpr_lane_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  checks: passed
  SIGNOFF PASS cpr_lane_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_spare: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  SIGNOFF PASS spantik_cpr_fix: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  xcheck PASS  (frozen RTL at 941 ps)
  xcheck PASS  (frozen RTL at 800 ps)
  xcheck PASS  (revision B RTL at 941 ps)
  exit 0 after 7404 s

Every record check passed, so every figure of ``runs/signoff.csv`` held at
all nine levels. ``make check-released`` found the six released DEFs with
the sums of record 34, and the three revision B DEFs equal those of the
layouts above byte for byte::

  151d7a555f61b21a80139ab10658f497fc2c4a771fc8ab7d6e67f990e1896aa1  cpr_lane_spare
  a99646628effe860dee0a021d041d03cf4cbaef2d3b082f6ea09967f8911f26d  spantik_cpr_spare
  9c0a0ba2dca8a29bcf79c4b1d9e05a6a7abc605d9cb5f702f0c4ad82ba908f9f  spantik_cpr_fix

These sums are now in ``runs/released_defs.sha256`` too. The proofs gave
their expected verdicts (ready gate and window reset PASS, their one-cycle
and one-edge variants FAIL). Mutants with the main bench alone, at the
release bars: 96.7% at each revision B level, control 70% at the spare lane
(the lane's known case) and 90% at both revision B tops.

Not run
-------

The DRC review of ``make drc-review`` was not run on revision B's levels.
The sign-off's own DRC sample passed at each of them.
