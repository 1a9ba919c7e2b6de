clock-corners: the tree's skew at FF, and a trim on the routed wires
======================================================================

Our own clock check bounds the spread of insertion delay over every
register and register-file clock pin by the tree's 30 ps at SS and at FF.
On release-6's final layout it reads 34.5 ps at SS and 43.0 ps at FF (run
record release-6). The work before this run aimed at SS alone; this run
reads both corners at each stage of release-6 and tries five changes.

Every figure below comes from release-6's own data (807c56d, build of the
release run) unless a row names a trial. Arrivals are the late arrival of
the rising edge at each core_clk sink (22,075 flip-flop clock pins and the
ten register files' two clock pins each, 22,095 sinks as the own check
counts them), read per corner with both corners
loaded. Global-route figures are on the flow's global-route estimate; routed
figures on OpenROAD's extraction with the platform's via resistances, as
the ECO's selection and the final timing read them. The script that reads
the final layout this way gave 439.3 to 473.7 ps at SS and 236.1 to 279.1
ps at FF on release-6's final DEF, the own check's figures, and the final
timing's worst slacks (setup SS +20.9 ps, hold FF +8.8 ps).

Where the two corners part
--------------------------

==========================================  ==============  ==============
core_clk, release-6                         SS              FF
==========================================  ==============  ==============
global route, the stage's database          449.6..475.0    243.3..277.3
                                            (25.4 ps)       (34.0 ps)
routed, before the ECO                      439.1..477.3    236.0..283.1
                                            (38.2 ps)       (47.1 ps)
final layout                                439.3..473.7    236.1..279.1
                                            (34.5 ps)       (43.0 ps)
==========================================  ==============  ==============

By kind of sink on the final layout, in ps:

=============================================  ======  =============  =============
sinks below                                    sinks   SS             FF
=============================================  ======  =============  =============
the accumulator's snapshot gates               3,840   450.4..473.7   250.1..279.1
the accumulator's live gates                   3,840   448.8..468.6   249.9..271.6
the accumulator's position gates               1,280   448.6..457.6   237.4..249.9
every other clock gate                         12,702  443.1..469.0   239.6..265.8
no gate                                        413     447.0..462.1   236.1..256.9
register files' read clock pins                10      439.7..451.8   237.0..253.7
=============================================  ======  =============  =============

At SS the kinds overlap; at FF the snapshot and live subtrees sit 10 to 15
ps after the rest. Their clock runs from gates at the hub (about x = 160
um) out to registers spread from x = 90 to 240 um, over trunks of 40 to 75
um with two or three buffers. A wire's delay is the same at both corners
and a cell's shrinks to about half at FF, so a path with more of its delay
in wire keeps more of it at FF. The path to the latest sink (below the
first snapshot gate, leaf ``clkbuf_leaf_2_u_accum__04376_``) spends 22 ps
between its branch buffer and the leaf's input at both corners (84 ps slew
at SS), and keeps 58% of its insertion at FF; the path to the record
store's clock pin, almost all cells, keeps 53%. Sized at SS alone, as the
balance on global-route wires does, the early groups are slowed by smaller
cells, which at FF gives back half of what they were slowed.

That subtree also has a detour: three of its leaves (0, 1 and 2, at x =
139 to 156 um) lie 13 to 37 um from the gate's root buffer but hang from a
branch buffer 42 to 49 um away to the west, so their clock goes out and
back; they are
its latest sinks (SS 467.2 to 473.7, FF 271.9 to 279.1 ps on the final
layout), while its other leaves end by 464.4 and 269.9 ps.

From global route to the routed wires every sink moved, by -15.8 to +7.7
ps at SS (mean -7.5) and -9.7 to +10.5 ps at FF (mean -4.0). The register
files came 5.5 to 13.8 ps earlier at SS, which is why a balance on
global-route wires leaves them at the early end once routed.

Trials at global route
----------------------

From release-6's placement and tree, the global-route stage alone, four
threads, in worktrees outside the repository:

