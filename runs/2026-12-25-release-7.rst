release-7: make signoff with delay buffers in the clock balance
===============================================================

``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean clone of 3a8d0c0
(the clock balance with delay buffers, ``2026-12-25-clock-delay.rst``) on
six threads, started at 01:24:42 in an empty build folder. Synthesis,
floorplan, placement and the tree are release-6's (the change is in the
global-route stage only).

Global route
------------

``core_clk`` at SS on global-route wires, from the stage's log, against
release-6's same stage:

==============================================  ==============  ==============
                                                release-6       release-7
==============================================  ==============  ==============
first balance, before                           58.1 ps         58.1 ps
first balance, after (delay buffers added)      28.7 ps         27.9 ps (39)
second balance, after (delay buffers added)     24.8 ps         18.6 ps (3)
third balance, before / after                   41.4 / 25.6 ps  30.5 / 19.8 ps
overflow                                        0               0
==============================================  ==============  ==============

The stage took 21 min 39 s (release-6: about 17.5 min). The routed DEF
holds 42 delay buffers.

Detailed route
--------------

The router came down from 31,664 violations to 166 by its tenth iteration
(release-6: 31,820 to 101) and finished at 03:03, 75 min after the global
route ended. A timing session on the routed DEF with the ECO selection's
extraction (via resistance included) read ``core_clk`` at SS from 441.4 to
488.1 ps, **46.7 ps** (release-6 on the same reading: 439.6 to 477.3 ps,
37.7 ps).

* Late: the leaves of ``u_accum.g_entry[50].u_gate_live``, 468.0 to
  488.1 ps, which the last balance had left at 457.0 to 470.8 ps on
  global-route wires. Its trunk buffer (``BUFx8``, at x = 163 um) drives
  five leaves spread from x = 101 to x = 215 um on 38.8 fF, with a slew of
  89.3 ps at the leaves' inputs; the leaf at the west end adds 71.6 ps.
* Early: register files 1 and 10 (441.4 ps), which kept no delay buffer
  because one would have overshot (2026-12-25-clock-delay.rst).

The ECO's selection read setup at SS +10.9 ps (release-6 +20.9), hold at
SS +6.9 ps (+24.3) and at FF +2.6 ps (+1.6), and 45 endpoints under 8 ps at
FF (23). The delay buffers make the capture clock of the groups they
delay later, which costs hold where those groups capture and setup where
they launch.

ECO
---

45 buffers; 90 nets touched, 1,890 nets near the buffers and 221 at the
first route's three markers had their wires cut. The route twice stopped on
a pin without access (``u_lanes.g_column[0].front[14]`` and
``u_accum.g_entry[34].snap_value[3]``, both ``SE``) and went again with the
nets near them cut; on the third try it came down from 10,392 violations
only to 2,232 after nine iterations, like trial ``eco-12``'s route that
stalled near 1,950, and the run was stopped there at 04:15, 2 h 50 min
after its start (release-6's ECO route: 4,854 to 5).

Decision
--------

On the routed wires the change made the skew worse (46.7 against 37.7 ps
before the ECO), cost 10 ps of setup and 17 ps of hold at SS, and doubled
the ECO. The late end moved to another gate's trunk, which the detailed
route lengthened; a balance on global-route wires cannot see that. The
change was taken out of the flow again, so that the flow builds
release-6's layout, and release-7 does not replace release-6 as the
signed-off run. The own clock check stays open in ``signoff/pending``.
