route-grt: overflow at the inner corner of the L
================================================

The first global route after the clock tree ended with 133 tracks of
overflow on 122 gcell edges, while the die as a whole used 27.7% of its
tracks. Nearly all of it lay in one patch of the SE quarter just below the
notch, at x = 135 to 165 um and y = 55 to 75 um, on the horizontal layers
M4, M2 and M6::

    M2   20.26%   1 /  0 / 21
    M4   37.09%   2 /  0 / 55
    M6   39.22%   1 /  0 / 21
    Total 27.72%  5 /  2 / 133
    [INFO GRT-9011] Tightest area (143.6, 65.0) (145.9, 67.3) um: 106% of
    what detailed routing can fill

Cause
-----

Placement did not follow the plan there. The cluster table (``u_accum``,
17,000 cells) landed mostly in the SE quarter, centred at (157, 62) um, and
the two sharing units at the hub, centred at (84, 82) um, so both 128-to-1
read ports of the table cross the inner corner. The patch held 59% cells at
placement and 78% after the tree and the repairs: clock buffers (57 um2 in a
600 um2 box), clock gates moved to their sinks, upsizing and hold buffers.
A third of the nets in the overflowing gcells were clock nets, and half of
those were the root nets of the gated subtrees, which the tree builder gives
twice the spacing.

Fixes
-----

Each change was run through the tree (about a minute) and global route
(20 s), one at a time:

=========================================  ========  ===========
Change                                     Overflow  Hold buffers
=========================================  ========  ===========
first run (margin 10 ps, platform reserve  133       15,700
0.25, doubled spacing on clock roots)
100 congestion rounds instead of 30        133       15,700
clock nets at default spacing              102
hold margin 5 ps                           131       11,200
both, and a reserve of 0.15                10
padding for cells in 10 um bins over 65%   12
both, and a reserve of 0.10                0         10,800
=========================================  ========  ===========

We kept default spacing on the clock nets, a hold margin of 5 ps and a
reserve of 0.10 for routing only (``flow/global_route.tcl``). The padding
moved a third of the cells and gained nothing, so it was dropped. The hold
margin came down because the margin of 10 ps cost about 4,900 buffers, many in
that patch, and sign-off reads hold on extracted wires that the estimate
follows to a few ps.

Left open
---------

The real cure is placement that follows the plan: the cluster table at the
hub and the sharing units in the SE quarter, with regions if the placer
does not do it alone. That is a floorplan change and was not tried here.
