route-cts: clock trees with the register files on the register tree
====================================================================

First clock tree of the placed L, from the placement of ``place-a82`` run
again with both corners loaded. Before the build the register files' clock
pins come off ``core_clk``, and after it each joins the leaf net of the
nearest ungated flip-flop. The constraints are then read again against the
built tree and setup and hold are repaired at SS and FF.

The first try took off only ``rclk``: the query asked the timer for
register clock pins, and ``wclk`` launches nothing, so it is none. The tree
builder then put the ten ``wclk`` pins on a tree of their own. The hook now
takes every macro pin that a clock reaches, and all 20 pins landed on leaf
nets between 0.1 and 26 um from a flip-flop of the same leaf::

    Macro clock pins off the clock net: 20
    Clock pin u_bank_a0.u_macro/wclk on clknet_leaf_242_core_clk, 26.1 um from its nearest sink
    [INFO CTS-0901]  Latency 367.0 - 387.2 ps, skew 20.2 ps, largest slew at a register 38.0 ps
    [WARNING CTS-0928] By the timer the registers of core_clk lie 85.2 ps apart, over all ways
    and edges, derates included.

The tree needed no help for ``ring_clk`` (18 buffers for 99 sinks, skew
1.2 ps), so no buffer was inserted by hand. ``scan_en`` reached the stage
with a buffer tree of 1,124 cells from the placement repair.

==============================  ==============  ===============
Figure (SS, placement wires)    Before repair   After repair
==============================  ==============  ===============
setup WNS                       -197.2 ps       +9.7 ps
setup endpoints failing         10,553          0
hold WNS (SS and FF)            -163.2 ps       +0.9 ps
hold endpoints failing          4,241           0
hold buffers                    0               6,063
utilisation of the core rows    43.2%           44.5%
==============================  ==============  ===============

The setup misses before repair were the scan-enable pins. Their input delay
now counts from the mean arrival at the registers, 370 ps into the period,
while their one-period bound ignores the capture clock's latency, so the
``scan_en`` tree had to get faster by sizing.
The worst hold miss was a register file's write data
(``u_bank_b0.u_macro/wdata_in[38]``), which needs its 50 ps of hold at
every corner. Hold at the register-file inputs is counted by
``make check-clocks`` on the final layout (review row R9).

With a hold margin of 10 ps the same run took 6,528 hold buffers here and
9,169 more at global route, which is why the margin is now 5 ps
(``route-grt``).
