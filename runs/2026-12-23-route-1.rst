route-1: first full pass to a routed layout
===========================================

The placed L of ``place-a82`` went through the clock trees
(``route-cts``), global route without overflow (``route-grt``), detailed
route in OpenROAD (``route-drt``), fillers, the final report with
extraction, and the GDS merge. Sign-off ran first on slack, electrical and
clocks (11 min), then once in full (13 min). The flow's own
report on the extracted wires had setup +0.2 ps at SS and hold -2.2 ps at
FF; sign-off read +18.9 ps and -2.4 ps.

Figures
-------

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
setup WNS, func and ring                    +18.9 ps (SS), +127.3 ps (TT), +178.0 ps (FF)
setup WNS, shift                            +5,511 ps (SS)
setup TNS                                   0
hold WNS, every mode                        -2.4 ps (FF), +6.9 ps (TT), +11.9 ps (SS)
hold misses at FF                           15 endpoints, 16.3 ps in all
global-route overflow                       0
router markers (sign-off)                   0
DRC deck markers judged                     2,219
antenna                                     no rules in the kit
IR drop, static at SS                       VDD 45.1% (284 mV), VSS 69.0% (435 mV)
power                                       102.4 mW, of it 91.8 mW in the register
                                            files, 4.0 mW clock, 2.2 mW leakage
clock latency (sign-off, SS mean)           395.6 ps
clock skew, port skew (sign-off)            134.2 ps, 71.1 ps
clock slew (sign-off, TT)                   248.6 ps
insertion delay over every sink             ``core_clk`` 401.0 to 578.9 ps at SS
(``make check-clocks``)                     (skew 177.9), 216.7 to 319.1 ps at FF
                                            (102.3); ``ring_clk`` skew 4.8 and 3.4 ps
buffers at the register-file inputs         1,515 for 1,440 inputs (1.05 each)
cells placed, logic cells, registers        88,343, 68,657, 22,437
utilisation                                 45.4% of the core; cells and macros
                                            17,731 um2, 58.6% of the L
wire                                        643,364 um, 1,075,339 vias
==========================================  ==========================================

Misses and their causes
-----------------------

* ``slack``: hold at FF misses by 2.4 ps at 15 scan inputs of the lane
  array (``u_lanes.g_column[0].back[16]`` to ``g_column[1].back[64]/SI``).
  The flow repaired hold to a margin of 5 ps on estimated wires, and
  extraction took a little more.
* ``clocks`` and ``electrical``: port skew 71.1 ps against 44.5 ps at
  ``u_ingest.out_data[32]``, and clock slew up to 380 ps at SS and 248.6 ps
  at TT on 39 pins. Both come from the register files on shared leaves:
  ``clknet_leaf_242_core_clk`` (a ``BUFx5``) carries the four clock pins of
  ``u_bank_a0`` and ``u_bank_b0`` (100 fF) and the ingest registers beside
  them. The same leaves make the 177.9 ps of skew in the clock check.
* ``ir``: M6 and M8 both run horizontally, so the grid joins them only
  where an M8 strap lies over an M6 strap. That gives five rows of vias
  across the die and no other path from the rails to the supply pins.
* ``drc``: the same five rows, drawn as M7 pads 244 um long (``M7.W.2``,
  5 markers) and arrays of V6 cuts 34 nm apart (``V6.S.1-2-3``, 2,214).
* ``equiv`` and ``rtl``: the 16 scan outputs and the next states of the
  22,433 scan registers differ, because the configuration lists no
  ``[[inserted]]`` scan.
* ``crossings``: 52 crossings have no ``[[crossing]]`` entry (the two reset
  pins, the ring's holding register and toggle into the core).
* ``record``: ``runs/signoff.csv`` has no row yet.
* ``sdc`` stays open on the pending scan-port budgets in func and ring.

Tried since
-----------

The ECO (``tools/eco.tcl``) on this layout took hold at FF from -2.2 to
+3.4 ps and setup at SS from +0.2 to +5.3 ps on the flow's extraction, with
1,852 hold buffers, but its incremental route left 8 router markers, and
the 17 clock pins over the slew limit stayed. A first version that also
rebuilt the clock tree had its clock round undone by the extraction, so
that step was taken out. The tool's messages are kept with the tool notes.
The ECO was not folded into the final layout, which keeps a clean route.

``cts_repair.tcl`` now gives each register file a ``BUFx16f`` of its own,
fed from the net above its nearest ungated leaf. Through global route, on
estimated wires, the clock slew at ``u_bank_a0.u_macro/rclk`` fell from
311 to 48 ps, the skew of ``core_clk`` from 239.9 to 121.7 ps at SS and
from 134.4 to 66.5 ps at FF, and global route added 1,581 hold buffers
instead of 4,729. The register files still come last, at 452 to 477 ps
at SS where the earliest flip-flop sees 347 ps. That
version was not routed or signed off.

Vertical M7 straps (0.544 um at a pitch of 5.4 um, joined to M6 and M8 with
a cut pitch of 0.078 um) took the flow's drop estimate at placement from
53.7% and 71.2% to 2.86% and 3.32%. This is a change of the grid and was
not put in.

Unchecked: the views were written but not read back by a second tool, and
the final netlist was not proved against the RTL here.
