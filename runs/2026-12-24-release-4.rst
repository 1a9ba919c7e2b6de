release-3, eco-12 and release-4: the ECO on sign-off's slack
============================================================

Release-2 failed sign-off on hold at FF alone, on two endpoints that the
flow had read at +11.3 ps, because its extraction gave every via 0 ohm
(``2026-12-24-release-2.rst``, Diagnosis). Commit b6409ed sets the
platform's via resistances before each extraction of the ECO and the final
timing; 0a7e952 makes the ECO's stamp depend on that script.

release-3
---------

``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean clone of 0a7e952,
in an empty build folder, on six threads, started at 14:44. Its global
route (``5_1_grt.def`` and ``route.guide``) was byte for byte that of
release-2, as nothing before the ECO had changed. It was stopped at 16:09
in its detailed route, when ``eco-12`` had shown that its ECO would not
converge.

eco-12
------

The ECO stage of 0a7e952 on release-2's routed design, in a copy of
release-2's build folder, on six threads. The selection, now with via
resistance, read setup at SS +20.9 ps (sign-off read +20.9 ps on
release-2's final layout), hold at SS +24.3 ps, setup at FF +169.1 ps and
hold at FF +1.6 ps, and found 150 endpoints under 12 ps of hold at FF
(release-2 without via resistance: 34). Of them 87 are snapshot registers
and 19 live registers of the accumulator, 26 registers of the arbiter and
10 of the first sharing unit; 23 are under 8 ps.

The ECO put in 150 buffers, cut 149 wires on the touched nets and 4,593 on
nets of cells near the new buffers (release-2: 1,180). Its first route
stopped on a pin without access point
(``u_accum.g_entry[124].live_value[6]/SI``, DRT-1231), and the second,
with the nets near that pin cut too, went from 15,429 violations at its
first iteration to 4,295, 3,688, 2,458, 2,249 and then about 1,950 from the
tenth to the twelfth. It was stopped there: release-2's ECO route, with 34
buffers, had come from 4,084 to 2 by its 21st iteration.

Fix: with the via resistance in, the flow reads the slack that sign-off
reads, so the ECO's margin no longer holds the 2 ps allowance for the
extraction; it keeps an allowance for the chip's flat timing, which reads
a block's hold a few ps worse than the block alone. The margin is 8 ps
(commit 33a692f), and the ECO's stamp now holds it.

release-4
---------

``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean clone of 33a692f,
in an empty build folder, on six threads, started at 16:45. Synthesis,
placement, the tree and the global route with its three clock balances took
20 minutes, and the detailed route 60.1 minutes to its 25th iteration
(largest process 16.4 GB). Its netlist, routed DEF and marker report are
byte for byte those of release-2 (same SHA-256 of ``tcc.v``,
``5_2_route.def`` and ``5_route_drc.rpt``), so the flow repeats exactly at
six threads up to the ECO. It was stopped at 18:16, at the start of its
ECO, because the ECO, run on the same routed design in ``eco-8`` below,
would have taken until after the session's end and did not pass.

eco-8
-----

The ECO stage of 33a692f (margin 8 ps) on release-2's routed design, which
release-4 reproduced, run in a folder of its own from 16:47 on six threads.

* selection (3 minutes): setup at SS +20.9 ps, hold at SS +24.3 ps, setup
  at FF +169.1 ps, hold at FF +1.6 ps; 23 endpoints under 8 ps of hold at
  FF;
* 23 buffers, 23 wires cut on the touched nets, 938 on the nets of cells
  near the new buffers, 41 on the nets at the first route's four markers;
* its route (57 minutes with pin access): 4,854 violations at the first
  iteration, 955, 619, 192, 118, 103, 72, 60, and 5 from the 14th on. The
  four markers of the first detailed route were mended or are against the
  notch's obstruction alone, but a new short stayed on M3 between
  ``net7300`` and ``u_accum._01190_`` at (122.256, 81.445) to
  (122.274, 81.629): two wires on the same M3 track just west of the notch,
  crossing the notch's southern edge line at y = 81.6;
* round 1 (33 minutes) and round 2 (31 minutes), each with the 26 nets at
  and near the short cut again, ended on the same short at the same place;
* the ECO then failed as it should, after 2 h 5 min (largest process
  19.7 GB): 7 markers left, 6 of them metal-spacing markers against the
  notch's obstruction alone and the short. No DEF was written, so nothing
  after the ECO ran.

The short is the same kind of marker that release-2's first detailed route
left at (122.148, 81.481): the inner corner of the L, where the last M3
tracks before the notch carry the nets that turn round the corner. Release-2's
ECO mended that one with a different set of buffers; this ECO's rounds
cut the same nets each time and the router lays them the same way.
