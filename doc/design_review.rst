Spantik-CPR design review
=========================

The plan of Spantik-CPR, the polarization demultiplexer and carrier phase
recovery of one subcarrier, was reviewed against its requirements for three
kinds of fault: ordinary operation, limits and mode changes, and budgets.
Each finding gives a concrete failing case. R1 to R12 come
from the review of the first plan, and R13 to R18 from a second reading of it.
R19 to R22 come from the review of the later changes in the specification:
the longer arctangent pipeline and the 32-cycle port latency, the 36-cycle
update loop, the reset timing, the stop rule, and the table and tap rules.
R23 and R24 were found in the documents of the released v1.4 design, and
R25 and R26 come from the review of the 1250 MHz grade's plan. B1 to B5
come from the review of revision B's plan, which adds spare cells to the
kit-update ECO layouts and takes a register change into the top by metal
alone (Revision B).

A row stays open until its covering test or run exists and passes. A row
whose fix was a change of document alone is closed. Bench runs are named as
runs of the top-level testbench. Sections in parentheses are those of
the Spantik-CPR specification.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 20 7

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
     - status
   * - R1
     - serious
     - Noiseless QPSK at zero phase. Every s^4 lies at 180 degrees, so
       arg(sum)/4 gives 45 degrees and (90, 90) derotates to (127, 0) with Q
       on the threshold.
     - The estimate is arg(-sum)/4, and the tables and the model follow
       (Arctangent).
     - offsets, at 0, 10 and 44 degrees, with soft values within one LSB of
       the sent point up to a multiple of 90 degrees and every bit right
     - closed: offsets passes in the sign-off bench check of both levels
   * - R2
     - serious
     - Lane 0 is the same block as the others and paired its first symbol
       with the quadrant of lane 3 from the same cycle, so position 0 decoded
       at a bit error rate of 0.5. A plain delay would also take the stale
       quadrant of a bubble.
     - One more register on the link from partition 3 to partition 0, in the
       top and loaded only in taken cycles. The soft values wait for the
       decoded bits (Pipeline and latency).
     - bubbles, a differentially encoded PRBS with single and double bubbles,
       every position's bits against the model
     - closed: bubbles passes in the sign-off bench check of both levels
   * - R3
     - serious
     - At P = 1 the 10 um channel mouth holds about 104 pins on M4, against
       113 ``eq_`` and 145 ``fec_`` pins (225 and 289 at P = 2).
     - Port strips of 6 um along the west and east edges carry the pins on M4
       and M6, the port registers and the buses (Floorplan).
     - CI floorplan check of pin sides with no pin on a partition edge, and
       the top's global route with no overflow at the strips and the mouths
     - closed: pin sides pass and no overflow lies in a strip. With the
       tables placed apart by the channel the overflow fell from 51 to 8
       tracks, where the M5 straps' via stacks took M4 tracks in the channel
       (runs record 17). Fewer stacks failed the static drop (runs record 19).
       With M3 ladders under the straps in the channel, the top's global
       route that detailed routing takes has no overflow, and the first pass
       before the repair on the routes ends with 8 tracks on M2, M3 and M5
       (runs record 20)
   * - R4
     - serious
     - The top left reset at edge 2 and the lanes at edge 4, so a symbol
       taken at edge 2 entered the correlation delay line while the lanes
       dropped it.
     - The top's reset pipeline is as deep as the path into the partitions,
       and the specification names the first cycle that can be taken and the
       edge after which the readys rise (Resets).
     - core_reset and axi_reset at the minimum length from a random start,
       with ``eq_valid`` high or an AXI access from the first cycle after
       reset
     - closed: core_reset and axi_reset pass in the sign-off bench check
   * - R5
     - serious
     - A table write six cycles after the stop write met the table reads of
       symbols still in flight on a single-port memory. The write was lost
       under OKAY, or a symbol got a wrong rotation factor.
     - STATUS.STOPPED rises only after the symbols in flight have finished
       with the tables (now after the last tap update, R17), and a table
       access before that completes with SLVERR (Run and stop).
     - tables, with traffic, a stop write and a table write back to back,
       checking SLVERR, the table contents and the outputs of the symbols in
       flight
     - closed: tables passes in the sign-off bench check
   * - R6
     - serious
     - Shift mode held ``scan_en`` at 1 by case analysis, so it kept one
       value in every mode, and the gated registers were left untimed in
       shift with no hold repair.
     - ``scan_en`` is 0 in ``func`` and is free and timed at 10 ns in
       ``shift``. There is no ``test_mode`` pin (Modes and scan).
     - early sign-off of each placed level, then hold in ``shift`` at the
       fast corner in the first full pass
     - closed: shift-mode hold at the fast corner passes in both levels' sign-off (runs record 13).
       The routing stage also repairs shift-mode hold on the extracted routes,
       since routing once moved the scan enable's paths to -3.7 ps (runs
       record 20)
   * - R7
     - serious
     - Taps and phase state sit behind clock gates that open on valid
       strobes. A reset with ``eq_valid`` low gave them no clock edge, so
       they kept random values.
     - Every clock gate's enable includes its domain's synchronous reset
       (Modes and scan).
     - four-state reset simulation, and quiet_reset from a random start with
       the minimum reset and ``eq_valid`` low, then taps and phase read back
       once the block is stopped
     - closed: quiet_reset and the four-state check pass
   * - R8
     - serious
     - Utilization had two definitions. 56% of the core less the macro reads
       58% in sign-off's count, and a core sized from synthesis area reads 63
       to 72% after scan, tree and repair.
     - Utilization is cells, taps and macros over the core, and the outline
       is the first full pass's routed area over 0.56 (Floorplan, Sizes and
       margins).
     - the project's utilization script agrees with sign-off's
       ``utilisation_pct`` on a partition and reads 56% on the frozen
       partitions
     - closed: the floorplan check and sign-off both read 56.2% on the frozen partition (runs record 13)
   * - R9
     - minor
     - The plan drew its own 64x64 1R1W abstract, though the kit's
       ``fakeregfile_64x64`` views are 1R1W with real figures (218 ps read).
     - The kit's LEF and Liberty are used, and only the behavioural model is
       written (Memories).
     - sign-off's macros check on the partition
     - closed: the partition's macros check passes
   * - R10
     - minor
     - P was to be chosen from first-synthesis cell counts, which leave out
       tree and repair cells.
     - P comes from ``placed_cells`` of the first global placement of all
       levels.
     - record of the first placement run
     - closed: runs records 05 and 07
   * - R11
     - minor
     - At P = 2 the block takes eight symbols per cycle while the equalizer
       delivers four at 4.25 GBd.
     - None. The requirements accept P of 1 to 2 with a throughput of 4P,
       and the throughput goal follows P.
     - workload (``symbols_per_cycle``)
     - closed
   * - R12
     - minor
     - The die width summed to 217 um, not 216.
     - The estimate was recomputed with the port strips to about 223 x 148
       um, and the outline is derived at freeze (Sizes and margins).
     - CI floorplan check
     - closed
   * - R13
     - serious
     - A gap in the traffic while the estimate is near 45 degrees. If the
       phase state moved in empty cycles, the first estimate after the gap
       could unwrap to the other side and slip a quarter turn.
     - Handled. A bubble adds nothing to the window, and "For a bubble the
       state is held and nothing is produced" (Phase-jump correction).
     - bubbles at an offset of 44 degrees, every bit against the model
     - closed: bubbles passes in the sign-off bench check
   * - R14
     - serious
     - The top's IR-drop analysis carried no current for the four
       partitions.
     - Handled. "At the top each partition is loaded with its own power from
       the sustained workload, memory included" (Power and IR drop).
       Sign-off's ``macro_mw`` of a hardened block defaults to that block's
       own run's power, so the top's configuration must give none. The
       partition's run takes its activity from ``u_lane0`` in the top's
       workload and must pass, and the top is fed at the bump sites.
     - partition and top sign-off runs (power, ir and levels)
     - closed: power, ir and levels pass in both levels' sign-off (runs record 13)
   * - R15
     - serious
     - The core reset was not aligned to ``axi_clk``, so a write could be
       accepted while the register file was in reset.
     - Handled. "The internal core reset changes only at axi_clk edges", the
       readys fall before the core enters reset, and they rise after edge
       E + 2, when the core has left it (Resets).
     - core_reset with an AXI transfer started in each cycle around entry and
       release
     - closed: core_reset passes in the sign-off bench check
   * - R16
     - serious
     - The setup margin of the frozen flow covers the kit update's added wire
       capacitance, but not the gates that replace banned AOI and OAI cells,
       which are not known before the ECO.
     - A 30 ps margin for the wire change, and a trial of the complete update
       on the routed database before freeze that sizes the setup margin and
       an SLVT reserve (Sizes and margins).
     - trial update on the frozen databases, then the ECO's sign-off
     - closed: the trial ran as the ECO itself after RTL freeze and cost
       3.6 ps of setup with no banned cell to replace, so the margin stays at
       30 ps with a 0% SLVT reserve, and both ECO levels pass sign-off under
       the updated kit (runs record 15). A trial that replaces four-input
       AOI and OAI cells (51 in the lane, 35 at the top) lost at most
       20.2 ps and passes sign-off at both levels (runs records 27 and 28)
   * - R17
     - serious
     - STATUS.STOPPED rose before the last tap update, so a tap write could
       meet the loop's own update, and the loading of initial taps was
       undefined.
     - Handled. STOPPED rises "37 cycles after the last taken cycle, when its
       tap update has reached all partitions". A tap write while stopped
       loads the accumulator, and setting RUN alone keeps the taps (Run and
       stop, Matrix update).
     - tables and registers
     - closed: tables and registers pass in the sign-off bench check
   * - R18
     - serious
     - The minimum length of the AXI reset ignored a core access still in
       flight, so the slave could leave reset and accept a transfer while the
       old access was running.
     - Handled. "The readys stay low until the core has no access in
       flight", and the old response is discarded (Resets).
     - axi_reset and resets_together with a table access in flight, and
       the ready gate's proof
     - closed: axi_reset and resets_together pass in the sign-off bench
       check, and the proof passes
   * - R19
     - serious
     - Core reset with a write half accepted. The write address is accepted
       at the last ``axi_clk`` edge before A and the data is offered from
       edge A + 6, when the readys are low. The core must enter reset by
       A + 16, but "The core enters reset only after that access has
       finished", and the outcome of the write is not stated.
     - The accepted half is held across the reset, the other channel is
       taken once the readys rise, and the write is then performed on the
       reset register file with OKAY. Resets needs this rule.
     - core_reset with the address and the data of one write on either side
       of the reset
     - closed: core_reset passes in the sign-off bench check
   * - R20
     - minor
     - Utilization was 56% at each level. Sign-off counts the four partitions
       as macros of the top, so the first estimate reads about 81% there.
     - 56% holds in each partition and for the top's own cells and tables in
       its column. The top's total is derived and has no limit (Floorplan,
       Sizes and margins).
     - CI floorplan check
     - closed
   * - R21
     - minor
     - RUN is cleared 100 cycles after the last taken cycle. "STATUS.STOPPED
       rises 37 cycles after the last taken cycle" puts the rise 63 cycles
       before the clear, which "it is low whenever RUN is set" forbids.
     - STOPPED is high when RUN is clear and the last taken cycle is at least
       37 cycles old. Run and stop needs this wording.
     - tables, with RUN cleared both during traffic and long after it
     - closed: tables passes in the sign-off bench check
   * - R22
     - minor
     - DECISION_LEVEL, STEP or ADAPT is written while RUN is set. The
       specification does not say from which symbol the new value applies,
       so the testbench cannot predict the outputs around the write.
     - State the edge from which each value applies, or that the boundary
       is free within a stated number of cycles, in the interface's table of
       requests that meet.
     - registers
     - closed: registers passes in the sign-off bench check
   * - R23
     - minor
     - The specification's opening said that the block takes four symbols
       per polarization per cycle, the figure of P = 1. With
       ``LANE_POSITIONS`` = 2 the equalizer bus carries eight, so an
       equalizer sized from the opening would drive half the bus. The
       channel's wire counts in Pins and wires were also those of P = 1.
     - The opening gives eight symbols per polarization per cycle, and the
       channel's wire counts are given at P = 2 (228 at the west mouth, 264
       across the column). Statements about P in general keep 4P.
     - workload (``symbols_per_cycle``), which measured 8 in the release run
       (runs record 29). The top's limits now hold a goal of 8, and the run
       of its goals check is recorded in the runs table.
     - closed: a change of document alone
   * - R24
     - minor
     - The specification took the eight memories at 20 mW together. Sign-off
       adds the stated 3 mW and 2 mW to the power of each memory's own view,
       so in the release sign-off a register file counts with 8.85 mW and a
       table with about 5.0 mW, about 55 of the top's 80.9 mW (runs records
       20 and 29). An integrator who subtracts 20 mW from 80.9 mW takes
       about 61 mW for the logic, where it draws about 26 mW.
     - Power and IR drop says what sign-off adds, and that the power and the
       IR drops are therefore conservative. The integration notes say the
       same, and the README's power figure says what it holds. For the
       1250 MHz grade the added figures scale to 3.53 mW and 2.35 mW and
       are added the same way.
     - sign-off's power report of each level, which lists every memory's
       power (release run, runs record 29). For the grade, the power and ir
       checks of its sign-off, 96.06 mW and 2.13% at the top with each lane
       at its own run's 14.94 mW (runs record 31).
     - closed
   * - R25
     - serious
     - The outline recomputed from the grade's netlist. The floorplan scripts
       size the outline from the synthesized netlist, and one site column of
       the partition is only about 0.1% of its cell area. Any change in the
       grade's netlist (800 ps, updated kit) would move the die, and with it
       the column, the east partitions, the tables, the pins and the fixed
       bump feed points, so the grade would no longer replace the released
       block.
     - For the grade the outline is an input. Its floorplan takes the die,
       the rows, every pin with its layer and location, and each
       partition's and table's place and orientation from the 1.0625 GHz
       level's floorplan, when the grade's settings set
       ``FROZEN_FLOORPLAN``. The sizing from area is kept for the 1.0625 GHz
       design alone (Sizes and margins, 1250 MHz grade).
     - the floorplan check's comparison of the grade's floorplan with the
       1.0625 GHz floorplan, and the target check's comparison of the
       outline, pins and macro places with the 1.0625 GHz layout, both run
       by ``make checks GRADE=1250`` and in CI. The ``die_area_um2`` goals
       of the grade's limits hold the outline in its sign-off.
     - closed: both checks and both goals pass on the grade (runs records
       30 and 31)
   * - R26
     - moderate
     - Utilization inside a fixed outline. The 56% sizing rule cannot hold
       when the outline is fixed and the cells grow for the faster clock.
       The floorplan check holds a partition to 52 to 57% placed and
       56 +- 1% routed, so a grade lane whose routed cells grow by 2% over
       the 2,290.6 um² of v1.4 (runs record 29) reads over 57% and fails.
     - A bound of 60% routed utilization in each partition, kept for
       routability, with its reason in the specification (Sizes and
       margins, 1250 MHz grade). The floorplan check takes the bound from
       each level's settings (``MAX_UTILIZATION``), and the floorplan stage
       stops when its placed estimate is over it. Synthesized, placed and
       routed cell area of each level are recorded against v1.4.
     - the floorplan check and the target check on the grade, run by
       ``make checks GRADE=1250`` and in CI, and the runs record of the
       grade's areas
     - closed: the lane routes at 58.9% and the top's own cells at 43.5%
       of the core outside the lanes (runs record 31)
   * - B1
     - serious
     - Revision B was first planned behind a define in ``rtl/``, with its
       tests added to ``tb/``. The frozen RTL and scripts must stay as they
       are so that make rebuilds the released databases, and the locked
       bench fails the lock check once it is edited. Left unchanged, the
       bench fails revision B, because it expects ID 0x53430001 and a
       STATUS of 1 after the cycles dropped in its stop waits.
     - ``rtl/`` and ``tb/`` stay untouched and the bench stays locked.
       Revision B's RTL and bench changes are a patch in ``eco/`` that
       make applies to a copy in ``build/revision_b``, and the fixed top's
       own design description names the copies (Revision B).
     - sign-off's lock check, the released levels rebuilt by make with
       their routed DEFs' checksums equal to those recorded in runs record
       34, and the lock, design and bench checks of ``spantik_cpr_fix``
     - closed: lock check LOCK PASS, the six released DEFs rebuilt with
       the sums of record 34 and the fixed top's lock, design and bench
       passing in the release run of runs record 35
   * - B2
     - serious
     - Every spare flop splits a chain into two new scan links between
       neighbouring flops and adds a clock sink. Such a link is the hold
       failure that the design has met (+1.6 ps after routing, runs record
       17), and the released ECO layouts hold only +9.6 ps in the lane and
       +6.1 ps at the top. A spare flop on a distant ungated leaf between
       gated neighbours also adds skew to both links.
     - Every spare flop takes the clock leaf of its chain neighbours, which
       are ungated by the register file. After stitching, hold rounds in
       ``func`` and ``shift`` insert buffers only, with every start cell
       locked (Revision B, Spare cells).
     - sign-off of ``cpr_lane_spare`` and ``spantik_cpr_spare``, with hold
       met in both modes at the fast corner and the frozen placement
       comparison passing
     - closed: both spare levels sign off with hold met in both modes at
       the fast corner (+9.3 ps lane, +6.2 ps top) and frozen placement
       passing, with no hold buffer needed; the new scan links hold +10.9
       and +12.6 ps (runs record 35)
   * - B3
     - moderate
     - Twenty clusters in the lane (33 um²) take its routed utilization to
       56.94%, against the floorplan check's bound of 56 +- 1%, and leave
       about 2.7 um² for hold buffers.
     - Sixteen clusters on a 4 x 4 grid, about 27 um² and 56.8%. The bound
       is not widened (Revision B, Spare cells).
     - the floorplan check on the routed DEF of ``cpr_lane_spare``
     - closed: the spare lane routes at 56.8% and passes the floorplan
       check (runs record 35)
   * - B4
     - moderate
     - Thirty-four clusters at the top, spread over the 12,300 um² outside
       the lanes, give a pitch of about 19 um and a reach of about 13 um,
       before the channel, kept for repeaters, is left out and the south
       end is made denser. The planned patch needs about 25
       gates, about 12 of them NOR-type, next to the register file, which a
       plain grid does not place there.
     - 50 clusters on grids of at most 17 um over the column (4 x 9) and
       the port strips (7 each), none in the channel, and four more around
       the centre of the register file. Those within 15 um of that centre
       take ungated leaves, and the others move toward their farthest cells
       until the reach is smallest (Revision B, Spare cells).
     - the reach script ``scripts/spare_reach.tcl`` on the routed spare
       top, which must also be seen to fail on a layout with one cluster
       removed, and the fix stage's list of the spares taken
     - closed: 54 clusters, reach 10.81 um, seven within 15 um of the
       register file's centre, and the fix takes 28 spares from seven
       clusters; the reach script failed on layouts with a cluster
       removed (runs record 35)
   * - B5
     - minor
     - Smaller errors of the plan. A cluster holds 15 cells, not 14. The
       top's utilization rises by about 0.3 points of the die, not 0.75.
       Shift runs at 10 ns, not 941 ps. Spare flops at the south end must
       join ``clk`` chains, since the ``axi_clk`` chain takes none. The
       chain definitions of the scan shift bench must be written again. CI
       already takes 19.2 of its 20 minutes (runs record 33). The base
       layers comparison checks masters and places, not the fix's cuts and
       joins.
     - The plan is corrected (Revision B). The fixed top also keeps its
       netlist apart from the spares taken and the cells rewired, and CI
       takes only the lock, design and bench checks of the new
       configurations.
     - sign-off of ``spantik_cpr_fix`` with the frozen netlist comparison,
       and the CI time in the runs record
     - closed: the fixed top's frozen netlist check passes with its 30
       listed changes, and failed without the list; CI time in runs
       record 35

