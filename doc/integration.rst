Spantik-CPR integration notes
=============================

Spantik-CPR is the polarization demultiplexer and carrier phase recovery of
one 4.25 GBd DP-QPSK subcarrier. The DSP carries 16 copies of it. Each copy is
one hard block in ASAP7, built from four identical partitions (``cpr_lane``)
and a top (``spantik_cpr``), and runs at 1.0625 GHz. The outline is
212.92 x 142.83 um, fixed at RTL freeze (runs record 13). It stays the same
through the kit update ECO, in the 1250 MHz grade and in revision B, as do
the pins and the memory positions. The block has no I/O cells, and its pins
are metal shapes at its edges.

The figures below are those of the 1.0625 GHz design. The 1250 MHz grade
differs only in its clocks, power and views (1250 MHz grade). Revision B
differs only in two registers, its spare cells and its views (Revision B).

Ports and clocks
----------------

The table groups the top ports at P = 2, the design's size. The Spantik-CPR interface, Top ports,
gives every port with its width, bit order and timing.

=========================================== ===== ================ ============
ports                                       pins  edge             clock
=========================================== ===== ================ ============
``clk``, ``axi_clk``                        2     south
``rst_n``, ``axi_rst_n``                    2     south            asynchronous
``eq_valid``, ``eq_*``                      225   west, M4 and M6  ``clk``
``fec_valid``, ``fec_*``                    289   east, M4 and M6  ``clk``
``s_axi_*``                                 108   south            ``axi_clk``
``scan_en``, ``scan_in``, ``scan_out``      55    south            both, 10 ns
=========================================== ===== ================ ============

Every data port is registered in the block next to its pin. In revisions
A1 and B1, ``s_axi_bvalid`` and ``s_axi_rvalid`` are also gated by
``axi_rst_n``. A cycle with ``eq_valid`` high that the block takes appears
on the ``fec_`` ports 32 cycles later.

Clocks
~~~~~~

- ``axi_clk`` must be ``clk`` divided by two, with rising edges aligned at the
  block pins. The block numbers ``clk`` edges so that ``axi_clk`` rises at the
  even ones, and its reset timing counts on that.
- Both clocks are timed as one family, so a path between them has 941 ps.
  The block balances its ``axi_clk`` tree to its ``clk`` tree. Any skew that
  the chip leaves between the two clocks at the pins comes out of the setup
  and hold uncertainty (30 ps and 8 ps) of those paths.
- The AXI4-Lite manager must drive ``s_axi_*`` from ``axi_clk`` and take the
  block's outputs on ``axi_clk``.
- Both clocks must run while a reset is asserted and when it is released,
  because both resets act synchronously inside the block.
- In shift mode both clocks run at 10 ns.

Port budgets
~~~~~~~~~~~~

The block is signed off with these budgets. Every input is driven by
BUFx4_ASAP7_75t_L, and every output drives 10 fF.

============ ============ ============ =========================
ports        input delay  output delay reference
============ ============ ============ =========================
``eq_*``     425 ps                    ``clk``, 941 ps
``fec_*``                 375 ps       ``clk``, 941 ps
``s_axi_*``  940 ps       940 ps       ``axi_clk``, 1882 ps
scan ports   2000 ps      2000 ps      10 ns, shift mode
============ ============ ============ =========================

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are asynchronous and active low. The
block synchronizes each in its own domain.

====================== ========================== ===========================
reset                  minimum length             clears
====================== ========================== ===========================
``rst_n``              16 ``clk`` cycles          datapath, taps, phase,
                                                  counters, register file
``axi_rst_n``          8 ``axi_clk`` cycles       AXI handshake state only
====================== ========================== ===========================

