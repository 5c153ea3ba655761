Spantik-CPR interface
=====================

This is what the ports and registers of ``spantik_cpr`` and ``cpr_lane`` show.
The function behind them is in the Spantik-CPR specification. P is
``LANE_POSITIONS`` (2), and the widths below are given for any P.

Revision B differs from revision A only in the ID and STATUS registers
(Registers). The ports, their timing and the partition are the same in both.
The 1250 MHz grade is revision A. Revisions A1 and B1 have the registers of
A and B. They differ from them only in ``s_axi_bvalid`` and ``s_axi_rvalid``
while ``axi_rst_n`` is low (AXI4-Lite slave).

Top ports
---------

=================== ===== ======== ======== =====================================
port                dir   width    clock    notes
=================== ===== ======== ======== =====================================
clk                 in    1                 941 ps, 800 ps in the 1250 MHz grade
axi_clk             in    1                 clk divided by two, rising edges aligned
rst_n               in    1                 asynchronous, active low
axi_rst_n           in    1                 asynchronous, active low
eq_valid            in    1        clk      qualifies the whole bus
eq_xi, eq_xq        in    28P      clk      X polarization, position k in [7k+6:7k]
eq_yi, eq_yq        in    28P      clk      Y polarization
fec_valid           out   1        clk
fec_xi, fec_xq      out   32P      clk      soft values, position k in [8k+7:8k]
fec_yi, fec_yq      out   32P      clk
fec_xbits           out   8P       clk      decoded bits, position k in [2k+1:2k]
fec_ybits           out   8P       clk
s_axi_awaddr        in    13       axi_clk
s_axi_awvalid       in    1        axi_clk
s_axi_awready       out   1        axi_clk
s_axi_wdata         in    32       axi_clk
s_axi_wstrb         in    4        axi_clk
s_axi_wvalid        in    1        axi_clk
s_axi_wready        out   1        axi_clk
s_axi_bresp         out   2        axi_clk
s_axi_bvalid        out   1        axi_clk
s_axi_bready        in    1        axi_clk
s_axi_araddr        in    13       axi_clk
s_axi_arvalid       in    1        axi_clk
s_axi_arready       out   1        axi_clk
s_axi_rdata         out   32       axi_clk
s_axi_rresp         out   2        axi_clk
s_axi_rvalid        out   1        axi_clk
s_axi_rready        in    1        axi_clk
scan_en             in    1                 low in functional mode
scan_in             in    27                shift mode only
scan_out            out   27                shift mode only
=================== ===== ======== ======== =====================================

Every data port is registered in the top. In revisions A1 and B1,
``s_axi_bvalid`` and ``s_axi_rvalid`` are also gated by ``axi_rst_n``.
``fec_`` outputs change only
after the edge at which ``fec_valid`` is driven high, and hold their last
values while ``fec_valid`` is low. A taken cycle at edge t appears on the
``fec_`` ports after edge t + 32.

Scan ports: bits 0 to 9 are the top's clk chains, bit 10 its axi_clk chain,
and bits 11 + 4n to 14 + 4n the chains of partition n.

Partition ports
---------------

``cpr_lane`` has no parameters to override. Every data port is registered
inside the partition, and every signal from or to the top is registered in
the top. ``sym_valid_in`` also enables the clock gate of the partition's
input register, and ``scan_en`` drives the clock gates and the delay-line
selects directly.

=================== ====== ========== ===================================================
port                dir    width      notes
=================== ====== ========== ===================================================
clk                 in     1
rst_in              in     1          synchronous core reset from the top, active high
scan_en             in     1
scan_in, scan_out   in/out 4 
sym_valid_in        in     1          the cycle is taken
sym_xi_in ..        in     7P each    sym_xi_in, sym_xq_in, sym_yi_in, sym_yq_in
tap_in              in     96         {hyy_q, hyy_i, hyx_q, hyx_i, hxy_q, hxy_i, hxx_q, hxx_i}
rot_in              in     48         {ry_s, ry_c, rx_s, rx_c}
level_in            in     7          decision level
psum_out            out    56         {y_q, y_i, x_q, x_i}, 14 bits each
err_out             out    36P        position k in [36k+35:36k]: {eyq, eyi, exq, exi}, 9 bits each
quad_in, quad_out   in/out 4          {y, x}, 2 bits each, last position's quadrant
fec_valid_out       out    1
fec_xi_out ..       out    8P each    fec_xi_out, fec_xq_out, fec_yi_out, fec_yq_out
fec_xbits_out ..    out    2P each    fec_xbits_out, fec_ybits_out
=================== ====== ========== ===================================================

