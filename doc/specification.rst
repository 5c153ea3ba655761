Spantik-CPR specification
=========================

Spantik-CPR is the polarization demultiplexer and carrier phase recovery for
one 4.25 GBd DP-QPSK subcarrier of a coherent DSP. It takes eight symbols per
polarization per cycle from the equalizer, separates the polarizations with a
2x2 complex matrix that adapts by decision-directed LMS, estimates the carrier
phase of each polarization by the fourth-power method, derotates, decides and
differentially decodes, and passes 8-bit soft values and two decoded bits per
symbol to the soft-decision FEC.

The block is built as four identical hardened partitions (``cpr_lane``,
instances ``u_lane0`` to ``u_lane3``) and a top (``spantik_cpr``). It runs at
1.0625 GHz (941 ps) at SS, 0.63 V, 100 C in ASAP7. The sizing parameter
``LANE_POSITIONS`` (P) is the number of symbol positions per partition. It is
2 in this design (see Sizes and margins), and every unit is written for P of
1 or 2. Throughput is 4P symbols per polarization per cycle, which is 8 at
P = 2.

A 1250 MHz grade of the same RTL, with the same pins and outline, runs the
core clock at 800 ps and is built on the updated kit (Clocks, Sizes and
margins). The grade is revision A, and its top for tape-out is revision A1.

Revision B adds spare cells to the kit-update ECO databases of both levels
of the 1.0625 GHz block and takes one register change, a sticky flag for
dropped cycles, into the top by changing metal and vias alone (Revision B).
Its top for tape-out is revision B1. Revisions A1 and B1 take the AXI reset
mend (AXI reset mend).

The ports and registers are in the interface specification. This document
gives the function, the pipeline, clocks and resets, scan, floorplan and power.

Number formats
--------------

All data values are two's complement. ``sat(v, m)`` clamps v to [-m, m].
``v >>> n`` is an arithmetic right shift, which rounds towards minus infinity.
Phase values are unsigned fractions of a full turn with 4096 steps
(0.0879 degrees per step) and wrap modulo 4096.

=================== ======= ============================================
signal              bits    meaning
=================== ======= ============================================
equalizer input e   7       I or Q, range -64 to 63
tap h               12      real or imaginary part, 512 is a gain of 1
matrix output z     8       I or Q, range -127 to 127
rotation factor r   12      cosine or sine times 2047, range -2047 to 2047
derotated y         8       I or Q, range -127 to 127 (the soft value)
decision error      9       range -254 to 254
tap accumulator     24      the tap is bits [23:12]
=================== ======= ============================================

Function
--------

Symbol positions
~~~~~~~~~~~~~~~~

The equalizer bus carries 4P symbols per polarization per cycle. Position k is
in bits [7k+6:7k] of ``eq_xi``, ``eq_xq``, ``eq_yi`` and ``eq_yq``; position 0
is the earliest in time. Partition n handles positions nP to nP+P-1. In time
order, the symbol before position 0 of a cycle is position 4P-1 of the last
earlier cycle in which a symbol was taken.

A cycle is taken when ``eq_valid`` is high, the core is out of reset and the
control bit RUN is set. A cycle that is not taken is a bubble. A bubble adds
nothing to the phase window or to the tap update, leaves the phase state as it
is, and gives a cycle with ``fec_valid`` low.

Polarization matrix
~~~~~~~~~~~~~~~~~~~

For each position, with inputs ex = exi + j exq and ey = eyi + j eyq and the
four complex taps hxx, hxy, hyx and hyy::

    ax = hxx * ex + hxy * ey          (complex, exact)
    ay = hyx * ex + hyy * ey
    zxi = sat((Re(ax) + 256) >>> 9, 127)
    zxq = sat((Im(ax) + 256) >>> 9, 127)
    zyi = sat((Re(ay) + 256) >>> 9, 127)
    zyq = sat((Im(ay) + 256) >>> 9, 127)

After reset the taps are hxx = hyy = 1024 + 0j and hxy = hyx = 0, a gain of
2, so a nominal input of 45 gives 90.

Fourth power
~~~~~~~~~~~~

For each position and polarization, with z = zi + j zq::

    a = zi*zi - zq*zq        b = 2*zi*zq             (16 bits)
    u = a >>> 6              v = b >>> 6             (10 bits)
    c = u*u - v*v            d = 2*u*v               (20 bits)
    fi = c >>> 8             fq = d >>> 8            (12 bits)

The partial sum of a partition is the sum of (fi, fq) over its P positions, 14
bits per component, for each polarization.

Phase window
~~~~~~~~~~~~

For cycle t and each polarization, S(t) is the sum of the four partitions'
partial sums, or 0 when cycle t is a bubble. The window of cycle t is::

    W(t) = S(t-2) + S(t-1) + S(t) + S(t+1) + S(t+2)       (20 bits)

where t counts clock cycles, bubbles included. After a core reset every
earlier S is 0.

Arctangent
~~~~~~~~~~

A QPSK point raised to the fourth power lies at 180 degrees, so the estimate
uses the negated sum (X, Y) = (-Re W, -Im W):

1. Folding. ``ax = abs(X)``, ``ay = abs(Y)``. If ay > ax the two are swapped and the swap
   is noted. The signs of X and Y are noted.
2. Normalization. Both are shifted left by the same amount, the most that
   keeps ax below 2^20, and the top ten bits of each are kept:
   nx = (ax << s) >> 10, ny = (ay << s) >> 10, with nx in [512, 1023] unless
   ax is 0. When ax is 0 the window is empty and nx = ny = 0.
3. Ratio. q = floor(256 * ny / nx), limited to 255. When nx is 0, q is 0.
4. Table. The arctangent table of the polarization is read at address q.
   Entry k holds round(atan((k + 0.5) / 256) * 4096 / (2 pi)) in bits [9:0],
   a value from 0 to 511, and zero above. g is bits [9:0] of the word read.
   The bits above are ignored.
5. Octant correction, modulo 4096: after a swap g becomes 1024 - g; then if
   X < 0 it becomes 2048 - g; then if Y < 0 it becomes -g. The result is A4,
   the angle of (X, Y).

The raw estimate is p = A4 >> 2, a value from 0 to 1023 (0 to 90 degrees).

Phase-jump correction
~~~~~~~~~~~~~~~~~~~~~

Each polarization keeps a phase state phi, 12 bits, cleared by a core reset.
For a taken cycle::

    d = (p - phi) mod 1024, read as a signed 10-bit value (-512 to 511)
    phi_new = (phi + d) mod 4096

