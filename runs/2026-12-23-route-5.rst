route-5: register-file clocks at the flip-flops' mean, hold ECO at 12 ps
======================================================================

Two changes against ``route-3`` and ``route-4``, both in commit a2edee7;
the RTL, the constraints and every stage up to placement are unchanged.

1. ``flow/cts_repair.tcl`` hangs each register file's clock buffer on the
   level of the tree that brings its clock pins nearest the flip-flops'
   mean. In ``route-3`` each buffer was fed from the input net of the
   nearest ungated leaf: the register files' clocks came up to 36 ps
   after the mean on the routed layout (505.6 ps against 469.5 ps), and
   the buffers of banks A0 and B0, both on one ``BUFx3`` net, slowed the
   two ingest leaves beside them to 500 ps. The hook now tries that net and
   the three above it, each straight and through a ``BUFx4f`` in front, on
   wires estimated from placement, and keeps the choice nearest the mean
   that makes no flip-flop's clock later. At global route (own reading of
   the flow's database with global-route parasitics) this took the spread
   of ``core_clk`` over all sinks from 63.6 to 55.9 ps.
2. ``flow/eco.tcl`` takes every endpoint under 12 ps of hold at FF, where
   it took those under 8 ps. In ``route-3`` the endpoints that it left
   alone came out of the second detailed route at +1.3 ps in sign-off.
   On ``route-3``'s routed DEF 2,335 endpoints were under 12 ps, so the
   ECO's limit went from 500 endpoints to 4,000.

How it ran
----------

The first start (``make signoff SIGNOFF_RUN_ARGS=--record`` in a fresh
clone, beside ``route-4``) reached the ECO stage and was killed there by
the kernel's out-of-memory killer (19.6 GB in the ECO's OpenROAD, while
``route-4``'s sign-off ran). Its build was taken on with ``make route
check-clocks`` (ECO, fill, final report, GDS, clock check) and ``signoff run
signoff/tcc.toml --only slack`` on that layout, and then ``make views``.
The second start is one uninterrupted ``make signoff
SIGNOFF_RUN_ARGS=--record`` in another fresh clone of a2edee7 with an empty
build folder, begun after the first start was killed. Its figures are
those below.

ECO
---

2,091 endpoints under 12 ps at FF (1,697 scan inputs, 325 D inputs of the
accumulator's snapshot registers, 46 D inputs in the arbiter, 17 register
file inputs and a few more); 2,095 ``BUFx2``, four endpoints with two; none
skipped for setup. 4,179 nets cut, 88,942 wires taken off and the whole
design routed again from the guides with no router marker. The ECO's own
extraction after the route: worst hold of the treated endpoints 15.5 ps,
hold at FF 5.0 ps, setup at SS 48.9 ps. The flow's final report, on its
own extraction, read setup at SS -16.8 ps (TNS -26.6 ps) and hold at FF
+5.1 ps; sign-off reads the figures below.

Results of the second start
---------------------------

The second start's final DEF is byte for byte the first start's, so the
layout repeats at six threads. Sign-off (16.5 minutes, ``--record``):
``SIGNOFF OPEN tcc (not signed off): 26 passed; open: sdc``, the scan-port
budget gap of the limits listed in ``signoff/pending``; nothing fails.

=======================================  ==================  ==================
Figure                                   route-5             route-3
=======================================  ==================  ==================
setup WNS, func and ring, SS / TT / FF   +2.9 / +121.1 /     +18.6 / +130.4 /
                                         +170.8 ps           +178.0 ps
setup WNS, shift, SS                     +5,504.4 ps         +5,506.7 ps
hold WNS, every mode, SS / TT / FF       +19.7 / +16.0 /     +12.2 / +7.1 /
                                         +5.4 ps             +1.3 ps
TNS, setup and hold                      0                   0
router markers, DRC, LVS                 0; pass (106,889    0; pass (106,578);
                                         deck markers, all   pass
                                         of classes a stock
                                         block has); pass
