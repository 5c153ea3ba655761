Core reset entry, idle tables, and sign-off with the figures recorded
=====================================================================

The two top mutants that survived record 16 now fail on new checks, with no
change of the RTL.

- Mutant 23 (the read term of ``pending`` stuck at 0) lets the core enter
  reset up to four cycles early when a read was accepted just before the
  readys fell. The read still ends with OKAY and the right data, but four
  fewer ``fec_`` outputs appear before the reset. The specification now
  gives the exact entry edge (Resets, Core reset alone), and the core reset
  run sweeps a STEP read, a STEP write and no transfer over offsets -8 to
  +12 from the reset's assertion, with ``eq_valid`` high, and checks the
  last output before the reset against it. The unmutated design enters
  between A + 4 and A + 11 across the sweep.
- Mutant 2 (``reset_read`` stuck at 1 in the request address) changes the
  address pins of the idle tables a second time after each write while the
  block is stopped. The specification now states that the tables' address
  and write-data inputs change at most once per AXI transfer while stopped
  (Modes and scan), and the clock-gate bench counts input changes at every
  table over idle windows and eight mixed transfers.

The mutants' own command files fail on the new checks::

  mutant 2:  ERROR edge 1126 (tables while stopped): write of 1080 while stopped: inputs of clock_gate_tb.dut.u_arctangent_x.u_table.u_ram.u_input_count changed at 2 edges, at most 1 allowed
  mutant 23: ERROR edge 10269 (core_reset entry kind 0 offset -1): last output before the core reset registered at edge 10218, expected H + 2 = 10222 (A = 10213)

The register run's checks of reads with ``s_axi_rready`` low and of a read
behind a waiting write response had not been seen to fail. Each now failed
on patched copies of the AXI slave outside the tree: read data cleared while
the response waits, a held read answered only once, a read that waits for
``s_axi_bready``, and a read accepted while the write response still waits.
The last one showed that the ordering check compared against an edge that
was not yet known, so it could never fail. It is now judged after both
channels finish.

``make signoff RECORD=1`` then rebuilt everything at commit 4337fd9 from a
clean build folder, with the layout of record 17, and wrote the figures of
all four runs to runs/signoff.csv. It took 48 minutes, with CI running
beside it::

  SIGNOFF PASS cpr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS spantik_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spantik_cpr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  checks: passed
  xcheck PASS

With ``--record`` the record check writes the figures and compares nothing,
so it reads not applicable. Every layout figure equals record 17's: setup
+60.7 and +52.2 ps, hold +9.2 and +7.4 ps, and 12.59 and 81.01 mW for the
lane and the top, and setup +58.0 and +49.6 ps and hold +9.6 and +7.5 ps for
their ECOs.

============================ =============== =============== ===============
figure                       record 16       all benches     main bench alone
============================ =============== =============== ===============
top mutants, all             93.3%           100%            93.3%
top mutants, control         100%            95.0%           85.0%
top ECO mutants, control     100%            100%            90.0%
lane mutants, all            100%            100%            96.7%
lane mutants, control        100%            100%            70.0%
top lines and branches       100%, 98.9%     100%, 98.9%     100%, 98.9%
============================ =============== =============== ===============

Mutant 2 and the lane's clock-gate mutants (93, 97, 99, 102, 104 and 110)
are caught only by the clock-gate bench, which does not count at a release.
The gate mutants change partition outputs only in bubble cycles, which the
interface leaves open and the top's gated FEC register hides, so the main
bench cannot see them without reaching inside the design. Mutant 91 of the
top (``stage_valid[22]`` stuck at 1 as the load condition of the X rotation
factor) survived the frozen top's run, where its proof came back undecided
on the loaded machine, and was set aside in the ECO run by the same
analysis. It makes the top's rotation register load in every cycle. In a
bubble it loads the value it holds, and while stopped it loads the words
that AXI table reads return, which the partitions' rotation registers, on
gated clocks, never take. No output and no macro pin sees it, and the
mutated design is read flat, so no bench can bind to the register. It is
listed, not answered by a test. CI at commit af18999, alone on the
machine, left it a survivor too (top control mutants 95.0%).

The new entry rule is stated and checked only with ``axi_rst_n`` high, and
the table-input rule only while the block is stopped.

The specification had the readys low "after the first even edge at or after
A + 4 at the latest", looser than the design, which drops them after the
first even edge at or after A + 2. After this run the specification and the
bench took A + 2. The bench checks of both levels pass with it under the
sign-off command (``--only lock,design,bench``), and the tighter bound was
seen to fail on a patched copy of the slave whose readys fall one axi_clk
cycle late, which the bench before passed::

  ERROR edge 350 (resets_together sweep kind 0 offset -5): address accepted at edge 334, transfer at 334, core reset from 329, E = 348

The core reset run's own ready check did not fail on that copy, only the
sweep of the resets_together run. CI then passed at commit af18999 in 16.7
minutes with eight jobs, with the mutant and coverage figures unchanged
(lane 100% and 100%, top 100% and 95.0%, mutant 91 the only survivor).

CI passed at the same commit from a fresh clone with an empty HOME, in 27.7
minutes with four jobs while the sign-off run used the rest of the machine.
