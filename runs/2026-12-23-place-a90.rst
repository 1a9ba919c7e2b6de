place-a90: outline sizing
=========================

The plan's outline (``a`` = 70 um, 22,050 um2 over the L) came from an
estimate of 8,900 um2 of cells, but synthesis gave 11,387 um2 of standard
cells before scan and repair. A first placement on a generous box
(``a`` = 90 um, 270 by 180 um, 36,450 um2 over the L) measured what the
placed design needs.

==============================  ===========
Figure                          Value
==============================  ===========
design area after placement     16,126 um2
(cells with scan, and macros)
utilisation over the L          44%
setup WNS, TNS                  +3.6 ps, 0
hold WNS                        +29.0 ps
==============================  ===========

At 54% the L must cover about 30,540 um2, so ``a`` = 82 um (246 by 164 um,
30,258 um2). This run's settings were not committed, since the outline
changed before the first commit of the flow.