IR drop at SS, VDD / VSS                 1.28% / 1.40%       1.17% / 1.31%
power at SS, workload                    102.2 mW (91.8 mW   102.2 mW (91.8 mW)
                                         in the register
                                         files)
clock latency, skew, port skew, slew     437.5, 52.9, 20.2,  437.9, 59.1, 32.1,
                                         45.5 ps             49.4 ps
cells placed / logic, cell area          90,055 / 68,657,    88,059 / 68,657,
                                         14,950 um2          14,843 um2
wire length                              622,443 um          624,057 um
coverage, lines / branches               99.4% / 97.5%       99.4% / 97.5%
mutants, all / control                   30 of 30 / 18 of 20 30 of 30 / 18 of 20
=======================================  ==================  ==================

Hold at FF rose from +1.3 to +5.4 ps; the worst endpoint is again one
that the ECO did not take: the D input of
``u_accum.g_entry[80].snap_value[3]``, fed from its own live word. Setup at SS fell from +18.6 to +2.9 ps. The
worst setup path is the accumulator's read of the emitted entry,
``u_accum.emit_index[1]`` to ``u_accum.read_word[12]`` in sign-off's
report: the launching clock gate's subtree reaches the flip-flop about
28 ps later than the capturing one's (before the 5% derates), and the
path runs through the 128-entry selection, whose last ``AO32x1`` drives
11.5 fF at 148 ps of slew. No ECO buffer lies on it. What moved it from
``route-3`` was not traced. It meets, with little to spare, and is listed
as a weakness in the README.

Our own checks in the second start: floorplan check passed; clock check
failed on its 30 ps bound (core_clk 59.5 ps at SS and 41.0 ps at FF over
all 22,358 sinks), and passed on the register files, all within 30 ps of
the mean now (at SS 449.3 to 496.7 ps against a mean of 471.1 ps);
378 buffers in front of the 1,440 register-file inputs; final-layout
check passed (SLVT 7.3% of 90,055 cells, stall broadcast +148.0 and
+93.7 ps, paths into the stall flip-flops +170.8 and +163.7 ps);
four-state check passed (7 runs); scan shift simulation of the final
netlist passed (16 chains, 1,890 shift cycles, 0 errors). ``make views``
on the first start's layout wrote every view.

Where the rest of the skew lies
-------------------------------

On this layout the latest clock pins at SS are the accumulator's
per-entry gated subtrees (up to 504.9 ps, median of the accumulator's
gated flip-flops 483.9 ps) and the earliest one gate of sharing unit 0
(445.4 ps); the other units' gated flip-flops have medians of 459 to
465 ps. A scratch reading of this commit's global-route database, with
the clock nets' wire capacitance first on placement estimates (what the
tree builder balances on) and then on global-route parasitics, gave 32%
more on the trunks of the accumulator's gated subtrees (3,150 to 4,168 fF
in all), against 0 to 13% on every other unit's trunks. The tree is
balanced on the estimate, and routing then makes those subtrees late.
A scratch try of the place-and-route tool's own tree repair on that
database brought the spread at global route from 55.9 to 44.6 ps, with
3 ps less setup on its estimate; it was not taken into the flow.

Time and memory
---------------

=====================================  ============
Step (six threads)                     Wall time
=====================================  ============
synthesis, floorplan, placement        0.8 min
clock tree and global route            1.0 min
detailed route                         46.7 min
hold ECO                               49.9 min
fill, final report, GDS, picture       2.6 min
own checks                             7.7 min
whole sign-off                         16.5 min
whole run                              125.5 min
=====================================  ============

Times are from the build files' modification times and the log; the whole
run's wall time and its largest process (19.6 GB, the ECO's OpenROAD) are
from ``/usr/bin/time -v``. The first start's resumed ECO ran beside this
start's detailed route.