Checked without a fault
-----------------------

The review of the changes also recomputed the following and found them
consistent.

- The window of cycle t is registered at edge 11, one edge after S(t + 2)
  arrives at edge 10. The phase state of the cycle before is registered at
  edge 20, so the phase-jump correction closes in one cycle at edge 21.
- The taps reach every partition at edge 36, 4 cycles inside the limit of
  40, and STOPPED at edge 37 follows the last tap update.
- Partition n registers the quadrant of partition n - 1 at edge 29 of the
  same cycle. The top's register for partition 0 is loaded at edge t' + 29
  of each taken cycle t', so after one or more bubbles partition 0 still
  registers the quadrant of the last taken cycle at edge t + 29.
- The delay line writes at edge 4 and reads at edge 23. The distance of 19
  needs 19 of the 64 words, the read address never equals the write address,
  and a word is read 45 cycles before it is overwritten.
- Over every z from -127 to 127, u lies in [-253, 252] and v in [-505, 504]
  (10 bits), c in [-255025, 64009] and d in [-98040, 98384] (20 bits), fi in
  [-997, 250] and fq in [-383, 384] (12 bits). Each part of W stays within
  19,940 of zero at P = 1 and 39,880 at P = 2, against 2^19.
- With L up to 127 the error is at most 127 in each part, the rotated error
  at most 180, and each part of g at most 16,290. Shifted left by 8, g
  stays within 23 bits, so the 24-bit accumulator saturates correctly even at
  STEP = 0.
