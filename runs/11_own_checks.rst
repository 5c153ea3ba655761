Own checks on the routed pass
=============================

These are the checks that sign-off does not make, run by ``make checks`` on
the final databases of both levels after the port-buffer change (the lane at
15,658 cells, the top at 26,053). The three checks took under half a minute
together on 4 threads.

Scan shift
----------

The testbench shifts every chain of each level's final netlist in the
simulator, with the kit's cell models renamed to the LVT and SLVT cells at run
time, the project's own memory and clock-gate models, and both clocks at
10 ns with their rising edges aligned. At the top each lane is its own final
netlist, so the top's lane ports are shifted through the real lane flops.
Every chain takes 96 bits (a walking one, a walking zero and a random 64-bit
word of its own) and must give them back after exactly the length in the
flow's chain list.

The inversion of each chain is derived from the netlist, not from the output.
An SDFH has QN only, and no inverter lies on any chain path, so a chain with
an odd number of flops inverts.

=============== ====== ======== ========= ======
chains          count  length   inversion result
=============== ====== ======== ========= ======
lane, clk       3      391      inverted  pass
lane, clk       1      390      upright   pass
top, clk        9      428      upright   pass
top, clk        1      426      upright   pass
top, axi_clk    1      156      upright   pass
top, lane ports 16     391, 390 as lane   pass
=============== ====== ======== ========= ======

::

    chain 10  length 156   upright  PASS  (axi_clk)
    chain 11  length 391  inverted  PASS  (clk, u_lane0 chain 0)
    chain 26  length 390   upright  PASS  (clk, u_lane3 chain 3)
    BENCH PASS

Flop outputs get 10 ps of delay in the run-time models, so that a flop behind
a deeper clock tree cannot take its neighbour's new value in zero-delay
simulation. A trial without that delay also passed on this netlist, so the
delay is a safeguard and not a cure for a seen fault.

Flat timing
-----------

Each corner and mode is timed in a session of its own, with the top's final
netlist, each lane instance as the lane's final netlist with its SPEF read by
path, and the SDC that the top's flow wrote. The lanes' register files take
the 10% derate of the lane's own constraints. Figures are in ps.

======= ====== ========== =============== ========= ===========
mode    corner flat setup own setup       flat hold own hold
======= ====== ========== =============== ========= ===========
func    slow   55.4       55.7 / 55.4     17.1      17.1 / 25.2
func    fast   250.3      250.3 / 292.2   4.7       4.7 / 7.0
shift   slow   916.5      916.5 / 7428.9  15.6      15.6 / 25.2
shift   fast   927.4      927.4 / 7660.4  4.1       4.1 / 7.0
======= ====== ========== =============== ========= ===========

The own figures are the top's and then the lane's, from each level's final
timing in the flow. Flat timing gives exactly each level's own figure wherever
the worst path lies inside that level. Inside the lanes the flat figures are
better than the lane's own at the fast corner (setup 327 to 375 against 292,
hold 9.2 to 9.6 against 7.0), because the lane's worst paths there run to
its ports, whose budgets are more pessimistic than the top's real wiring. In
shift mode the lanes read 110 to 520 ps less setup slack than alone, since
scan_en reaches them through the top's buffers rather than at the lane's
2,000 ps budget. Neither comes near a miss.

The tightest paths across a lane boundary, at the fast corner::

    crossing into lane    hold      52.2  u_tap_update.taps[48]$_DFF_P_/QN -> u_lane3/taps[48]$_DFF_P_/D
    crossing out of lane  hold      35.6  u_lane0/err_out[60]$_DFF_P_/QN -> u_tap_update.errors[60]$_DFF_P_/D
    crossing port to lane hold       9.2  scan_in[12] -> u_lane0/g_front[1].u_power_y.fi[10]$_DFF_P_/SI

and at the slow corner::

    crossing into lane    setup    309.4  symbol_xi[28]$_DFF_P_/QN -> u_lane2/sym_xi[0]$_DFF_P_/D
    crossing out of lane  setup    509.9  u_lane1/quad_out[1]$_DFF_P_/QN -> u_lane2/previous_29[1]$_DFF_P_/D

The register-to-register nets between the levels keep at least 300 ps of
setup slack, against the 500 ps that the partition budgets leave outside the
lane. The scan inputs that run straight into the lanes are the tightest hold
paths across the boundary (9.2 ps at the fast corner).

The top's SDC names the slow library in its driving cells. The fast sessions
read a copy without that name, so their input drivers come from the fast
library. The top's own fast figures take the slow library's driver, which did
not change the worst path here.

Targets
-------

============= =============== ============== ============================
item          cpr_lane        spantik_cpr    target
============= =============== ============== ============================
SLVT share    13.8% (2,156)   6.1% (1,587)   at most 28%, 25% in the flow
banned cells  0               2 (AOI221x1)   figure for the ECO
update loop   not found       not found      at most 40 cycles
netlist       15,658 = DEF    26,053 = DEF   same cells in both
============= =============== ============== ============================

The banned cells are counted by rule from the kit's LEF (inverting AND-OR and
OR-AND cells of five or more inputs, inverters and buffers below x1, in all
three Vts). The rule finds the 28 cell names of the specification's list,
A2O1A1O1Ixp25 included. The two AOI221x1_ASAP7_75t_SL at the top are the
first cells that the ECO must replace.

The update-loop latency is read from the sign-off reports under
``build/signoff*/``. The only report there (the lane's physical checks) ran
no testbench, so the item fails until a sign-off run with the testbench has
been made.

Shown failing
-------------

Each check was run once on a damaged copy in the build folder:

========================================== ====================================================
damaged input                              result
========================================== ====================================================
lane chain list with chain 2 at 392        ``FAIL: 391 flops shifted, 392 listed``, BENCH FAIL
top netlist with two lane chains shorted    chain 11 splits, no testbench built
lane SPEF with 20 times the capacitance    func slow setup -2275.7, hold -343.5, FAIL
missing top SPEF                           the session stops on the missing file
lane DEF and netlist with logic in SLVT    SLVT 62.8%, both SLVT items MISS
missing DEF                                FAIL check_targets, file missing
========================================== ====================================================

Not checked
-----------

- The update-loop latency, for the reason above.
- Capture through the chains. The testbench only shifts, with scan_en held
  high, so the scan enable's own tree and the functional D inputs of the
  scan flops are not exercised.
- Timing in the simulation. It runs without delays, so the shift figures
  rest on flat timing alone.
- The typical corner in flat timing. Every path through a memory rests on a
  typical-only view with the 10% derate, so those figures are estimates.
