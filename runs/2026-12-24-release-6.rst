release-6: SIGNOFF PASS from a clean checkout
=============================================

``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean clone of 807c56d
(the ECO with the passing nets cut at its markers, run record
``eco-guides``), in an empty build folder linked from ``build``, on six
threads, started at 20:56:35 and ended at 23:57:24: 3 h 0 min 48 s of wall
time, largest process 21.4 GB (the ECO), 455% CPU on average.

Stages, by the times of their results:

=========================================  ==========  ===============
Stage                                      Finished    Took
=========================================  ==========  ===============
synthesis (``build/synth/tcc.v``)          20:56:45    10 s
floorplan, placement (``3_place.odb``)     20:57:36    1 min
clock tree (``4_cts.odb``)                 20:58:18    1 min
global route with three clock balances     21:15:48    17.5 min
detailed route (25 iterations)             22:29:02    73.2 min (router 61.1 min, 16.3 GB)
ECO selection and ECO                      23:17:53    48.9 min
fillers, final report, GDS                 23:20:39    2.8 min
final timing, own checks, views            23:39:42    19 min
sign-off                                   23:57:24    17.7 min
=========================================  ==========  ===============

The netlist, the global route (``5_1_grt.def``) and the routed DEF
(``5_2_route.def``) are byte for byte those of release-2 and release-4
(SHA-256), and the ECO's route took the same violation counts at every
iteration as trial eco-guides (5,517, 1,172, 741, 231, 98, 80, 78, ...,
2), ending on the same two markers against the notch.

ECO
---

Selection: setup at SS +20.9 ps, hold at SS +24.3 ps, setup at FF +169.1
ps, hold at FF +1.6 ps; 23 endpoints under 8 ps of hold at FF. 23 buffers,
23 wires cut on the touched nets, 938 on the nets of the cells near the
buffers, 160 at the first route's markers (149 of them passing within
1 um of the short at (122.148, 81.481)). One route, no extra round; left:
Metal Spacing on M2 at (122.387, 89.280) on ``u_accum._01127_`` and on M4
at (122.339, 92.496) on ``clknet_leaf_1_u_share1__01625_``, both against
the notch's obstruction alone. After the route: the 23 endpoints at +17.4
ps or more, setup at SS +20.9 ps, hold at SS +24.6 ps, setup at FF
+168.9 ps, hold at FF +8.8 ps.

Final timing (``reports/.../final_timing``, extraction with the platform's
via resistances), WNS, TNS 0 everywhere:

=======  =========  =========  =========  =========
Mode     Setup SS   Hold SS    Setup FF   Hold FF
=======  =========  =========  =========  =========
func     +20.9 ps   +24.6 ps   +168.9 ps  +8.8 ps
ring     +20.9 ps   +24.6 ps   +168.9 ps  +8.8 ps
shift    +5,344.0   +41.4 ps   +5,661.8   +13.0 ps
=======  =========  =========  =========  =========

The flow's stock final report (its own extraction, vias at 0 ohm) read
setup at SS +0.5 ps and hold at FF +8.4 ps.

Own checks
----------

* floorplan: all passed (utilisation over the L, regions SW 49.3%,
  SE 51.3%).
* clocks, on the final extraction:

  ::

     == SS
     core_clk    22095     20    439.3    457.7    473.7     34.5
     FAIL core_clk skew at most 30 ps: 34.5 ps
     ring_clk       99      0    233.5    234.6    235.4      1.9
     == FF
     core_clk    22095     20    236.1    255.9    279.1     43.0
     FAIL core_clk skew at most 30 ps: 43.0 ps
     ring_clk       99      0    133.5    135.2    136.1      2.6

  Every other clock item passed (register files within 30 ps of the
  mean, 333 buffers in front of 1,440 register-file inputs). The tree's
  30 ps bound fails at both corners; listed in ``signoff/pending``.
* final: SLVT 5.3% of 98,016 cells; the stall broadcasts and the paths
  into them meet setup (105.5 ps or more).
* xcheck: 7 passed.
* scan shift simulation of the final netlist: failed to build, because the
  routed netlist holds clock gates that the tree and repair resized
  (ICGx2 to ICGx5: 36, 33, 59 and 250 of them, 102 still ICGx1) and the
  simulation had a model for ICGx1 only. It had never run on a routed
  netlist; release-2's log shows the same failure, which went unnoticed.
  The models were added after this run (record ``scan-routed`` below).

``make signoff`` exits with status 2 for these two own checks; the
sign-off command's verdict is its own.

Sign-off (signoff 1.6d)
-----------------------

::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  crossings    9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        2 of 2 items passed
   N/A   antenna, levels, faults, record (16 figures written to runs/signoff.csv)
   SIGNOFF PASS tcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup at SS +20.9 ps (func, ring), +5,343.6 ps
(shift); setup at TT +123.2 ps, at FF +175.9 ps; hold at SS +24.6 ps, TT
+18.5 ps, FF +8.76 ps (func, ring and shift); 135,450 timed endpoints;
power 100.3 mW at SS over the workload, 91.9 mW of it the register files',
leakage 2.1 mW; static IR drop 1.02% (6.4 mV); DRC 0, router 0, LVS 7 of
7; 98,016 placed cells, cell area 15,633.6 um2, utilisation 47.6% of the
core; wire 627,824 um, 1,080,540 vias; clock skew 39.2 ps and insertion
425.7 ps by its own measure, clock slew 37.5 ps; lines 99.4%, branches
97.7%; mutants 100%, control mutants 85% (17 of 20); region interval 3,052
cycles at 4 lanes; die 39,951.4 um2.

Flow against sign-off: on this layout the final timing reads setup at SS
+20.9 ps and hold at FF +8.8 ps, sign-off +20.9 and +8.76 ps. Before the
via resistance, the final report read setup at SS 19.7 ps under sign-off
(route-5) and the final timing hold at FF 11.9 ps over (release-2).

``runs/final.png`` is this run's ``build/flow/final.png``, and
``runs/signoff.csv`` its ``--record`` row.

scan-routed
-----------

``tb/run_scan.sh`` of the commit that adds the larger clock gates' models,
on release-6's final netlist (``build/scan_sim/netlist.v``, written by
``make scan-sim`` from ``6_final.odb``) and its chain report, run at 23:59:

::

   run_scan: .../build/scan_sim/netlist.v has 22170 scan flip-flops, 97 of them in the ring; the chains hold 22170
   chain  0: 1471 stages, 402 bits checked
   ...
   chain 14: 1472 stages, 401 bits checked
   chain 15:   97 stages, 1776 bits checked
   16 chains, 1872 shift cycles, 0 errors
   SCAN PASS

2 min 16 s, 2.4 GB. ``make signoff`` on a later commit runs it with the
models; release-6's own run did not have them.

views
-----

``make views`` in release-6's clone and build folder after the run, at
00:03 (37 s): both timing models (one session a corner), the abstract,
SDC, netlist, SPEF and GDS from the final layout, and ``check-abstract``
on the routed abstract:

::

   PASS obstructions present
   PASS notch clear of obstructions
   PASS obstructions inside the box
   pin shapes: 320
   PASS notch clear of pin shapes
   check_abstract: all passed

These timing models read the final report's SPEF (vias at 0 ohm). Commit
46af6f9 makes ``make views`` time them on, and ship, the final timing's
extraction (``6_final_rcx.spef``); ``make views`` at 46af6f9 in the same
clone and build folder (after a fast-forward, with the old views moved
aside) reran only the views: both models written, the routed abstract's
check all passed again, and 24,790 lines of the fast model differ from the
first one's.