- The arctangent entries run from 1 to 511 and the rotation entries from 5 to
  2047. We worked the formulas through at offsets of 0, 10, 30, 44 and -44
  degrees, with inputs of 45 and the taps at reset, and every soft value came
  within one LSB of 90 in magnitude.
- With ``rst_n`` low for 16 cycles, the last transfer is accepted at edge
  A + 5 at the latest, the core enters reset by edge A + 16 and leaves it at
  edge A + 20 or A + 21, so it is in reset for at least four edges.

The review of the 1250 MHz grade's plan also recomputed the following.

- The port budgets keep their absolute values, so the block's own shares at
  800 ps are 375 ps behind the ``eq_`` pins, 425 ps before the ``fec_`` pins
  and 660 ps on each side of the ``s_axi_`` pins, each for a port register
  beside its pin.
- The longest net between the top and a partition needs about 250 ps of the
  500 ps outside the partition, which the grade keeps, and leaves 300 ps
  inside the partition for a port register and its pin.
- The RTL is the frozen one, so the update loop still closes in 36 cycles
  against the limit of 40, and the reset edges and lengths, counted in
  cycles, are unchanged.
- The top's static drop is tight. Scaling the 1.81% of v1.4 (runs record 20)
  by the clock ratio gives about 2.13% of the 2.25% share, so the grade's
  power and drop are measured on its first routed layouts. The grade's top
  drops 2.13% (runs record 31).

