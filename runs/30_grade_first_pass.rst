1250 MHz grade: synthesis and first layouts
===========================================

The grade builds the frozen RTL at an 800 ps core clock on the updated kit,
in the floorplans of the 1.0625 GHz levels. These runs were made on the
working tree of commit ffd968c, which already held the frozen-floorplan
stage, with the synthesis settings given below, and the ones kept were
committed in 60e52de.

Floorplan
---------

The grade's floorplan reads the die, rows, tracks, signal pins and macro
places from the 1.0625 GHz level's ``2_floorplan.def``. A first try read
that DEF whole with ``read_def -floorplan_initialize`` and stopped on the
base's standard cells (ODB-0421, "netlist component is not defined"), so
``flow/frozen_floorplan.tcl`` now writes a copy with the header, die, rows,
tracks, signal pins and macros alone and reads that::

  frozen floorplan: die, 246 rows, 428 pins and 1 macros from build/cpr_lane/2_floorplan.def
  frozen floorplan: die, 1888 rows, 681 pins and 8 macros from build/spantik_cpr/2_floorplan.def

The rows after the taps, the pins and the macro places equal the base's in
the floorplan and placed DEFs of both levels (floorplan check).

Synthesis of the lane
---------------------

With its own choice of threshold, synthesis at 800 ps took SLVT for 29.6%
of the lane's cells, over the 28% cap before any repair. The estimate's
price on the leakiest twin of a cell (0.04 by default) sets that share. We
tried five settings of the lane, each met 800 ps by the estimate:

========================== ====== ========== =====
estimate figures           cells  area (um2) SLVT
========================== ====== ========== =====
defaults                   14,835 2,276.0    29.6%
leak_price 0.1             14,821 2,293.5    19.9%
leak_price 0.2             14,828 2,299.0    10.2%
leak_price 0.4             15,044 2,323.8    7.0%
leak_price 0.2, derate 5%  15,132 2,333.2    14.8%
========================== ====== ========== =====

The area includes the 234.1 um2 register file. A price of 0.2 leaves the
repairs room under the flow's 25% limit for 1% more area. The 5% derate
between registers, over the constraints' own, makes synthesis build faster
sums where layout will lose time to the clock tree's variation and the
wires. Routed, it was the smaller of the two:

========================== ============ ============= ===========
lane, routed (flow timing) setup WNS    hold WNS (FF) utilization
========================== ============ ============= ===========
leak_price 0.2, derate 3%  +29.9 ps     +9.6 ps       60.7%
leak_price 0.2, derate 5%  +28.8 ps     +9.3 ps       59.1%
========================== ============ ============= ===========

With the smaller derate the placed netlist met less, and the tree step's
repair added 138 um2 against 85, mostly hold buffers and upsized cells, so
the lane went over the 60% bound. We kept the 5% derate.

The lane's sign-off at commit 60e52de (the same lane) passed every check
but the record, which had no row yet: setup +35.1 ps, hold +9.1 ps,
14.91 mW, IR drop within its 0.75%.

Top
---

The top first ran with synthesis at its defaults (18,166 cells, 16.2%
SLVT), and met 800 ps by 3.5 ps in the flow's final timing. The worst path
was the tap accumulator's 24-bit add, ``u_tap_update.increment[1][3]`` to
``accumulator[1][22]``, mapped as a ripple chain of full adders, with two
hold buffers on the accumulator's D pin::

  270.4 ^ u_tap_update.increment[1][3]$_DFF_P_/CLK
  586.2 ^ _23036_/CON (FAx1_ASAP7_75t_SL)      ... eight FAx1 in a row
  885.0 ^ _23053_/Y (OA21x2_ASAP7_75t_SL)      fanout 23, the saturation select
  970.8 ^ hold10706/Y (BUFx2_ASAP7_75t_L)
  989.8 ^ hold11669/Y (BUFx2_ASAP7_75t_L)
  232.8 clock network delay at the capture (+12.6 ps pessimism removed)
    3.5 slack (MET)

With the lane's leakage price and derate, synthesis built 18,749 cells
(8.5% SLVT, 1.6% more area), and the top met by 17.4 ps. The worst path
then ran from ``u_tap_update.imag_sine[1][3]`` to ``back_real[1][8]``, again
through a ripple of full adders, again with two hold buffers (42 ps) at its
end, and again launched about 36 ps later than it was captured.

That gap is the clock tree's variation, not skew. Every register of
``u_tap_update`` sat between 264 and 279 ps behind the root at the slow
corner, but the 5% OCV takes the uncommon part of the tree on both sides
of a path, and only about 74 ps of the tree was common, so each path lost
about 25 ps. The same variation gives the short paths into those registers
their hold misses at the fast corner, and their hold buffers land on the
setup-critical ends. Record 31 takes this on at its cause.

Runs
----

============================== ============== ========== ======= =========
run                            level          setup      hold    cell area
============================== ============== ========== ======= =========
defaults, LVT tree             top, flow      +3.5 ps    +5.9 ps 3,861.5
price 0.2, derate 5%, LVT tree lane, flow     +28.8 ps   +9.3 ps 2,425.6
price 0.2, derate 5%, LVT tree lane, sign-off +35.1 ps   +9.1 ps 2,425.6
price 0.2, derate 3%, LVT tree lane, flow     +29.9 ps   +9.6 ps 2,498.0
price 0.2, derate 5%, LVT tree top, flow      +17.4 ps   +9.1 ps 3,875.0
============================== ============== ========== ======= =========

Cell areas are of the standard cells, in um2. The 1.0625 GHz levels have
2,290.6 and 3,736.6 um2. The top's sign-off on the last layout was stopped
when record 31's change was ready.
