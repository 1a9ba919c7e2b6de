eco-corner-1, eco-guides, eco-corner-2: the ECO's route at the inner corner
===========================================================================

In ``eco-8`` (``2026-12-24-release-4.rst``) the ECO at 8 ps mended the M3
short that release-2's first detailed route had left at (122.148, 81.481),
between ``net7487`` and ``u_accum._01190_``, and left a new one a track
over, at (122.256, 81.445) to (122.274, 81.629), between ``net7300`` and
``u_accum._01190_``; two more rounds kept it and the stage failed.

Diagnosis, from release-2's routed DEF: ``u_accum._01190_`` is the ``QN``
net of ``u_accum.g_entry[35].live_value[7]``, a flip-flop placed at
(122.310, 81.270) in the top row of the SE quarter, across the inner corner
of the L at (122.4, 81.6); its pins lie under the corner. ``net7487`` (a
scan-enable buffer's net) and ``net7300`` (a buffered net of the second
sharing unit with 20 loads) only pass the corner on M3. Each round of
``eco-8`` cut the two named nets and the nets of the cells within 2 um and
one row of the marker, but not the other nets that pass the corner, and
the route ended on the same short each time.

Two fixes were tried side by side, each as a copy of the ECO script run on
release-2's routed design (``5_2_route_drt.odb``, which release-4
reproduced byte for byte) with eco-8's selection (23 endpoints under 8 ps
of hold at FF), on six threads each, from 20:00.

eco-corner-1
------------

The seven cells that came within 0.5 um of the corner moved out of it
under a placement blockage that lasted for the ECO's legalisation only,
and their nets were cut with the buffers' (73 nets touched, 1,117 nearby
wires cut; the five flip-flops moved 7 to 12 um, the two gates under
1 um). Route: 5,970 violations at
the first iteration, 2 from the 13th on, both against the notch's
obstruction alone; 47 min 14 s, 19.8 GB. After the route: setup at SS
+20.9 ps, hold at SS +24.3 ps, setup at FF +168.9 ps, hold at FF -1.5 ps.

The hold miss was read by a timing session on its DEF and SPEF:
``u_accum.g_entry[73].snap_value[26]`` to
``u_accum.g_entry[10].snap_value[27]/SI``, -1.5 ps (+13.0 ps before the
ECO), and ``g_entry[8].snap_value[17]/SI``, -1.3 ps. The capture clock
came 14.8 ps later: the stage ``clkbuf_2_1__f_u_accum__04376_`` went from
39.4 to 54.9 ps. Its input net, ``clknet_0_u_accum__04376_`` in the first
snapshot gate's subtree, was among the nets of cells near a new buffer or
a moved cell, lost its wire and was laid again (its DEF routing differs
from release-2's). eco-guides laid the same net again too, differently,
and read hold at FF +8.8 ps.

eco-guides
----------

The ECO as in eco-8, and in addition the nets whose route guides pass
within 1 um of a marker that is not against the notch alone lose their
wires (within 2 um in an extra round, 4 um in the second). At the first
detailed route's short, 149 nets passed within 1 um; 160 wires were cut at
the markers in all (eco-8: 41). Route: 5,517 violations at the first
iteration, 1,172, 741, 231, 98, and 2 from the 14th on, both against the
notch's obstruction alone (M2 at (122.387, 89.280) on
``u_accum._01127_``, M4 at (122.339, 92.496) on
``clknet_leaf_1_u_share1__01625_``); no extra round was needed. 51 min
56 s, 21.5 GB. After the route: the 23 endpoints at +17.4 ps or more,
setup at SS +20.9 ps, hold at SS +24.6 ps, setup at FF +168.9 ps, hold at
FF +8.8 ps.

Fix: commit 807c56d takes eco-guides' script into ``flow/eco.tcl``,
unchanged but for its comments. Commit d8d98ed had first taken
eco-corner-1's move with clock nets kept out of the nearby cuts
(eco-corner-2 below); ``release-5`` was started from it and stopped
after 40 seconds, in synthesis, once eco-guides had passed with no
cell moved.

eco-corner-2
------------

eco-corner-1 with clock nets left out of the nearby and marker cuts
(d8d98ed), run from 20:54 for the record. The same seven cells moved;
1,032 nearby wires cut, none at the markers. Route: 5,770 violations at the
first iteration, 2 from the 15th on, both against the notch alone; 46 min
24 s, 20.2 GB. After the route: setup at SS +20.9 ps, hold at SS +24.5 ps,
setup at FF +169.0 ps, hold at FF -4.6 ps, on the same two scan inputs
(-4.6 and -4.4 ps) and two more, with the capture clock 17.8 ps later than
before the ECO. ``clknet_0_u_accum__04376_`` was laid again here too,
though no cut took it: the router rips up and re-lays the neighbours of
the wires it repairs, clock nets among them. Keeping clock nets out of the
cuts is therefore no guard against this.

Weakness left: the ECO's route can re-lay a clock net near its edits and
move a subtree's arrival by 15 to 18 ps (eco-corner-1 and -2); the flow
takes the layout that eco-guides' script gives, which read hold at FF
+8.8 ps, and a change near the clock trunks could read worse. A second
selection after the route, or the trunks held as special wiring during
the ECO's route, would guard against it; neither is built.
