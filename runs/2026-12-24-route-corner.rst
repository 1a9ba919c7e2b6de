route-corner: a reserve on M2 and M3 and the inner corner at half density
==========================================================================

The detailed route of release-1 stalled with no global-routing reserve on
any layer. This run put back a twentieth of the tracks of M2 and M3 for pin
access, kept every track of M4 to M7, and held the cells in the 10 um square
just south-west of the notch's corner to half density (a partial placement
blockage that ends 1 um short of the notch, so that the rows' end caps stay
outside it). It ran in a scratch copy of commit 3d33ec4 with those two
changes, from an empty build, to the detailed route, on six threads beside
release-1.

=======================================  ===================  ==================
Figure                                   release-1            route-corner
=======================================  ===================  ==================
setup at SS after global-route repair    +16.3 ps             +10.6 ps
hold at FF after global-route repair     15.0 ps              15.0 ps
hold buffers, tree and global route      8,770 + 9,248        11,973 + 9,116
global-route overflow                    0                    0
detailed-route violations, iteration 5   390                  223
iteration 10                             310                  29
iteration 16                             178                  2
last                                     28 (iteration 38)    2 (iteration 38)
=======================================  ===================  ==================

The global route's tightest area moved from the corner to (78.7, 23.9) um,
beside the south bank pairs. The first version of the blockage reached the
notch and stopped placement (DPL-0033: an end cap lay under it).

Before the repairs the placement reads setup at SS -133.1 ps (TNS
-1,486.3 ps), against -9.5 ps without the blockage (``place-4l``); the tree's
repair brought it to +15.4 ps and the global route's to +10.6 ps.

The flow takes both changes. Not known: whether the two last violations
clear, since the run was stopped with the session; the ECO, final layout
and sign-off were not run on it.