=============================================  ==============  ==============
global route, the stage's database              SS              FF
=============================================  ==============  ==============
release-6 (clock nets on M4 to M7)              25.4 ps         34.0 ps
gr-m67: clock nets on M6 and M7                 28.0 ps         29.4 ps
gr-ndr: as gr-m67, and the tree's upper half    29.6 ps         38.7 ps
with a non-default rule
gr-d30: the tree built with at most 30 um       38.7 ps         26.6 ps
between two of its cells
gr-d20: as gr-d30, at most 20 um                58.5 ps         not read
                                                (stopped)
=============================================  ==============  ==============

M6 and M7 have 12 ohm/um against M4's and M5's 19 to 20, so the trunks'
wire delay drops: in gr-m67 the median insertion came about 10 ps earlier
and the FF spread 4.6 ps smaller, the SS spread 2.6 ps larger, with no
overflow after the second route. gr-ndr changed the tree itself (the rule applies from the tree's
build) and was worse at both corners; not kept.

gr-d30 and gr-d20 rebuilt the tree from the placement (the clock tree
stage and the global-route stage) with the tree's own limit on the wire
between two of its cells, so that no trunk runs long without a buffer.
gr-d30 made 3,342 clock buffers against release-6's 2,726 and put the
median insertion at 568 ps at SS (release-6: about 460 ps). Its spread at
FF fell to 26.6 ps, as the share of wire in the gated subtrees fell, but
at SS it rose to 38.7 ps, and its second global route left five edges
over the adjusted capacity (each with free tracks). gr-d20 came out at
705 to 763 ps in its second balance and was stopped there. Neither is kept; gr-d30
shows that buffering the trunks closes FF, and that the balance at SS alone
does not then hold SS. Whether gr-m67 keeps its
gain through the detailed route is in `gr-m67 routed`_ below.

The trim on the routed wires
----------------------------

``flow/clock_trim.tcl`` (b68247b) runs inside the ECO on release-6's routed
database with both corners and the selection's extraction loaded. It picks
for each corner the 27 ps window that holds the most sinks (SS 442.6 to
469.6 ps, 22,016 sinks; FF 242.0 to 269.0 ps, 21,374 sinks) and trims only
the leaf groups that lie outside either window: the leaf's size, and up to
two delay buffers in front of an early leaf, judged by the distance outside
the windows at the worse corner, with a trim undone if it takes the paths
the group launches under 10 ps of setup at SS.

A delay buffer changes the net that drives it, and the timer then drops
that net's extraction: in a probe on the record store's clock buffer the
other loads of its parent net read 2.6 ps earlier at SS and 1.3 ps at FF.
The trim therefore keeps each such net's reduced model and wire delays for
both corners and sets them again after each change; the probe then read the
other loads as before to 0.01 ps at both corners.

Trial trim-1 ran the ECO of b68247b on release-6's routed database (six
threads, 07:01). Its trim took 5 minutes; the ECO then stopped in its own
search for the hold endpoints after the trim, which read a path's
endpoint after a second search had freed the paths (the selection script
already reads them in two passes for that reason); the copy used for
trim-route reads them the same way. The trim's estimate before any route
was the same in both:

======================================  ==============  ==============
core_clk, release-6 routed wires         SS              FF
======================================  ==============  ==============
before the trim                         439.1..477.3    236.0..283.1
                                        (38.2 ps)       (47.1 ps)
after the trim                          443.0..470.0    241.5..279.4
                                        (27.1 ps)       (37.8 ps)
======================================  ==============  ==============

53 cells changed (10 delay buffers, all in front of early groups: five
register files, two ungated leaves, and the leaves below a position gate,
the accumulator's read gate and a sharing unit's gate), no trim undone
for setup, and 15 hold endpoints under 8 ps at FF after it against 23
before. The late end at FF stayed at the first snapshot
gate's detour leaves: no leaf size brings them earlier, since their delay
is in the wire in front of them. A variant that also sized the buffers
above late groups (trial trim-2) made both corners worse (SS 40.2 ps, FF
41.9 ps): judged at the worse corner, it took smaller trunk buffers that
gained 0.4 ps at FF and lost 1.8 ps at SS on the first snapshot gate; it
was taken out before the route.