The review of revision B's plan also checked the following.

- The frozen placement comparison leaves fill out, so the spare levels may
  take fillers out and put them back. The base layers comparison of the
  fixed top compares every cell's master and place, fill included.
- A spare flop that no fix takes has its D tied and its output open, so it
  is not a live point in the equivalence check.
- Sign-off's structure check judges constant outputs and unread inputs at
  ports, so the tied inputs and open outputs of the spare cells do not fail
  it.
- The lane's LEF blocks its layers over the whole outline, so the lane's
  spares leave its abstract as it is.
- No spare cell is banned by the kit update.
- With about five flops more, the longest chain stays near 433 flops of
  the 500 allowed.

Planted faults
--------------

Five of the fixes are also held by faults that the sign-off plants in a copy
of the RTL, each of which the main bench must fail on (``tests/faults``):

=============================== ===== ==========================================
fault                           row   change
=============================== ===== ==========================================
quadrant_link_every_cycle       R2    the link register also loads in bubbles
phase_moves_in_bubbles          R13   the phase-jump state moves in empty cycles
core_reset_ignores_slave        R15   the core enters reset without waiting for
                                      the readys to fall
stopped_before_tap_update       R17   STOPPED rises 17 cycles after the last
                                      taken cycle, before its tap update
gate_enable_without_reset       R7    a clock gate's enable leaves out the reset
=============================== ===== ==========================================

A sixth, for R18, took the acknowledge out of the readys' gate after an AXI
reset, so that the readys could rise while the core still answers the
discarded access. All eleven main runs and both clock-gate runs passed on
it in both simulators, and the fault is not planted. The proof in
``formal/`` shows why. It runs the reset control, the slave and the
register file from the RTL, with a master that follows no protocol rule and
resets that start and end at any half clk cycle, and it shows that while
each reset lasts at least its minimum length, the acknowledge term never
decides a ready. With a one-cycle AXI reset it fails, as it must: a read
accepted at the one edge of the reset is issued to the core, and at the
next edge nothing is held and the acknowledge is high.
