Top pins and channel
====================

The first placement of the top met timing (+60.2 ps at the slow corner), but
its picture showed two departures from the floorplan of the specification:

- place_pins put the 113 ``eq_`` pins and the 145 ``fec_`` pins in a short run
  at the height of the channel, where the wires to the lanes are shortest.
  The strips beside the lanes stayed almost empty.
- The placer filled the channel between the lane rows with top logic. The
  channel is a plain channel and holds repeaters only.

Cause
-----

place_pins places for wire length alone, and nothing kept cells out of the
channel.

Fix
---

- The ``eq_`` and ``fec_`` pins are now spread evenly along the whole west
  and east edges in bus order, on M4 and M6 by turns (place_pin, snapped to a
  free track). The port registers follow them into the strips, and the buses
  run in the strips to the channel. AXI4-Lite, scan, clocks and resets still
  go to place_pins, within the column on the south edge.
- Soft blockages cover the channel beside the lanes, so that only repair
  buffers stand there. The column still crosses it.
- The power grid is built before the pins, so that the pins avoid the
  straps, and the halos of lanes and tables are 2 um alike.

=========================== ============== ==============
                            before         after
=========================== ============== ==============
placed cells at global pl.  22,629         23,114
worst slack after global    -34.6 ps       -176.3 ps
worst slack after repair    +60.2 ps       +48.9 ps
SLVT share                  8.5%           12.2%
utilization (sign-off)      75.0%          75.1%
=========================== ============== ==============

The spread pins lengthen the port nets, which shows at global placement, and
repair recovers all of it. The SLVT share was taken care of in 04_slvt_share.

Not checked
-----------

Global routing was not run, so congestion at the channel mouths and along the
strips is not known yet.
