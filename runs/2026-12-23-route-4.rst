route-4: one uninterrupted make signoff from an empty build
==========================================================

``make signoff SIGNOFF_RUN_ARGS=--record`` ran once, from start to end, in
a fresh clone of commit 678701a with an empty build folder, on six
threads. Nothing was changed or restarted during the run. Another flow run
(the first start of ``route-5``) shared the machine for most of it.

Result: ``SIGNOFF OPEN tcc (not signed off): 26 passed; open: sdc``, the
same verdict as ``route-3``. The run repeats ``route-3`` exactly: the
routed DEF before the ECO and the final DEF are byte for byte those of
``route-3``'s build, and the row that ``--record`` wrote into
``runs/signoff.csv`` is the same, figure for figure. Every figure of
``route-3`` therefore stands for this run too; our own checks gave the
same results (clock check failing on 65.5 ps at SS and 44.0 ps at FF
against 30 ps, the others passing).

Time and memory
---------------

Times are from the build files' modification times and the run's log;
the whole run's wall time and largest process are from ``/usr/bin/time -v``.

=====================================  ============
Step (six threads)                     Wall time
=====================================  ============
synthesis, floorplan, placement        0.8 min
clock tree and global route            1.2 min
detailed route                         50 min
hold ECO                               47 min
fill, final report, GDS, picture       2.5 min
own checks                             7.5 min
whole sign-off                         17.5 min
whole run                              127 min
=====================================  ============

The largest process took 19.5 GB (the ECO's OpenROAD). Detailed routing
took 50 minutes here against 40.5 in ``route-3``, since the other run's
detailed route went on beside it.