Neither reset has a minimum high time. A reset asserted again is timed from
its own A (or A'), as the specification's Resets define them.

The resets can be applied in either order, alone or together. While the core
is in reset or about to enter it, the AXI readys are low, and a transfer that
was accepted before completes first. A core reset keeps the table contents.
After ``rst_n`` rises the first symbols are taken five to seven ``clk``
cycles later, and symbols offered before that are dropped. The Spantik-CPR
specification, Resets, gives the exact edges.

At power up the four tables hold unknown values, and RUN is set after the
first core reset. Software must therefore clear RUN, wait for STATUS.STOPPED,
load the tables and write the taps (or apply another core reset) before it
sets RUN again.

Power
-----

The block has one supply and one ground, with no power domains. We assume
that each rail has a bump every 50 um over the block, with 16 um pads, which
is about 13 bumps per rail for each copy. The block's own grid reaches up to
M8 and M9, so the chip's bumps land directly on it.

Static IR drop inside the block is at most 3% per rail. It is shared as 0.75%
inside a partition and 2.25% from the bumps to the partition pins and the
top's cells. The drop above the bumps, in the package and the chip, is not
part of this budget.

The memory power is assumed rather than characterized. Sign-off adds 3 mW
for each 64x64 register file and 2 mW for each 256x32 table, all active
every cycle, to the power that each memory's own view gives for the
testbench's sustained workload. The rest of the power comes from that
workload. In the release sign-off the eight memories take about 55 mW of the
block's 80.9 mW (runs records 20 and 29), so the block's power and IR drop
figures are conservative. A chip budget should not take 20 mW for the
memories and the remainder for the logic.

Scan
----

The block has 27 scan chains with one ``scan_en``. ``scan_in`` and
``scan_out`` bits 0 to 9 are the top's ``clk`` chains, bit 10 is its ``axi_clk``
chain, and bits 11 + 4n to 14 + 4n are the chains of partition n. No chain
holds more than 500 flops or mixes clock domains. Shift runs at 100 MHz, and
``scan_en`` must be low in functional mode. The memories are not on the chains
and are deselected while ``scan_en`` is high.

1250 MHz grade
--------------

The 1250 MHz grade is the same block for a core clock of 1.25 GHz, built on
the updated kit. It has the same RTL, ports, pins, outline, partition and
memory places, scan ports and registers, and the same latencies and reset
lengths counted in cycles. It drops into the chip in place of the 1.0625 GHz
block, and the integrator changes the following:

- The views. ``make handoff`` writes the grade's views to
  ``build/handoff/cpr_lane_1250`` and ``build/handoff/spantik_cpr_1250``,
  with the same set of views as below (GDS, LEF, Liberty per corner,
  netlist, SPEF, SDC per mode and pin order). The files carry the
  design's own names (``cpr_lane`` and ``spantik_cpr``), so they replace the
  1.0625 GHz views one for one. Because the names are the same, a chip holds
  one grade or the other, never both.
- The clock constraints. ``clk`` runs at 800 ps and ``axi_clk`` at 1600 ps,
  still ``clk`` divided by two with rising edges aligned at the pins and
  timed as one family, so a path between them has 800 ps. Shift mode stays
  at 10 ns. Reset lengths in cycles are unchanged, so in time they are
  shorter (16 ``clk`` cycles are 12.8 ns).
- The port budgets keep their values in picoseconds (425 ps in on ``eq_*``,
  375 ps out on ``fec_*``, 940 ps each way on ``s_axi_*``), so the chip's
  side of each path is unchanged and the block's side is shorter.
- The power rises with the clock. The added memory figures scale to
  3.53 mW for each register file and 2.35 mW for each table, on top of the
  views' own power, so the grade's figures are conservative in the same way.
- The IR budget keeps its shares, 0.75% inside a partition and 2.25% from
  the bumps to the partition pins and the top's cells, at the grade's
  higher power. The bump plan is unchanged.

The grade's measured power, drop and timing are recorded in the runs
records and in the project README's table of targets and results.

Revision B
----------

Revision B, with the AXI reset mend as revision B1 (below), is the
1.0625 GHz block for tape-out. Both levels of the
kit-update ECO layout take spare cells, and the top then takes a flag for
dropped cycles (STATUS bit 1, DROPPED) and a new ID, 0x53430002, on spare
cells by rewiring alone. The Spantik-CPR interface, Registers, gives both
registers. Ports, port budgets, latencies, resets, scan ports and the power
plan are those of the ECO level, and the block is timed and extracted with
the updated kit.

It is swapped in as follows:

- The fixed top (``spantik_cpr_fix``) has the same pins, pin order, outline
  and base layers as the spare top (``spantik_cpr_spare``). Its LEF
  abstract differs only in the routing obstructions over the rewired nets,
  since the top's abstract follows its wires.
  The spare levels keep the pins and the outline of the ECO levels, so a
  chip floorplan made for the ECO block takes revision B as it is.
- ``make handoff`` writes the views of revision B's top to
  ``build/handoff/spantik_cpr_fix`` and those of the spare levels to
  ``build/handoff/cpr_lane_spare`` and ``build/handoff/spantik_cpr_spare``,
  with the same set of views as below. The files carry the design's own
  names, so they replace the ECO views one for one.
- The lane takes no fix. Revision B's top holds ``cpr_lane_spare``, whose
  GDS is merged into the fixed top's GDS, and a chip takes the lane's views
  from ``build/handoff/cpr_lane_spare``.
- The fixed GDS differs from the spare top's only in metal and via layers.
  The fixed top's hand-off holds a mask list, written by script from a
  comparison of the two GDS files, that names the layers that differ. Those
  are the masks to remake when a design taped out at the spare level moves to
  revision B, and every other mask stays. In runs record 35 they are M2 to
  M7 and V1 to V6 (``masks.txt``).
- The spare lane's abstract differs from the ECO lane's only in the Vt
  implant obstruction shapes over its spare cells. Its routing layers and
  pins are those of the ECO lane.
- The hand-off of each spare level, and of the fixed top, holds the list of
  its spare cells (``spare_cells.txt``), each with its instance name,
  master and place. A cluster holds 15 cells, with
  its own tie cells. The fix stage names the spares that revision B takes,
  and those are no longer free for a later fix.
- The block keeps its 27 scan chains and their pins. Each chain holds a few
  more flops, since every spare flop is stitched into a ``clk`` chain. Scan
  patterns made for the ECO layout therefore do not fit revision B and must
  be made again from its netlist.
- Software tells the revisions apart by ID. It clears DROPPED by writing
  STATUS with data bit 1 and ``s_axi_wstrb[0]`` set.

The 1250 MHz grade stays at revision A, with the AXI reset mend as
revision A1. Its ID reads 0x53430001, its STATUS has no DROPPED bit, and it
holds no spare cells.

The measured timing, power and IR drop of revision B's levels are in the
project README's revision B table.

AXI reset mend
--------------

The tops for tape-out, revision B1 (``spantik_cpr_b1``) and the grade's
revision A1 (``spantik_cpr_1250_a1``), hold ``s_axi_bvalid`` and
``s_axi_rvalid`` low whenever ``axi_rst_n`` is low. Nothing else that a
chip sees changes: ports, pins, pin order, outline, lanes, port budgets,
registers and ID are those of revision B and of the grade. They are
swapped in as follows:

- Revision B1 replaces revision B's fixed top. It holds ``cpr_lane_spare``
  and differs from the fixed top only in metal and via layers, M2 to M6 and
  V1 to V5 in runs record 36 (``masks.txt`` in its hand-off). Its spare
  list marks two more spares as taken.
- Revision A1 replaces the grade's top and holds ``cpr_lane_1250``. It has
  two more cells, so every layer can differ from the grade's top.
- The path from ``axi_rst_n`` to the two valids is combinational. Its SDC
  bounds it with the AXI output budget, so a reset asserted at an axi_clk
  edge has both valids low 940 ps before the next edge.
- ``make handoff`` writes their views to ``build/handoff/spantik_cpr_b1``
  and ``build/handoff/spantik_cpr_1250_a1``, with the design's name in
  every file name.
- The scan chains are those of revision B and of the grade.

Hand-off views
--------------

We hand over the same set of views for the partition and the top, once for
the frozen database, once for the ECO database under the updated kit, once
for the 1250 MHz grade and once for revision B's spare levels. Revision B's
fixed top and the two mended tops have their own sets. All but the frozen views are built on the
updated kit.

============== =================================================
view           contents
============== =================================================
GDS            layout, with the partitions merged into the top
LEF            outline, pins and obstructions
Liberty        timing model for each corner (SS, TT and FF)
netlist        Verilog of the final layout
SPEF           one extraction with the kit's single rule set, written
               under each corner's name, so the files are equal and
               carry no RC spread
SDC            constraints for ``func`` and ``shift``
pin order      the pin order that the layout was built with
============== =================================================

The ECO views, the grade's and revision B's must be timed and extracted with
the updated kit, because all of them are signed off with it.
``make handoff`` writes the frozen views of each level to
``build/handoff/LEVEL``, the ECO views to ``build/handoff/LEVEL_eco``, the
grade's to ``build/handoff/LEVEL_1250``, the spare levels' to
``build/handoff/LEVEL_spare`` and the fixed top's to
``build/handoff/spantik_cpr_fix``, with the design's name in every file
name.

Neither memory (``fakeregfile_64x64`` and ``fakeram7_256x32``) has a layout.
The GDS holds empty cells in their place, and DRC and LVS take them as black
boxes, so the chip must merge the real memory layouts. Both memories have only
a typical timing view, which the block uses with a 10% derate. Every figure
that depends on them, such as the table and delay-line paths and the memory
power, is an estimate.
