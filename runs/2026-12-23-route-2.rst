route-2: second full pass, with the grid and clock fixes
========================================================

Two causes from ``route-1`` were fixed before this pass. The grid had no
M7, so the M6 and M8 straps, which both run across the die, met only where
they crossed, and the drop reached 45% and 69%. Upright M7 straps (0.544 um
at 5.4 um) now join them, and the M8 and M9 straps are at 10 um. The two
register-file clock pins, 25 fF each, shared leaves of the tree and slowed
them, so each register file now has a clock buffer of its own beside its
nearest ungated leaf. With the M7 straps, global route at a reserve of a
tenth left one M2 edge over by one track, so the reserve is a twentieth.

The flow ran from the floorplan to the GDS in 50 minutes, 47 of them in
OpenROAD's detailed route, which ended with no marker. Sign-off then ran in
full with ``--record`` in 15.5 minutes (``SIGNOFF FAIL``, 26 checks pass,
slack fails, sdc open on the listed scan-port budgets).

==================================  =================  =================
Figure                              route-1            route-2
==================================  =================  =================
setup WNS at SS, func               +18.9 ps           +14.3 ps
hold WNS at FF                      -2.4 ps (15)       -1.0 ps (3)
hold WNS at SS, TT                  +11.9, +6.9 ps     +10.4, +4.9 ps
IR drop VDD, VSS                    45.1%, 69.0%       1.17%, 1.31%
DRC markers                         2,219              0
clock slew at TT                    248.6 ps           49.5 ps
clock skew, port skew (sign-off)    134.2, 71.1 ps     59.6, 32.5 ps
clock latency (SS mean)             395.6 ps           437.5 ps
power at TT                         102.4 mW           102.2 mW
placed cells                        88,343             87,819
cell area                           14,922 um2         14,825 um2
==================================  =================  =================

The three hold misses are scan inputs between neighbouring cluster-table
entries, 1.0 ps short at FF and 1.6 ps in all. The ECO stage mends hold, but
its incremental route left router markers in ``route-1``, so it was not run
on this layout, and the misses are listed as pending. Our own clock check
reads 66.8 ps of skew at SS over every register and register-file pin
against the tree's 30 ps bound, with four register-file read clocks up to
36 ps late. It is listed as pending too.

Our own checks on this layout: the final-layout check passed (SLVT 6.8% of
87,819 cells, stall broadcast +89.6 ps and +133.3 ps, paths into the stall
flip-flops +170.4 ps and +186.3 ps at SS), and the scan shift simulation of
the final netlist passed on all 16 chains (1,890 shift cycles, no error).
Sign-off's equivalence, RTL, crossings, gate-level, LVS, DRC, IR, clocks and
electrical checks passed. ``runs/signoff.csv`` is written by this run.
