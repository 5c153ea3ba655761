AXI reset mend: revisions B1 and A1
===================================

The slave cleared ``s_axi_bvalid`` and ``s_axi_rvalid`` only when its
synchronized reset took effect, two axi_clk edges after A'. A response left
waiting therefore stayed valid at A' and A' + 1, and at power-up the valid
registers' start values showed for the first edges, while AXI asks a slave
in reset to drive both low. Every delivered top had it: revision B's fixed
top and the 1250 MHz grade's top.

Choice of mend
--------------

Both valids are gated with the ``axi_rst_n`` pin at the port, and the
registers keep their synchronous reset. An asynchronously cleared register
was the other way, but no scan flop of the kit has an asynchronous reset,
no spare cluster holds such a flop, and it would have taken the pin into two
more registers. With the gate the pin reaches no register, so the sign-off's
crossing check still finds the synchronizer alone (``crossings pass``, 6
items, at both levels). The handshakes inside the slave read the registers,
so a response taken while the pin is low is one that the reset clears at
A' + 2 anyway.

- Revision B1: two AO22x1 spares of clusters 9 and 10, next to the AXI
  ports on the south edge, take the valid and the buffered reset, and the
  port buffers take their input from them. The other pair of each AO22
  stays on the cluster's low tie.
- Revision A1: the grade has no spares, so an ECO round adds two AND2x2
  cells that start on the port buffers, with every other cell locked.

The new path runs from ``axi_rst_n`` through its port buffer and the gate
to the valid's port buffer. ``constraints/axi_reset.sdc`` gives it the AXI
output budget (one axi_clk cycle less the 940 ps output delay) in place of
the reset inputs' one-cycle bound, which with the output delay left 1 ps.
Flow timing of revision B1 at SS::

  axi_rst_n_port_buffer6061/Y  31.2  32.3
  spare_c09_ao22/Y             40.2  72.6
  s_axi_rvalid_port_buffer/Y   50.9 123.5
  max_delay 1882, output external delay -940: required 942.0
  slack (MET) 817.8

Testbench
---------

``eco/axi_reset.patch`` holds the RTL change (the slave and its
instance) and the test ``axi_reset_valids``, with a check that runs in
every test of the patched bench. ``eco/axi_reset_bench_a.patch`` and
``_b.patch`` add the test to each revision's list of tests. A single patch
for both needed a hunk without context, since revision B's patch indents
that list again, so the list takes a patch per revision.

The test leaves a response waiting for an ID read, a STATUS write and a
STEP write (the STEP value shows that the write accepted before the reset
was performed), and cuts each at 1 ps, half a period and a period less
30 ps into both phases of axi_clk, for 8, 9 or 10 cycles: 18 cases. The
check holds both valids at exactly 0 at each axi_clk edge while the pin is
low, 1 ps after it falls and across its release.

Results, in the simulator and in Verilator as the sign-off builds it (at
800 ps the new test and ``axi_reset``):

======================= ================ ================
copy                    simulator        Verilator
======================= ================ ================
revision A1 (941 ps)    17 of 17 pass    17 of 17 pass
revision B1 (941 ps)    17 of 17 pass    17 of 17 pass
revision A1 (800 ps)    2 of 2 pass      2 of 2 pass
======================= ================ ================

On the frozen RTL the patched bench fails, as it must::

  ERROR edge -1 (start): s_axi_bvalid x s_axi_rvalid x at axi_clk edge 0, axi_rst_n low since 0.000 ns
  ERROR edge 58 (axi_reset_valids read of 0000, axi_rst_n low from 1 ps after an axi_clk rise for 8 cycles):
    s_axi_bvalid 0 s_axi_rvalid 1 1 ps after axi_rst_n fell
  ERROR edge 59 (...): s_axi_bvalid 0 s_axi_rvalid 1 at axi_clk edge 60, axi_rst_n low since 55.050 ns

All 18 cases fail there, five errors each, and on revision B's RTL the
check also fails in revision B's own test of an AXI reset. The existing
``axi_reset`` and ``resets_together`` runs fail on the frozen RTL with the
patched bench, and ``workload`` and ``core_reset`` still pass in Verilator,
which starts from zeros. With a random start the power-up fault showed in
16 of 20 seeds in the simulator and 15 of 20 in Verilator; seed 1 of
``resets_together``, the sign-off's, shows it. The four-state reset check
passed on both mended copies, and the lint of the mended RTL gave no error.

Layouts
-------

