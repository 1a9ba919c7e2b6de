eco-1: a hold ECO that keeps the other wires
============================================

Until route-5 the hold ECO took every wire off and routed the whole design
again from the guides (88,942 wires, 50 minutes, 19.6 GB), because the
router, started on a routed DEF read back with all its guides, had crashed on
the kept wires. We tried the new ECO (``flow/eco_select.tcl`` and
``flow/eco.tcl``) on route-5's design, rebuilt to its detailed route from
commit ac274f2 with the eight-lane RTL. The routed DEF and its guides were
read into a database in OpenROAD, as the detailed-route stage now writes it.

Selection
---------

The selection session extracted the wires and found 2,091 endpoints under
12 ps of hold at FF, the same count as route-5, in 3.4 minutes. Its first
version crashed (signal 11 in ``getProperty``) because it asked for each
endpoint's setup inside the loop over the hold paths, and a new search frees
the paths of the last one; the setup is now read in a second loop.

Route
-----

========  ===============================  ======================================
Try       Wires taken off                  Result
========  ===============================  ======================================
1         2,080 cut nets, 3,703 nets of    stopped in the first routing iteration:
          the cells that abut a new        ``[ERROR DRT-1231] Pin
          buffer in its row                u_accum.g_entry\[88\].snap_value\[1\]
                                           $_DFF_P_/SE does not have access
                                           point``; after that net lost its wire
                                           too, the second route stopped on the
                                           same pin
2         2,080 cut nets, 34,616 nets of   pin access and the first routing
          the cells within 2 um and one    iteration passed with no stop; stopped
          row of a new buffer (38,794)     by hand in the second iteration
                                           (22,268 violations at 30%), 18.7 GB
========  ===============================  ======================================

The flip-flop of try 1 had its own D input among the treated endpoints, so
its buffer stood a row or two cells away, outside the first try's reach.
The ECO now cuts the nets near every new buffer before it routes; should the
router still stop on a pin, the nets near that pin go too, and after two
stops every wire goes, as before.

Not known from this run: whether the second try ends with no marker, and
its time. It was stopped to free memory for the release run, where the hold
margin of 15 ps before detailed routing leaves far fewer endpoints for the
ECO than 2,091.