phi_new is the estimate of the cycle and becomes the new phase state. For a
bubble the state is held and nothing is produced. This is the only loop of
the estimate, and it closes in one cycle. The state is held while the block is
stopped, whatever the tables are doing.

Rotation factor
~~~~~~~~~~~~~~~

The rotation table of the polarization is read at address phi_new[9:2]. Entry
k holds cos and sin of the angle (4k + 1.5) * 2 pi / 4096, each as
round(2047 * value), as 12-bit two's complement values with cos in bits
[11:0] and sin in bits [27:16], zero elsewhere. The datapath reads both
fields as signed, so a table loaded with other angles works too. Both
fields must lie in -2047 to 2047. With (c, s) read and the quadrant
m = phi_new[11:10], the rotation factor (rc, rs), the cosine and sine of
phi_new, is:

== ====== ======
m  rc     rs
== ====== ======
0  c      s
1  -s     c
2  -c     -s
3  s      -c
== ====== ======

It is broadcast to the four partitions together with the cycle's symbols.

Derotation, decision and decoding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each position and polarization, y = z * (rc - j rs) / 2048::

    yi = sat((zi*rc + zq*rs + 1024) >>> 11, 127)
    yq = sat((zq*rc - zi*rs + 1024) >>> 11, 127)

(yi, yq) are the soft values. With L the decision level (register
DECISION_LEVEL, 90 after reset), the decision is di = L if yi >= 0, else -L,
and likewise dq. The error is (ei, eq) = (di - yi, dq - yq). The quadrant is
0 for (yi >= 0, yq >= 0), 1 for (yi < 0, yq >= 0), 2 for (yi < 0, yq < 0) and
3 for (yi >= 0, yq < 0).

Differential decoding takes the quadrant difference m = (Q - Qprev) mod 4,
where Qprev is the quadrant of the previous symbol in time of the same
polarization (see Symbol positions), and gives the two bits b[1:0] = 00, 01,
11, 10 for m = 0, 1, 2, 3 (Gray order). After a core reset Qprev of the first
symbol is 0.

Matrix update
~~~~~~~~~~~~~

One position per taken cycle is subsampled, in turn: position 0 in the first
taken cycle after reset, then 1, and so on to 4P-1, then 0 again. Bubbles do
not advance the turn, and it advances in every taken cycle whether or not
ADAPT is set. With the subsampled symbol's errors ex' (X) and ey' (Y),
its rotation factors and its equalizer inputs ex and ey:

1. Rotate each error back to the matrix frame, e' = e * (rc + j rs) / 2048::

       ei' = (ei*rc - eq*rs) >>> 11
       eq' = (eq*rc + ei*rs) >>> 11

2. Correlate with the conjugate input, for each tap hpq (p the output and q
   the input polarization)::

       gpq = e'p * conj(eq_input)      (complex, exact)

3. Accumulate, per real and imaginary part of each tap, with the step size
   STEP (0 to 15, 6 after reset)::

       acc = sat24(acc + ((g <<< 8) >>> STEP))

   where sat24 clamps to the 24-bit range. The tap is acc[23:12].

