eco-clock: the clock balance on the routed wires, inside the ECO
================================================================

After release-7 (``2026-12-25-release-7.rst``) the routed skew was set by
what the detailed route does to the trunks, so this trial ran the balance
with delay buffers (the version of 3a8d0c0, ``2026-12-25-clock-delay.rst``)
on the routed wires, inside a copy of the ECO script, on release-6's routed
database (``5_2_route_drt.odb``) with the ECO selection's extraction (via
resistance included), both corners loaded, eight threads, from 04:19. The
copy unlocked the sized and added clock cells for the ECO's legalisation and
cut their nets and the nets of the cells near them, as for the hold
buffers, before the hold buffers of release-6's selection (23 endpoints).

Result
------

========================================  ================
core_clk at SS, routed wires              release-6 routed
========================================  ================
before the balance                        439.1..477.3 ps, 38.2 ps (median 457.3)
after round 1                             448.9..475.0 ps, 26.2 ps
after round 2 (aimed at 463.0 ps)         448.8..475.0 ps, 26.2 ps
delay buffers added                       139
group sizings / cells changed             670 / 2,111
========================================  ================

The balance took 52 min with both corners loaded (the single-corner trial
of ``clock-delay``: 21 min). The late end stayed at the first snapshot
gate's leaves (475.0 ps), which no size brought earlier.

The trial then stopped on an error in a line of its own (a skew report
added to the copy, which this OpenROAD build rejects) before the hold
buffers, the legalisation and the route, at 05:11. Nothing was routed, so
it is not known how far the route of the re-cut clock nets would move the
arrivals again, nor how long the route of 2,250 changed cells' nets and
their neighbours would take; it was not run again for lack of time.
