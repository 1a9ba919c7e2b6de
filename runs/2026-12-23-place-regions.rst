place-regions: the planned unit regions against the placer's arrangement
=======================================================================

The plan puts the cluster table at the hub (west column, east half,
mid-height) and the two sharing units in the middle of the SE quarter. The
placer does the reverse: the table goes to the SE quarter beside the record
and accumulator stores and the arbiter, and the sharing units fill the east
half of the west column. We placed the four-lane netlist three ways on the
same outline (``a`` = 81.6 um) and compared wire length and timing after
global placement. The regions are written by ``flow/plan_regions.tcl``,
which the floorplan runs only when ``TCC_PLAN_REGIONS`` is set, and the
pictures by ``flow/unit_map.py``, which colours each cell by its unit.

Runs
----

* ``place-4l``: the flow as it is, no regions (the commit of this record;
  the picture ``place_units.png`` beside it).
* ``place-plan``: ``TCC_PLAN_REGIONS=plan``. The table's 9,472 cells are held
  in (57.1, 36.7) to (122.4, 126.5) um and the sharing units' 19,341 cells in
  (142.8, 4.1) to (240.7, 77.5) um.
* ``place-share``: ``TCC_PLAN_REGIONS=share``, the sharing units' region
  alone.

Results
-------

=====================  ==============  ==============  ===============
Figure                 place-4l        place-plan      place-share
=====================  ==============  ==============  ===============
HPWL after legalising  491,420 um      1,078,592 um    1,245,597 um
setup WNS at SS        -9.5 ps         -419.2 ps       -598.5 ps
setup TNS              -15.0 ps        -64,757.0 ps    -151,455.1 ps
top-level buffers      5,546           11,527          11,768
table centre (x, y)    (157.1, 58.7)   (70.8, 61.6)    (67.0, 79.5)
sharing units' centre  (87.0, 86.7)    (193.8, 42.4)   (187.8, 44.4)
arbiter centre         (132.1, 34.4)   (24.6, 62.7)    (43.6, 66.2)
=====================  ==============  ==============  ===============

Top-level buffers are the cells that placement's repair added outside every
unit. The plan's table region was not kept: only 174 of its 9,472 cells were
placed inside the box and the rest stood around it, so ``place-plan`` shows
the sharing units' region more than the table's. With the sharing units held
in the SE quarter alone, the placer moved the table to the hub by itself, as
the plan wanted, and the arbiter followed it to the west.

Why the placer's arrangement
----------------------------

The accumulator's read-modify-write is one loop of one cycle through the
accumulator store, the arbiter's adders and the live table's write port, and
the emit reads the table into the output buffer at the south edge under the
SE quarter. The stores are fixed at the west end of the SE quarter, so the
table, the arbiter and the emit gather there. The sharing units talk to that
group over narrow ports (a 7-bit snapshot address and 30 bits of data each
way, a 64-bit record, and two 60-bit updates), and they are the largest
movable units, so they take the free room in the west column. Holding them in
the SE quarter pulls the table and the arbiter away from the stores, and the
wires across the inner corner more than double.

The design keeps the placer's arrangement, and the specification's floorplan
says so. The inner corner carries the traffic between the sharing units and
the table; its global-route edge just below the notch is the tightest in the
die (run ``route-4l``).

Not tried: regions that move the stores as well, and a table region that the
placer keeps (the box held only 2% of its cells).