Both were built on the build of this session, whose nine released DEFs
kept the sums of records 34 and 35 (``make check-released``). ``flow/fix.tcl``
now takes its start database and list from the Makefile, and rebuilt the
fixed top byte for byte. From the stage logs::

  spantik_cpr_b1   fix: 2 spares taken, 2 pins cut, 7 nets routed again
                   fix slow: setup WNS 44.5, hold WNS 25.3; fast: hold WNS 5.8
                   antennas: 0 violations; router violations: 0
  spantik_cpr_1250_a1
                   changes: 2 added, none removed, resized or moved, of 30467 cells
                   placed a1_rvalid_gate at 119.880 0.000, a1_bvalid_gate at 118.368 0.810
                   eco cells slow: setup WNS 39.5, hold WNS 22.6; fast: hold WNS 7.7
                   antennas: 0 violations; router violations: 0

The flow's slacks equal those of the start layouts. The mask list of
revision B1 against revision B's GDS::

  masks to remake: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
  PASS mask_list: 10 layers differ, all metal or via

Sign-off
--------

Both tops were run with ``--record`` at commit 6dcc8c8, after their lanes'
plain runs (``cpr_lane_spare`` and ``cpr_lane_1250``, both SIGNOFF PASS)::

  SIGNOFF PASS spantik_cpr_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

The grade's top failed one item, whose fix changes no figure::

  frozen fail listed | 2 frozen.except names that match no change: a1_rvalid_gate, a1_bvalid_gate

The placement and clock-tree items count removed and moved cells, not added
ones, so the two new gates needed no exception. Without the list the frozen
check passed alone (``--only frozen``, 5 of 5 items), and every other check
of that run passed. Items of the two reports:

========================== ====================== ======================
item                       spantik_cpr_b1         spantik_cpr_1250_a1
========================== ====================== ======================
setup, func SS             +55.1 ps               +47.6 ps
hold, func FF              +6.2 ps                +7.7 ps
frozen                     base_layers, netlist:  placement, clock tree:
                           0 changes (4 excepted) 0 changes, 2 added
equiv, rtl                 pass (revision B1)     pass (revision A1)
exceptions                 6, all match paths     6, all match paths
power at the workload      81.21 mW               96.06 mW
IR drop, VSS               1.81%                  2.13%
mutants, all benches       100%, 95%              100%, 95%
mutants, main bench        93.3%, 85%             93.3%, 85%
coverage, lines, branches  100%, 98.9%            100%, 98.9%
========================== ====================== ======================

Mutant 91 of the control set survived at both levels, the load-dependent
case of the README. Setup, hold, power and IR drop equal those of revision
B's fixed top and of the grade's top.

Own checks
----------

``make checks B1=1`` and ``make checks A1=1`` passed: scan shift through
every chain, flat timing in both modes at both corners, the target and
floorplan checks, the proof of each routed netlist against its revision's
RTL, and for B1 the spare reach and the mask list. The first pass of both
failed the target check's latency item, which reads the level's sign-off
report, because they ran before the sign-off. The proof of revision B1's
netlist against revision B's RTL gave ``Verdict: NOT-EQUIVALENT (exit 1)``,
and the ECO stage stopped on a list that cut a pin to a net it does not
make (``a1_missing_port is no net of the ECO``).

CI
--

From a fresh clone of 6dcc8c8 with an empty HOME and four jobs, CI passed
in 25.9 minutes beside the sign-off runs of this record, with the mend's
steps beside the others (``ci: passed``), and from a fresh clone of 9f97362
in 27.3 minutes (1636 s) beside the release run below.

Release run
-----------

``make signoff RELEASE=1`` then ran at commit 9f97362 in a fresh clone with
an empty build folder, in 179 minutes (CI from a fresh clone beside it
for its first 27 minutes)::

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
  SIGNOFF PASS spantik_cpr_b1: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  SIGNOFF PASS spantik_cpr_1250_a1: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  xcheck PASS  (frozen RTL at 941 ps and 800 ps, revisions B and B1 at 941 ps, A1 at 800 ps)
  exit 0 after 10719 s

Every record check passed, so every figure of ``runs/signoff.csv`` held at
all eleven levels. ``make check-released`` found all eleven routed DEFs
with their recorded sums, the two mended tops' equal to those of the
layouts above byte for byte::

  e98532bddbe16d8da86188ad2e5b232acebd9e16adf0e43edd997c090e8ec8d4  spantik_cpr_b1
  aa0c941be0d5baca8a5151686175f4a01b4968f73692bf2270245cdeff7a2f48  spantik_cpr_1250_a1

At the release, revision B1's main bench alone caught 93.3% of all mutants
and 85% of the control mutants. The survivors were 2 (the issue of a read
at an AXI reset), 91 (the load-dependent case of the README), 103 (a clock
gate's enable, which only the clock-gate bench sees) and 110 (the reset of
a delayed window sum, as top mutant 111 in the README).

Not run
-------

The DRC review of every window was not run on the two mended tops. The
sign-off's DRC sample passed at both.
