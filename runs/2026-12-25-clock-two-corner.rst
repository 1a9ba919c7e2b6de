clock-two-corner: the clock balance on global-route wires at both corners
==========================================================================

Run record clock-corners found that release-6's tree, balanced on
global-route wires at SS alone, reads 25.4 ps at SS and 34.0 ps at FF at
global route, and that the accumulator's snapshot and live subtrees come 10
to 15 ps late at FF. This run tries four changes from release-6's placement.
One, a balance that sizes tree branches above the clock gates as well and
judges every size at both corners, went into the flow (1837ae6, 326dd85)
and into release-8 and release-9, and was taken out again (5f7279b): its
routed wires were not better than release-6's at SS, and release-9's
ECO route diverged and was stopped before sign-off.

Each trial copies release-6's build (807c56d) and redoes the stages from
the one that changed, on six threads unless a row says otherwise.
Arrivals are the late arrival of the rising edge at each of the 22,085
core_clk sinks that the reading script of run clock-corners takes
(flip-flop and register-file clock pins), read in one session per corner
on the global-route database with the flow's global-route estimate.

Trials at global route
----------------------

===============================================  ==============  ==============
core_clk at global route                         SS              FF
===============================================  ==============  ==============
release-6 (balance at SS, gate subtrees only)    449.6..475.0    243.3..277.3
                                                 (25.4 ps)       (34.0 ps)
gate copies, release-6's balance (four threads)  450.1..492.6    244.0..274.3
                                                 (42.5 ps)       (30.3 ps)
branch groups, balance at SS                     451.9..470.9    243.6..275.2
                                                 (19.0 ps)       (31.6 ps)
branch groups, balance at both corners           456.9..480.7    249.2..271.8
                                                 (23.8 ps)       (22.6 ps)
===============================================  ==============  ==============

Gate copies
~~~~~~~~~~~

The tree builder can copy a clock gate next to each cluster of its
registers. It made no copy while the clock-gate cells were among the cells
that the flow may not use; with them freed for the tree's stage alone it
made 704 copies, built the tree with 1,167 buffers (release-6 2,715) and 84.0
mm of wire (102.5 mm), 404.2 to 423.2 ps of insertion on placement
estimates, and the repair after it inserted 6,915 hold buffers (11,973). On
a DEF written from that stage, sign-off's structure, equiv, crossings, rtl
and gatesim checks passed (run with --only, so no sign-off). At global
route the copies' own sinks came late at SS: gates of three to five
registers at 485 to 493 ps, behind tree branches that the balance of that
time could not size. FF came to 30.3 ps, SS went to 42.5 ps. With branch
groups (below) the balance brought SS only to 37.4 ps before the trial was
stopped. Not kept.

The router's own repair of a standing tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release-6's global-route database, with both corners loaded and the
global route incremental around it, the place-and-route tool's own repair
of a clock tree made its first round on core_clk worse by its own estimate
(skew 44.4 to 55.6 ps, hold slack 8.2 to 0.0 ps) and took it back; only two
ring_clk cells changed. Not kept.

Branch groups
~~~~~~~~~~~~~

The balance of release-6 sizes the cells inside each clock gate's subtree,
each register file's clock buffers and each leaf buffer with no gate above
it. It cannot move a group whose lateness comes from the tree above its
gate. Each tree cell above the gates now forms a group too, with every sink
below it through the gates, tried the largest first and only where all its
sinks lie on one side of the aim. Balanced at SS alone, the last pass read
18.6 ps and the stage's database 19.0 ps at SS; FF stayed at 31.6 ps. The
latest sinks at FF were the snapshot gates' (251.6 to 275.2 ps), the
earliest the accumulator's read word and position registers (243.6 ps up).

Both corners in one balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's session holds both corners. A clock pin's late arrival there is
the slow corner's; its early arrival is the fast corner's, with the early
derate. On the branch-group trial's database, the early arrival followed
the fast corner's late arrival read in a session of its own with a slope
of 0.750 (residual 0.92 ps standard deviation, 2.8 ps at most over 22,085
sinks), with the same latest and earliest sinks, so it stands in for the
fast corner in the balance. Each group's cost is now its worst distance
from the clock's median at either corner, and a size is kept only if that
falls. The last pass read 17.6 ps at SS and 14.7 ps in early arrival at FF;
the stage's database reads 23.8 ps at SS and 22.6 ps at FF. Of the SS
spread, 28 sinks under one live gate's leaf (entry 73,
``clkbuf_leaf_0_u_accum__04190_``, 479.8 to 480.7 ps) came late in the
incremental global route after the last pass; without them SS spans 18 ps.
The global-route stage took 31.0 minutes (release-6 17.5), its setup WNS
after repair read +9.8 ps (+17.8), and its hold repair inserted a like
number of buffers. Put into the flow (1837ae6).

