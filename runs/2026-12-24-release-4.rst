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
