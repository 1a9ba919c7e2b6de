clock-two-corner: the clock balance on global-route wires at both corners
==========================================================================

Run record clock-corners found that release-6's tree, balanced on
global-route wires at SS alone, reads 25.4 ps at SS and 34.0 ps at FF at
global route, and that the accumulator's snapshot and live subtrees come 10
to 15 ps late at FF. This run tries four changes from release-6's placement
and keeps one: the balance sizes tree branches above the clock gates as
well, and judges every size at both corners.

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
number of buffers. Kept (1837ae6).

The register files came 5.5 to 13.8 ps earlier at SS once routed than at
global route on release-6 (run clock-corners), and formed the early end of
the final layout at SS. They now aim 8 ps after the median at SS. On the
two-corner trial's database one more pass of the committed balance tried
ten register-file groups and moved three of them later at SS, by 0.9 to 1.5
ps; the cost at FF holds the others. That pass read 16.9 ps at SS and 15.5 ps in early arrival
at FF.

Not yet known
-------------

No trial here was routed. Routing moved each sink by -15.8 to +7.7 ps at SS
and -9.7 to +10.5 ps at FF on release-6, and the own check judges the final
layout.
