place-a82: placement on the designed floorplan
==============================================

The flow ran from the first synthesis through the floorplan (the L with
``a`` = 82 um and its notch), scan swap, macro placement by query, taps, the
power grid, a first global placement, scan stitching by location, pin
placement by interface, and timing-driven global placement with repair. It
takes under a minute on six threads. Timing is at SS with placement
parasitics, ideal clocks, 27 ps of setup uncertainty and the 5% derates
(10% on the register files).

Timing
------

===========================  ===========
Figure                       Value
===========================  ===========
setup WNS                    -7.9 ps
setup TNS                    -11.0 ps
hold WNS                     +28.3 ps
stall broadcast, arbiter     +131.1 ps
stall broadcast, output      +106.7 ps
into the stall flip-flops    +341.2 ps
===========================  ===========

The two failing endpoints are a product register of the arbiter's update
engine and a moment register of the lane array::

      -7.9  u_arbiter  u_arbiter  u_arbiter.q_prod_eta[22]$_DFF_P_/D
      -3.1  u_lanes    u_lanes    u_lanes.m1_mphi[38]$_DFF_P_/D
       3.0  u_share1   u_share1   u_share1.g3_dist[0]$_DFF_P_/D

Both are within the 45 ps that the tree and routing are expected to give
back or take, so the RTL was left alone. The stall has no timing exception.
Its worst path is the broadcast from the output stall flip-flop, with 107 ps
to spare.

Area and density
----------------

==============  ======  ==========
Unit            Cells   Area (um2)
==============  ======  ==========
``u_accum``     17,059  4,087.8
``u_lanes``     17,207  2,771.2
``u_arbiter``   13,107  2,747.5
``u_share0``    9,595   1,563.7
``u_share1``    9,576   1,560.0
``u_ctrl``      583     95.3
``u_ingest``    509     125.0
``u_ring``      249     49.3
top level       5,633   433.5
==============  ======  ==========

The top level holds the repair buffers that placement inserted.
Each bank and store wrapper is 288 um2 of macro and about 3 um2 of logic.

==========  ========  =============  =======
Region      Cells     Free of        Density
            (um2)     macros (um2)
==========  ========  =============  =======
NW quarter  4,351     8,962          48.6%
SW quarter  4,407     8,962          49.2%
SE quarter  4,927     9,524          51.7%
L           13,685    30,258 (box)   54.5%
==========  ========  =============  =======

The L's figure counts cells, taps and macros over the whole L. The SE
quarter, which the plan's first draft would have filled to about 83%, is at
51.7%. Flavours: 75.4% RVT, 19.7% LVT, 4.9% SLVT.

Checks
------

The floorplan check passed every item (outline, notch, macros, pins, 16
chains of 1,489 or 1,490 core flip-flops and one of 97 ring flip-flops,
utilisation). The placed netlist, with ``scan_en`` held at 0 and the scan
outputs taken off, was proved equivalent to the RTL in 25 s.

Not measured here: hold at the macro inputs at the fast corner, which needs
the clock tree (review row R9).
