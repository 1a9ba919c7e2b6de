route-drt: detailed routing at the register-file pins
=====================================================

The first detailed route, by the team's place-and-route tool from the global
route of ``route-grt`` (no overflow), left 1,931 markers that no longer fell
and two open nets. Of the markers, 1,884 lay within half a micron of a
register file's pin edge, all on M4, against the macro's own M4 supply
stripes and obstruction. The abstract puts each signal pin (24 by 24 nm,
144 nm apart) 24 nm in front of the supply stripes. Its finishing step
closed the opens but left 1,862 markers, and extraction then refused the
layout. Keeping the register files' nets on M2 to M4 made it worse.

OpenROAD's detailed router found access points for every pin of the same
global route and routed it clean, from a DEF and its guides. The flow reads
the routed DEF back for the fillers and the final report.

=================  =====================  ========================
Figure             first router           OpenROAD's router
=================  =====================  ========================
time, six threads  30 s                   66 min, 12 of pin access
markers left       1,862                  0
open nets          2, then 0              0
wire length        636,532 um             643,364 um
vias               914,159                1,075,339
=================  =====================  ========================

The routed DEF carries no global connections, so the first final layout had
the 180,148 supply pins of its fillers and decaps open, which
``routed_db.tcl`` now restores. The tool's messages are kept with the tool
notes. Sign-off's routing check passed on this route.
