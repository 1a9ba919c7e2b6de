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

Detailed route and ECO (start 2)
--------------------------------

* detailed route: 58.7 minutes to its 25th iteration (largest process
  16.5 GB), 627,790 um of wire, 4 markers left for the ECO, all at the
  inner corner: a short on M3 at (122.148, 81.481) and three metal-spacing
  markers against the notch's obstruction;
* ECO selection, on OpenRCX's extraction: setup at SS +27.9 ps, hold at SS
  +21.0 ps, setup at FF +174.3 ps, hold at FF +9.1 ps; 34 endpoints under
  12 ps of hold at FF;
* ECO (50 minutes with its selection): 34 buffers, 34 wires cut on the
  touched nets, 1,180 on nets of cells near the new buffers and 33 on the
  markers' nets and their neighbours; one detailed route; the short and one
  spacing marker mended, two spacing markers against the notch's
  obstruction alone left and listed (``doc/integration.rst``, Notch);
* after the ECO, on the same extraction: setup at SS +27.6 ps, hold at SS
  +21.1 ps, setup at FF +174.1 ps, hold at FF +11.3 ps.

Final, own checks and sign-off (start 2)
----------------------------------------

``make signoff`` ended in 2 h 39 min for start 2 (largest process 19.7 GB,
the ECO's), with ``SIGNOFF FAIL``: 27 check groups passed, ``slack`` failed,
six were not applicable (``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults``, ``record``).

======================================  ============  ============  ===========
Figure                                  Final timing  Final report  Sign-off
                                        (flow)        (flow)
======================================  ============  ============  ===========
setup WNS, func at SS                   +27.6 ps      +1.6 ps       +20.9 ps
hold WNS, func at SS                    +21.1 ps      +24.6 ps      +24.5 ps
setup WNS, func at FF                   +174.1 ps     +184.0 ps     +175.7 ps
hold WNS, func at FF                    +11.3 ps      -1.1 ps       -0.6 ps
======================================  ============  ============  ===========

* ``slack`` failed on hold at FF in all three modes: -0.6 ps from
  ``u_accum.g_entry[0].live_value[10]`` to ``snap_value[10]`` of the same
  entry; two of 45,062 endpoints miss, by 0.8 ps in all. The launch clock
  reaches the live register at 220.7 ps through the entry's live gate; the
  capture clock reaches the snapshot register at 282.3 ps through the
  snapshot gate's subtree, whose last buffer drives 28 registers with a
  56.3 ps delay.
* own checks: the clock check failed at SS (32.0 ps over 22,095 core_clk
  sinks) and at FF (30.2 ps) against the tree's 30 ps bound; SLVT share
  5.3% of 98,027 cells, stall broadcasts +127.3 and +129.5 ps; every other
  own check passed.
* other sign-off figures: power 100.3 mW (91.9 mW of it the register
  files' Liberty figure), IR drop 1.02% (6.4 mV), 0 DRC and router
  violations, LVS 7 of 7, utilisation 47.6% of the core (sign-off's
  measure), 98,027 placed cells, 627,908 um of wire.

Diagnosis
---------

The flow's final timing and the ECO read hold at FF 11.9 ps better than
sign-off on the same layout, while the flow's final report, on the
extraction of the stock flow, came within 0.5 ps. The same path, timed in
one OpenROAD session with the flow's FF libraries, reads +17.6 ps on the
flow's own extraction and -0.6 ps on sign-off's. The difference is in the
extraction: OpenRCX takes each via's resistance from the technology, and
the technology LEF gives none; sign-off and the stock flow set the
platform's via values first. Every via was therefore extracted at 0 ohm in
the ECO, the final timing and the own clock and final checks. The clock
nets carry a via stack at each sink, so the missing resistance moved the
clock arrivals most: on sign-off's extraction the own clock check reads
core_clk skew of 40.6 ps at SS and 49.4 ps at FF (insertion 439.7 to
479.8 ps and 236.1 to 285.4 ps), against 32.0 and 30.2 ps on the flow's.
The latest sinks are the accumulator's snapshot subtrees
(``u_accum._04376_``, ``_04380_``, ``_04381_``), the earliest the register
files' clock pins and some arbiter and lane leaves.

Fix: ``flow/via_resistance.tcl`` sets the platform's via resistances on the
technology before each extraction of the ECO, its selection and the final
timing (commit b6409ed), so the ECO selects on the slack that sign-off
reads, and the own checks read the same wires. The clock skew stays open:
the balance runs on global-route estimates, and on the routed wires the
snapshot subtrees come out about 20 ps after the median (see the README,
Known weaknesses).

Clock balance on the routed wires (trial ``clock-routed``)
----------------------------------------------------------

To see whether the clock balance could close the skew after routing, the
balance (``flow/clock_balance.tcl`` at b6409ed, tolerance 5 ps) was run in
one OpenROAD session on release-2's final DEF with the SS libraries and
sign-off's SS extraction of the same layout (its via resistances included),
without routing again::

    read_lef (technology, cells, register file)
    read_liberty (every SS library and the register file's)
    read_def 6_final.def
    set ::clock_tree_built 1
    read_sdc constraints/tcc_func.sdc
    set_propagated_clock [all_clocks]
    read_spef SS.spef
    source flow/clock_balance.tcl

It sized 1,941 cells in 699 group sizings and took core_clk from 40.6 ps
(439.2 to 479.8 ps) to 38.5 ps (439.2 to 477.7 ps); the ring clock stayed
at 1.8 ps. Sizing cannot close it, for two reasons read from its log and
the arrivals by leaf:

* the latest sinks lie inside one gated subtree: the first snapshot gate's
  480 sinks spread from 452.7 to 479.8 ps by themselves. Its three late
  leaves (73 sinks, 474 to 480 ps) hang on one branch buffer that drives
  eight leaves on 44.9 fF, while the gate's other branches reach 452 to
  468 ps; sizing the gate and its buffers moved the subtree only to 456.1
  to 477.7 ps;
* the earliest sinks are the register files' clock pins (439.2 to 446.3
  ps), each driven by a ``BUFx24``, and none moved: the balance tries the
  four next smaller sizes and keeps one only if the slew at the sinks stays
  within the largest before the balance, so none of the four passed that.

What would close it is a change to the tree itself: the snapshot gate's
late branch split or driven from nearer its leaves, and a delay cell in
front of each register file's clock buffer. Neither is in the flow yet.
