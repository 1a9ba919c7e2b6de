check-faults-2: the final-layout check on bad inputs
====================================================

``flow/check_final.tcl`` holds a routed layout to two targets that sign-off
does not measure: at most 35% of the standard cells in SLVT, and setup met
with no exception by the stall, both its broadcast from the two stall
flip-flops and the paths into them. It was run on the first routed layout
(``route-1``) without parasitics, then on two bad inputs at once: a copy of
that DEF with every RVT cell renamed to its SLVT twin, read with a copy of
the func constraints whose core period was cut from 889 to 400 ps.

==================================  ==============  ================
Item                                route-1         bad inputs
==================================  ==============  ================
SLVT share                          8.5%, pass      84.3%, fail
broadcast from the arbiter stall    +256.2 ps       -198.0 ps, fail
into the arbiter stall              +302.5 ps       -77.6 ps, fail
broadcast from the output stall     +253.7 ps       -200.5 ps, fail
into the output stall               +259.7 ps       -172.1 ps, fail
==================================  ==============  ================

The bad run exited 1. Slacks here are without wire parasitics, so they are
only a test of the check. ``make check-final`` reads the final SPEF.