The update runs only while ADAPT is set. While the block is stopped, writing
a tap register loads acc = {tap, 12'b0}. Setting RUN alone keeps the taps.

Pipeline and latency
--------------------

Cycle n below is the clock edge at which a result is registered, counted from
edge 0, at which the top's input register takes the symbol. Every partition
port is registered at both ends.

===== ========= =================================================
edge  level     result registered
===== ========= =================================================
0     top       input register
1     partition input register
2     partition matrix products
3     partition matrix output z
4     partition delay-line write of z, first squaring
5     partition second squaring
6     partition partial sum (output port register)
7     top       partial sums in
8     top       sum of partitions, S(t)
11    top       window W(t), once S(t+2) has arrived
12    top       folding
13    top       normalization
14-17 top       ratio, two bits of q per cycle
18    top       arctangent table read
19    top       table data
20    top       octant correction, A4
21    top       phase-jump correction, phi
22    top       rotation table read
23    top       rotation factor (output port register)
24    partition rotation factor in, delay-line read data
25    partition derotation products
26    partition soft values y
27    partition decision, quadrant, error
28    partition error out, quadrant to the next partition
29    top       error in; quadrant link to partition 0
29    partition previous quadrant in
30    partition decoded bits
31    partition soft values and bits out
32    top       FEC output register
30    top       subsampled error times rotation factor
31    top       rotated error e'
32    top       correlation products
33    top       correlation g
34    top       tap accumulators
35    top       taps out
36    partition taps in, used by the matrix from edge 37
===== ========= =================================================

The delay line writes z at edge 4 and reads it at edge 23, 19 cycles later;
its read data is registered at edge 24 with the rotation factor.

The latency from ``eq_`` to ``fec_`` is 32 cycles. The update loop closes in
36 cycles against the limit of 40: the taps in every partition at edge t + 36
include the error of the symbol taken at edge t. So the first symbol whose
matrix uses that error is the one taken at edge t + 35. Because W(t)
includes S(t + 2), the outputs of the cycles taken at edges t + 33 and
t + 34 can already change.

The quadrant link: each partition sends the registered quadrant of its last
position (X and Y) to the next partition. Partition 0 takes partition 3's
through one more register in the top, loaded only in taken cycles, so that
every partition sees its predecessor's quadrant at edge 29 of its own symbol.

Run and stop
------------

Clearing RUN stops the taking of new cycles. STATUS.STOPPED is high when
RUN is clear and no cycle has been taken in the last 37 cycles, so it rises
once the last taken cycle's tap update has reached all partitions. It is
low whenever RUN is set, and a core reset counts as a cycle long ago. A table access or a tap write while STOPPED is low
completes with SLVERR and changes nothing. Tables are loaded only while
stopped; their contents survive a core reset. After a core reset RUN and
ADAPT are set, so processing resumes with the tables already loaded. At power
up the tables hold unknown values until software stops the block and loads
them. Cycles taken before that leave the phase state and the taps undefined,
so after the first table load software writes the tap registers or applies a
core reset.

Clocks
------

========= ======= ======== ============================================
clock     port    period   contents
========= ======= ======== ============================================
clk       clk     941 ps   everything but the AXI4-Lite slave
axi_clk   axi_clk 1882 ps  AXI4-Lite channel handshakes and responses
========= ======= ======== ============================================

The chip divides clk by two to make axi_clk and delivers both with rising
edges aligned at the block pins. Both are timed together as one clock family,
so a path between them is a synchronous path with a 941 ps relation. Edges of
clk are numbered so that axi_clk rises at the even ones.

Clocks of the 1250 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1250 MHz grade runs the same clocks faster. Its core clock is 800 ps at
SS, 0.63 V, 100 C, and setup and hold are met at the slow and the fast
corner.

========= ======= ======== ============================================
clock     port    period   relation
========= ======= ======== ============================================
clk       clk     800 ps   core clock
axi_clk   axi_clk 1600 ps  clk divided by two, synchronous, edge-aligned
========= ======= ======== ============================================

Both clocks are timed together as in the 1.0625 GHz design, so a path
between them has an 800 ps relation. Setup uncertainty is 30 ps and hold
uncertainty 8 ps, with 5% OCV and extracted parasitics, in both modes.
In ``func`` the clocks run at 800 ps and 1600 ps, and ``shift`` keeps both
at 10 ns. The first stage of each reset synchronizer is bounded to one clk
cycle, 800 ps. Reset lengths, latencies and the edges named in Resets are
counted in cycles and do not change.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are asynchronous, active low. Each
passes a two-flop synchronizer in its own domain and is then used
synchronously. The internal core reset changes only at axi_clk edges, and
reaches the top and the partitions at the same edge. Neither reset has a
minimum high time. A reset asserted again is timed from its own A (or A').

Core reset alone
~~~~~~~~~~~~~~~~

It clears the datapath valid bits, the window, the taps, the phase state, the
quadrant link, the counters and the register file (RUN = 1, ADAPT = 1, STEP =
6, DECISION_LEVEL = 90, taps to their reset values). The tables keep their
contents.

Entry: let edge A be the first edge at which the synchronizer's first stage
samples ``rst_n`` low. The AXI readys are low after the first even edge at or
after A + 2. A transfer accepted before that completes its access and
returns the response that the rules of the interface give it. A write of
which only the address or only the data has been accepted by then is held by
the slave across the core reset, takes its other channel once the readys
rise, and is performed on the reset register file with the response that the
rules of the interface give it. A read accepted together with a half write
is held with it across the reset and is performed after it. H does not wait
for that read. The core enters reset only after the other accesses have
finished, and no later than 16 cycles after A.

With the AXI side out of reset, the core and the partitions enter reset at
edge H + 2. H is the first even edge at or after A + 2 at which the readys
have been low since edge H - 2 and every transfer accepted in full, a read as
well as a write, has raised its response (``s_axi_bvalid`` or
``s_axi_rvalid``) at an earlier edge. A cycle taken at edge t reaches the
``fec_`` ports if t + 32 is at most H + 2, and is dropped otherwise.

Release: let edge S be the first edge at which the synchronizer's first stage
samples ``rst_n`` high, and E the first even edge at or after S + 2. The core
and the partitions leave reset at edge E + 2. The readys are high after edge
E + 2 (unless the AXI side is in reset or busy), and the first cycle that can
be taken is sampled at edge E + 3. A cycle sampled at or before edge E + 2 is
neither taken nor counted in DROP_COUNT.

The minimum length of ``rst_n`` low is 16 clk cycles.

At power-up both ``rst_n`` and ``axi_rst_n`` must be asserted, each for at
least its minimum length, because the core's reset entry waits on the
slave's handshake state.

AXI reset alone
~~~~~~~~~~~~~~~

Let axi_clk edge A' be the first at which the AXI synchronizer's first stage
samples ``axi_rst_n`` low. The slave's reset takes effect at axi_clk edge
A' + 2, and the readys are low after it. It clears only the slave's
handshake state: readys, valid responses and held channels. Configuration and traffic continue. A transfer that the slave had
accepted in full by the edge at which its reset takes effect, that edge
included, is still performed in the core, and its response is discarded, so
that no accepted write is lost. A
write of which only the address or only the data was accepted is dropped. The readys
stay low until the core has no access in flight. Let axi_clk edge S' be the
first at which the AXI synchronizer's first stage samples ``axi_rst_n`` high.
The readys are high after axi_clk edge S' + 2, or once the core access in
flight has finished, whichever is later.

In revisions A1 and B1, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
whenever ``axi_rst_n`` is low, from the moment it falls and at power-up
(AXI reset mend). Until A' + 2 the slave still takes a waiting response at
an axi_clk edge at which ``s_axi_bready`` (or ``s_axi_rready``) is high,
although its valid is low at the port, and the readys follow as if the
response had been taken there. In revisions A and B the valids fall at
A' + 2 with the rest of the handshake state.

The minimum length of ``axi_rst_n`` low is 8 axi_clk cycles.

Modes and scan
--------------

======= ========================== ==================================
mode    case analysis              clocks
======= ========================== ==================================
func    ``scan_en`` = 0            clk 941 ps, axi_clk 1882 ps
shift   none                       both 10 ns, ``scan_en`` timed
======= ========================== ==================================

The design has full scan with clock gating. Every clock gate is an ICG cell
behind a wrapper; its test enable is ``scan_en``, and its enable includes the
domain's synchronous reset, so that a register behind a gate sees every
reset. While ``scan_en`` is high the memories are deselected. Chains hold at
most 500 flops, never mix clock domains and never end on a synchronizer's
first stage. Each partition has its own chains (``scan_in`` and ``scan_out``
of ``cpr_lane``), wired at the top straight to top-level scan ports. In the RTL
the scan outputs are tied low; the flow stitches the chains by location after
the first global placement.

In functional mode a gate opens only for an edge at which its registers take
a taken cycle (or a tap write, for the tap accumulators), and in every cycle
of a core reset. Registers behind a gate therefore hold their values through
bubbles and while the block is stopped, which the power figure of the
sustained workload depends on. Once no taken cycle is in flight, no gated
clock pulses until the next taken cycle, tap write or core reset. Register
reads and an AXI reset alone open no gate. A core reset of the minimum
length gives every gated register at least one edge, also with ``eq_valid``
low.

While the block is stopped, the address and write-data inputs of the tables
change at most once for each AXI transfer, whether or not it accesses a table,
and hold still between transfers. Idle tables therefore do not switch on their
inputs.

Memories
--------

======================= ===== ========= ==================================
macro                   count level     use
======================= ===== ========= ==================================
fakeregfile_64x64       4     partition delay line, 1R1W, 19-cycle delay
fakeram7_256x32         4     top       arctangent X and Y, rotation X and Y
======================= ===== ========= ==================================

The delay-line word holds 32 bits per position: {yq, yi, xq, xi} of z, 8 bits
each, position 0 in bits [31:0]. At P = 1 the upper half is written as zero.
Write and read addresses are a 6-bit counter, which advances every cycle,
bubbles included, and that counter minus 19, so the
delay line never reads the address it writes. Both memories have only a
typical timing view; every timing figure that depends on them is an estimate.
The kit's behavioural model of the register file has the wrong ports, so the
project has its own, written from the Liberty view: a write at the rising edge
of wclk when wen_in is high, bit by bit under wmask_in; a read at the rising
edge of rclk when ren_in is high, with rdata_out holding its value otherwise.

Floorplan
---------

The four partitions sit in a 2x2 array, and the top's logic with its four
tables fills a vertical column between the lane columns, from the south edge
to the north edge. The die is about 1.5:1. ``u_lane0`` is placed in the
south-west (R0), ``u_lane1`` in the north-west (MX), ``u_lane2`` in the
north-east (R180) and ``u_lane3`` in the south-east (MY). The equalizer bus
enters on the west edge and the FEC bus leaves on the east edge. AXI4-Lite,
scan, clocks and resets sit on the south edge under the column, with the AXI
slave and the register file at the south end of the column by their pins. The
estimate and update logic sits in the middle of the column, next to the
channel.

The lane rows are 10 um apart. This plain channel holds repeaters only and
carries the symbols of all partitions from the west and their FEC data to the
east. Port strips of 6 um run along the whole west and east edges, between
the die edge and the partitions. The pins of ``eq_`` and ``fec_`` are spread
along the strips on M4 and M6, the port registers sit in the strips by their
pins, and the buses run in the strips to the channel.

In R0 a partition has its data pins (symbols, FEC outputs, quadrant chain) on
its north edge, and its hub pins (taps, rotation factors, partial sums, error,
reset, scan, clock) on its east edge. The mirrored placements turn these edges
towards the channel and the column in every partition, and the order of the
partitions around the centre keeps the quadrant chain short. The delay-line
SRAM stands against the outer (west) edge with its pins facing the logic. A
halo and a soft blockage in front of its pins keep the multiplier arrays away
from them.

Partitions route on M1 to M6 and keep M7 free, with supply pins on M6. The top
routes on M1 to M7 and crosses the partitions only north to south on M7. M8
and M9 carry the grid from the bumps.

Utilization is standard cells, taps and macros over the core, without fill or
decap, as sign-off counts it. It is 56% in each partition, and the top's own
cells and tables fill its column to the same 56%. The top's utilization as
sign-off counts it includes the four partitions as macros, so it is much
higher and is not held to 56% (see Sizes and margins). The outline is fixed at
RTL freeze from the routed area of the first full pass and does not change
after that, in the ECO or in revision B either. The 1250 MHz grade keeps
this outline and every place in it, and departs from the 56% with a bound of
60% (Sizes and margins, 1250 MHz grade). Revision B's spare cells add a
little to each level's utilization (Revision B, Spare cells).

Power and IR drop
-----------------

We assume that each rail has a bump every 50 um over the block, with 16 um
pads, and that the two rails alternate on a 25 um checkerboard centred on the
die. M8 and M9 carry the grid from the bumps to M7 straps in the top, which
join the partitions' M6 supply pins. Inside a partition the grid has M1 and M2
rails and M5 and M6 straps.

In the top the column, the strips and the channel have M1 and M2 rails and
M5 and M6 straps every 5.4 um. Every bus between the strips and the far
partitions crosses the channel, and a stack of vias from a rail to an M5
strap takes an M4 track there. So in the channel and 4 um either side of it
every rail keeps its via to M3 under each strap, an M3 ladder under the
strap joins those vias, and only every fourth rail of a net is stacked on to
M5. Each rail is still fed at every strap, while three of four M4 pads under
the straps are freed. Thinning the stacks instead left rails more than 30 um
between feeds and failed the static drop (runs records 19 and 20).

Static IR drop is at most 3% per rail. Because the drops of the two levels
add, the limit is shared as 0.75% inside a partition, from its M6 pins to its
cells, and 2.25% from the bumps to the partition pins and the top's cells.

========= ======= ====================
level     share   at 0.70 V (typical)
========= ======= ====================
partition 0.75%   5.3 mV
top       2.25%   15.8 mV
block     3%      21 mV
========= ======= ====================

We take 3 mW for each 64x64 register file and 2 mW for each 256x32 SRAM, all
active every cycle. Sign-off adds these figures to the power that each
memory's own Liberty view gives for the activity of the sustained workload,
so they are not the memories' whole power. In the release sign-off of v1.4
a register file counts with 8.85 mW and a table with about 5.0 mW, and the
eight memories take about 55 mW of the top's 80.9 mW, the partitions
included (runs records 20 and 29). The rest of the current comes from the
sustained workload. Because the memories are counted once by their views and
once more by the added figures, the power figures and the IR drops derived
from them are conservative.

In the 1250 MHz grade the added figures scale with the clock to 3.53 mW for
each 64x64 register file and 2.35 mW for each 256x32 SRAM. Sign-off again
adds them to the views' own power, which also rises with the clock, so the
grade's power and drop figures are conservative in the same way.

Each partition is analysed alone and fed at its own M6 supply pins. At the
top each partition is loaded with its own power from the sustained workload,
memory included. Sign-off does this by default for a hardened block, so the
top's configuration gives no power figure for the partitions or for their
register files. The partition's run must take its activity from ``u_lane0``
in the top's sustained workload and pass on the same GDS and RTL, because the
top uses that run's figure for all four copies.

The top is fed only at the bump sites. On each rail a site is placed every
50 um, and it is given as the points on the M9 straps under its 16 um pad. A
grid fed over all of its top straps would hide the drop along M9 between the
bumps.

Sizes and margins
-----------------

Outline
~~~~~~~

The plan's first estimate took 20,000 cells per partition at P = 1. The
first synthesis gave about 7,300 cells per partition at P = 1 and 13,800 at
P = 2, and the first global placement 53,100 cells in all at P = 1 against
79,900 at P = 2. P = 2 comes nearest the planned 95,000 placed cells, so the
design takes two positions per partition and a throughput of 8 symbols per
polarization per cycle.

The outline is fixed at RTL freeze from the routed area of the first full
pass (runs records 10 and 13). Placement, the clock tree, hold repair and
routing added 10.0% to the partition's scan netlist (2,075 to 2,282 um²) and
25% to the top's.

============== ========== =========== ============ =====================================
area           width (um) height (um) area (um²)   content
============== ========== =========== ============ =====================================
partition      68.26      66.42       4,534        cells, taps and one register file at 56%
top column     64.42      142.83      9,201        the top's cells and four tables at 56%
port strip     5.99       142.83      856          pins and port registers
channel        68.26      9.99        682          repeaters only
die            212.92     142.83      30,412       1.49:1
============== ========== =========== ============ =====================================

Each partition core is its scan netlist's cell area times the routed growth
(1.10), plus the register file and the taps, over 0.56. The column is the
top's scan netlist area times its growth (1.254) and its four tables over
0.56, spread over the die height. The die width is two partitions, the
column and two strips, and its height is two partitions and the channel. The
partition aspect (width over height, 1.03) is the one that then gives a die
of 1.5:1. The strips and the channel keep their widths, and the outline does
not change after the freeze, in the ECO or in the 1250 MHz grade either.

The four tables are 42 um tall each and do not fit in one stack in the
143 um column (168 um). They stand in two columns of two, with one table of
each column south of the channel and one north of it. The tables block M1 to
M4, so the pairs keep the channel's full height free between their halos,
and the channel's wires cross the column on every horizontal layer. With the
pairs only their halos apart, the top's global route overflowed where the
channel met them (runs record 17).

At the top, sign-off counts the four partitions as macros, so the top's
utilization reads about 77%. This figure follows from the partition and
column sizes and has no limit of its own.

Pins and wires
~~~~~~~~~~~~~~

Pins are counted at the placer's spacing of two tracks, which is 96 nm on M4
and M5 and 128 nm on M6.

======================== ====== ====== ====================== ============
pins                     P = 1  P = 2  edge                   room
======================== ====== ====== ====================== ============
``eq_``                  113    225    west strip, 148 um     1,541 on M4
``fec_``                 145    289    east strip, 148 um     1,541 on M4
AXI, scan, clock, reset  155    155    south, column, 43 um   448 on M5
partition data pins      74     138    north in R0, 84 um     875 on M5
partition hub pins       252    288    east in R0, 69 um      718 on M4
======================== ====== ====== ====================== ============

The channel mouth of 10 um would hold only about 104 pins on M4, fewer than
either bus needs even at P = 1, so these pins go on the strips. Each strip
also gives room on M6 (1,156 pins), which P = 2 does not need.

The channel has 208 tracks on M4 and 156 on M6. It carries the symbols of all
four partitions at its west mouth, 228 wires at P = 2 (116 at P = 1). Where
it crosses the column it carries the symbols of ``u_lane2`` and ``u_lane3``,
the FEC data of ``u_lane0`` and ``u_lane1`` and the quadrant link, 264 wires
at P = 2 (136 at P = 1). Both counts at P = 2 are more than the 208 tracks of
M4, so the buses need M6 there as well.

The longest net between the top and a partition runs from a port register at
a corner of a strip to the far end of a partition on the other side of the
column, about 290 um. From the kit's SS Liberty and the flow platform's layer
RC, a repeated wire on M4 to M7 (BUFx6f or BUFx8) takes about 40 to 57 ps per
100 um, so the net needs at most about 170 ps. With about 80 ps from clock to
output of the launching flop, it uses about half of the 500 ps that the
partition budgets give outside the partition.

Latency
~~~~~~~

The update loop closes in 36 cycles against the limit of 40, so 4 cycles are
left for registers that timing closure may add inside the loop. A register
added on the symbol path, up to the FEC output register, also changes the port
latency of 32 cycles, which the interface specification fixes. Registers added
without a change of interface therefore go on the error and tap path (edges
29 to 36). The delay line needs 19 of its 64 words, so its distance can grow
to 63 cycles.

Setup margin for the kit update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit update raises wire capacitance by 8% on M1 to M3 and by 5% on M4 to
M7. We estimated its effect from the kit's SS Liberty (LVT) and the flow
platform's layer RC, with the slew that each stage passes on included.

=================================== =================== ============
stage                               wire                slower by
=================================== =================== ============
NAND2xp5, fanout of two             2 to 10 um, M2, M3  1.6 to 4.5%
NAND2xp5, fanout of two             20 um, M2, M3       5.5%
NAND2x1 or INVx2, fanout of two     2 to 10 um, M2, M3  0.8 to 2.9%
BUFx6f or BUFx8, repeated           M4 to M7            3.2 to 3.5%
=================================== =================== ============

A path of short nets therefore slows by about 3%, which is 28 ps of the
941 ps period. The frozen flow repairs setup at SS to a slack of at least
30 ps in every mode, with the sign-off uncertainty and OCV, so that the added
wire capacitance alone leaves the ECO with positive slack. Utilization stays at
56% so that the ECO has room to resize.

The update also bans every AOI and OAI cell with five or more inputs and every
inverter and buffer below x1 drive, in all Vts. In the kit these are AOI221,
AOI222, AOI311, AOI32, AOI321, AOI322, AOI33, AOI331, AOI332 and AOI333, the
OAI cells of the same names, INVxp33, INVxp67 and HB1xp67 to HB4xp67. We also
count A2O1A1O1Ixp25 as banned, because it is an inverting AND-OR cell with five
inputs. Each banned AOI or OAI cell is replaced by at least two cells, which adds a
stage to the paths through it. The 30 ps margin does not cover that, and its cost
depends on how many banned cells the frozen netlist holds on its critical
paths.

So before RTL freeze we run the complete update as a trial on the routed
database of the latest full pass. The trial builds the updated kit, replaces
the banned cells, extracts with the updated rules and repairs timing as the ECO
will. It sizes two figures for the frozen flow:

- The setup margin is the trial's worst setup loss rounded up to the next
  10 ps, or 30 ps if that is larger.
- The SLVT reserve is the share of cells that the trial's repair turns into
  SLVT, rounded up to the next whole percent. The frozen design keeps its SLVT
  share that far below the limit of 28%. Until the trial has run, the reserve
  is 3%, so the frozen SLVT share is at most 25%.

The trial also counts the instances that its repair changes besides the
replacements, against the limit of 8%, and reports hold, because the clock
trees slow with their wires too.

The trial ran after RTL freeze, on the frozen databases, as the ECO stage
itself (runs record 15). Neither level holds a banned cell, since synthesis
and repair never use cells below x1 and no five-input AOI or OAI cell was
mapped. The added wire capacitance costs 3.3 ps of setup in the lane and
3.6 ps at the top at SS, and hold moves by less than 1 ps. So the setup
margin stays at 30 ps and the SLVT reserve is 0%. The flow keeps its own
SLVT limit of 25%, and the frozen shares are 13.1% in the lane and 6.5% at the
top. With the tables placed apart by the channel (runs record 17), the
update costs the top 6.2 ps, and its SLVT share is 6.8%.

Because the real update leaves the ECO's replacement and repair rounds with
nothing to do, ``make eco-trial`` runs the same ECO stage on both frozen
levels with the four-input AOI22 and OAI22 x1 cells of both Vts banned as
well, and with a hold margin 7 ps above each level's ECO margin (runs
records 27 and 28). These stand in for five-input cells, and each is
replaced by its AND-OR or OR-AND twin and an inverter in the same way. The
top's trial holds the lane's real ECO.

- In the lane, the 51 replacements cost 17.5 ps of setup at sign-off on top
  of the wire change, which leaves +40.5 ps, and the repair raises hold at
  the fast corner to +12.6 ps. Frozen lane to trial, the loss is 20.2 ps,
  inside the 30 ps margin.
- At the top, the 35 replacements lie off the worst paths, so setup stays
  at the ECO's +55.1 ps, and the repair raises hold to +10.0 ps.
- Each level changes 2.6% of its cells. The SLVT shares fall to 12.9% and
  7.7%, since only the inverters of the SLVT replacements are new SLVT
  cells, so the reserve stays at 0%.

1250 MHz grade
~~~~~~~~~~~~~~

The 1250 MHz grade replaces the 1.0625 GHz block in a product with 5 GBd
subcarriers. It is built from the frozen RTL with P = 2, so the update loop
of 36 cycles, the port latency of 32 cycles and the throughput of 8 symbols
per polarization per cycle are unchanged. The grade stays at revision A. Its
ID reads 0x53430001, STATUS has no DROPPED bit, and it holds no spare cells
(Revision B). Its sign-off configurations are
``cpr_lane_1250`` and ``spantik_cpr_1250``. Every target of the 1.0625 GHz
design holds for it except the clocks (Clocks of the 1250 MHz grade) and
the partition utilization.

The outline, the rows, every pin with its layer and place, and the places
and orientations of the partitions and the memories were fixed at RTL
freeze. The grade keeps all of them, so that the chip can take it with no
change around the block. The partition stays 68.26 x 66.42 um and the die
212.92 x 142.83 um. One site column of the partition is only about 0.1% of
its cell area. An outline sized from the grade's own netlist would therefore
move the die, and with it the column, the east partitions, the tables, the pins
and the bump feed points. Instead, the floorplan reads the die, rows,
pins and macro places from the 1.0625 GHz level's floorplan when the
grade's settings name it (``FROZEN_FLOORPLAN``). The sizing from area in
Outline above serves the 1.0625 GHz design alone.

In a fixed outline the 56% partition utilization cannot hold, since the
cells grow for the faster clock. The grade departs from it with this rule:

- The grade's cells take what they need inside the fixed outline, up to at
  most 60% routed utilization in each partition, counted as sign-off counts
  it. At the top the bound holds the top's own cells and tables outside the
  partitions. The bound is kept for routability.
- Each level's settings give the bound (``MAX_UTILIZATION``). The floorplan
  stops when its estimate of the placed utilization is over it, and the
  floorplan check takes its bound from the same setting. The 1.0625 GHz
  design keeps its check of 56%.

The v1.4 lane reads 56.2% (runs record 13), so 60% leaves room for about
170 um² more in the lane, about 7.5% of its 2,290.6 um² of standard cells
(runs record 29). The grade's synthesized, placed and routed cell area of
each level is recorded against v1.4 in the runs records.

The 1.0625 GHz design repairs setup to 30 ps and keeps an SLVT reserve, both
sized for the kit update (Setup margin for the kit update). The grade is
built on the updated kit from its first synthesis. Its extraction and timing
carry the added wire capacitance from the start, and it has no ECO of its
own, so it needs neither that margin nor the reserve. Its flow repairs setup
to 10 ps, which covers the difference between the flow's timing and
sign-off's. No banned cell of the update may appear at any level, and SLVT
is at most 28% of the cells at each level.

The port budgets keep their absolute values, since the chip around the block
does not change. The block's own share of each path therefore shrinks with
the period. The shares below are before the 30 ps setup uncertainty.

=================== ========= ========= ================= =================
ports               budget    clock     share at 941 ps   share at 800 ps
=================== ========= ========= ================= =================
``eq_`` inputs      425 ps    clk       516 ps            375 ps
``fec_`` outputs    375 ps    clk       566 ps            425 ps
``s_axi_`` in, out  940 ps    axi_clk   942 ps            660 ps
partition ports     500 ps    clk       441 ps            300 ps
=================== ========= ========= ================= =================

Every port is registered next to its pin, so the shares inside the block
cover only a register and its wire to the pin. The partition ports keep
their 500 ps outside the partition, of which the longest net between the
top and a partition needs about 250 ps (Pins and wires). Scan ports keep
their shift-mode budgets at 10 ns.

Static IR drop stays at 0.75% in the partition and 2.25% at the top, at the
grade's workload power, with the memories taken as Power and IR drop states.
The v1.4 top drops 1.81% (runs record 20). Scaled by the clock ratio of
1.18 this gives about 2.13%, so only about 6% of the grade's power is left
for repair and sizing before the top reaches its limit. The sign-off's
power and drop need a routed, extracted layout, which the flow reaches
minutes after placement, so we measured them on the grade's first routed
layouts, with the grid left as it is unless the drop did not fit. The top
drops 2.13% at 96.1 mW, so the grid stays (runs record 31).

The grade keeps the 27 scan chains of the 1.0625 GHz design and their pins,
and no chain holds more than 500 flops. The grade's figures are recorded in the runs
records and the runs table, and the project README's table of targets and
results gives them against these targets.

RTL freeze
----------

The RTL is frozen with the first full pass, whose outline the floorplan
scripts now hold (Sizes and margins, Outline). A later change of the RTL
needs a reason from a report, a review or a failing test, and the run
records name it. The kit update is taken by ECO on the frozen databases.
The 1250 MHz grade is built from the same frozen RTL at revision A.
Revisions B, A1 and B1 change the RTL only through patches applied to
copies (Revision B, AXI reset mend).

Kit-update ECO
--------------

The update is built by script from the installed kit into the build folder
and is never committed. Its Liberty files have no banned cell, and its layer
RC and extraction rules carry the raised capacitance, in the coupling and
fringe terms of every table for M1 to M7. Resistance is unchanged.

The ECO starts from each level's frozen database, lane first, because the
top's ECO reads the lane's ECO views. It then takes these steps:

- Banned cells are replaced. A buffer or inverter below x1 becomes the
  smallest permitted one of its Vt. A banned AOI or OAI cell becomes its
  AND-OR or OR-AND twin and an INVx1, and a banned cell without a twin stops
  the ECO.
- The routed database is extracted with the updated rules and timed at SS
  and FF.
- Timing is repaired only where setup is under 10 ps or hold under the
  level's margin (5 ps in the lane, 2 ps at the top). Unchanged cells are then
  locked while the placer legalizes new and resized cells, the nets on those
  cells lose their wires, and the router takes them again incrementally.
  Setup and hold are read in functional mode first, then hold in shift mode
  in a session of its own, with the same margin.
- The final database, the parasitics of each corner, the GDS and the views
  are written as for the frozen level, with the updated kit.

Outline, pins and memory positions never move, and at most 8% of the
standard-cell instances may change besides the replacements. The ECO
databases are signed off under the updated kit. Their sign-off compares the
netlist with the frozen one, and keeps ports, cells, connections and the
clock tree as they were.

Revision B
----------

Revision A is the released design: the frozen RTL, its layouts at
1.0625 GHz and their kit-update ECO databases. Revision B makes those
databases ready for tape-out with spare cells, and then takes one register
change into the top as a metal-only ECO. The 1250 MHz grade stays at
revision A, and takes only the AXI reset mend.

Register change
~~~~~~~~~~~~~~~

Software that wants to know whether the block ever refused a cycle has to
keep and compare the 32-bit DROP_COUNT. Revision B gives it a flag that it
can read and clear instead:

- STATUS bit 1 is DROPPED, read-write-one-to-clear. It is set at the edge at
  which DROP_COUNT counts and stays set until a write to STATUS with
  ``s_axi_wstrb[0]`` set and data bit 1 high. A set and a clear at the same
  edge leave it set. A core reset clears it, and an AXI reset alone keeps
  it.
- STATUS bit 0 (STOPPED) stays read-only, and a write to STATUS completes
  with OKAY.
- ID reads 0x53430002 in revision B and 0x53430001 in revision A.

The interface specification, Registers, gives the exact rules. Nothing else
changes: ports, pipeline, latency, timing budgets and the partitions are
those of revision A.

The frozen RTL, testbench and flow scripts stay as they are, so that make
rebuilds every released database. Revision B's changes to the RTL and the
testbench are a patch in ``eco/`` that make applies to a copy in
``build/revision_b``. The fixed top has its own design description
(``designs/spantik_cpr_fix.json``) that names the copies, and the locked
testbench is never edited. Revision B's bench adds tests of DROPPED (set,
hold, clear, set and clear at one edge, strobe low, data bit low, core
reset, AXI reset) and of ID.

