Lane abstract and the top's channel
===================================

The first detailed route of the top, against the views of the routed lane,
did not converge. It stopped after its iterations with 1,814 violations,
and extraction then refused the layout with 26 faults and kept no
parasitics (the log lines are in tools/).

Of the 1,814 markers 812 were shorts, 540 end-of-line keep-outs and 115 cut
spacings, almost all on M6, M5 and V6. They lay in four bands along the
channel, at the north edges of ``u_lane0`` and ``u_lane3`` (y = 65.3 um) and
the south edges of ``u_lane1`` and ``u_lane2`` (y = 75.3 um), where the
lanes' data pins face the channel.

Cause
-----

The lane's abstract was written with ``-bloat_occupied_layers``. That blocks
M1 to M6 over the bounding box of all the lane's shapes, and the grid's
M5 via stubs stand 23 nm past the outline. The blockage therefore reached
past the pins' outer faces::

  LAYER M5 ;  RECT  0 -0.023 66.096 65.363 ;      (blockage)
  PIN sym_xi_in[0]  LAYER M5 ;  RECT  60 65.256 60.024 65.34 ;

No wire could reach a pin from the channel without crossing the blockage,
so the router came down from M7 through stacked vias on every pin.

Fix
---

The views are written with the default bloat. The blockages we draw over
the outline on M1 to M6 then stop at the outline, and only the real via
stubs stand past it, away from the pins.

=========================== ============== ==============
top                         before         after
=========================== ============== ==============
router violations           1,814          0
extraction                  refused        28,200 nets
=========================== ============== ==============

Not checked
-----------

The merged GDS has not been through the DRC deck, so we have not seen
whether a top wire stands too close to lane metal at the pins.
