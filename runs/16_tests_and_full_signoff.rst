Better tests, and sign-off of every level and ECO level
=======================================================

The mutants that survived record 14 got tests of their own, with no change
of the RTL:

- A clock-gate bench binds a pulse counter to each of the 63 gate cells. It
  fails if any gated clock pulses in a 200-cycle quiet gap, in a register
  read, in an AXI reset alone or with ``eq_valid`` high while stopped, and if
  any gate fails to pulse in traffic or in a core reset of the minimum length
  with ``eq_valid`` low. The specification now states these rules (Modes and
  scan). It runs as an extra bench at both levels, which counts for coverage
  and mutants but not at a release, and gate-level runs leave it out.
- A phases run turns the X and Y phase states through all four quadrants and
  empties the window between taken cycles.
- The register run adds reads met by writes, a read behind a waiting write
  response and reads with ``s_axi_rready`` low, as the interface
  specification now states them.

Every new check of the clock-gate bench, the phases run and the first
register case was seen to fail on the mutant it answers, by its run's
command file with the mutant switched on, and the clock-gate bench also on
hand-patched copies of the RTL outside the tree. The checks for reads with
``s_axi_rready`` low and for a read behind a waiting write response were not
seen to fail on a fault of their own. With no mutant, every run passes.

``make signoff`` then ran as one command at commit fdc69e7 (commit 8124d63
changed only CI), from a clean build folder: both levels, the updated kit
and both ECO levels, the four sign-off runs, the own checks at both stages
and the four-state reset check. It took 37 minutes and passed::

  SIGNOFF PASS cpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS spantik_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  xcheck PASS

The record check passed in all four runs, so the figures of records 13 and 15
stand. The workload and its power did not change.

============================ =============== =============== ===============
figure                       record 14       all benches     main bench alone
============================ =============== =============== ===============
lane mutants, all            96.7%           100%            96.7%
lane mutants, control        70%             100%            70.0%
top mutants, all             86.7%           93.3%           90.0%
top mutants, control         90%             100%            90.0%
top lines and branches       100%, 98.9%     100%, 98.9%     100%, 98.9%
============================ =============== =============== ===============

Two mutants of the AXI slave survive at the top:

- 2, ``reset_read`` stuck at 1 in the request address. It changes the
  address and direction only while no request is outstanding, and the core
  reads them only during a request, so it reaches only the idle address pins
  of a table memory.
- 23, the read term of ``pending`` stuck at 0. A core reset then enters up to
  4 clk cycles earlier when a read was accepted just before the readys fell.
  The read still completes with OKAY, and the specification allows any entry
  up to 16 cycles after the reset's assertion, so no test of the
  specification can see it.

Every lane clock-gate mutant is caught only by the extra bench, so at a
release the lane's control figure is exactly its 70% bar.