Levels
~~~~~~

Revision B is built as three ECO levels, each with its own sign-off
configuration. All three include the base levels' locked limits and the
updated kit, with ``clk`` at 941 ps in ``func`` and both clocks at 10 ns in
``shift``.

===================== ===================== ================================= ===========================
level                 start database        change                            unchanged from the start
===================== ===================== ================================= ===========================
``cpr_lane_spare``    ``cpr_lane_eco``      spare clusters in free sites,     placement, ports, pins,
                                            their tie nets and scan links,    outline
                                            hold buffers, fill
``spantik_cpr_spare`` ``spantik_cpr_eco``   the same, holding the spare lane  placement, ports, pins,
                                                                              outline
``spantik_cpr_fix``   ``spantik_cpr_spare`` revision B on spare cells, by     base layers, ports, pins,
                                            rewiring alone                    outline, and the netlist
                                                                              apart from the spares taken
                                                                              and the cells rewired
===================== ===================== ================================= ===========================

The lane takes no fix, so the fixed top holds ``cpr_lane_spare``. The
spare levels take the frozen synthesis netlist, since spare cells change no
function. ``spantik_cpr_fix`` takes revision B's own synthesis, so that its
sign-off proves the fixed netlist against that netlist and against revision
B's RTL.

Spare cells
~~~~~~~~~~~

