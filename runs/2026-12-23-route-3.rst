route-3: make signoff from an empty build, with the hold ECO
=============================================================

``make signoff SIGNOFF_RUN_ARGS=--record`` ran in a fresh clone with an
empty build folder, on six threads. It was started three times, because
the new ECO stage failed twice and was mended in between; each start
picked up at the ECO stage, since no input of an earlier stage changed.

=========  ===========  =============================================
Start      Commit       What it did
=========  ===========  =============================================
first      119947a      synthesis to the routed DEF in 42 minutes
                        (detailed route 40 of them), then stopped by
                        hand in the ECO stage to change it
second     af48968      ECO with every net routed again (42 minutes),
                        final report, GDS, own checks, whole sign-off:
                        SIGNOFF FAIL on routing and DRC
third      ac9bc3a      ECO again (DEF written before extraction),
                        then the rest as before: SIGNOFF FAIL only on
                        the three hold rows of ``signoff/pending``,
                        which nothing failed under any more
fourth     4dc7b71      ``signoff run signoff/tcc.toml --record`` on
                        the third start's layout, with those rows
                        taken off: SIGNOFF OPEN, see below
=========  ===========  =============================================

The RTL, constraints and every stage before the ECO are those of
``route-2``; the routed DEF of the first start is byte for byte the one of
``route-2`` (111,067,986 bytes), so the route repeats at six threads.

The ECO stage
-------------

Route-2 missed hold at FF by 1.0 ps at three scan inputs. The ECO stage
(``flow/eco.tcl``) extracts the routed DEF in OpenROAD and takes every
endpoint within 8 ps of hold at FF: 236 endpoints, 226 of them scan
inputs, eight D inputs of the cluster table's snapshot registers and the
``raddr_in[2]`` pins of banks A2 and B2. It put 240 ``BUFx2`` in front of
them (three at each of the two address pins), skipped none for setup,
and legalised only the new cells.

Three ways of routing them were tried on this layout:

1. Keeping every wire and reading the guides of every net (a first
   version of the script, run by hand on 25 buffers): the detailed
   router's first round counted 2,805,864 violations, and the router then
   crashed (signal 11) after 13 minutes at 21 GB.
2. Keeping every wire and giving guides to the 475 cut nets alone
   (``make eco`` on the build of ``route-2``): the router reported pins
   not reached 15,068 times (``pin not visited``, ``checkConnectivity
   break, net cell_tdata[103]``) and crashed again after 17 minutes.
3. Taking every wire off (90,666 nets) and routing from the guides, with
   new guides for the cut nets: 0 router markers after 30 minutes of
   detailed route, 19.1 GB at its peak.

The second start wrote its DEF after extracting the new wires for its own
slack report. Extraction re-encodes every wire as ordered paths and drops
the router's patches: the DEF had 265 rectangles where the router had
drawn 204,809, and sign-off failed ``routing`` (``Min_Area`` on M2, 18,379;
corner spacing on M2 to M7) and ``drc`` (``V1.M2.EN.2``, 26,235;
``M3.S.6``, 1,546; ``M2.S.6``, 389), while LVS passed. A DEF read and
written again by OpenROAD with an extraction in between showed the same
loss (204,809 rectangles before, 265 after), so the third start writes the
DEF before extracting. On the second start's layout sign-off read hold at
FF +1.3 ps and setup at SS +18.6 ps in func and ring.

Results of the third start
--------------------------

Sign-off (fourth start, 14.7 minutes, largest process 10.1 GB):
``SIGNOFF OPEN tcc (not signed off): 26 passed; open: sdc``. The open item
is the scan-port budget gap of the limits listed in ``signoff/pending``;
nothing fails.

=======================================  ==========================
Figure                                   route-3
=======================================  ==========================
setup WNS, func and ring, SS / TT / FF   +18.6 / +130.4 / +178.0 ps
setup WNS, shift, SS                     +5,506.7 ps
hold WNS, every mode, SS / TT / FF       +12.2 / +7.1 / +1.3 ps
TNS, setup and hold                      0
router markers, DRC, LVS                 0; pass (106,578 deck
                                         markers, all of classes
                                         a stock block has); pass
IR drop at SS, VDD / VSS                 1.17% / 1.31%
power at SS, workload                    102.2 mW (91.8 mW in the
                                         register files)
clock latency, skew, port skew, slew     437.9 ps, 59.1 ps, 32.1 ps,
                                         49.4 ps
cells placed / logic, cell area          88,059 / 68,657, 14,843 um2
wire length                              624,057 um
coverage, lines / branches               99.4% / 97.5%
mutants, all / control                   30 of 30 / 18 of 20
=======================================  ==========================

Hold at FF rose from -1.0 ps (``route-2``) to +1.3 ps; the worst hold
endpoint is now one the ECO did not touch, since the whole detailed route
was laid again. The ECO's own extraction read +3.7 ps at FF and the flow's
final report +1.8 ps, so sign-off reads 0.5 to 2.4 ps less here. The 8 ps
margin was meant to leave a few ps for the chip's flat timing; +1.3 ps
leaves little, and this is listed as a weakness in the README.

Our own checks in the third start: floorplan check passed; clock check
failed on its 30 ps bound as before (core_clk skew 65.5 ps at SS and
44.0 ps at FF, four register-file read clocks up to 505.6 ps against a
mean of 469.5 ps), 445 buffers in front of the 1,440 register-file inputs;
final-layout check passed (SLVT 6.8% of 88,059 cells, stall broadcast
+132.8 and +88.6 ps, paths into the stall flip-flops +170.5 and
+186.7 ps); four-state check passed (7 runs); scan shift simulation of the
final netlist passed (16 chains, 1,890 shift cycles, no error).

Time and memory
---------------

=====================================  ============  ============
Step (six threads)                     Wall time     Largest
                                                     process
=====================================  ============  ============
synthesis to global route              1.5 min
detailed route                         40.5 min      16.0 GB
hold ECO (extraction, buffers, whole   48.5 min      19.0 GB
detailed route, extraction)
fill, final report, GDS, picture       1 min
own checks and whole sign-off          23 min
=====================================  ============  ============

The third start took 70 minutes with 19.4 GB in its largest process; the
first took 42 minutes to the routed DEF. One uninterrupted
``make signoff`` would thus take about 112 minutes on this machine. The
machine has 15 cores and 47 GB; other work ran beside these starts.
