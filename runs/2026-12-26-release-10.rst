release-10: release-6's layout rebuilt, and the hand-off views by mode
======================================================================

``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean clone of 903bcf8
on six threads, started at 00:17:43 in an empty build folder on a new
machine. Between 807c56d (release-6) and 903bcf8 nothing that a layout
stage reads changed in content but comments and the views' marker in
``constraints/ports.sdc`` (``tcc_views`` instead of a mode of that name),
so the run rebuilds release-6's layout. Then ``make views`` ran on a copy
of its build folder, first at 18ca553 (the check added, the views as
before) and then at f71f180 (the views by mode).

Layout
------

Each figure below equals release-6's record:

====================================  ==========================================
Stage                                 release-10
====================================  ==========================================
synthesis                             66,583 cells, 13,907.8 um2
global route, last clock balance      core_clk 448.7 to 474.3 ps (25.6 ps); overflow 0
detailed route                        31,820 violations at the first iteration,
                                      101 at the tenth, 4 markers at the end
ECO selection                         hold at FF +1.6 ps, 23 endpoints under 8 ps
ECO                                   23 buffers; 938 nets near them and 160 at
                                      the markers re-routed; one route; 2 markers
                                      left against the notch's obstruction
after the ECO                         setup SS +20.9 ps, hold SS +24.6 ps, setup
                                      FF +168.9 ps, hold FF +8.8 ps
====================================  ==========================================

Stage times on this machine: synthesis to the clock tree 2.5 min, global
route with the clock balances 31 min, detailed route 114 min, ECO 77 min
(48.7 min of it the ECO's route; 20.7 GB peak), final report and GDS 4 min
(release-6: 19 min to the end of the global route, 73 for the detailed
route, 49 for the ECO).

Cells by origin
---------------

Counted on the databases of each stage by instance name, without taps,
fillers and decaps and without the ten register files:

==========================  ========  ========  ==============  ========
Cells                       placed    tree      global route    final
==========================  ========  ========  ==============  ========
all standard cells          72,493    87,246    97,993          98,016
hold buffers                0         11,973    22,718          22,718
clock-tree buffers          0         2,736     2,736           2,736
repair buffers              4,809     4,844     4,780           4,780
resized copies (``remap``)  0         212       544             544
port buffers                235       235       235             235
ECO buffers                 0         0         0               23
==========================  ========  ========  ==============  ========

Synthesis gives 66,573 standard cells, so the flow adds 31,443: 22,718 hold
buffers (11,973 at the tree's repair, 10,745 at the global route's), 2,736
clock-tree buffers, 235 port buffers, 23 ECO buffers and 5,731 net from
timing, slew and fan-out repair. 98,016 is 96% over the plan's estimate of
about 50,000 placed cells, within the limit of 100,000.

Views
-----

At 18ca553 the timing models were written as before, from the
constraints of mode func, which hold ``ring_shift`` and ``ring_update`` at
0. ``make views`` wrote them and its new check failed on both::

    FAIL ring_in: no ring_in setup, ring_in hold; arcs: none
    FAIL ring_shift: no ring_shift setup, ring_shift hold; arcs: none
    FAIL ring_update: no ring_update setup, ring_update hold; arcs: none
    pass cell_tvalid: hold_rising setup_rising
    ...
    check_views: build/views/tcc_slow.lib: 12 ports, 3 failures
    ...
    check_views: build/views/tcc_fast.lib: 12 ports, 3 failures
    make: *** [tools/route.mk:200: check-views] Error 1

At f71f180 the mission models come from mode ring and the shift models
from mode shift. ``make views`` wrote all four models, both SDC files, the
LEF, SPEF, netlist and GDS, and both checks passed::

    pass ring_in: hold_rising setup_rising
    pass ring_shift: hold_rising setup_rising
    pass ring_update: hold_rising setup_rising
    ...
    check_views: build/views/tcc_slow.lib: 12 ports, 0 failures
    check_views: build/views/tcc_fast.lib: 12 ports, 0 failures
    pass scan_in (16 bits): hold_rising setup_rising
    pass scan_out (16 bits): rising_edge
    check_views: build/views/tcc_shift_slow.lib: 2 ports, 0 failures
    check_views: build/views/tcc_shift_fast.lib: 2 ports, 0 failures
    pin shapes: 320
    check_abstract: all passed

In the new mission model at SS, ``ring_in``'s setup against ``ring_clk``
runs from -25 to 117 ps and its hold from -33 to 121 ps over the table's
slews, with 16.5 fF of input capacitance. Every model session warned that
the model leaves out path exceptions with ``-through`` or ``-to``; the
only such exceptions are the ring-to-core bound and its hold waiver, from
one clock to the other inside the block, which no port's path crosses. No
model has an arc on ``scan_en``, which each mode holds constant.

A trial of the same constraints on the clock tree's database of this run
(views without extraction, not handed off) had given the same result:
setup and hold on all three ring inputs from mode ring, none from mode
func.

Own checks and sign-off
-----------------------

Own checks as on release-6: floorplan passed; the clock check failed at
both corners as before (core_clk 34.5 ps at SS, 439.3 to 473.7 ps over
22,095 sinks, and 43.0 ps at FF; ring_clk 1.9 ps), listed in
``signoff/pending``; the scan shift simulation of the routed netlist passed
(16 chains, 22,170 flip-flops, 1,872 shift cycles, 0 errors). Sign-off::

    PASS  slack        54 of 54 items passed, 783 s
    PASS  clocks       24 of 24 items passed, 1868 s
    PASS  ir           2 of 2 items passed, 2226 s
    figures: ... setup_slack_ns=0.020901 hold_slack_ns=0.00876 ... power_mw=100.32 ...
    SIGNOFF PASS tcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it wrote to ``runs/signoff.csv`` equal release-6's line for
line. ``make`` exited 2, for our own clock check. The whole run took 5 h
2 min (release-6: 3 h 1 min); sign-off alone 37 min.