Spare cells are placed in clusters. A cluster holds 15 LVT cells, none of
which the kit update bans, with widths from the kit's LEF:

============ ===== ==========
cell         count width (um)
============ ===== ==========
INVx2        2     0.216
BUFx2        2     0.270
NAND2x1      2     0.324
NOR2x1       2     0.324
AOI22x1      1     0.540
OAI22x1      1     0.540
AO22x1       1     0.486
XOR2x1       1     0.648
SDFHx1       1     1.350
TIEHIx1      1     0.162
TIELOx1      1     0.162
============ ===== ==========

The cluster takes 6.156 um of row. At the row height of 0.27 um that is
1.66 um² of cell area.

The lane's 16 clusters stand on a 4 x 4 grid over the 68.256 x 66.420 um
lane, clear of the register file and its 2 um halo. The grid cell is
17.06 x 16.61 um, so no cell is more than about 12 um (half the cell's
diagonal) from a cluster. The clusters take 26.6 um², 0.59 points of the
lane's 4,534 um², which moves routed utilization from 56.2% to about
56.8%. That stays inside the floorplan check's bound of 56 +/- 1% and
leaves about 9 um² for hold buffers. Twenty clusters would reach 56.9% and
leave about 3 um².

The top's clusters start on grids of at most 17 um over the column and the
west and east port strips (Sizes and margins, Outline). The column
(64.44 x 142.83 um) takes 4 x 9 of them in cells of 16.11 x 15.87 um, within
11.3 um of every point, and each strip (6.0 um wide) a file of 7 at a
20.4 um pitch, within 10.6 um. A grid point that falls on a table memory or
its halo moves to the nearest edge of the blocked box, 2 um clear, and none
stands in the channel, which is kept for repeaters. Four more stand 4 um off
the centre of the register file (``u_registers``) on the diagonals, because
the planned patch needs about 25 gates, about 12 of them NOR-type, next to
it. The clusters within 15 um of that centre (seven) hold 14 NOR2x1 and
14 NAND2x1 and take ungated clock leaves. The 54 clusters take 89.8 um²,
0.73 points of the 12,277 um² outside the lanes and 0.3 points of the die.

