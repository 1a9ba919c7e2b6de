clock-delay: delay buffers in front of early clock groups
=========================================================

Release-6 (``2026-12-24-release-6.rst``) passed sign-off, but our own clock
check read 34.5 ps of skew over the ``core_clk`` sinks at SS (439.3 to
473.7 ps) against the tree's 30 ps bound. This run found which sinks set
that figure and tried a change to the clock balance on release-6's layout.

Where the skew came from
------------------------

A timing session read release-6's final DEF with the final timing's
extraction (via resistance included) at SS and wrote the clock arrival of
each of the 22,085 ``core_clk`` flip-flop and register-file clock pins with
the cell that drives it (median 457.7 ps):

* 30 ps from 443.1 ps holds all but 8 sinks;
* early: the register files' clock buffers ``clkbuf_regfile_9``, ``_8``,
  ``_5``, ``_10``, ``_1`` and ``_4`` (439.7 to 444.6 ps), and the leaf of
  the first sharing unit's third-stage gate (24 sinks, 443.1 to 444.0 ps);
* late: the leaves under ``clkbuf_2_*`` of the first snapshot gate
  (``u_accum.g_snap_gate[0]``), 467.2 to 473.7 ps.

The same session on the routed layout before the ECO (the ECO selection's
extraction) read 439.6 to 477.3 ps: the ECO's route moved the late leaves
4 ps earlier, so the late end comes from the detailed route, not the ECO.

The global-route stage's log of release-6 shows why the early groups stay
early: in all three balances the register files ended 12 to 16 ps before
the median (448.7 to 452.4 ps against 464.5 ps in the last), at the
smallest size the slew limit allows. Sizing can only speed up a group that
is already at the smallest buffer; it cannot delay it further. The skew at
global route (25.6 ps) was therefore set by the register files at one end,
and the detailed route added the rest.

Change
------

``clock_balance.tcl``: a group still early after sizing (more than the
tolerance before its target, and further before it than after) gets a
``BUFx2`` in front of its outermost cell (the gate, the register file's
front buffer or the leaf buffer), placed on that cell and sized with the
group; a second one if the first is not enough. A buffer that does not
bring the group at least 0.5 ps nearer its target is taken out again.
Later balances find the buffers by name (``clkbuf_delay_*``) and size them
with their group. ``global_route_post.tcl`` now starts the incremental
global route before each balance, so that the nets of the new buffers and
of resized cells are routed again.

Trial on release-6's routed wires
---------------------------------

The changed balance was run once on release-6's final DEF and extraction at
SS (four threads, 21 min), as a trial of the mechanism only: the new
buffers' short output nets had no wires in that session, and nothing was
routed again.

====================================  =============  =============
core_clk at SS                        before         after
====================================  =============  =============
sinks, earliest to latest             439.3..473.7   448.2..470.7
skew                                  34.5 ps        22.5 ps
delay buffers                         none           59
group sizings / cells changed         --             257 / 792
====================================  =============  =============

All ten register files came to 456.7 to 463.4 ps (from 436.1 to 451.8 ps
in that session's first reading), with ``BUFx3`` to ``BUFx6f`` in front.
The late end stays at the first snapshot gate's leaves. Sizing alone on
routed wires had reached 38.5 ps on release-2 (trial ``clock-routed``).

The change went into the flow (3a8d0c0), release-7 ran the whole flow on
it from a clean checkout, and it was taken out again: on release-7's
routed wires the skew was 46.7 ps before the ECO (``2026-12-25-release-7.rst``).

Trial on release-6's global-route wires
---------------------------------------

The same balance was run on release-6's global-route database
(``5_1_grt.odb``, wires estimated from its guides, four threads, 4 min),
which had already been through the three balances without delay buffers.
It took ``core_clk`` from 26.0 ps (449.0 to 475.0 ps, median 465.0 ps) to
19.0 ps (455.2 to 474.2 ps), with 33 delay buffers. A single buffer adds
about 19 ps there (``BUFx6f`` in front of a register file's ``BUFx16f``),
so a group only 9 to 10 ps early overshoots by as much and keeps no
buffer; register files 1, 3, 7 and 10 stayed without one.

A second version also made every leaf buffer inside a gate's subtree a
group of its own, after the gates. On the same database it gave 23.3 ps
(455.2 to 478.5 ps) after round 1 and 23.2 ps after round 2, worse than
19.0 ps: a leaf sized on its own sinks alone changes the load on the buffer
above it and moves its sibling leaves later. It was not kept.