The register files came 5.5 to 13.8 ps earlier at SS once routed than at
global route on release-6 (run clock-corners), and formed the early end of
the final layout at SS. They now aim 8 ps after the median at SS. On the
two-corner trial's database one more pass of the committed balance tried
ten register-file groups and moved three of them later at SS, by 0.9 to 1.5
ps; the cost at FF holds the others. That pass read 16.9 ps at SS and 15.5 ps in early arrival
at FF.

release-8 and a fourth pass
---------------------------

release-8 (1837ae6, ``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean
clone) ran the kept balance from synthesis. Its third pass in the
global-route stage sized 827 cells and ended at 15.5 ps at SS and 14.2 ps
in early arrival at FF; the incremental global route of those cells' nets
then put about 200 sinks under four leaves in the hub (below snapshot gate
net ``u_accum__04381_`` and live gate net ``u_accum__04214_``) up to 16 ps
later, and the stage's database read 31.3 ps at SS (460.7..492.0 ps) and
20.0 ps at FF (252.3..272.3 ps). On that database a fourth pass of the
balance, with its incremental route, in a session of its own, sized 168
cells and gave 13.3 ps at SS (460.7..474.0 ps) and 20.0 ps at FF
(252.6..272.6 ps). The flow then ran that fourth pass (326dd85), and
release-8 was stopped in its detailed route.

release-9
---------

``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean clone of 326dd85,
six threads, started at 12:54. Global route with four clock balances took
25.8 minutes; its database reads 15.9 ps at SS (460.7..476.6 ps) and 20.3
ps at FF (252.3..272.6 ps), the register files at 461.4 to 466.4 ps at SS
(about 8 ps after the branch-group trial's). The detailed route ended at 14:41
with 4 markers, as release-6's. Before the ECO, setup at SS read +5.0 ps
(release-6 +20.9), hold at FF -6.3 ps at 37 endpoints under 8 ps. The
ECO's route stopped twice on a scan-enable pin without an access point
(entries 25 and 64), cut the nets near each, and its third try began at
13,319, 5,353 and then 37,906 violations, against release-6's 5,517,
1,172 and 741. The run was stopped there at 16:07, with no sign-off
result. The flow's balance went back
to release-6's (5f7279b).

Routed
------

Read on the routed DEF before the ECO, extracted by OpenROAD with the
platform's via resistances (the reading script of run clock-corners):

=========================================  ===============  ===============
core_clk, routed before the ECO            SS               FF
=========================================  ===============  ===============
release-6                                  439.1..477.3     236.0..283.1
                                           (38.2 ps)        (47.1 ps)
branch groups at SS (trial, from its       440.5..471.6     238.8..279.7
global route of 19.0 / 31.6 ps)            (31.1 ps)        (40.9 ps)
release-9 (326dd85, from its global        442.2..485.4     244.8..282.3
route of 15.9 / 20.3 ps)                   (43.2 ps)        (37.5 ps)
=========================================  ===============  ===============

From global route to routed wires the sinks of release-9 moved -20.4 to
+17.4 ps at SS and -12.2 to +18.6 ps at FF. The latest sinks at both
corners are the 16 registers below one live gate (entry 43): the net from
its subtree's first buffer ``clkbuf_0_u_accum__04160_`` (BUFx10, four
loads, 31.4 fF, 60.4 ps slew) to the leaf ``clkbuf_leaf_2_u_accum__04160_``
takes 90.3 ps at SS with the leaf, and these sinks came 17.1 to 18.6 ps
later than at global route. That net joins the subtree's four leaves over
88 um (half-perimeter, x from 128.7 to 186.5 um), one of the long gated
trunks of run clock-corners. The earliest at SS are register files (442.2
ps), at FF registers of the second sharing unit and of the ingest unit.
The best 30 ps window holds all but 36 of the 22,095 sinks at SS and all
but 86 at FF. The branch-group trial's build went on into its ECO,
which was stopped unfinished; it gave no other figure.

What this leaves
----------------

The two-corner balance held both corners to 16 to 20 ps on global-route
wires, and the detailed route then added up to 18 ps at a few subtrees,
most at one live gate's trunk. A fix after the route has to move few sinks: the
36 at SS and 86 at FF outside the best window of release-9.
