route-drt: detailed routing at the register-file pins
=====================================================

The first detailed route ran in laypnr from the global route of
``route-grt`` (no overflow). It took 30 s and stopped with markers that no
longer fell, and with two nets open, so the flow stopped the stage::

    [WARNING DRT-9910] 1931 violations are left after 5 rounds; this layout does not close.
    [WARNING ODB-9630] Net _4334_ is open: its wire does not reach pin u_share1._12229_/B2.
    Error: detail_route.tcl, 79 Design has unrouted nets.

Cause
-----

Of the 1,931 markers, 1,884 lay within half a micron of the pin edge of a
register file, all on M4: spacing, end-of-line keep-out and shorts against
the macro's own M4 supply stripes and its M4 obstruction. The abstract puts
each signal pin (24 by 24 nm, 144 nm apart) 24 nm in front of the supply
stripes, which are 96 nm high and 384 nm apart, and the markers sat at the
pins within about 50 nm of a stripe's edge. The router reached many of
these pins with a via from M5 and an M4 patch that runs 55 nm into the
macro, across the stripe. laypnr's ``finish_route`` closed the two opens but
left 1,862 markers, and the final report's extraction then refused the
layout::

    [ERROR RCX-0577] 152 faults of the layout; no parasitics are kept.

Keeping every net of the register files on M2 to M4 (``set_net_routing``)
made laypnr's result worse (2,113 markers, one net open) and was dropped.

Fix
---

OpenROAD's detailed router found access points for every pin of the same
global route (no pin-access warning) and ran from a DEF of it and its
guides. laypnr reads the routed DEF back for the fillers and the final
report. The markers fell from 31,532 after the first round to 5,735 after
the third and to none after the 23rd::

    [INFO DRT-0199]   Number of violations = 31532.
    [INFO DRT-0199]   Number of violations = 663.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

=================  =================  ========================
Figure             laypnr's router    OpenROAD's router
=================  =================  ========================
time, six threads  30 s               66 min, 12 of pin access
markers left       1,862              0
open nets          2, then 0          0
wire length        636,532 um         643,364 um
vias               914,159            1,075,339
=================  =================  ========================

This pass's routed DEF came from a run by hand of the same commands as
``flow/detail_route.tcl``, on the same ``5_1_grt.def``, made before the make
target existed, and the target then took it as up to date.

The DEF carries no global connections, so the first final layout had the
180,148 supply pins of its fillers and decaps open. ``routed_db.tcl`` now
restores the connections, and none is open.

Sign-off's routing check passed on this route: no router marker, open or
short.
