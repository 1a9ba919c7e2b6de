clock-grt: the clock tree on global-route wires
===============================================

Our clock check bounds the spread of clock arrival over every flip-flop and
register-file clock pin of ``core_clk`` at SS by the tree's 30 ps. Route-5
read 59.5 ps. We looked for the cause on the four-lane layout at global
route, where the flow's estimate of the clock wires comes close to the final
extraction (route-5: 55.9 ps at global route, 59.5 ps at the end), and tried
four fixes. The arrivals were read in laypnr on the saved databases with the
func constraints, at SS.

Cause
-----

=====================================  ===================  ====================
Figure                                 placement estimate   global-route wires
=====================================  ===================  ====================
arrival at the flip-flops, min to max  420 to 467 ps        440 to 491 ps
spread over ``core_clk`` sinks         about 35 ps          47.8 ps
=====================================  ===================  ====================

The tree is built and balanced on the placement estimate, where 94% of the
sinks arrive within 10 ps of each other. On global-route wires the whole
distribution widens. The latest sinks are still the accumulator's gated
per-entry subtrees (clock gate, a ``BUFx10`` or ``BUFx12`` trunk, ``BUFx8``
leaves: 41 ps later than estimated on one such path of the eight-lane
layout, against 7 ps on an ungated path of the same depth), a register
file's read clock and a few arbiter flip-flops. The earliest are the lane
array's write-back registers and parts of the arbiter and a sharing unit.
The tree builder reported a skew of 19.0 ps of its own and kept 58 ps back
for what routing may add (CTS-0911, CTS-0912: "routing may add 31.1 ps").

Tries
-----

=============================================  ==========================================
Try                                            Result
=============================================  ==========================================
tree bound of 15 ps instead of 30              the same tree: 19.0 ps, the bound is taken
                                               up by the routing reserve
tree built without timing                      29.1 ps of the tree's own, worse
clock wires on M5 to M7 (estimate on M6)       global route overflowed
the place-and-route tool's tree repair on      47.8 to 33.7 ps, setup at SS on the
global-route wires, hold ignored               estimate 35.0 to 26.6 ps
the same inside the flow, FF corner loaded     the round for ``core_clk`` was taken back:
                                               it broke hold that the repair had met
                                               (14.9 to -1.3 ps)
our own sizing of the late leaf buffers        33.7 to 41.0 ps: a larger leaf loads its
                                               parent, and its siblings come later
=============================================  ==========================================

None of these reaches 30 ps, and only the tree repair on global-route wires
came close, at the price of hold that the flow then has to repair again.
The flow keeps the tree as built, and our clock check stays a listed miss
in ``signoff/pending`` with the final figure of the release run. Sign-off's
own clock items (slew, port skew against the mean) pass.

Not tried: a tree of our own with fixed trunks, and balancing the gated
subtrees against the rest with the final parasitics in an ECO.