A grid alone leaves the cells between clusters that legalization pushes
apart, and those beside the memories, just over 12 um away (12.1 um in the
lane and 14.6 um at the top in the first pass). So each cluster away from
the register file then moves toward the farthest cell that it serves, in 40
shrinking steps on a 1 um raster of the cells, and the places with the
smallest largest distance are kept. The channel's repeaters are left out,
since no cluster may stand among them. The measured reach is in the
README's revision B table.

Clusters go into free sites after the fillers are removed, and no start cell
moves. Gate inputs are tied to the cluster's own TIEHIx1 and TIELOx1, and
outputs are left open. The fill is then put back.

Each spare flop is stitched into a ``clk`` chain between two neighbours on
one clock leaf, and takes that leaf, with its D tied. It is therefore
clocked, constrained and tested by scan, and a fix that takes it needs only
a new D. By the register file those neighbours are ungated, so a flop taken
there is clocked every cycle. The ``axi_clk`` chain takes no spare, so
spare flops at the south end of the column also join ``clk`` chains. A lane
chain grows by about four flops and a top chain by about five, which keeps
every chain at 500 flops or fewer. The chain definitions for the scan shift
bench are written again.

A new scan link between neighbouring flops, with no logic between them, is
the hold failure that this design has already met (runs record 17). After
stitching, hold is therefore repaired in ``func`` and ``shift`` by inserting
buffers only, with every start cell locked.

