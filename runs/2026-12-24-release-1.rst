release-1: the first four-lane make signoff
===========================================

One ``make signoff SIGNOFF_RUN_ARGS=--record`` from a fresh clone of commit
cf0deb8, on six threads, started at 01:59. A first start at 01:54 was lost
in its detailed route when a command meant for another run ended it; the run
was started again from an empty build.

Up to global route
------------------

Synthesis, floorplan, placement, clock tree and global route took 2
minutes.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
hold buffers of the tree's repair        8,770 at 3,800 endpoints (margin 5 ps)
hold buffers after global route          9,248 at 8,647 endpoints (margin
                                         15 ps), cell area +4.3%
setup at SS after the repairs            +16.3 ps on global-route estimates
global-route overflow                    0, 20.1% of the tracks used
wire length of the global route          787,235 um
=======================================  =====================================

Detailed route
--------------

The detailed route in OpenROAD started at 02:01. Violations after each
iteration:

=========  ==============================================================
Iteration  Violations
=========  ==============================================================
0 to 6     29,221, 6,697, 5,546, 815, 548, 390, 379
7 to 18    379, 354, 354, 310, 232, 180, 180, 180, 180, 178, 724, 206
19 to 38   157, 143, 117, 112, 112, 71, 199, 89, 80, 67, 35, 35, 35, 29,
           then 28 six times
=========  ==============================================================

The eight-lane design of route-5 went to zero in its later iterations.
Here the count crept down at about four minutes an iteration and held at 28
from the 33rd iteration on. The run was stopped at 04:50, 2 hours 51
minutes after its start (16.7 GB in its largest process), because the ECO,
the final layout and sign-off could no longer finish within the session.

What changed against route-5, and is suspect:

* global routing now keeps every track on every layer (no reserve), which
  cleared single overflowing edges at the inner corner but leaves the
  detailed router no room where the global route is full;
* the hold margin of 15 ps before routing added 9,248 buffers, many of
  them in the same corner, where the table in the SE quarter and the
  sharing units in the west column exchange their wires;
* the outline is 0.5% smaller (``a`` = 81.6 um) at 54.0%.

The router wrote no marker report, since it did not finish, so the places
of the violations are not known. Run ``route-corner`` tried the next step:
a twentieth of M2 and M3 kept back again, with the corner's overflow cleared
by holding the cells there to half density.

Not run: the hold ECO, the final report, our own checks and sign-off on the
four-lane layout.