The route of the trim (trial trim-route)
----------------------------------------

The whole ECO with the trim (b68247b, six threads, 07:13) then put 15 hold
buffers in, legalised them with the 53 trimmed cells, and cut the wires of
109 nets it touched, 2,376 nets of the cells near the new and trimmed cells
(release-6's ECO: 938) and 174 nets at the first route's markers. The
route stopped once on a scan input without an access point
(``u_accum.g_entry[124].live_value[6]``), cut the nets near it and started
again (first route 7,472 and 965 markers after two iterations; second
route 8,343 after its first), and then held at 782 markers from its
fourteenth iteration to its thirtieth, nearly all round the hub between x = 110 and 160 um and y = 50
and 80 um, where the accumulator's gates, its trunks and most of the
trimmed leaves sit (384 end-of-line keep-out, 169 shorts, 112 metal
spacing). The session then ran out of memory at 33 GB after the route
(release-6's ECO: 21.4 GB) and was ended by the system at 08:17, before
the mending rounds. Nothing was extracted after the route, so the routed
skew of the trim is not known.

Decision: the trim was taken out again (24e5dbb, 0204db6); the flow at
HEAD is release-6's again. A trim that resizes or adds cells in the hub
cuts too many nets there for the ECO's route, and at FF it cannot reach the
late end.

gr-m67 routed
-------------

gr-m67's global route then went through the flow's detailed route (six
threads, from 07:13; the flow's own script with its clock layers left at
M4 to M7, so that the router followed the global route's guides on M6 and
M7). It took 111 min (release-6: 73 min) and left 25 markers after its
25 iterations (release-6: 4). Read the same way as release-6's routed
design before the ECO:

======================================  ==============  ==============
routed, before the ECO                  SS              FF
======================================  ==============  ==============
release-6                               439.1..477.3    236.0..283.1
                                        (38.2 ps)       (47.1 ps)
gr-m67                                  436.6..492.8    233.7..288.0
                                        (56.2 ps)       (54.3 ps)
======================================  ==============  ==============

The late end is the accumulator's live gates again: entry 99's 30
registers at 492.8 ps at SS (288.0 ps at FF), then entries 56, 84, 37 and
101 between 477 and 483 ps. Setup at SS read +7.4 ps and hold at FF
-5.1 ps on these wires (release-6 before its ECO: +20.9 ps and +1.6 ps).
The gain on global-route wires did not survive the detailed route, which
with two layers for the clock lays some trunks much longer than their
guides suggest; the trial was stopped before its ECO, and M6 and M7 alone
are not kept.

A probe of the place-and-route tool's own repair of a standing tree, which
routes and extracts again by itself, was started on release-6's routed
DEF with both corners loaded. Its extraction refused the DEF from before
the ECO (the M3 short at the inner corner), and on the DEF after the ECO
the probe's script set no routing layers, so its route used every layer up
to the pad layer; it was stopped after its first iterations and not
judged.

What is left
------------

Both corners are set by the accumulator's gated subtrees: their trunks
from the hub to registers spread over 150 um carry more wire delay than the
rest of the tree, so they separate at FF, and the detailed route lengthens
some of them by 15 ps or more after any balance. Sizing, delay buffers
and routing layers moved the figures but closed neither corner. A tree
with buffers along its long trunks (gr-d30) brought FF within the bound at
global route (26.6 ps) but cost 110 ps of insertion and left SS at 38.7
ps, because the balance reads SS alone. What the data points to next is a
tree whose trunks are buffered only where they are long (the gated
subtrees, the first snapshot gate's detour), balanced at both corners on
global-route wires, then routed; a trim after the route would then have
little to do and should change only cells whose nets it can route again
outside the hub.