Metal-only fix
~~~~~~~~~~~~~~

The rewiring is written by hand from the spare top's netlist and revision
B's RTL, as a list of changes in ``eco/revision_b_fix.tcl``. It takes spare
cells for:

- the DROPPED flop, on a spare SDFHx1. That flop has QN only, so the flag
  may be stored inverted.
- the gates of its set, its clear and its core reset.
- the STATUS bit 1 read path.
- the two ID bits that change (bits 0 and 1).

A scripted stage names each spare that it takes and each net that it cuts
and joins, and stops on any name that it does not find. It routes the
changed nets alone on the level's layers. Every cell and filler keeps its
master, name and place, so only metal and via layers change. A short path
into the new flop is held with spare buffers. Setup and hold must be met at
both corners in both modes after extraction. A script compares the fixed
GDS with the spare top's and lists the layers that differ, which are the
masks to remake, for the hand-off.

Budgets of revision B
~~~~~~~~~~~~~~~~~~~~~

- The figures in Spare cells are plan figures, derived from the cell
  widths and the floorplan.
- The spares add leakage and a few clock pins, and the fix a few gates, to
  the power and the IR drop. Both are measured at each new level.
- CI already takes 19.2 of its 20 minutes (runs record 33), so it runs only
  the lock, design and bench checks of the new configurations. Mutants,
  coverage and the layouts run in ``make signoff``, and mutants and coverage
  are judged on ``spantik_cpr_fix``.

