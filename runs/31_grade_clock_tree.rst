1250 MHz grade: SLVT clock tree and first sign-off
==================================================

Record 30 left the top at +17.4 ps in the flow's timing, with every worst
path launched about 36 ps after it was captured and with hold buffers on its
setup-critical ends. Both come from the 5% OCV on the uncommon part of the
clock tree, which sat about 270 ps deep at the top. The top's registers must
meet the lanes' registers, which sit about 150 ps inside each lane behind the
top's 116 ps to the lane pins, so the depth cannot be cut by balancing. The
buffers themselves can be faster. With SLVT buffers in both trees (commit
23118c8):

=================================== ================ ================
figure (flow)                       LVT tree         SLVT tree
=================================== ================ ================
lane tree latency                   147.5 - 160.9 ps 125.2 - 141.1 ps
top tree latency to the registers   up to 275.7 ps   up to 239.7 ps
lane setup WNS, slow                +28.8 ps         +27.9 ps
top setup WNS, slow                 +17.4 ps         +39.5 ps
top hold WNS, fast                  +9.1 ps          +7.7 ps
lane utilization, routed            59.1%            58.9%
top standard-cell area              3,875.0 um2      3,815.5 um2
SLVT share, lane and top            12.1%, 13.2%     12.6%, 17.1%
=================================== ================ ================

The top's worst path now runs from ``u_tap_update.back_real[0][1]`` to
``real_by_real[1][15]``, launched at 236.2 ps and captured at 205.4 ps with
11.9 ps of pessimism removed, with no hold buffer on it. Less variation on
the tree also meant fewer hold fixes and less repair, so the top's cell area
fell by 60 um2. The lane's slack stays where it was, since its worst paths
are the fourth-power multipliers, which the tree does not touch.

Sign-off
--------

Both grade levels were signed off at 23118c8 with ``--record``, the lane
first::

  SIGNOFF PASS cpr_lane_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=2414.7 ... power_mw=14.941 period_ns=0.8 setup_slack_ns=0.035888 hold_slack_ns=0.009178

The top's run started while the lane's was still running, so its levels
check found no passed run of the lane's GDS, and its power check took the
lanes from their Liberty views alone (36.3 mW in all)::

  FAIL  levels       0 of 1 items passed, 0 s
          fail cpr_lane: no run of its own has judged this GDS; see 'signoff help levels'
  figures: ... setup_slack_ns=0.047635 hold_slack_ns=0.007692 ...

Every other check of the top passed. The top's configuration now names the
lane's report (``report`` under ``[[macro]]``), and its levels check alone
then passed. Its power and IR drop were run again with ``--record``, with
each lane at the 14.94 mW of its own run::

  PASS  power        4 of 4 items passed, 251 s
          note: each cpr_lane counts with the 14.94 mW of its own run
  PASS  ir           2 of 2 items passed, 334 s
  ir drop/VSS | 2.1306 % (at most 2.25), 14.9 mV at u_arctangent_y.u_table.u_ram

The drop is where the specification's scaling put it (about 2.13%), and it
leaves 0.12 points of the top's 2.25%. At the top 83.2 of the 96.1 mW are
the lanes and the tables, each memory counted with its view's power and the
added 3.53 or 2.35 mW, so the figure is conservative in the same way as the
1.0625 GHz design's. No change of the grid was needed.

=============================== ============ ============
figure (sign-off)               lane         top
=============================== ============ ============
setup slack, worst              +35.9 ps     +47.6 ps
hold slack, worst               +9.2 ps      +7.7 ps
power at the workload           14.94 mW     96.06 mW
static IR drop, worst rail      0.56%        2.13%
standard-cell area              2,414.7 um2  3,815.5 um2
mutants, all and control        100%, 100%   100%, 100%
the same, main bench alone      96.7%, 70%   93.3%, 90%
lines and branches covered      100%, 100%   100%, 98.9%
=============================== ============ ============

Our checks on both grade levels (``make checks GRADE=1250``) passed: every
one of the 27 chains shifted (longest 428 flops), flat timing across the top
and its lanes passed in both modes at both corners, both routed netlists
were proved equal to the RTL, and the target check found no banned cell,
SLVT at 12.6% and 17.1%, the lane at 58.9% and the top's own cells at 43.5%
of the core outside the lanes (77.2% of the die with the lanes as macros),
and the die, rows, 428 and 681 signal pins and every macro as in the
1.0625 GHz layouts. Cell area against v1.4, in um2:

=========== ====================== ======================
stage       lane                   top
=========== ====================== ======================
synthesized 2,103.9 (+7.3%)        2,791.9 (+4.9%)
placed      2,334.3 (+6.7%)        3,519.2 (+1.0%)
routed      2,414.7 (+5.4%)        3,815.5 (+2.1%)
=========== ====================== ======================
