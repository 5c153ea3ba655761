Outline freeze and sign-off of both levels
==========================================

The routed lane of the first pass read 58.7% utilization against its 56%,
because the clock tree and hold repair (about 1,200 buffers) came on top of
the placed area that had sized the core. At RTL freeze the core is sized
from the routed area instead: the growth over the scan netlist is 10.0%
(2,075 to 2,282 um²), the lane aspect that keeps the die at 1.5:1 is 1.03,
and the top's column keeps its growth of 1.254. The M9 straps of the top
stand at 5 um in place of 10 um for the drop of record 12 (M8 stays at 10 um,
since denser M7-M8 vias cost M7 tracks), and every output port now meets a
buffer of its own, since the lane's scan_out[2] and scan_out[3] came straight
from the chains' last flops.

============================ ================ ================
outline                      first pass       frozen
============================ ================ ================
lane                         66.10 x 65.34 um 68.26 x 66.42 um
top column                   65.23 um         64.42 um
die                          209.41 x 140.67  212.92 x 142.83
============================ ================ ================

Sign-off of both levels, on the databases that the flow of commit d036a86
built in a new build folder (its last stages rebuilt by make after the
grid and buffer changes)::

  SIGNOFF PASS cpr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS spantik_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ================ ================ ================
figure (sign-off)            cpr_lane before  cpr_lane frozen  spantik_cpr frozen
============================ ================ ================ ================
placed cells                 15,771           16,111           25,267
utilization                  58.7%            56.2%            76.7%
setup slack, worst           +67.5 ps         +60.7 ps         +55.3 ps
hold slack, worst            +9.1 ps          +9.2 ps          +6.4 ps
shift-mode setup slack       +7,488 ps        +7,488 ps        +897 ps
static drop, worst rail      0.47%            0.48%            1.81% (2.25% before)
power at the workload        12.5 mW          12.6 mW          80.9 mW
clock skew at registers      12 ps            12 ps            18 ps
============================ ================ ================ ================

The project's own checks on the frozen databases: scan shift passes
through all 4 lane chains and all 27 top chains, flat timing across the
levels gives +48.5 ps setup at slow and +6.4 ps hold at fast in the
functional mode, the SLVT share is 13.1% in the lane and 6.5% at the top,
the floorplan check passes both levels, and the four-state reset check
passes.

What stays open:

- The top's global route ends with 51 tracks of overflow on M2, M4 and M6
  (at most one track on any edge), which detailed routing clears with no
  violation. The first pass had 5.
- The target check counts no cell that the kit update bans at either level,
  since synthesis never maps cells below x1 drive and repair used no five-input
  AOI or OAI cell here. The update's trial on the routed database and the ECO
  itself have not run.
- Every path through a memory rests on a typical-only view and is an
  estimate.