The measured utilization, chain lengths, timing, power and IR drop of the
three levels are in the project README's revision B table.

AXI reset mend
--------------

AXI lets a manager assert ARESETn asynchronously and requires a slave to
drive BVALID and RVALID low during reset. Revisions A1 and B1 do so (Resets,
AXI reset alone) by gating each valid with ``axi_rst_n`` at the port:
``s_axi_rvalid`` is the read valid register AND ``axi_rst_n``, and
``s_axi_bvalid`` likewise. The registers, the handshakes inside the slave
and the rest of the AXI reset are unchanged, so no path from the pin
reaches a register. Both registers are cleared from A' + 2 until S' + 2, so
the release of ``axi_rst_n`` never changes a port.

The mend is delivered in both levels that are handed over:

- Revision B1 is revision B with the mend. It is taken into revision B's
  fixed top on two spare AO22x1 cells of the clusters by the AXI ports, by
  rewiring alone, as revision B was.
- Revision A1 is the 1250 MHz grade's revision A with the mend. The grade
  has no spare cells, so an ECO round adds two AND2x2 cells beside the
  valids' port buffers, with every other cell locked in its place.

================================ ======================== ============================= ==============================
level                            start database           change                        unchanged from the start
================================ ======================== ============================= ==============================
``spantik_cpr_b1``               ``spantik_cpr_fix``      two spares gate the valids,   base layers, ports, pins,
                                                          the two port buffers take     outline, and the netlist
                                                          their input from them         apart from those four cells
``spantik_cpr_1250_a1``          ``spantik_cpr_1250``     two new gates, placed and     placement, clock tree, ports,
                                                          routed by an ECO round        pins, outline
================================ ======================== ============================= ==============================

Neither lane changes. ID keeps its value in both revisions, since software
sees no difference outside the reset.

The change to the RTL and the testbench is ``eco/axi_reset.patch``. make
applies it to a copy of the frozen files for revision A1 and to revision
B's copy for revision B1, and each level has its own synthesis, design
description and sign-off configuration, so its sign-off proves the
changed netlist against that revision's RTL. The testbench adds the test
``axi_reset_valids`` and a check, in every test, that both valids are low
at each axi_clk edge while ``axi_rst_n`` is low and at its release. Revision
B1's configuration runs the new test in the run of revision B's two tests,
which keeps it at twelve runs.

The path from ``axi_rst_n`` to both ports takes the budget of an AXI output
in place of the one-cycle bound of the reset inputs: the pin's input delay
is 0 and the ports' output delay 940 ps, so a reset asserted at an axi_clk
edge has both valids low 940 ps before the next edge. Hold is not checked,
as on every path from the reset pins.

Integration assumptions
-----------------------

- Every input is driven by BUFx4_ASAP7_75t_L and every output drives 10 fF.
- ``eq_`` inputs arrive 425 ps after clk, and ``fec_`` outputs are needed 375
  ps before the next clk edge. ``s_axi_`` inputs arrive 940 ps after axi_clk
  and outputs are needed 940 ps before the next axi_clk edge.
- axi_clk is clk divided by two, rising edges aligned at the block pins.
- The SLVT share is at most 28% of cells at each level.

Partition and scan budgets
--------------------------

Every partition port is registered at both ends, so a net between the top
and a partition has a whole cycle, shared as 500 ps outside the partition
and the rest inside. The partition is built and signed off with these port
budgets:

=================== ========= ========= ===================================
ports               input     output    reference
=================== ========= ========= ===================================
all data ports      0-500 ps  0-500 ps  clk, 941 ps
scan_in, scan_en    0-2000 ps           clk at 10 ns, shift mode
scan_out                      0-2000 ps clk at 10 ns, shift mode
scan_in, scan_out   as data   as data   clk, functional mode
=================== ========= ========= ===================================

Inputs are driven by BUFx4_ASAP7_75t_L and outputs drive 10 fF at both
levels. The top's scan ports take the same shift-mode budgets, and in
functional mode the budgets of its data ports (425 ps in, 375 ps out).
The 1250 MHz grade keeps every one of these budgets with clk at 800 ps
(Sizes and margins, 1250 MHz grade).
