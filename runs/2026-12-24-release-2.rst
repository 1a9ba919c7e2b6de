release-2: make signoff of the four-lane design with the clock balance
=======================================================================

``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone of the
repository, in an empty build folder, on six threads, timed by
``/usr/bin/time -v``. It ran in two starts in the same clone and build
folder; the second took the commits made while the first ran and went on
from the first stage whose inputs had changed.

=======  ==========  =============  ===============================================
Start    Time        Commit         What it did
=======  ==========  =============  ===============================================
1        07:13       1608994        synthesis, placement, tree, global route with
                                    the three clock balances; detailed route to its
                                    46th iteration, stopped at 09:37 (3 markers from
                                    the 27th iteration on; the 43rd and 46th
                                    iterations took 20 minutes each)
2        09:38       bb31a61        detailed route again, stopped at its 25th
                                    iteration; ECO, fill, final, own checks and
                                    sign-off
=======  ==========  =============  ===============================================

Between 1608994 and bb31a61 only the ECO (``flow/eco.tcl``, its recipe in
``tools/route.mk``), the detailed route's iteration count and documents
changed, so every stage up to global route is that of a clean run at
bb31a61. (A first start at 7137268 had been stopped at 07:13 after its global
route, when the third clock balance went in; see ``clock-balance``.)

Global route (start 1)
----------------------

* clock balance on ``core_clk``: 58.1 ps before the first balance, 28.7 ps
  after it, 31.8 ps on the flow's route and repairs, 24.8 ps after the
  second, 41.4 ps after the repair that follows (read again), 25.6 ps after
  the third;
* hold buffers: 8,874 at the flow's repair and 1,871 at the second;
* overflow: the flow's global route left one edge on M2 at the inner corner
  one track over the adjusted capacity, with free tracks (passed by the
  gate, ``tools/grt_overflow.awk``); the first route in the hook had none.