The timing of each partition port is the edge given in the pipeline table of
the specification, counted from the edge at which the top took the cycle:
``sym_`` is driven by the top's input register (edge 0) and registered in the
partition at edge 1; ``rot_in`` is driven at edge 23; ``psum_out`` at 6;
``err_out`` and ``quad_out`` at 28; ``fec_`` at 31; ``quad_in`` is registered
at edge 29 (the partition's own symbol); ``tap_in`` and ``level_in`` are
registered every cycle and used at the next edge, by the matrix products and
by the decision. Output values of bubble cycles are not specified, except that
``fec_valid_out`` is low.

AXI4-Lite slave
---------------

The slave has a 13-bit byte address and 32-bit data. Addresses are word
aligned; bits [1:0] are ignored. It performs one transfer at a time.

- ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are registered
  and are high when the slave is idle. The write address and the write data
  are accepted independently; each ready falls once its channel is accepted,
  and both stay low until the write response has been taken.
- A read is accepted only while no write address or data is held, and a
  write only while no read is held. When the read address and a write channel
  are valid in one cycle in which all readys are high, both are accepted, the
  other channel of that write is still accepted while the read waits, and the
  read is performed after the write, so a read of the address being written
  returns the new value. That read is answered once the write has been
  performed, whether or not its write response has been taken.
- The response comes at least two axi_clk cycles after acceptance, with
  ``s_axi_bvalid`` or ``s_axi_rvalid`` held until taken. Read data is 0 with
  any response other than OKAY.
- Readys are low while the core is in reset or about to enter it, and after
  an AXI reset until the core has no access in flight (see Resets in the
  specification).
- In revisions A1 and B1, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
  whenever ``axi_rst_n`` is low, at power-up too. In revisions A and B they
  stay as they were until the AXI reset takes effect. Resets in the
  specification give how the slave takes a waiting response until then.
- The core performs an access at clk edge a + 3. Here a is the edge at which
  the slave accepts its last channel, or, for a read that waits for a write,
  the edge at which that write's response is raised.

Responses: OKAY (00), SLVERR (10) for a table access or a tap write while STOPPED is
low and for a table write whose strobes are not all set, DECERR (11) for an
address that maps to nothing. An access with SLVERR or DECERR changes nothing.
Writes honour ``s_axi_wstrb`` byte by byte on registers. A write to a
read-only register or bit completes with OKAY and changes nothing.

Registers
---------

======== =============== ===== ======= ========== ==================================================
offset   name            rev   type    reset      fields
======== =============== ===== ======= ========== ==================================================
0x000    ID              A     RO      0x53430001 block identifier
0x000    ID              B     RO      0x53430002 block identifier
0x004    CONTROL         A, B  RW      0x00000003 [0] RUN, [1] ADAPT
0x008    STATUS          A     RO      0x00000000 [0] STOPPED
0x008    STATUS          B     RO, W1C 0x00000000 [0] STOPPED (RO), [1] DROPPED (W1C)
0x00C    STEP            A, B  RW      0x00000006 [3:0] update step size
0x010    DECISION_LEVEL  A, B  RW      0x0000005A [6:0] decision level L
0x020    TAP_XX          A, B  RW      0x00000400 [11:0] real, [27:16] imaginary part of hxx
0x024    TAP_XY          A, B  RW      0x00000000 hxy, fields as TAP_XX
0x028    TAP_YX          A, B  RW      0x00000000 hyx
0x02C    TAP_YY          A, B  RW      0x00000400 hyy
0x030    PHASE_X         A, B  RO      0x00000000 [11:0] phase state phi of X
0x034    PHASE_Y         A, B  RO      0x00000000 [11:0] phase state phi of Y
0x040    TAKEN_COUNT     A, B  RO      0x00000000 taken cycles, wraps at 2^32
0x044    DROP_COUNT      A, B  RO      0x00000000 cycles with eq_valid high that were not taken
                                                  while the core was out of reset, wraps at 2^32
0x1000   ATAN_X          A, B  RW                 256 words, arctangent table of X
0x1400   ATAN_Y          A, B  RW                 256 words, arctangent table of Y
0x1800   ROT_X           A, B  RW                 256 words, rotation table of X
0x1C00   ROT_Y           A, B  RW                 256 words, rotation table of Y
======== =============== ===== ======= ========== ==================================================

Unlisted bits read as 0. Tap registers read the taps that the top sends to
the partitions (pipeline edge 35) at any time: bits [11:0] hold the real
part and [15:12] its sign, bits [27:16] the imaginary part and [31:28] its
sign. A tap write takes bits [11:0] and
[27:16]. The phase registers read
the state at the time of the read. A tap write while STOPPED is high loads
both accumulators of the tap, real and imaginary, with {tap, 12'b0}. A byte
whose strobe is low takes the tap's present value. Table words read back
exactly as written. TAKEN_COUNT and DROP_COUNT count a cycle that
``eq_valid`` offers at edge t at edge t + 1.

DROPPED in revision B
~~~~~~~~~~~~~~~~~~~~~

DROPPED tells software that at least one cycle was refused since it last
cleared the flag. At every clk edge its next value is given by the first
row of this table that applies:

===== ============================================================ ===========
order condition at the edge                                        DROPPED
===== ============================================================ ===========
1     the core is in reset                                         0
2     DROP_COUNT counts at this edge                               1
3     the core performs a write to STATUS with ``s_axi_wstrb[0]``  0
      high and ``s_axi_wdata[1]`` high
4     anything else                                                unchanged
===== ============================================================ ===========

DROPPED therefore reads 1 exactly when DROP_COUNT has counted at an edge
since the later of the last core reset and the last clearing write, a count
at the clearing edge included. The rules imply the following cases:

- A write to STATUS with ``s_axi_wstrb[0]`` low, or with data bit 1 low,
  leaves DROPPED as it is. The other strobes and data bits of a write to
  STATUS are ignored.
- A write to STATUS never changes STOPPED and completes with OKAY, in
  revision A as well.
- A count of DROP_COUNT and a clearing write at the same edge leave
  DROPPED set.
- An AXI reset alone leaves DROPPED as it is. A clearing write that the
  slave had accepted in full when its reset took effect is still performed
  in the core, and it clears DROPPED although its response is discarded.
- A clearing write held across a core reset is performed on the reset
  register file after the core leaves reset, and clears DROPPED if a count
  came in between.
- A read of STATUS returns DROPPED as it stood before the edge at which the
  core performs the read. A count at that edge shows in the next read.

Requests that meet
------------------

================================== ==================================================
case                               outcome
================================== ==================================================
AXI write and read in one cycle    the write is performed first, then the read
write data later than its address, the data is still accepted and the read
with a read accepted together      waits for the write, then returns the new value
write response left waiting, with  the read is answered without waiting for
a read accepted together           ``s_axi_bready``
read offered while a write         not accepted until that response is taken
response waits
read response left waiting         held until taken, and no other transfer is
                                   accepted before that
table access while running         SLVERR, no change; the pipeline reads normally
table access while draining        SLVERR until STOPPED is high
tap write while running            SLVERR, the update loop keeps the taps
tap read while running             the taps of that cycle, real and imaginary
                                   parts from the same cycle
RUN cleared and set again          STOPPED falls at once; cycles are taken again
                                   from the edge after the write takes effect
core reset with a transfer held    the transfer completes before reset with the
                                   response that the rules of the interface give
                                   it; a read delays the reset as a write does,
                                   until its response is raised (see Resets in
                                   the specification)
core reset with half a write       the slave holds the accepted channel and takes
                                   the other after reset; the write is performed
                                   on the reset register file with the response
                                   that the rules of the interface give it. A
                                   read accepted together with a half write is
                                   held with it across the reset and is
                                   performed after it. H does not wait for that
                                   read
STEP, ADAPT or DECISION_LEVEL      applies, at each pipeline stage that uses it,
written while running              from a clock edge within 8 cycles after the
                                   write is accepted, so symbols already in the
                                   pipeline may take it; write them while
                                   stopped where the exact boundary matters
AXI reset with a core access       the access completes in the core; its response
                                   is discarded and the readys wait for it
delay-line read and write          never the same address (19 apart)
DROP_COUNT count and a clearing    DROPPED stays set (revision B)
STATUS write at one edge
DROP_COUNT count and a STATUS      the read returns DROPPED as it was before
read at one edge                   that edge (revision B)
================================== ==================================================
